# Clock arrivals at the top: registers by tree, the memories' clock pins, and each port's clock pins with
# the port's own tree behind them, which its timing view gives as min and max_clock_tree_path.
# Arrivals are late ones, derates included, at CLOCK_SCENE where several corners are loaded.
source $::env(FLOW_SCRIPTS)/top_common.tcl

proc scene_args { } {
  if { [info exists ::env(CLOCK_SCENE)] && $::env(CLOCK_SCENE) ne "" } {
    return [list -scene $::env(CLOCK_SCENE)]
  }
  return {}
}

# Late arrival of the rising clock edge at a pin: report_arrival prints "(CLOCK ^) r EARLY:LATE ..."
proc rise_arrival { pin } {
  with_output_to_variable text { report_arrival {*}[scene_args] $pin }
  foreach row [split $text \n] {
    if { [regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $row -> clock early late] } {
      return [list $clock $early $late]
    }
  }
  return {}
}

# Rising delay of a clock tree path of a pin in a Liberty file, at the given input slew
proc view_tree_delay { lib_file pin kind slew } {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr { $start + 1 }]]
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
  if { $start < 0 || $at < 0 || ($end > 0 && $at > $end) } {
    error "no ${kind}_clock_tree_path on pin $pin in $lib_file"
  }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  regexp $pattern $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  set slew [expr { min(max($slew, [lindex $slews 0]), [lindex $slews end]) }]
  for { set i 1 } { $i < [llength $slews] } { incr i } {
    if { $slew <= [lindex $slews $i] } {
      break
    }
  }
  set i [expr { min($i, [llength $slews] - 1) }]
  lassign [lrange $slews [expr { $i - 1 }] $i] s0 s1
  lassign [lrange $delays [expr { $i - 1 }] $i] d0 d1
  return [expr { $d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0) }]
}

proc spread_line { label times } {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "%s: %d sinks, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $label [llength $times] $low $high \
    [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [expr { $high - $low }]]
}

# PORT_LIB is the port's view of the corner in question
proc clock_report { channel } {
  set block [ord::get_db_block]

  # Registers by the cell or port at the root of their tree, and by clock
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { ![is_flop_master [$inst getMaster]] } {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
      continue
    }
    set arrival [rise_arrival [get_pins [plain_name [$inst getName]]/CLK]]
    if { $arrival eq "" } {
      continue
    }
    set root [clock_root_name [clock_root_net [$clock_iterm getNet]]]
    dict lappend groups "[lindex $arrival 0] $root" [lindex $arrival 2]
  }
  set column [dict create]
  dict for { key times } $groups {
    puts $channel [spread_line "registers on $key" $times]
    dict lappend column [lindex $key 0] {*}$times
  }

  set memory_times [dict create]
  foreach pin [get_pins -quiet {*/u_sram/rclk */u_sram/wclk}] {
    set arrival [rise_arrival $pin]
    if { $arrival ne "" } {
      dict lappend memory_times [lindex $arrival 0] [lindex $arrival 2]
    }
  }
  dict for { clock times } $memory_times {
    puts $channel [spread_line "memory clock pins on $clock" $times]
  }

  # Ports: pin arrival, then the earliest and latest register inside
  set port_registers [dict create]
  foreach pin_name { cclk tclk } {
    for { set p 0 } { $p < 8 } { incr p } {
      set pin [get_pins u_port$p/$pin_name]
      set arrival [rise_arrival $pin]
      if { $arrival eq "" } {
        continue
      }
      lassign $arrival clock early late
      set slew [get_property $pin slew_max]
      set inside_min [view_tree_delay $::env(PORT_LIB) $pin_name min $slew]
      set inside_max [view_tree_delay $::env(PORT_LIB) $pin_name max $slew]
      puts $channel [format "port %d %s on %s: pin %.1f ps (slew %.1f ps), inside %.1f to %.1f ps, registers %.1f to %.1f ps" \
        $p $pin_name $clock $late $slew $inside_min $inside_max [expr { $late + $inside_min }] \
        [expr { $late + $inside_max }]]
      dict lappend port_registers "$clock $pin_name" [expr { $late + $inside_min }] [expr { $late + $inside_max }]
      set ::port_pin_arrival($p,$pin_name) [list $clock $late]
    }
  }
  dict for { key times } $port_registers {
    puts $channel [spread_line "registers in the ports behind $key" $times]
    set clock [lindex $key 0]
    if { [dict exists $column $clock] } {
      puts $channel [spread_line "registers of the column and the ports on $clock" \
        [concat $times [dict get $column $clock]]]
    }
  }
  for { set p 0 } { $p < 8 } { incr p } {
    if { [info exists ::port_pin_arrival($p,cclk)] && [info exists ::port_pin_arrival($p,tclk)] \
      && [lindex $::port_pin_arrival($p,cclk) 0] eq "tclk" } {
      puts $channel [format "port %d: tclk pin minus cclk pin %.1f ps" $p \
        [expr { [lindex $::port_pin_arrival($p,tclk) 1] - [lindex $::port_pin_arrival($p,cclk) 1] }]]
    }
  }
  array unset ::port_pin_arrival
}

# Nets of a clock tree from a cell's output down through buffers, inverters and clock gates, each with its
# worst load slew. The memories' own pins are left to the memory checks.
proc clock_tree_slews { root } {
  set rows {}
  set pending [list [net_of [[ord::get_db_block] findInst $root] Y]]
  set seen [dict create]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] || $master eq $::env(MEMORY_MASTER) } {
        continue
      }
      set pin "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin] slew_max]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
        set worst_pin $pin
      }
      if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
        lappend pending [net_of $inst Y]
      } elseif { [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend pending [net_of $inst GCLK]
      }
    }
    if { $worst_pin ne "" } {
      lappend rows [list $net $worst $worst_pin]
    }
  }
  return $rows
}

proc clock_slew_report { channel root } {
  set rows [lsort -real -decreasing -index 1 [clock_tree_slews $root]]
  set over_aim {}
  set over_limit {}
  foreach row $rows {
    if { [lindex $row 1] > $::env(CLOCK_TREE_SLEW_AIM) } {
      lappend over_aim $row
    }
    if { [lindex $row 1] > $::env(CLOCK_TREE_MAX_SLEW) } {
      lappend over_limit $row
    }
  }
  lassign [lindex $rows 0] net worst pin
  puts $channel [format "clock tree of %s: %d nets, worst slew %.1f ps at %s, %d over the aim of %s ps, %d over the limit of %s ps" \
    $root [llength $rows] $worst $pin [llength $over_aim] $::env(CLOCK_TREE_SLEW_AIM) [llength $over_limit] \
    $::env(CLOCK_TREE_MAX_SLEW)]
  foreach row $over_aim {
    lassign $row net slew pin
    puts $channel [format "  slew %.1f ps at %s, net %s" $slew $pin [$net getName]]
  }
}
