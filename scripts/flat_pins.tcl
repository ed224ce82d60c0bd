# The top's pin arcs timed flat, in the terms of its timing model: for each pin, clock and kind in
# PINS_ARCS, the input's setup or hold requirement, or the output's late or early clock-to-output time,
# with the input and output delays at 0 from the clock's source and no clock uncertainty
set mode $::env(FLAT_MODE)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if { ![link_design -hier -no_black_boxes dalkey_ssr] } {
  puts "Pin arcs FAIL: the netlists do not link"
  exit 1
}
set port_names [lmap port [get_cells -filter "ref_name == ssr_port" *] { get_full_name $port }]

proc read_parasitics { } {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach port $::port_names {
    read_spef -path $port $::env(FLAT_PORT_SPEF)
  }
}
read_parasitics

# The model's constraints: the mode's, without drivers and pin delays
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_parasitics

# Rate mux, as in the flat run
set held { full { lclk_half tclk } half { lclk_full tclk } shift { lclk_full lclk_half } }
foreach port $port_names {
  foreach pin [dict get $held $mode] {
    unset_case_analysis [get_pins $port/$pin]
  }
  switch $mode {
    full {
      set_case_analysis 1 [get_pins $port/u_rate_mux/u_and_full/u_cell/B]
      set_case_analysis 0 [get_pins $port/u_rate_mux/u_and_half/u_cell/B]
    }
    half {
      set_case_analysis 0 [get_pins $port/u_rate_mux/u_and_full/u_cell/B]
      set_case_analysis 1 [get_pins $port/u_rate_mux/u_and_half/u_cell/B]
    }
  }
}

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
