# Memory clocks onto the register tree, clock report, then timing repair with the constraints read again
source $::env(FLOW_SCRIPTS)/top_clock_report.tcl
set block [ord::get_db_block]

# Root of a net through buffers and inverters alone, so that gated branches keep their gate as root
proc buffer_root_name { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [net_of [$driver getInst] A]
  }
  return [clock_root_name $net]
}

# Leaf nets of the ungated cclk register tree: driven by a tree cell, with a register clock pin among
# their loads
set leaves {}
foreach net [$block getNets] {
  set driver [driver_iterm $net]
  if { $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_flop_master [[$iterm getInst] getMaster]] \
      && [[$iterm getMTerm] getName] eq "CLK" } {
      if { [buffer_root_name $net] eq $::env(MEMORY_CLOCK_ROOT) } {
        lappend leaves $net [$driver getAvgXY]
      }
      break
    }
  }
}

set ::clock_tree_built 1

# Ports against the column
# The tree builder takes a port's cclk pin as one sink with the view's insertion, and leaves the ports'
# registers up to 70 ps ahead of the column's, which pads every path from a port into the column. A port
# whose registers lie on average ahead of the column's by more than half of PORT_CLOCK_TOLERANCE gets
# buffers in front of its cclk pin.
read_mode_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement
set column_times {}
foreach inst [$block getInsts] {
  if { ![is_flop_master [$inst getMaster]] || [$inst findITerm CLK] eq "NULL" } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net ne "NULL" && [clock_root_name [clock_root_net $clock_net]] eq $::env(MEMORY_CLOCK_ROOT) } {
    set arrival [rise_arrival [get_pins [plain_name [$inst getName]]/CLK]]
    if { $arrival ne "" } {
      lappend column_times [lindex $arrival 2]
    }
  }
}
set column_mean [expr { [tcl::mathop::+ {*}$column_times] / [llength $column_times] }]

# Memory clocks
# Each memory gets a buffer of its own for its two clock gates, fed from the register tree at the level
# whose arrival puts the memory's clock pins nearest MEMORY_CLOCK_LEAD ahead of the column's registers.
# That covers most of the memory's 50 ps of hold at its inputs, while its read data still leaves late
# enough for the registers behind it. A fixed number of levels above the nearest leaf missed this by up
# to 150 ps, because the leaves sit at different depths of the tree.
proc memory_arrival { memory } {
  set latest ""
  foreach pin $::env(MEMORY_CLOCK_PINS) {
    set arrival [lindex [rise_arrival [get_pins [plain_name [$memory getName]]/$pin]] 2]
    if { $arrival ne "" && ($latest eq "" || $arrival > $latest) } {
      set latest $arrival
    }
  }
  return $latest
}

set memory_target [expr { $column_mean - $::env(MEMORY_CLOCK_LEAD) }]
set memory_pins [dict create]
foreach { memory iterm } $::memory_clock_pins {
  dict lappend memory_pins $memory $iterm
}
dict for { memory iterms } $memory_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach { net place } $leaves {
    lassign $place found leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }

  # Nets of the same polarity from the leaf up to the root
  set feeds {}
  set inverted 0
  set feed $best
  while { 1 } {
    if { !$inverted } {
      lappend feeds $feed
    }
    set driver [driver_iterm $feed]
    if { $driver eq "NULL" || ![regexp {^(BUF|INV)} [set master [[[$driver getInst] getMaster] getName]]] } {
      break
    }
    if { [string match INV* $master] } {
      set inverted [expr { !$inverted }]
    }
    set feed [net_of [$driver getInst] A]
  }

  set name "clkbuf_memory_[regsub -all {\W} [plain_name [$memory getName]] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED

  # Up the tree until the memory clocks ahead of its target, then the nearer of the last two
  set chosen ""
  set chosen_arrival ""
  foreach feed $feeds {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set arrival [memory_arrival $memory]
    if { $chosen eq "" || abs($arrival - $memory_target) < abs($chosen_arrival - $memory_target) } {
      set chosen $feed
      set chosen_arrival $arrival
    }
    if { $arrival <= $memory_target } {
      break
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $chosen
  puts [format "Memory clock of %s: %s on %s, %d levels above the leaf %s, %.1f ps against a target of %.1f ps" \
    [plain_name [$memory getName]] $name [$chosen getName] [lsearch $feeds $chosen] [$best getName] \
    $chosen_arrival $memory_target]
}
global_connect
detailed_placement
estimate_parasitics -placement

proc port_register_mean { p } {
  set pin [get_pins u_port$p/cclk]
  set slew [get_property $pin slew_max]
  set inside [expr { ([view_tree_delay $::env(PORT_LIB) cclk min $slew] \
    + [view_tree_delay $::env(PORT_LIB) cclk max $slew]) / 2.0 }]
  return [expr { [lindex [rise_arrival $pin] 2] + $inside }]
}

set dbu [$block getDbUnitsPerMicron]
for { set p 0 } { $p < 8 } { incr p } {
  set iterm [[$block findInst u_port$p] findITerm cclk]
  lassign [$iterm getAvgXY] found x y
  set mean [port_register_mean $p]
  set before_mean $mean
  set added 0
  while { $column_mean - $mean > $::env(PORT_CLOCK_TOLERANCE) / 2.0 && $added < 12 } {
    insert_buffer -buffer_cell $::env(TEST_CLOCK_BUFFER) -load_pins [get_pins u_port$p/cclk] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name cclk_port_delay_$p -net_name cclk_port_delay_$p
    estimate_parasitics -placement
    set mean [port_register_mean $p]
    incr added
  }
  puts [format "port %d cclk: registers at %.1f ps against the column's %.1f ps, %d buffers, now %.1f ps" \
    $p $before_mean $column_mean $added $mean]
}
detailed_placement

source $::env(FLOW_SCRIPTS)/top_test_clock.tcl

read_mode_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement
clock_report stdout

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The kit's hold buffers serve hold repair alone. As setup buffers they drove nets of several loads, and
# broke the slew limit on the scan enable of a bin writer (347 ps at SS against 320).
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*xp67*]
repair_timing_helper -hold

# Hold in shift mode too, where scan_en is free and every tree runs on tclk. The full-mode constraints
# hold scan_en at 0 and would leave the shift paths unrepaired.
read_mode_sdc $::env(TEST_SDC)
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells HB*xp67*]
read_mode_sdc $::env(POST_CTS_SDC)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
clock_report stdout
