# Clock insertion delay and skew of a routed level against the specification's targets, one corner a session
set level $::env(CLOCK_LEVEL)
set label "$level $::env(CLOCK_CORNER) [file rootname [file tail $::env(CLOCK_SDC)]]"

# Targets: insertion delay and skew in ps
set targets {
  lane { 420 80 }
  cclk { 600 100 }
  hclk { 350 80 }
}

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

set out [open $::env(CLOCK_OUT) w]
set failures {}

proc say { text } {
  puts $::out $text
  puts $text
}

proc fail { text } {
  lappend ::failures $text
  say "  FAIL $text"
}

# Late arrival of the rising edge, as "(clock ^) r early:late" in report_arrival
proc rising_arrival { pin } {
  with_output_to_variable text { report_arrival $pin }
  foreach row [split $text \n] {
    if { [regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $row -> clock early late] } {
      return [list $clock $late]
    }
  }
  return {}
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc is_register { master } {
  set name [$master getName]
  return [expr { ![$master isBlock] && [$master isSequential] && ![string match ICG* $name] \
    && ![string match DHL* $name] && ![string match DLL* $name] }]
}

# Root of a register's clock: back through buffers, inverters and clock gates to the first other cell or
# to a port
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return [list net [plain [$net getName]]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set input CLK
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set input A
    } else {
      return [list cell [plain [$inst getName]]]
    }
    set net [[$inst findITerm $input] getNet]
    if { $net eq "NULL" } {
      return [list open [plain [$inst getName]]]
    }
  }
  return [list deep [plain [$net getName]]]
}

# Registers by the root of their clock
proc registers_by_root { } {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_register [$inst getMaster]] } {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
      continue
    }
    dict lappend groups [clock_root [$clock_iterm getNet]] [plain [$inst getName]]/CLK
  }
  return $groups
}

# Latencies of register clock pins from a reference arrival, on one clock
proc latencies { pins clock reference } {
  set times {}
  set worst ""
  foreach name $pins {
    set arrival [rising_arrival [get_pins $name]]
    if { $arrival eq "" || [lindex $arrival 0] ne $clock } {
      continue
    }
    set time [expr { [lindex $arrival 1] - $reference }]
    lappend times $time
    if { $worst eq "" || $time > [lindex $worst 1] } {
      set worst [list $name $time]
    }
  }
  return [list $times [lindex $worst 0]]
}

proc spread { times } {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low $high [expr { $high - $low }]]
}

# Holds a tree to its targets and reports it
proc judge { name kind count low high } {
  lassign [dict get $::targets $kind] insertion_limit skew_limit
  set skew [expr { $high - $low }]
  set verdict pass
  if { $high > $insertion_limit || $skew > $skew_limit } {
    set verdict FAIL
  }
  say [format "  %s: %s, insertion %.1f to %.1f ps (at most %d), skew %.1f ps (at most %d): %s" \
    $name $count $low $high $insertion_limit $skew $skew_limit $verdict]
  if { $verdict eq "FAIL" } {
    lappend ::failures $name
  }
}

# Rising delay of a clock tree path of a partition pin in its Liberty view, at the pin's slew
proc view_tree_delay { lib_file pin kind slew } {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    error "pin $pin not found in $lib_file"
  }
  set next [string first "pin(" $text [expr { $start + 4 }]]
  if { $next < 0 } {
    set next [string length $text]
  }
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
  if { $at < 0 || $at > $next } {
    error "no ${kind}_clock_tree_path on pin $pin in $lib_file"
  }
  if { ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values] } {
    error "no cell_rise table for ${kind}_clock_tree_path of pin $pin in $lib_file"
  }
  if { ![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index] } {
    error "no template $template in $lib_file"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  set slew [expr { min(max($slew, [lindex $slews 0]), [lindex $slews end]) }]
  set upper 1
  while { $upper < [llength $slews] - 1 && $slew > [lindex $slews $upper] } {
    incr upper
  }
  set lower [expr { $upper - 1 }]
  set s0 [lindex $slews $lower]
  set s1 [lindex $slews $upper]
  set d0 [lindex $delays $lower]
  set d1 [lindex $delays $upper]
  return [expr { $d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0) }]
}

say "$label: [file tail $::env(CLOCK_DB)] with [file tail $::env(CLOCK_SPEF)]"
set groups [registers_by_root]

