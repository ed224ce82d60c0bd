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

proc column_mean_arrival {} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_flop_master [$inst getMaster]] || [$inst findITerm CLK] eq "NULL" } {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net ne "NULL" && [clock_root_name [clock_root_net $clock_net]] eq $::env(MEMORY_CLOCK_ROOT) } {
      set arrival [rise_arrival [get_pins [plain_name [$inst getName]]/CLK]]
      if { $arrival ne "" } {
        lappend times [lindex $arrival 2]
      }
    }
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Memory clocks
# Each memory gets a small buffer of its own for its two clock gates, fed from the register tree at the
# level whose arrival puts the memory's clock pins nearest MEMORY_CLOCK_LEAD ahead of the column's
# registers. That covers most of the memory's 50 ps of hold at its inputs, while its read data still
# leaves late enough for the registers behind it. A fixed number of levels above the nearest leaf missed
# this by up to 150 ps, because the leaves sit at different depths of the tree. The nets within
# MEMORY_CLOCK_ROOT_LEVELS of the root are left out: loaded with several feeds, a net near the root slowed
# the edges of half the tree. The taps load the tree and move the registers, so the levels are chosen a
# second time once every memory hangs on it.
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

# Up the tree until the memory clocks ahead of the target, then the nearer of the last two
proc choose_memory_feed { memory buffer feeds target } {
  set chosen ""
  set chosen_arrival ""
  foreach feed $feeds {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set arrival [memory_arrival $memory]
    if { $chosen eq "" || abs($arrival - $target) < abs($chosen_arrival - $target) } {
      set chosen $feed
      set chosen_arrival $arrival
    }
    if { $arrival <= $target } {
      break
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $chosen
  return [list $chosen $chosen_arrival]
}

set memory_pins [dict create]
foreach { memory iterm } $::memory_clock_pins {
  dict lappend memory_pins $memory $iterm
}
set memory_taps {}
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

  # Nets of the same polarity from the leaf up, short of the root's levels
  set chain {}
  set inverted 0
  set feed $best
  while { 1 } {
    lappend chain $feed $inverted
    set driver [driver_iterm $feed]
    if { $driver eq "NULL" || ![regexp {^(BUF|INV)} [set master [[[$driver getInst] getMaster] getName]]] } {
      break
    }
    if { [string match INV* $master] } {
      set inverted [expr { !$inverted }]
    }
    set feed [net_of [$driver getInst] A]
  }
  set feeds {}
  set usable [expr { [llength $chain] / 2 - $::env(MEMORY_CLOCK_ROOT_LEVELS) }]
  foreach { net odd } [lrange $chain 0 [expr { 2 * $usable - 1 }]] {
    if { !$odd } {
      lappend feeds $net
    }
  }
  if { [llength $feeds] == 0 } {
    lappend feeds $best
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
  lappend memory_taps $memory $buffer $feeds $best
}

foreach pass { first second } {
  set column_mean [column_mean_arrival]
  set memory_target [expr { $column_mean - $::env(MEMORY_CLOCK_LEAD) }]
  foreach { memory buffer feeds leaf } $memory_taps {
    lassign [choose_memory_feed $memory $buffer $feeds $memory_target] chosen arrival
    puts [format "Memory clock of %s, %s pass: %s on %s, %d levels above the leaf %s, %.1f ps against a target of %.1f ps" \
      [plain_name [$memory getName]] $pass [$buffer getName] [$chosen getName] [lsearch $feeds $chosen] \
      [$leaf getName] $arrival $memory_target]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
set column_mean [column_mean_arrival]
puts [format "Column registers at %.1f ps on average with the memories on the tree" $column_mean]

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
