# Duty cycle of the word clocks at each port's rate mux and lane flops, flat, at one corner
set corner $::env(DUTY_CORNER)
set out [open $::env(DUTY_OUT) w]

proc say { text } {
  puts $::out $text
  puts $text
}

proc fail { text } {
  say "Clock duty FAIL $::corner: $text"
  close $::out
  exit 1
}

# Inputs
if { ![info exists ::env(DUTY_POINTS)] || ![llength $::env(DUTY_POINTS)] } {
  fail "input DUTY_POINTS is missing"
}
foreach name { DUTY_PORT_NETLIST DUTY_TOP_NETLIST DUTY_PORT_SPEF DUTY_TOP_SPEF DUTY_SDC } {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    fail "input $name is missing: [expr { [info exists ::env($name)] ? $::env($name) : {not set} }]"
  }
}
foreach name { DUTY_PORT_SPEF DUTY_TOP_SPEF } {
  if { [file rootname [file tail $::env($name)]] ne $corner } {
    fail "$name is not the $corner extraction: $::env($name)"
  }
}
say "Clock duty $corner"
say "  top $::env(DUTY_TOP_NETLIST), $::env(DUTY_TOP_SPEF)"
say "  port $::env(DUTY_PORT_NETLIST), $::env(DUTY_PORT_SPEF)"
say "  constraints $::env(DUTY_SDC)"

# Libraries and netlists
foreach lib $::env(DUTY_LIBS) {
  if { ![string match "*_${corner}_*" [file tail $lib]] && ![string match *fakeregfile* $lib] } {
    fail "Liberty file of another corner: $lib"
  }
  read_liberty $lib
}
read_verilog $::env(DUTY_PORT_NETLIST)
read_verilog $::env(DUTY_TOP_NETLIST)
if { ![link_design -hier -no_black_boxes dalkey_ssr] } {
  fail "the netlists do not link"
}
set ports [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ssr_port" *] { get_full_name $cell }]]
if { [llength $ports] != 8 } {
  fail "[llength $ports] port instances instead of 8"
}

# Parasitics
proc read_parasitics { } {
  read_spef $::env(DUTY_TOP_SPEF)
  foreach port $::ports {
    read_spef -path $port $::env(DUTY_PORT_SPEF)
  }
}
read_parasitics

# Only drivers without loads (the full adders' CON outputs) may lack parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "no annotation counts in report_parasitic_annotation"
}
set loaded 0
foreach row [split $annotation \n] {
  set name [string trim $row]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { $driver eq "" } {
    set driver [get_ports -quiet $name]
  }
  if { $driver eq "" } {
    fail "unparsed line in the annotation report: $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
    incr loaded
  }
}
say "  parasitics: $unannotated drivers without, $loaded of them with loads, $partial in part"
if { $loaded || $partial } {
  fail "drivers with loads lack parasitics"
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(DUTY_SDC)
# set_load in the SDC is timed wrongly until the parasitics are read again.
read_parasitics

# Measured points
set periods { full 891.0 half 1782.0 }
proc port_pin { port name } {
  set pin [get_pins -quiet "$port/$name"]
  if { [llength $pin] != 1 } {
    fail "no pin $port/$name"
  }
  return $pin
}

# Points between the port pin and the mux output, in clock order, as LABEL:PIN with % for full or half
set point_labels {}
set point_pins {}
foreach entry $::env(DUTY_POINTS) {
  if { ![regexp {^(\w+):(\S+)/(\w+)$} $entry -> label instance pin] || $label in $point_labels } {
    fail "unparsed or repeated entry in DUTY_POINTS: $entry"
  }
  lappend point_labels $label
  dict set point_pins $label "[string map {/ \\/} $instance]/$pin"
}

foreach port $ports {
  set p [string range $port [string length u_port] end]
  dict set points $port top_full [get_ports -quiet lclk_full_$p]
  dict set points $port top_half [get_ports -quiet lclk_half_$p]
  if { [llength [dict get $points $port top_full]] != 1 || [llength [dict get $points $port top_half]] != 1 } {
    fail "no top pins lclk_full_$p and lclk_half_$p for $port"
  }
  foreach clock { full half } {
    dict set points $port port_$clock [port_pin $port lclk_$clock]
    dict set points $port enable_$clock [port_pin $port "u_rate_mux\\/u_and_${clock}\\/u_cell/B"]
    dict for { label name } $point_pins {
      dict set points $port ${label}_$clock [port_pin $port [string map [list % $clock] $name]]
    }
  }
  dict set points $port mux [port_pin $port {u_rate_mux\/u_test_mux\/u_cell/Y}]
  dict set points $port tclk [port_pin $port tclk]
}

# Rise and fall arrivals, from the rising and the falling edge of the clock at the top's pin
proc arrival { pin edge { min_max max } } {
  set value [get_property $pin arrival_${min_max}_$edge]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    fail "no $min_max $edge arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

proc phases { pin period { min_max max } { sense positive } } {
  set rise [arrival $pin rise $min_max]
  set fall [arrival $pin fall $min_max]
  if { $sense eq "negative" } {
    lassign [list $fall $rise] rise fall
  }
  set high [expr { $fall - $rise }]
  if { $high <= 0 || $high >= $period } {
    fail "edges out of order at [get_full_name $pin]: rise $rise, fall $fall"
  }
  return [list $rise [expr { $fall - $period / 2 }] $high [expr { $period - $high }]]
}

# A point between the port pin and the mux output may invert the clock: there the rising edge of the clock
# arrives as a fall, and the clock's high phase is the pin's low phase. Returns the phases as phases does,
# for the edges of the clock, with the point's sense.
proc clock_phases { pin period } {
  set sense positive
  if { [arrival $pin fall] < [arrival $pin rise] } {
    set sense negative
  }
  return [list $sense {*}[phases $pin $period max $sense]]
}

proc ps { value } {
  format %.1f $value
}

# Pulse width checks of the timer, by clock pin
proc pulse_checks { file } {
  report_check_types -min_pulse_width -format end -max_count 10000000 > $file
  set checks {}
  set handle [open $file]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^(\S+) \((high|low)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin side required actual slack] } {
      dict set checks $pin $side [list $required $actual $slack]
    }
  }
  close $handle
  if { ![dict size $checks] } {
    fail "no pulse width check parsed from $file"
  }
  return $checks
}

