# Supply grid of the top: rails and M5 straps where the top places cells, M5 straps over the bin memories,
# an M8 mesh over the whole die, and M9 straps in bands under the bump columns of each rail

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Column, channels and edge strips
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(GRID_STRAP_WIDTH) -spacing $::env(GRID_STRAP_SPACING) \
  -pitch $::env(GRID_STRAP_PITCH) -offset $::env(GRID_STRAP_OFFSET)
add_pdn_stripe -grid top -layer M8 -width $::env(GRID_M8_WIDTH) -spacing $::env(GRID_M8_SPACING) \
  -pitch $::env(GRID_M8_PITCH) -offset $::env(GRID_M8_OFFSET) -extend_to_boundary

# M9 bands: each bump column of a rail gets GRID_M9_STRAPS straps of that rail, centred under its pads, so
# that a bump feeds the mesh over its whole pad. The rails' columns alternate every half bump pitch.
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set width $::env(GRID_M9_WIDTH)
set straps $::env(GRID_M9_STRAPS)
set strap_pitch $::env(GRID_M9_STRAP_PITCH)
foreach net { VDD VSS } column $::env(BUMP_COLUMN_X) {
  for { set strap 0 } { $strap < $straps } { incr strap } {
    set centre [expr { $column + ($strap - ($straps - 1) / 2.0) * $strap_pitch }]
    add_pdn_stripe -grid top -layer M9 -nets $net -width $width -pitch $::env(BUMP_PITCH) \
      -offset [expr { $centre - $core_x }] -extend_to_boundary
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stacks' M6 patches may be at most 0.64 um tall (M6.W.2), and the default V5 to V7 arrays break the
# cut spacing, so each stack takes at most GRID_STACK_ROWS rows of cuts at a wider pitch.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(GRID_STACK_ROWS)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Ports: their supply pins are the M5 straps
define_pdn_grid -macro -cells ssr_port -name ports -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid ports -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(GRID_STACK_ROWS)

# Bin memories: M5 straps across their M4 rails
define_pdn_grid -macro -cells fakeregfile_128x64 -name memories -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width $::env(GRID_STRAP_WIDTH) -spacing $::env(GRID_STRAP_SPACING) \
  -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(GRID_STACK_ROWS)
