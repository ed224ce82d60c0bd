# Memory clocks onto the register tree, clock report, then timing repair with the constraints read again
source $::env(FLOW_SCRIPTS)/top_clock_report.tcl
set block [ord::get_db_block]

# Nets of the ungated register tree under the memories' root, reached through buffers and inverters alone,
# each with its level below the root and whether it carries the clock inverted
proc register_tree_nets { root } {
  set rows {}
  set pending [list [list [net_of [[ord::get_db_block] findInst $root] Y] 0 0]]
  while { [llength $pending] } {
    lassign [lindex $pending 0] net level inverted
    set pending [lrange $pending 1 end]
    lappend rows $net $level $inverted
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master] } {
        continue
      }
      set next [net_of [$iterm getInst] Y]
      if { $next ne "NULL" } {
        lappend pending [list $next [expr { $level + 1 }] [expr { $inverted ^ [string match INV* $master] }]]
      }
    }
  }
  return $rows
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
# net whose arrival puts the memory's clock pins nearest MEMORY_CLOCK_LEAD ahead of the column's
# registers. That covers most of the memory's 50 ps of hold at its inputs, while its read data still
# leaves late enough for the registers behind it. The leaves sit at different depths of the tree, so the
# net is chosen by arrival, not by level. The nets within MEMORY_CLOCK_ROOT_LEVELS of the root are left
# out: loaded with several feeds, a net near the root slowed the edges of half the tree. Only nets with a
# pin within MEMORY_CLOCK_TAP_REACH of the feed are taken. Release 1.2 searched the nearest leaf's
# branch alone, and four memories hung on a third-level net across 220 um of wire, 148.5 ps of slew at
# their feeds after routing. The taps load the tree and move the registers, so the nets are chosen a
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

proc driver_arrival { net } {
  set driver [driver_iterm $net]
  set arrival [lindex [rise_arrival [get_pins [plain_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]]] 2]
  return [expr { $arrival eq "" ? 1e9 : $arrival }]
}

# Nets in order of their own arrival, latest first, from the first one that is ahead of the target: the
# first net that clocks the memory ahead of the target ends the search, and the nearer of it and the one
# before is kept
proc choose_memory_feed { memory buffer feeds target } {
  set order [lsort -real -decreasing -index 1 [lmap feed $feeds { list $feed [driver_arrival $feed] }]]
  set i 0
  while { $i < [llength $order] - 1 && [lindex $order $i 1] > $target } {
    incr i
  }
  set chosen ""
  set chosen_arrival ""
  foreach pair [lrange $order $i end] {
    set feed [lindex $pair 0]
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

# Shortest way from a place to a pin of the net, feeds left out, in microns
proc net_reach { net x y { feeds {} } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach 1e12
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] in $feeds } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set reach [expr { min($reach, (abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)) }]
  }
  return $reach
}

set memory_pins [dict create]
foreach { memory iterm } $::memory_clock_pins {
  dict lappend memory_pins $memory $iterm
}
set tree_nets {}
foreach { net level inverted } [register_tree_nets $::env(MEMORY_CLOCK_ROOT)] {
  if { $level >= $::env(MEMORY_CLOCK_ROOT_LEVELS) && !$inverted } {
    lappend tree_nets $net $level
  }
}
set memory_taps {}
dict for { memory iterms } $memory_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set feeds {}
  set nearest ""
  set nearest_reach 1e12
  foreach { net level } $tree_nets {
    set reach [net_reach $net $x $y]
    set level_of([$net getName]) $level
    if { $reach <= $::env(MEMORY_CLOCK_TAP_REACH) } {
      lappend feeds $net
    }
    if { $reach < $nearest_reach } {
      set nearest $net
      set nearest_reach $reach
    }
  }
  if { [llength $feeds] == 0 } {
    puts [format "Memory clock of %s: no tree net within %s um, the nearest is %s at %.1f um" \
      [plain_name [$memory getName]] $::env(MEMORY_CLOCK_TAP_REACH) [$nearest getName] $nearest_reach]
    lappend feeds $nearest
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
  lappend memory_taps $memory $buffer $feeds $x $y
}

