# Supply grid of a port partition: rails on M1 and M2, straps on M5 that are also the supply pins, and M3
# straps that tie the rails together between the M5 straps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name port -voltage_domains CORE -pins M5
add_pdn_stripe -grid port -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid port -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M3 pairs
# Each offset is a stripe of its own at the M5 pitch, because an M3 strap under an M5 strap blocks the
# rails' via stacks to M5 there.
foreach offset $::env(GRID_M3_OFFSETS) {
  add_pdn_stripe -grid port -layer M3 -width $::env(GRID_M3_WIDTH) -spacing $::env(GRID_M3_SPACING) \
    -pitch $::env(GRID_STRAP_PITCH) -offset $offset
}
add_pdn_stripe -grid port -layer M3 -width $::env(GRID_M3_WIDTH) -spacing $::env(GRID_M3_SPACING) \
  -pitch $::env(GRID_STRAP_PITCH) -offset $::env(GRID_M3_EAST_OFFSET) -number_of_straps 1

add_pdn_stripe -grid port -layer M5 -width $::env(GRID_STRAP_WIDTH) -spacing $::env(GRID_STRAP_SPACING) \
  -pitch $::env(GRID_STRAP_PITCH) -offset $::env(GRID_STRAP_OFFSET) -extend_to_boundary

add_pdn_connect -grid port -layers {M1 M2}
add_pdn_connect -grid port -layers {M2 M3}
add_pdn_connect -grid port -layers {M2 M5}
