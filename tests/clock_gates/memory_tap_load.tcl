# Column registers' clock arrivals on a routed top with placement parasitics, with the memories' feed
# buffers on the register tree and again with them taken off, which is the state in which the tree
# repair measures the column
set corner $::env(MEMORY_TIMING_CORNER)
set library $::env(MEMORY_TIMING_LIB_DIR)

foreach vt { LVT RVT SLVT } {
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $library/fakeregfile_128x64.lib
read_liberty $::env(MEMORY_TIMING_PORT_LIB)
read_db $::env(MEMORY_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(MEMORY_TIMING_SDC)
source $::env(MEMORY_TIMING_RC)

proc rise_late { pin } {
  with_output_to_variable text { report_arrival $pin }
  foreach row [split $text \n] {
    if { [regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $row -> clock early late] } {
      return [list $clock $late]
    }
  }
  return {}
}

proc column_line { label } {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match DFF* $master] && ![string match SDF* $master] } {
      continue
    }
    set arrival [rise_late [get_pins [string map {\\ {}} [$inst getName]]/CLK]]
    if { [lindex $arrival 0] eq "cclk" } {
      lappend times [lindex $arrival 1]
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%s %s: %d column registers, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $::corner $label \
    [llength $times] $low $high [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [expr { $high - $low }]]
}

estimate_parasitics -placement
column_line "memory buffers on the tree"

set taken 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clkbuf_memory_* [$inst getName]] } {
    [$inst findITerm A] disconnect
    incr taken
  }
}
estimate_parasitics -placement
column_line "$taken memory buffers taken off"
