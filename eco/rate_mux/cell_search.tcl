# Sizes and threshold voltages of the rate mux's clock cells on a routed port, timed with its extraction at
# one corner: the word clock's rise and fall at the mux output and its arrival at the lane tree's root
# buffer, for every combination, or for the database as it stands
foreach lib $::env(SEARCH_LIBS) {
  read_liberty $lib
}
read_db $::env(SEARCH_DB)
read_spef $::env(SEARCH_SPEF)

# One clock at a time: lclk_full as the full-rate constraints pass it, or tclk in shift
set mode $::env(SEARCH_MODE)
create_clock -name lclk_full -period 891 [get_ports lclk_full]
create_clock -name tclk -period 10000 [get_ports tclk]
set_input_transition $::env(SEARCH_SLEW) [get_ports {lclk_full tclk}]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports lclk_half]
set_case_analysis 1 [get_pins u_rate_mux/u_and_full/u_cell/B]
set_case_analysis 0 [get_pins u_rate_mux/u_and_half/u_cell/B]
if { $mode eq "full" } {
  set_case_analysis 0 [get_ports {test_mode tclk}]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports lclk_full]
}

proc driver_cell { pin } {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
}
set mux [get_pins u_rate_mux/u_test_mux/u_cell/Y]
set root_input [get_pins -of_objects [get_nets -of_objects $mux] -filter "direction == input"]
set root [get_pins [get_full_name [get_cells -of_objects $root_input]]/Y]

# Options: a threshold voltage alone keeps the cell's size, SIZE_VT sets both. SEARCH_WIDE adds the
# neighbouring sizes of every gate, and for the port pin's buffer the larger size with the same input
# capacitance, so that the top's wire sees the same load.
set sizes { xp67_L xp67_R xp67_SL x1_L x1_R x1_SL }
set buffers { L R SL }
if { [info exists ::env(SEARCH_WIDE)] && $::env(SEARCH_WIDE) } {
  set sizes [concat { xp5_L xp5_R xp5_SL } $sizes { x1p5_L x1p5_R x1p5_SL }]
  set buffers { x12f_L x12f_R x12f_SL x16f_L x16f_R x16f_SL }
}
if { $::env(SEARCH_REFERENCE) } {
  set stages {}
} elseif { $mode eq "full" } {
  set stages [list [driver_cell u_rate_mux/u_and_full/u_cell/A] [get_cells u_rate_mux/u_and_full/u_cell] \
    [get_cells u_rate_mux/u_or_rate/u_cell] [get_cells u_rate_mux/u_test_mux/u_gate_clk] \
    [get_cells u_rate_mux/u_test_mux/u_cell]]
  set options [list $buffers $sizes $sizes $sizes [concat $sizes x2_L x2_R x2_SL]]
} else {
  set stages [list [driver_cell u_rate_mux/u_test_mux/u_gate_tclk/A] [get_cells u_rate_mux/u_test_mux/u_gate_tclk] \
    [get_cells u_rate_mux/u_test_mux/u_cell]]
  set options [list $buffers [concat $sizes x2_L x2_R x2_SL] [concat $sizes x2_L x2_R x2_SL]]
}

set out [open $::env(SEARCH_OUT) w]
puts $out "corner,mode,choice,rise_max,fall_max,rise_min,fall_min,root_max,root_min"
proc row { choice } {
  set values [lmap { pin property } [list $::mux arrival_max_rise $::mux arrival_max_fall $::mux arrival_min_rise \
      $::mux arrival_min_fall $::root arrival_max_rise $::root arrival_min_rise] {
    format %.2f [get_property $pin $property]
  }]
  puts $::out "$::env(SEARCH_CORNER),$::mode,[join $choice " "],[join $values ,]"
}

proc walk { index choice } {
  if { $index == [llength $::stages] } {
    row $choice
    return
  }
  set cell [lindex $::stages $index]
  set family [regsub {_ASAP7_75t_.*$} [get_property $cell ref_name] {}]
  foreach option [lindex $::options $index] {
    if { [regexp {^(x[0-9p]+f?)_(.+)$} $option -> size vt] } {
      set family [regsub {x[0-9p]+f?$} $family $size]
    } else {
      set vt $option
    }
    replace_cell $cell ${family}_ASAP7_75t_$vt
    walk [expr { $index + 1 }] [concat $choice $option]
  }
}

if { $::env(SEARCH_REFERENCE) } {
  row reference
} else {
  walk 0 {}
}
close $out
