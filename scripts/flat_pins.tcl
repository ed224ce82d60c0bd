# The top's pin arcs timed flat, in the terms of its timing model: for each pin, clock and kind in
# PINS_ARCS, the input's setup or hold requirement, or the output's late or early clock-to-output time,
# with the input and output delays at 0 from the clock's source and no clock uncertainty
source scripts/flat_load.tcl

set_clock_uncertainty 0 [all_clocks]

# Pin delays from each clock that the model relates the pin to
set arcs {}
set file [open $::env(PINS_ARCS)]
foreach line [split [read $file] \n] {
  if { [llength $line] == 4 } {
    lappend arcs [lrange $line 0 2]
  }
}
close $file

set delayed {}
foreach arc $arcs {
  lassign $arc pin clock kind
  if { [dict exists $delayed $pin $clock] } {
    continue
  }
  dict set delayed $pin $clock 1
  if { $kind in { setup hold } } {
    set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $pin]
  } else {
    set_output_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $pin]
  }
}

# Worst path of one clock through a pin, as the model's figure: the setup or hold requirement at an input,
# or the clock-to-output time at an output. Paths that only set_max_delay bounds (the asynchronous inputs)
# have no such figure.
proc worst { pin clock kind } {
  set side [expr { $kind in { setup late } ? "max" : "min" }]
  if { $kind in { setup hold } } {
    set ends [find_timing_paths -from [get_ports $pin] -to [get_clocks $clock] -path_delay $side \
      -group_path_count 50 -endpoint_path_count 50 -sort_by_slack]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $pin] -path_delay $side \
      -group_path_count 50 -endpoint_path_count 50 -sort_by_slack]
  }
  foreach end $ends {
    if { [$end is_path_delay] || [get_name [get_property $end startpoint_clock]] ne $clock
         || [get_name [get_property $end endpoint_clock]] ne $clock } {
      continue
    }
    set slack [get_property $end slack]
    set edge [sta::time_sta_ui [$end target_clk_time]]
    switch $kind {
      setup - late { return [expr { $edge - $slack }] }
      hold { return [expr { -$slack - $edge }] }
      early { return [expr { $slack + $edge }] }
    }
  }
  return ""
}

set out [open $::env(PINS_OUT) w]
set untimed {}
foreach arc $arcs {
  lassign $arc pin clock kind
  set value [worst $pin $clock $kind]
  if { $value eq "" } {
    lappend untimed "$pin $kind"
    continue
  }
  puts $out [format "%s %s %s %.2f" $pin $clock $kind $value]
}
close $out
puts "Pin arcs $mode $::env(FLAT_CORNER): [expr { [llength $arcs] - [llength $untimed] }] of [llength $arcs] timed flat"
if { [llength $untimed] } {
  puts "  without a flat figure: [lrange $untimed 0 5]"
}
