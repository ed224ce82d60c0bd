# tclk at the ports' tclk pins, brought TEST_CLOCK_LEAD ahead of the latency that the cclk tree gives their
# cclk pins in shift mode. A port's lane tree from its tclk pin is that much deeper than its cclk tree, so
# capture between the two trees keeps the hold margin of the port's own run.
# The tree builder balances the ports' tclk registers against the column's instead, which leaves a port's
# pins up to 160 ps apart. Buffers of the delay chain that all the ports share are taken out while a port
# is late, a side that is still late is fed from further up the trunk, and early ports get buffers in
# front of their pin.
set block [ord::get_db_block]

proc tclk_offsets { } {
  set offsets {}
  for { set p 0 } { $p < 8 } { incr p } {
    set test [lindex [rise_arrival [get_pins u_port$p/tclk]] 2]
    set core [lindex [rise_arrival [get_pins u_port$p/cclk]] 2]
    lappend offsets [expr { $test - $core + $::env(TEST_CLOCK_LEAD) }]
  }
  return $offsets
}

# Buffers from the tclk port down to a pin, root first
proc tclk_path { block iterm } {
  set path {}
  set net [$iterm getNet]
  while { 1 } {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      break
    }
    set path [linsert $path 0 [$driver getInst]]
    set net [net_of [$driver getInst] A]
  }
  return $path
}

proc remove_tree_buffer { inst } {
  set input [net_of $inst A]
  set output [net_of $inst Y]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

read_mode_sdc $::env(TEST_SDC)
estimate_parasitics -placement
set offsets [tclk_offsets]
puts "tclk pin minus cclk pin plus the lead in shift mode, before: [lmap offset $offsets { format %.1f $offset }]"

# Shared trunk: the buffers on the way to every port, and among them those that drive one buffer alone
set paths [lmap p {0 1 2 3 4 5 6 7} { tclk_path $block [[$block findInst u_port$p] findITerm tclk] }]
set shared {}
foreach inst [lindex $paths 0] {
  if { [llength [lsearch -all -exact [lmap path $paths { expr { $inst in $path } }] 0]] == 0 } {
    lappend shared $inst
  }
}
set chain {}
foreach inst $shared {
  set loads {}
  foreach iterm [[net_of $inst Y] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    lappend chain $inst
  }
}

# Chain buffers out, one at a time, while some port is later than the tolerance
set removed 0
while { [llength $chain] && [tcl::mathfunc::max {*}$offsets] > $::env(TEST_CLOCK_TOLERANCE) } {
  remove_tree_buffer [lindex $chain end]
  set chain [lrange $chain 0 end-1]
  estimate_parasitics -placement
  set offsets [tclk_offsets]
  incr removed
}
puts "tclk delay chain: $removed buffers taken out"

# Ports still late: the first buffer of their own branch is fed from up the trunk, from the point that
# brings them nearest the others
set late {}
for { set p 0 } { $p < 8 } { incr p } {
  if { [lindex $offsets $p] > $::env(TEST_CLOCK_TOLERANCE) } {
    lappend late $p
  }
}
if { [llength $late] && [llength $late] < 8 } {
  set paths [lmap p {0 1 2 3 4 5 6 7} { tclk_path $block [[$block findInst u_port$p] findITerm tclk] }]
  set early_path [lindex $paths [lsearch -exact [lmap p {0 1 2 3 4 5 6 7} { expr { $p in $late } }] 0]]
  set late_path [lindex $paths [lindex $late 0]]
  set index 0
  while { [lindex $late_path $index] eq [lindex $early_path $index] } {
    incr index
  }
  set head [lindex $late_path $index]
  set trunk [lrange $early_path 0 [expr { $index - 1 }]]
  set best_net [net_of $head A]
  set best_error [tcl::mathfunc::max {*}[lmap p $late { lindex $offsets $p }]]
  for { set up 1 } { $up < [llength $trunk] } { incr up } {
    set net [net_of [lindex $trunk end-$up] Y]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    estimate_parasitics -placement
    set offsets [tclk_offsets]
    set error [tcl::mathfunc::max {*}[lmap p $late { lindex $offsets $p }]]
    if { abs($error) < abs($best_error) } {
      set best_net $net
      set best_error $error
    }
  }
  [$head findITerm A] disconnect
  [$head findITerm A] connect $best_net
  estimate_parasitics -placement
  set offsets [tclk_offsets]
  puts "tclk branch of ports $late: [plain_name [$head getName]] now on [$best_net getName]"
}

# Ports still late: the cclk tree's test input gets buffers in front of it, which delays every cclk pin in
# test mode alone, until no port is late. The early ones are then padded below.
set dbu [$block getDbUnitsPerMicron]
lassign [[[$block findInst u_cclk_mux/u_cell] findITerm B1] getAvgXY] found mux_x mux_y
set added 0
while { [tcl::mathfunc::max {*}$offsets] > $::env(TEST_CLOCK_TOLERANCE) / 2.0 && $added < 40 } {
  insert_buffer -buffer_cell $::env(TEST_CLOCK_BUFFER) -load_pins [get_pins u_cclk_mux/u_cell/B1] \
    -location [list [expr { double($mux_x) / $dbu }] [expr { double($mux_y) / $dbu }]] \
    -buffer_name cclk_test_delay -net_name cclk_test_delay
  estimate_parasitics -placement
  set offsets [tclk_offsets]
  incr added
}
puts "cclk test input: $added buffers"

# Ports that are now early get buffers in front of their tclk pin, one at a time, until the next would
# overshoot
for { set p 0 } { $p < 8 } { incr p } {
  set iterm [[$block findInst u_port$p] findITerm tclk]
  lassign [$iterm getAvgXY] found x y
  set added 0
  while { [lindex $offsets $p] < -$::env(TEST_CLOCK_TOLERANCE) / 2.0 && $added < 12 } {
    set before [lindex $offsets $p]
    insert_buffer -buffer_cell $::env(TEST_CLOCK_BUFFER) -load_pins [get_pins u_port$p/tclk] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name tclk_delay_$p -net_name tclk_delay_$p
    estimate_parasitics -placement
    set offsets [tclk_offsets]
    incr added
    if { [lindex $offsets $p] > -$before } {
      # One too many: it overshoots by more than the port was early, so it goes again
      remove_tree_buffer [[driver_iterm [$iterm getNet]] getInst]
      incr added -1
      estimate_parasitics -placement
      set offsets [tclk_offsets]
      break
    }
  }
  if { $added } {
    puts [format "tclk of port %d: %d buffers in front of its pin" $p $added]
  }
}
detailed_placement
estimate_parasitics -placement
set offsets [tclk_offsets]
puts "tclk pin minus cclk pin plus the lead in shift mode, after: [lmap offset $offsets { format %.1f $offset }]"

# hclk tree in test mode
# In shift the hclk registers take tclk through their mux's B1 input, behind a tree far shallower than the
# cclk tree, which also carries the ports' cclk insertion. Buffers in front of that input bring the mean
# arrivals of the two trees together for capture across the register bridge. The functional hclk tree
# stays as it is.
proc tree_registers { root } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_flop_master [$inst getMaster]] } {
      continue
    }
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { [clock_root_name [clock_root_net [$iterm getNet]]] eq $root } {
      lappend pins [get_pins [plain_name [$inst getName]]/CLK]
    }
  }
  return $pins
}