set feed_buffers [lmap { memory buffer feeds x y } $memory_taps { set buffer }]
foreach pass { first second } {
  estimate_parasitics -placement
  set column_mean [column_mean_arrival]
  set memory_target [expr { $column_mean - $::env(MEMORY_CLOCK_LEAD) }]
  foreach { memory buffer feeds x y } $memory_taps {
    lassign [choose_memory_feed $memory $buffer $feeds $memory_target] chosen arrival
    puts [format "Memory clock of %s, %s pass: %s on %s, level %d, %.1f um away, %.1f ps against a target of %.1f ps" \
      [plain_name [$memory getName]] $pass [$buffer getName] [$chosen getName] $level_of([$chosen getName]) \
      [net_reach $chosen $x $y $feed_buffers] $arrival $memory_target]
  }
}

# Clock net slews
# The tree builder judges its nets by a wire estimate of its own, and the feeds come after it. Its long
# upper wires came to 76 to 93 ps after routing where it had seen them within its aim. Each net of cclk's
# tree over its bound by the placement estimate is mended, a few rounds at most. The bound is the aim for
# nets of the smaller tree buffers and 6 ps under the limit for those of the largest, the clock mux and the
# gates: the estimate ran up to 6 ps under the routed slew on the leaves and 10 to 40% over it on the long
# upper wires. A smaller buffer is made larger; the largest shares its loads with a copy of itself beside it,
# split across the wider side of their spread, which keeps the branch's delay; another driver gets a
# buffer beside it; a single far load gets a buffer half way.
proc share_loads { inst net name } {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $loads]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [net_of $inst A]
  [$copy findITerm Y] connect $copy_net
  foreach load [lrange $sorted [expr { [llength $sorted] / 2 }] end] {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
}

proc repair_clock_slews { root } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sizes $::env(CLOCK_TREE_BUFFERS)
  set added 0
  for { set round 1 } { $round <= 4 } { incr round } {
    estimate_parasitics -placement
    set over {}
    foreach row [clock_tree_slews $root] {
      set master [[[driver_iterm [lindex $row 0]] getInst] getMaster]
      set bound [expr { [lsearch -exact [lrange $sizes 1 end] [$master getName]] >= 0 \
        ? $::env(CLOCK_TREE_SLEW_AIM) : $::env(CLOCK_TREE_LARGE_SLEW) }]
      if { [lindex $row 1] > $bound } {
        lappend over $row
      }
    }
    if { ![llength $over] } {
      break
    }
    foreach row $over {
      lassign $row net slew pin
      set inst [[driver_iterm $net] getInst]
      set master [[$inst getMaster] getName]
      set size [lsearch -exact $sizes $master]
      set loads [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
      lassign [[driver_iterm $net] getAvgXY] found x y
      if { $size > 0 } {
        set master [lindex $sizes $size-1]
        $inst swapMaster [[ord::get_db] findMaster $master]
        set action "driver made $master"
      } elseif { ![regexp {^(BUF|INV)} $master] } {
        insert_buffer -buffer_cell $::env(CLOCK_TREE_ROOT_BUFFER) -net [get_nets [$net getName]] \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
          -buffer_name clkbuf_slew_$added -net_name clknet_slew_$added
        set action "buffer after its driver"
      } elseif { $loads > 1 } {
        share_loads $inst $net clkbuf_slew_$added
        set action "half its loads on a copy of its driver"
      } else {
        set load [lsearch -inline [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : "" } }] ?*]
        lassign [$load getAvgXY] found load_x load_y
        insert_buffer -buffer_cell $::env(CLOCK_TREE_ROOT_BUFFER) -net [get_nets [$net getName]] \
          -location [list [expr { ($x + $load_x) / 2.0 / $dbu }] [expr { ($y + $load_y) / 2.0 / $dbu }]] \
          -buffer_name clkbuf_slew_$added -net_name clknet_slew_$added
        set action "buffer half way"
      }
      incr added
      puts [format "Clock slew, round %d: %.1f ps at %s on %s, %s" $round $slew $pin [$net getName] $action]
    }
  }
  estimate_parasitics -placement
}

clock_slew_report stdout $::env(MEMORY_CLOCK_ROOT)
repair_clock_slews $::env(MEMORY_CLOCK_ROOT)
clock_slew_report stdout $::env(MEMORY_CLOCK_ROOT)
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
clock_slew_report stdout $::env(MEMORY_CLOCK_ROOT)
