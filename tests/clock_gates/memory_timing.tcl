# Timing around the bin memories of a routed top, one mode and one corner a session: clock arrivals at
# each memory's feed buffer, clock gates and pins, the gates' enable checks, the memories' input pins and
# their read data
set corner $::env(MEMORY_TIMING_CORNER)
set library $::env(MEMORY_TIMING_LIB_DIR)

foreach vt { LVT RVT SLVT } {
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $library/fakeregfile_128x64.lib
read_liberty $::env(MEMORY_TIMING_PORT_LIB)
read_db $::env(MEMORY_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(MEMORY_TIMING_SDC)
read_spef $::env(MEMORY_TIMING_SPEF)

set out [open $::env(MEMORY_TIMING_OUT) w]
proc say { text } {
  puts $::out $text
  puts $text
}

# Rising clock arrival at a pin, early and late, from report_arrival
proc rise_arrival { pin } {
  with_output_to_variable text { report_arrival $pin }
  foreach row [split $text \n] {
    if { [regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $row -> clock early late] } {
      return [list $early $late $clock]
    }
  }
  return {- -}
}

proc worst_slack { pins kind } {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if { $slack ne "" && $slack < 1e20 && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return [expr { $worst eq "" ? "-" : [format %.1f $worst] }]
}

# Column registers, for the memories' lead (hclk's registers left out; in shift mode they are on tclk too
# and count, 107 against 6,081)
set column {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if { ![string match DFF* [get_property $cell ref_name]] && ![string match SDF* [get_property $cell ref_name]] } {
    continue
  }
  lassign [rise_arrival $pin] early late clock
  if { $late ne "-" && $clock ne "hclk" } {
    lappend column $late
  }
}
set column_mean [expr { [tcl::mathop::+ {*}$column] / [llength $column] }]
say [format "%s %s: %d registers, mean clock arrival %.1f ps (late)" $::env(MEMORY_TIMING_TITLE) $corner [llength $column] $column_mean]

say "memory  buffer_in  gate_clk(w r)  pin_late(w r)  pin_early(w r)  lead(w r)  gate_delay(w r)"
for { set m 0 } { $m < 8 } { incr m } {
  set buffer [get_pins -quiet clkbuf_memory_u_bin_ram${m}_u_sram/A]
  set buffer_arrival [expr { [llength $buffer] ? [lindex [rise_arrival $buffer] 1] : "-" }]
  set row [format "ram%d  %s" $m $buffer_arrival]
  set gate_late {}
  set pin_late {}
  set pin_early {}
  foreach { side gate } { wclk u_write_clock_gate rclk u_read_clock_gate } {
    set gate_pin [get_pins -quiet u_bin_ram$m/$gate/u_cell/CLK]
    lappend gate_late [expr { [llength $gate_pin] ? [lindex [rise_arrival $gate_pin] 1] : "-" }]
    lassign [rise_arrival [get_pins u_bin_ram$m/u_sram/$side]] early late
    lappend pin_late $late
    lappend pin_early $early
  }
  set leads [lmap late $pin_late { format %.1f [expr { $column_mean - $late }] }]
  set delays [lmap late $pin_late gate $gate_late { expr { $gate eq "-" ? "-" : [format %.1f [expr { $late - $gate }]] } }]
  say "$row  $gate_late  $pin_late  $pin_early  $leads  $delays"
}

# Slews on the memories' clock branches
say "memory  slew at buffer input, gate clock pins, memory clock pins (ps)"
for { set m 0 } { $m < 8 } { incr m } {
  set pins [get_pins -quiet [list clkbuf_memory_u_bin_ram${m}_u_sram/A u_bin_ram$m/u_write_clock_gate/u_cell/CLK \
    u_bin_ram$m/u_read_clock_gate/u_cell/CLK u_bin_ram$m/u_sram/wclk u_bin_ram$m/u_sram/rclk]]
  say "ram$m  [lmap pin $pins { format %.1f [get_property $pin slew_max] }]"
}

# Enable checks at the gates
set gate_enables [get_pins -quiet {u_bin_ram*/u_write_clock_gate/u_cell/ENA u_bin_ram*/u_read_clock_gate/u_cell/ENA}]
if { [llength $gate_enables] } {
  say "gate enables: worst setup [worst_slack $gate_enables slack_max] ps, worst hold [worst_slack $gate_enables slack_min] ps"
  set gate_tests [get_pins -quiet {u_bin_ram*/u_write_clock_gate/u_cell/SE u_bin_ram*/u_read_clock_gate/u_cell/SE}]
  say "gate test enables: worst setup [worst_slack $gate_tests slack_max] ps, worst hold [worst_slack $gate_tests slack_min] ps"
}

# Memory inputs and read data, by memory
say "memory  write_pins(setup hold)  read_pins(setup hold)  read_data_paths(setup hold)"
for { set m 0 } { $m < 8 } { incr m } {
  set write_pins [get_pins [list u_bin_ram$m/u_sram/wen_in u_bin_ram$m/u_sram/waddr_in* \
    u_bin_ram$m/u_sram/wdata_in* u_bin_ram$m/u_sram/wmask_in*]]
  set read_pins [get_pins [list u_bin_ram$m/u_sram/ren_in u_bin_ram$m/u_sram/raddr_in*]]
  set data_pins [get_pins u_bin_ram$m/u_sram/rdata_out*]
  say [format "ram%d  %s %s  %s %s  %s %s" $m [worst_slack $write_pins slack_max] [worst_slack $write_pins slack_min] \
    [worst_slack $read_pins slack_max] [worst_slack $read_pins slack_min] [worst_slack $data_pins slack_max] \
    [worst_slack $data_pins slack_min]]
}

set all_inputs [get_pins {u_bin_ram*/u_sram/wen_in u_bin_ram*/u_sram/waddr_in* u_bin_ram*/u_sram/wdata_in*
  u_bin_ram*/u_sram/wmask_in* u_bin_ram*/u_sram/ren_in u_bin_ram*/u_sram/raddr_in*}]
puts $out "\nWorst hold path into a memory input"
with_output_to_variable text { report_checks -path_delay min -to $all_inputs -format full_clock_expanded -digits 1 }
  puts $out $text
puts $out "\nWorst setup path from a memory's read data"
with_output_to_variable text { report_checks -path_delay max -through [get_pins u_bin_ram*/u_sram/rdata_out*] -format full_clock_expanded -digits 1 }
  puts $out $text
if { [llength $gate_enables] } {
  puts $out "\nWorst setup path into a gate enable"
  with_output_to_variable text { report_checks -path_delay max -to $gate_enables -format full_clock_expanded -digits 1 }
  puts $out $text
  puts $out "\nWorst hold path into a gate enable"
  with_output_to_variable text { report_checks -path_delay min -to $gate_enables -format full_clock_expanded -digits 1 }
  puts $out $text
}
close $out
