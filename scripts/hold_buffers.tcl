# Hold buffers of a database by path class
source $::env(FLOW_SCRIPTS)/scan_common.tcl

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set pattern $::env(HOLD_PATTERN)

proc is_hold_buffer { inst } {
  return [string match $::pattern [plain_name [$inst getName]]]
}

# Clock tree of a register: the name of its root net, or the clock pin of a macro
proc tree_of { inst } {
  set master [$inst getMaster]
  foreach pin { CLK clk } {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return [clock_root_name [clock_root_net [$iterm getNet]]]
    }
  }
  return ""
}

# Start points in the fan-in cone of a net: ports as {port NAME}, registers and macros as {inst INST PIN}
proc fanin_starts { net } {
  set starts {}
  set seen [dict create]
  set pending [list $net]
  while { [llength $pending] && [dict size $seen] < 4000 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      foreach bterm [$net getBTerms] {
        lappend starts [list port [$bterm getName]]
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" || [$master isSequential] } {
      lappend starts [list inst $inst [[$driver getMTerm] getName]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $starts
}

# End points in the fan-out cone of an instance's output, and the hold buffers passed on the way
proc fanout_ends { inst } {
  set ends {}
  set count 0
  set seen [dict create]
  set pending [list $inst]
  while { [llength $pending] && [dict size $seen] < 4000 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen $current] } {
      continue
    }
    dict set seen $current 1
    foreach out [$current getITerms] {
      if { ![$out isOutputSignal] || [$out getNet] eq "NULL" } {
        continue
      }
      foreach bterm [[$out getNet] getBTerms] {
        lappend ends [list port [$bterm getName]]
      }
      foreach iterm [[$out getNet] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if { [$master getType] eq "BLOCK" || [$master isSequential] } {
          lappend ends [list inst $load [[$iterm getMTerm] getName]]
        } elseif { [is_hold_buffer $load] || ![$load isDoNotTouch] } {
          lappend pending $load
        }
      }
    }
  }
  return [list [chain_length $inst] $ends]
}

# Hold buffers of one chain: the head and those behind it through hold buffers alone
proc chain_length { inst } {
  set count 0
  set pending [list $inst]
  while { [llength $pending] } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr count
    foreach iterm [[net_of $current Y] getITerms] {
      if { [$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]] } {
        lappend pending [$iterm getInst]
      }
    }
  }
  return $count
}

proc point_tree { point } {
  lassign $point kind object
  if { $kind ne "inst" } {
    return ""
  }
  return [tree_of $object]
}

# Class of a chain from every start and end point of the paths through it
proc chain_class { starts ends } {
  foreach point [concat $starts $ends] {
    lassign $point kind object pin
    if { ($kind eq "port" && [regexp {^scan_} $object]) || $pin eq "SI" } {
      return scan
    }
  }
  foreach point $starts {
    lassign $point kind object
    if { $kind eq "port" && [regexp {^lane.*_data} $object] } {
      return lane_inputs
    }
  }
  foreach point [concat $starts $ends] {
    lassign $point kind object pin
    if { $kind eq "inst" && [[$object getMaster] getType] eq "BLOCK" } {
      if { [string match fakeregfile* [[$object getMaster] getName]] } {
        return memory_pins
      }
      if { [regexp {^reg_} $pin] } {
        return register_bus
      }
      return block_pins
    }
  }
  foreach point [concat $starts $ends] {
    lassign $point kind object
    if { $kind eq "port" && [regexp {^(reg_|h[a-z]+$|h[a-z]+\[)} $object] } {
      return register_bus
    }
  }
  foreach point [concat $starts $ends] {
    lassign $point kind object
    if { $kind eq "port" } {
      return port_boundaries
    }
  }
  set start_trees [lsort -unique [lmap point $starts { point_tree $point }]]
  set end_trees [lsort -unique [lmap point $ends { point_tree $point }]]
  foreach tree $start_trees {
    foreach other $end_trees {
      if { $tree ne $other } {
        return between_trees
      }
    }
  }
  return within_tree
}

set counts [dict create]
set chains [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold_buffer $inst] } {
    continue
  }
  incr total
  set driver_net [net_of $inst A]
  set driver [driver_iterm $driver_net]
  if { $driver ne "NULL" && [is_hold_buffer [$driver getInst]] } {
    continue
  }
  set starts [fanin_starts [net_of $inst A]]
  lassign [fanout_ends $inst] count ends
  set class [chain_class $starts $ends]
  dict incr counts $class $count
  dict incr chains $class
}

puts "Hold buffers of $::env(HOLD_DB): $total"
foreach class [lsort [dict keys $counts]] {
  puts [format "  %-16s %6d buffers in %5d chains" $class [dict get $counts $class] [dict get $chains $class]]
}

# Examples of one class, for a closer look
if { [info exists ::env(HOLD_SHOW)] } {
  set shown 0
  foreach inst [$block getInsts] {
    if { ![is_hold_buffer $inst] || $shown >= 25 } {
      continue
    }
    set driver [driver_iterm [net_of $inst A]]
    if { $driver ne "NULL" && [is_hold_buffer [$driver getInst]] } {
      continue
    }
    set starts [fanin_starts [net_of $inst A]]
    lassign [fanout_ends $inst] count ends
    if { [chain_class $starts $ends] ne $::env(HOLD_SHOW) } {
      continue
    }
    lassign [lindex $starts 0] kind object
    set from [expr { $kind eq "inst" ? "[plain_name [$object getName]] ([tree_of $object])" : $object }]
    lassign [lindex $ends 0] kind object pin
    set to [expr { $kind eq "inst" ? "[plain_name [$object getName]]/$pin ([tree_of $object])" : $object }]
    puts "  $count: $from -> $to"
    incr shown
  }
}