if { $level eq "port" } {
  # Lane tree from the rate mux output
  set mux u_rate_mux/u_test_mux/u_cell
  set lane_pins {}
  if { [dict exists $groups [list cell $mux]] } {
    set lane_pins [dict get $groups [list cell $mux]]
  }
  set mux_arrival [rising_arrival [get_pins -quiet $mux/Y]]
  if { ![llength $lane_pins] || $mux_arrival eq "" } {
    fail "no lane tree found behind $mux/Y with a rising clock"
  } else {
    lassign $mux_arrival lane_clock mux_time
    lassign [latencies $lane_pins $lane_clock $mux_time] times worst
    if { ![llength $times] } {
      fail "no register of the lane tree is clocked by $lane_clock"
    } else {
      lassign [spread $times] low high
      judge "lane tree from $mux/Y on $lane_clock" lane "[llength $times] registers" $low $high
      say "    latest register $worst"
      set pin_time [lindex [rising_arrival [get_ports $lane_clock]] 1]
      say [format "    from the %s pin: %.1f to %.1f ps, of which %.1f ps up to the mux output" \
        $lane_clock [expr { $low + $mux_time - $pin_time }] [expr { $high + $mux_time - $pin_time }] \
        [expr { $mux_time - $pin_time }]]
      if { [llength $times] != [llength $lane_pins] } {
        say "    [expr { [llength $lane_pins] - [llength $times] }] registers behind the mux are not on $lane_clock"
      }
    }
  }

  # The port's share of cclk, which the top adds to its arrival at the pin
  set cclk_pins {}
  if { [dict exists $groups {port cclk}] } {
    set cclk_pins [dict get $groups {port cclk}]
  }
  set pin_arrival [rising_arrival [get_ports cclk]]
  if { ![llength $cclk_pins] || $pin_arrival eq "" } {
    fail "no cclk tree found behind the cclk pin"
  } else {
    lassign [latencies $cclk_pins cclk [lindex $pin_arrival 1]] times worst
    lassign [spread $times] low high
    judge "cclk inside the port, from its pin" cclk "[llength $times] registers" $low $high
    say "    latest register $worst; the top adds its arrival at the pin"
  }

  # Registers on other roots
  dict for { root pins } $groups {
    if { $root ne [list cell $mux] && $root ne {port cclk} } {
      say "  registers on [join $root { }]: [llength $pins]"
    }
  }
} elseif { $level eq "top" } {
  set port_lib $::env(CLOCK_PORT_LIB)

  # cclk into the ports: the top's arrival at each port's pin plus the port's own tree, which the view gives
  # at the pin's slew. The view has no derates, so its earliest and latest registers take the 5% of the
  # sign-off's early and late derates. The port's own run can't stand in, because it counts from the
  # driving cell of its constraints.
  set cclk_reference [lindex [rising_arrival [get_ports cclk]] 1]
  set port_times {}
  set ports [get_cells -quiet u_port*]
  if { ![llength $ports] } {
    fail "no port partition u_port* in the design"
  }
  foreach port $ports {
    set name [get_name $port]
    set pin [get_pins $name/cclk]
    set arrival [rising_arrival $pin]
    if { $arrival eq "" || [lindex $arrival 0] ne "cclk" } {
      fail "no rising cclk at $name/cclk"
      continue
    }
    set at_pin [expr { [lindex $arrival 1] - $cclk_reference }]
    set slew [get_property $pin slew_max]
    set inside_min [expr { 0.95 * [view_tree_delay $port_lib cclk min $slew] }]
    set inside_max [expr { 1.05 * [view_tree_delay $port_lib cclk max $slew] }]
    set source "view, derated"
    say [format "  %s/cclk: pin %.1f ps (slew %.1f ps), inside %.1f to %.1f ps (%s), registers %.1f to %.1f ps" \
      $name $at_pin $slew $inside_min $inside_max $source [expr { $at_pin + $inside_min }] \
      [expr { $at_pin + $inside_max }]]
    lappend port_times [expr { $at_pin + $inside_min }] [expr { $at_pin + $inside_max }]
  }
  if { [llength $port_times] } {
    lassign [spread $port_times] low high
    judge "cclk into the ports, from the top's pin" cclk "[expr { [llength $port_times] / 2 }] ports" $low $high
  }

  # hclk and the column's own trees
  set hclk_reference [lindex [rising_arrival [get_ports hclk]] 1]
  set hclk_times {}
  set column [dict create]
  dict for { root pins } $groups {
    foreach name $pins {
      set arrival [rising_arrival [get_pins $name]]
      if { $arrival eq "" } {
        continue
      }
      dict lappend column [lindex $arrival 0] [lindex $arrival 1]
    }
  }
  if { ![dict exists $column hclk] } {
    fail "no register on a rising hclk"
  } else {
    set times [lmap time [dict get $column hclk] { expr { $time - $hclk_reference } }]
    lassign [spread $times] low high
    judge "hclk, from the top's pin" hclk "[llength $times] registers" $low $high
  }
  if { [dict exists $column cclk] } {
    set times [lmap time [dict get $column cclk] { expr { $time - $cclk_reference } }]
    lassign [spread $times] low high
    say [format "  cclk registers of the column: %d, insertion %.1f to %.1f ps, skew %.1f ps (not a target)" \
      [llength $times] $low $high [expr { $high - $low }]]
  }
} else {
  fail "CLOCK_LEVEL must be port or top, not $level"
}

if { [llength $failures] } {
  say "Clock targets FAIL $label: [join $failures {; }]"
  close $out
  exit 1
}
say "Clock targets pass $label"
close $out
exit 0