proc mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if { $arrival ne {} } {
      set sum [expr { $sum + [lindex $arrival 2] }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

set core_mean [mean_arrival [tree_registers u_cclk_mux/u_cell]]
set host_pins [tree_registers u_hclk_mux/u_cell]
set host_mean [mean_arrival $host_pins]
puts [format "Shift mode, mean arrival of the cclk tree %.1f ps, of the hclk tree %.1f ps" $core_mean $host_mean]
lassign [[[$block findInst u_hclk_mux/u_cell] findITerm B1] getAvgXY] found mux_x mux_y
set added 0
while { $core_mean - $host_mean > $::env(TEST_CLOCK_TOLERANCE) / 2.0 && $added < 40 } {
  insert_buffer -buffer_cell $::env(TEST_CLOCK_BUFFER) -load_pins [get_pins u_hclk_mux/u_cell/B1] \
    -location [list [expr { double($mux_x) / $dbu }] [expr { double($mux_y) / $dbu }]] \
    -buffer_name hclk_test_delay -net_name hclk_test_delay
  estimate_parasitics -placement
  set before $host_mean
  set host_mean [mean_arrival $host_pins]
  incr added
  if { $host_mean - $core_mean > $core_mean - $before } {
    remove_tree_buffer [[driver_iterm [[[$block findInst u_hclk_mux/u_cell] findITerm B1] getNet]] getInst]
    incr added -1
    estimate_parasitics -placement
    set host_mean [mean_arrival $host_pins]
    break
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "hclk test input: %d buffers, mean arrival of the hclk tree now %.1f ps" $added $host_mean]