# Lane flops: every register clock pin of the port's word clock behind the mux output
proc lane_pins { port clock } {
  set p [string range $port [string length u_port] end]
  set pins {}
  foreach pin [all_registers -clock lclk_${clock}_$p -clock_pins] {
    if { ![string match "$port/u_rate_mux/*" [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  if { [llength $pins] < 1000 } {
    fail "only [llength $pins] lane flops of lclk_${clock}_$p in $port"
  }
  return $pins
}

# Mode: one word clock through every mux, tclk held at 0 or 1
proc select { clock tclk } {
  foreach port $::ports {
    set_case_analysis [expr { $clock eq "full" }] [dict get $::points $port enable_full]
    set_case_analysis [expr { $clock eq "half" }] [dict get $::points $port enable_half]
    set_case_analysis $tclk [dict get $::points $port tclk]
  }
}

# Lane flops against the constraints' derates, as sign-off times them
# The full-rate constraints hold lclk_half and tclk at the port pins, and the mux enables are pinned here.
select full 0
set checks [pulse_checks [file rootname $::env(DUTY_OUT)]_derated_pulse_width.txt]
foreach port $ports {
  foreach pin [lane_pins $port full] {
    set name [get_full_name $pin]
    if { ![dict exists $checks $name] } {
      fail "no pulse width check at $name"
    }
    # A scan lockup latch is checked on one phase only.
    dict for { side check } [dict get $checks $name] {
      lassign $check required actual slack
      if { ![info exists derated($side)] || $actual < [lindex $derated($side) 1] } {
        set derated($side) [list $required $actual $slack $name]
      }
    }
  }
}
say "  lclk_full, tclk 0, with the constraints' derates and CRPR:"
foreach side { high low } {
  lassign $derated($side) required actual slack name
  say "    shortest $side phase at a lane flop [ps $actual] ps ($name), width asked [ps $required] ps, slack [ps $slack] ps"
}

# The figures below are the corner's own delays, without the constraints' 5% derates. The pulse at the
# mux output is set by the difference of two delays of one path, which a derate does not describe.
unset_timing_derate
unset_case_analysis [get_pins {u_port*/lclk_half}]

set worst {}
foreach clock { full half } {
  set period [dict get $periods $clock]
  foreach tclk { 0 1 } {
    select $clock $tclk
    set checks [pulse_checks [file rootname $::env(DUTY_OUT)]_${clock}_tclk${tclk}_pulse_width.txt]
    set row_format "  %-8s[string repeat { %7s} [expr { 11 + [llength $point_labels] }]]"
    say ""
    say "lclk_$clock (period $period ps), tclk $tclk, delays in ps"
    say [format $row_format port pin:rise fall port:rise fall mux:high low low(min) lane:high low low(min) asked \
      {*}[lmap label $point_labels { string cat $label :rise }]]
    foreach port $ports {
      set top [dict get $points $port top_$clock]
      lassign [phases $top $period] top_rise top_fall
      if { abs($top_rise) > 0.001 || abs($top_fall) > 0.001 } {
        fail "lclk_$clock of $port does not start at the top's pin: $top_rise, $top_fall"
      }
      lassign [phases [dict get $points $port port_$clock] $period] port_rise port_fall
      set point_delays {}
      set before [list $port_rise $port_fall]
      foreach label $point_labels {
        lassign [clock_phases [dict get $points $port ${label}_$clock] $period] sense rise fall
        lappend point_delays [format %s%s/%s [expr { $sense eq "negative" ? "~" : "" }] \
          [ps [expr { $rise - [lindex $before 0] }]] [ps [expr { $fall - [lindex $before 1] }]]]
        set before [list $rise $fall]
      }
      set mux [dict get $points $port mux]
      lassign [phases $mux $period] mux_rise mux_fall mux_high mux_low
      lassign [phases $mux $period min] - - mux_high_min mux_low_min

      set lane_high {}
      set lane_low {}
      set lane_low_min {}
      set asked {}
      foreach pin [lane_pins $port $clock] {
        set name [get_full_name $pin]
        lassign [phases $pin $period] - - high low
        lassign [phases $pin $period min] - - high_min low_min
        if { $lane_high eq "" || $high < [lindex $lane_high 0] } {
          set lane_high [list $high $name]
        }
        if { $lane_low eq "" || $low < [lindex $lane_low 0] } {
          set lane_low [list $low $name]
        }
        set shortest_min [expr { min($high_min, $low_min) }]
        if { $lane_low_min eq "" || $shortest_min < [lindex $lane_low_min 0] } {
          set lane_low_min [list $shortest_min $name]
        }
        if { ![dict exists $checks $name] } {
          fail "no pulse width check at $name"
        }
        dict for { side check } [dict get $checks $name] {
          if { $asked eq "" || [lindex $check 0] > [lindex $asked 0] } {
            set asked [list [lindex $check 0] "$name ($side)"]
          }
        }
      }

      say [format $row_format $port \
        [ps $port_rise] [ps $port_fall] [ps [expr { $mux_rise - $port_rise }]] [ps [expr { $mux_fall - $port_fall }]] \
        [ps $mux_high] [ps $mux_low] [ps [expr { min($mux_high_min, $mux_low_min) }]] \
        [ps [lindex $lane_high 0]] [ps [lindex $lane_low 0]] [ps [lindex $lane_low_min 0]] [ps [lindex $asked 0]] \
        {*}$point_delays]
      foreach { label value where } [list \
          "mux output" [expr { min($mux_high, $mux_low, $mux_high_min, $mux_low_min) }] [get_full_name $mux] \
          "lane flop" [expr { min([lindex $lane_high 0], [lindex $lane_low 0], [lindex $lane_low_min 0]) }] \
            [lindex [expr { [lindex $lane_low 0] <= [lindex $lane_low_min 0] ? $lane_low : $lane_low_min }] 1] \
          "asked" [lindex $asked 0] [lindex $asked 1]] {
        set known [dict exists $worst $clock $label]
        if { $label eq "asked" ? (!$known || $value > [lindex [dict get $worst $clock $label] 0])
                               : (!$known || $value < [lindex [dict get $worst $clock $label] 0]) } {
          dict set worst $clock $label [list $value $tclk $where]
        }
      }
    }
  }
}

say ""
say "pin: top pin to port pin; port: port pin to mux output (rise, fall delay); mux: phases at the mux output"
say "low(min): the shorter phase with the corner's smallest pin capacitances; lane: shortest phases at any lane flop"
say "asked: largest minimum pulse width of the Liberty at the lane flops' clock slews"
say "[join $point_labels {, }]: rise/fall delay of the clock from the point before, the first from the port pin"
say "~: the point inverts the clock; its figures are the delays of the clock's rising and falling edges, which arrive there as a fall and a rise"
foreach label $point_labels {
  say "  $label [string map {\\ {}} [dict get $point_pins $label]]"
}
say ""
foreach clock { full half } {
  foreach label { "mux output" "lane flop" } {
    lassign [dict get $worst $clock $label] value tclk where
    say "lclk_$clock shortest phase at a $label: [ps $value] ps (tclk $tclk, $where)"
  }
  lassign [dict get $worst $clock asked] value tclk where
  say "lclk_$clock widest pulse asked by a lane flop: [ps $value] ps (tclk $tclk, $where)"
}
say "Clock duty done $corner"
close $out
exit 0
