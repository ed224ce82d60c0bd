# SDF of a routed level at one corner, from its final database and extracted parasitics
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_db $::env(SDF_DB)
read_sdc $::env(SDF_SDC)

# The mode's case analysis holds the other word clock off its tree, but the rate-switch simulation runs both
# clocks through the mux, so we free those pins. Arcs from pins that stay constant (test_mode, scan_en) are
# written as zero, and these pins never switch in that simulation.
if { [info exists ::env(SDF_FREE_PINS)] && $::env(SDF_FREE_PINS) ne "" } {
  set free_pins [get_pins $::env(SDF_FREE_PINS)]
  puts "write_sdf: case analysis taken off [llength $free_pins] pins"
  unset_case_analysis $free_pins
}

read_spef $::env(SDF_SPEF)
report_parasitic_annotation

write_sdf -digits 4 $::env(SDF_OUT)
puts "write_sdf: $::env(SDF_OUT)"
