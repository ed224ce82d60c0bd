# Stitch the scan chains by location after global placement.
# Flops are grouped by the root of their clock tree and, inside it, by clock gate. Each gate's flops are
# walked in rows of stripes from south to north (serpentine), and the walk is cut into SCAN_CHAINS chains of
# equal length. Where a chain passes
# from one tree to another, a lockup latch clocked by the launching flop holds the data for half a cycle.
# SDFH has only QN, so every stage inverts: the chain report gives each chain's parity.
source $::env(FLOW_SCRIPTS)/scan_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr { int($::env(SCAN_STRIPE) * $dbu) }]

# Scan flops by clock root
set groups [dict create]
foreach inst [$block getInsts] {
  if { ![is_scan_master [[$inst getMaster] getName]] } {
    continue
  }
  set root_name [clock_root_name [clock_root_net [net_of $inst CLK]]]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set band [expr { $y / $stripe }]
  set key [expr { $band % 2 ? -$x : $x }]
  dict lappend groups $root_name [list $band $key $inst $x $y]
}

# Serpentine walk of entries {band key inst x y}
proc serpentine { entries } {
  return [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
}

set order {}
set domain_of [dict create]
set sizes {}
dict for { root_name members } $groups {
  lappend sizes [list $root_name [llength $members]]
}
set walks {}
foreach size [lsort -integer -decreasing -index 1 $sizes] {
  set root_name [lindex $size 0]
  # Flops behind one clock gate stay together, so that the chain passes between the tree's gated branches,
  # whose arrivals differ most, only once for each gate. The branches follow each other by their centres.
  set branches [dict create]
  foreach entry [dict get $groups $root_name] {
    dict lappend branches [[net_of [lindex $entry 2] CLK] getName] $entry
  }
  set centres {}
  dict for { branch entries } $branches {
    set x_sum 0
    set y_sum 0
    foreach entry $entries {
      incr x_sum [lindex $entry 3]
      incr y_sum [lindex $entry 4]
    }
    set x [expr { $x_sum / [llength $entries] }]
    set band [expr { $y_sum / [llength $entries] / $stripe }]
    lappend centres [list $band [expr { $band % 2 ? -$x : $x }] $branch]
  }
  set walk {}
  foreach centre [serpentine $centres] {
    lappend walk {*}[serpentine [dict get $branches [lindex $centre 2]]]
  }
  set members {}
  foreach entry $walk {
    set inst [lindex $entry 2]
    lappend members $inst
    dict set domain_of $inst $root_name
  }
  lappend walks $members
}

# Every chain begins and ends in the largest tree (the lane tree), and the smaller trees sit in the middle
# of the last chain. In shift the lane tree clocks about 140 ps after the cclk tree at SS, so scan_out
# driven from it holds against the mean arrival of either tree.
set chain_count [expr { [llength $::env(SCAN_CHAINS)] / 2 }]
set total 0
foreach members $walks {
  incr total [llength $members]
}
set length [expr { ($total + $chain_count - 1) / $chain_count }]
set largest [lindex $walks 0]
set others [concat {*}[lrange $walks 1 end]]
set last_start [expr { ($chain_count - 1) * $length }]
set split [expr { $last_start + ($total - $last_start - [llength $others]) / 2 }]
if { $split < $last_start || $split >= [llength $largest] } {
  utl::error FLW 906 "The smaller clock trees ([llength $others] flops) do not fit inside the last scan chain"
}
set order [concat [lrange $largest 0 [expr { $split - 1 }]] $others [lrange $largest $split end]]

# A flop whose QN reaches an output port within a few buffers, or whose successor lies far off, feeds the
# chain through a buffer of its own. The scan wire would otherwise load the functional path (23 fF on
# u_regs/reg_ack in the first placement).
proc drives_output { net levels } {
  if { $net eq "NULL" } {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      return 1
    }
  }
  if { $levels == 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [drives_output [$output getNet] [expr { $levels - 1 }]] } {
          return 1
        }
      }
    }
  }
  return 0
}

proc distance { a b } {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr { abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin]) }]
}

# The flow sources this file inside a proc, so the count lives in the global namespace
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
set buffer_distance [expr { int($::env(SCAN_BUFFER_DISTANCE) * $dbu) }]
set ::scan_buffers 0
set port_buffers 0

proc scan_buffer { block master net previous } {
  set name scan_buffer_$::scan_buffers
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_y]
  [$buffer findITerm Y] connect $out
  set box [$previous getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr ::scan_buffers
  return $out
}

proc tie_free_input { block bterm } {
  # Follow the output port back through buffers to the tie cell that holds it
  set net [$bterm getNet]
  set load $bterm
  while { $net ne "NULL" } {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match TIE* $master_name] } {
      $load disconnect
      if { [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      return $load
    }
    if { [regexp {^BUF} $master_name] } {
      set load [$inst findITerm A]
      set net [$load getNet]
      continue
    }
    break
  }
  utl::error FLW 904 "[$bterm getName] is not held by a tie cell; the RTL ties scan outputs low"
}

set chain_ports $::env(SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tscan_in\tscan_out\tflops\tlockups\tinverting\tdomains"

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lrange $chain_ports [expr { 2 * $chain }] [expr { 2 * $chain + 1 }]] in_name out_name
  set members [lrange $order [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]
  set in_bterm [$block findBTerm $in_name]
  set out_bterm [$block findBTerm $out_name]
  set net [$in_bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $in_name]
    $in_bterm connect $net
  }
  set previous ""
  set lockups 0
  set domains {}
  foreach inst $members {
    set domain [dict get $domain_of $inst]
    if { $domain ni $domains } {
      lappend domains $domain
    }
    if { $previous ne "" && [dict get $domain_of $previous] ne $domain } {
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm CLK] connect [net_of $previous CLK]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      set box [$previous getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      incr lockups
    } elseif { $previous ne "" } {
      if { [drives_output $net 3] } {
        set net [scan_buffer $block $buffer_master $net $previous]
        incr port_buffers
      } elseif { [distance $previous $inst] > $buffer_distance } {
        set net [scan_buffer $block $buffer_master $net $previous]
      }
    }
    [$inst findITerm SI] connect $net
    set net [net_of $inst QN]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $net
    }
    set previous $inst
  }
  # The last flop drives scan_out through a buffer too, because the port's load would sit on its QN
  set net [scan_buffer $block $buffer_master $net $previous]
  set load [tie_free_input $block $out_bterm]
  $load connect $net
  set inverting [expr { [llength $members] % 2 ? "yes" : "no" }]
  puts $report "$chain\t$in_name\t$out_name\t[llength $members]\t$lockups\t$inverting\t[join $domains ,]"
  puts "Scan chain $chain: $in_name to $out_name, [llength $members] flops, $lockups lockup latches, inverting $inverting"
}
puts "Scan buffers: $::scan_buffers, $port_buffers of them behind flops that drive output ports"
puts $report ""
puts $report "buffers\t$::scan_buffers\tbehind output flops\t$port_buffers"
puts $report ""
puts $report "order"
foreach inst $order {
  puts $report "[$inst getName]\t[dict get $domain_of $inst]"
}
close $report
global_connect

source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl
