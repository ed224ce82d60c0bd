# Threshold voltages of the full-rate clock path on a routed ECO port: every combination of the five
# stages, timed with the port's extraction, both delay sets, one corner
foreach lib $::env(SEARCH_LIBS) {
  read_liberty $lib
}
read_db $::env(SEARCH_DB)
read_spef $::env(SEARCH_SPEF)

# Full rate, tclk low, enables held as in the full-rate constraints
create_clock -name lclk_full -period 891 [get_ports lclk_full]
set_input_transition $::env(SEARCH_SLEW) [get_ports lclk_full]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode lclk_half tclk}]
set_case_analysis 1 [get_pins u_rate_mux/u_and_full/u_cell/B]
set_case_analysis 0 [get_pins u_rate_mux/u_and_half/u_cell/B]

set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_rate_mux/u_and_full/u_cell/A]] -filter "direction == output"]]
set stages [list $buffer [get_cells u_rate_mux/u_and_full/u_cell] [get_cells u_rate_mux/u_or_rate/u_cell] \
  [get_cells u_rate_mux/u_test_mux/u_gate_clk] [get_cells u_rate_mux/u_test_mux/u_cell]]
set bases [lmap cell $stages { regsub {_ASAP7_75t_.*$} [get_property $cell ref_name] {} }]
set mux [get_pins u_rate_mux/u_test_mux/u_cell/Y]
set out [open $::env(SEARCH_OUT) w]
puts $out "corner,[join [lmap cell $stages { get_full_name $cell }] ,],rise_max,fall_max,rise_min,fall_min"

proc walk { index choice } {
  if { $index == [llength $::stages] } {
    set values [lmap property { arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall } {
      format %.2f [get_property $::mux $property]
    }]
    puts $::out "$::env(SEARCH_CORNER),[join $choice ,],[join $values ,]"
    return
  }
  foreach vt { L R SL } {
    replace_cell [lindex $::stages $index] [lindex $::bases $index]_ASAP7_75t_$vt
    walk [expr { $index + 1 }] [concat $choice $vt]
  }
}
walk 0 {}
close $out
