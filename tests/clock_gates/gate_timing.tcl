# Timing around the register clock gates of a routed top, one mode and one corner a session: slews on the
# cclk tree and its gated branches, each gate's clock pin against the registers behind it and the registers
# beside it, its enable checks, the paths into and out of the gated registers, and the hold buffers in
# front of the bridge's answer registers
set corner $::env(GATE_TIMING_CORNER)
set library $::env(GATE_TIMING_LIB_DIR)
set tree_slew_limit $::env(GATE_TIMING_TREE_SLEW)
source $::env(FLOW_SCRIPTS)/scan_common.tcl

foreach vt { LVT RVT SLVT } {
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $library/fakeregfile_128x64.lib
read_liberty $::env(GATE_TIMING_PORT_LIB)
read_db $::env(GATE_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(GATE_TIMING_SDC)
read_spef $::env(GATE_TIMING_SPEF)

set block [ord::get_db_block]
set out [open $::env(GATE_TIMING_OUT) w]
proc say { text } {
  puts $::out $text
  puts $text
}

proc pin_name { iterm } {
  return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Late and early rising arrival at a pin, from report_arrival
proc rise_arrival { name } {
  with_output_to_variable text { report_arrival [get_pins $name] }
  foreach row [split $text \n] {
    if { [regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $row -> clock early late] } {
      return [list $early $late]
    }
  }
  return {}
}

proc slew_of { name } {
  return [get_property [get_pins $name] slew_max]
}

proc slack_of { name kind } {
  set slack [get_property [get_pins $name] $kind]
  if { $slack eq "" || $slack > 1e20 } {
    return ""
  }
  return [format %.1f $slack]
}

proc shown { value } {
  return [expr { $value eq "" ? "-" : $value }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc spread { values } {
  if { ![llength $values] } {
    return "none"
  }
  return [format "%d, %.1f to %.1f ps, mean %.1f ps" [llength $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [mean $values]]
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]] }]
}

# Tree cells: the clock passes A to Y, or CLK to GCLK in a gate
proc tree_output { inst } {
  set name [[$inst getMaster] getName]
  if { [regexp {^(BUF|INV|CKINV|HB)} $name] } {
    return [$inst findITerm Y]
  }
  if { [string match ICG* $name] } {
    return [$inst findITerm GCLK]
  }
  return NULL
}

# The cclk tree from the test mux: every net with its level, driver, loads and worst load slew, and whether
# a clock gate stands between it and the root
set root_net [[[$block findInst u_cclk_mux/u_cell] findITerm Y] getNet]
set pending [list [list $root_net 0 ""]]
set tree_nets {}
set visited [dict create]
while { [llength $pending] } {
  lassign [lindex $pending 0] net level gate
  set pending [lrange $pending 1 end]
  if { [dict exists $visited [$net getName]] } {
    continue
  }
  dict set visited [$net getName] 1
  set worst 0.0
  set worst_pin ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set name [pin_name $iterm]
    set slew [slew_of $name]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
      set worst_pin $name
    }
    set inst [$iterm getInst]
    set next [tree_output $inst]
    if { $next ne "NULL" && [$next getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK} } {
      set next_gate $gate
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set next_gate [plain_name [$inst getName]]
      }
      lappend pending [list [$next getNet] [expr { $level + 1 }] $next_gate]
    }
  }
  set driver [driver_iterm $net]
  lappend tree_nets [list [$net getName] $level [[[$driver getInst] getMaster] getName] $loads $worst $worst_pin $gate]
}

set ungated_over {}
set gated_over {}
set ungated_worst {0 ""}
set gated_worst {0 ""}
foreach row $tree_nets {
  lassign $row net level driver loads worst worst_pin gate
  # The memories' clock pins, each driven by its own gate alone, belong to the bin memory's checks
  if { [string match */u_sram/* $worst_pin] } {
    continue
  }
  if { $gate eq "" } {
    if { $worst > [lindex $ungated_worst 0] } {
      set ungated_worst [list $worst $row]
    }
    if { $worst > $tree_slew_limit } {
      lappend ungated_over $row
    }
  } else {
    if { $worst > [lindex $gated_worst 0] } {
      set gated_worst [list $worst $row]
    }
    if { $worst > $tree_slew_limit } {
      lappend gated_over $row
    }
  }
}
say [format "%s %s cclk tree: %d nets, %d over %s ps before any gate, %d over it behind a clock gate" \
  $::env(GATE_TIMING_TITLE) $corner [llength $tree_nets] [llength $ungated_over] $tree_slew_limit [llength $gated_over]]
foreach row [concat $ungated_over $gated_over] {
  lassign $row net level driver loads worst worst_pin gate
  say [format "  slew %.1f ps at %s: net %s, level %d below the mux, driven by %s, %d loads%s" $worst $worst_pin \
    $net $level $driver $loads [expr { $gate eq "" ? "" : ", behind $gate" }]]
}
foreach { label pair } [list "before any gate" $ungated_worst "behind a clock gate" $gated_worst] {
  lassign $pair worst row
  if { $row ne "" } {
    lassign $row net level driver loads worst worst_pin
    say [format "  worst %s: %.1f ps at %s (net %s, level %d, %s, %d loads)" $label $worst $worst_pin $net $level \
      $driver $loads]
  }
}

# Registers behind a gate's output, through tree cells
proc gated_registers { gate_inst } {
  set found {}
  set pending [list [[$gate_inst findITerm GCLK] getNet]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register $inst] } {
        lappend found $inst
      } elseif { [set next [tree_output $inst]] ne "NULL" && [$next getNet] ne "NULL" } {
        lappend pending [$next getNet]
      }
    }
  }
  return $found
}

# Registers of the gate's module on cclk without a gate between them and the root
proc ungated_registers { prefix } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match $prefix* [plain_name [$inst getName]]] || ![is_register $inst] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
      set driver [driver_iterm $net]
      if { $driver eq "NULL" } {
        break
      }
      set driver_inst [$driver getInst]
      if { [string match ICG* [[$driver_inst getMaster] getName]] } {
        set gated 1
        break
      }
      if { [tree_output $driver_inst] eq "NULL" } {
        break
      }
      set net [net_of $driver_inst A]
    }
    if { !$gated && [plain_name [clock_root_name [clock_root_net [[$inst findITerm CLK] getNet]]]] eq "u_cclk_mux/u_cell" } {
      lappend found $inst
    }
  }
  return $found
}

say ""
say "gate  clock_pin(early late)  registers_behind(late)  module_ungated_registers(late)  pin_lead_on_behind  enable(setup hold)  test_enable(setup hold)"
set gates {}
for { set w 0 } { $w < 8 } { incr w } {
  lappend gates u_bin_writer$w/u_count_gate/u_cell u_bin_writer$w/
}
for { set p 0 } { $p < 8 } { incr p } {
  lappend gates "u_reg_bridge/gen_answer\[$p\].u_answer_gate/u_cell" u_reg_bridge/
}
set gate_pins {}
set failures {}
foreach row [concat $ungated_over $gated_over] {
  lassign $row net level driver loads worst worst_pin
  lappend failures [format "slew %.1f ps at %s over the tree's %s ps" $worst $worst_pin $tree_slew_limit]
}
foreach { gate prefix } $gates {
  set inst [$block findInst $gate]
  if { $inst eq "NULL" } {
    lappend failures "$gate is not in this layout"
    continue
  }
  lappend gate_pins $gate
  lassign [rise_arrival $gate/CLK] early late
  set behind [lmap reg [gated_registers $inst] { lindex [rise_arrival [plain_name [$reg getName]]/CLK] 1 }]
  set beside [lmap reg [ungated_registers $prefix] { lindex [rise_arrival [plain_name [$reg getName]]/CLK] 1 }]
  set setup [slack_of $gate/ENA slack_max]
  set hold [slack_of $gate/ENA slack_min]
  say [format "%s  %.1f %.1f  %s  %s  %.1f  %s %s  %s %s" $gate $early $late [spread $behind] [spread $beside] \
    [expr { [mean $behind] - $late }] [shown $setup] [shown $hold] [shown [slack_of $gate/SE slack_max]] \
    [shown [slack_of $gate/SE slack_min]]]
  foreach { kind slack } [list setup $setup hold $hold] {
    if { $slack eq "" } {
      lappend failures "$gate enable has no $kind check"
    } elseif { $slack < 0 } {
      lappend failures "$gate enable $kind slack $slack ps"
    }
  }
}

# Paths into the gated registers (hold: their clock comes late) and out of them (setup: into registers
# on the plain tree)
proc worst_over { pins kind } {
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if { $slack ne "" && $slack < 1e20 && ($worst eq "" || $slack < $worst) } {
      set worst $slack
      set worst_pin [get_property $pin full_name]
    }
  }
  return [list $worst $worst_pin]
}

say ""
foreach { label pattern } { "fill counts" u_bin_writer*/fill_count* "answer registers" u_reg_bridge/gen_answer*answer_register* } {
  set d_pins [get_pins -quiet $pattern/D]
  set q_pins [get_pins -quiet [list $pattern/QN $pattern/Q]]
  if { ![llength $d_pins] } {
    continue
  }
  lassign [worst_over $d_pins slack_min] hold hold_pin
  lassign [worst_over $d_pins slack_max] setup setup_pin
  say [format "%s: into them, worst hold %.1f ps (%s), worst setup %.1f ps" $label $hold $hold_pin $setup]
  with_output_to_variable text { report_checks -path_delay max -from [get_cells -quiet $pattern] -digits 1 \
    -format end }
  foreach row [split $text \n] {
    if { [regexp {^(\S+) \(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $row -> end required arrival slack] } {
      say [format "%s: from them, worst setup %.1f ps at %s" $label $slack $end]
    }
  }
}

# Hold buffers in front of each answer register: the buffers met going back from D through buffers alone
say ""
proc hold_chain { d_iterm } {
  set count 0
  set net [$d_iterm getNet]
  while { $net ne "NULL" } {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      break
    }
    if { [string match hold* [plain_name [$inst getName]]] } {
      incr count
    }
    set net [net_of $inst A]
  }
  return $count
}

# Each timed answer path at its worst hold: the required time, the capture clock, the data leaving the port
# pin, and the data arrival with and without the delay of the hold buffers on it
set answer_buffers 0
set rows {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if { ![string match u_reg_bridge/gen_answer*answer_register* $name] } {
    continue
  }
  incr answer_buffers [hold_chain [$inst findITerm D]]
  # The answer bits that every port ties to zero have no timed path
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $name/D]] 0]
  if { $path eq "" || [get_property $path slack] eq "" || [get_property $path slack] > 1e20 } {
    continue
  }
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set buffered 0.0
  set previous ""
  foreach point $points {
    set pin [get_property [get_property $point pin] full_name]
    if { $previous ne "" && [regexp {^(hold[^/]*)/Y$} $pin -> cell] && [string match "$cell/*" [lindex $previous 0]] } {
      set buffered [expr { $buffered + [get_property $point arrival] - [lindex $previous 1] }]
    }
    set previous [list $pin [get_property $point arrival]]
  }
  set required [get_property $path required]
  set arrival [get_property $path arrival]
  set capture [lindex [rise_arrival $name/CLK] 1]
  lappend rows [list $required $capture $launch $arrival $buffered [expr { $required - ($arrival - $buffered) }]]
}
say [format "answer registers: %d hold buffers in front of them, %d timed paths" $answer_buffers [llength $rows]]
foreach { column label } { 1 "capture clock (late)" 0 "required time" 2 "data leaving the port" \
  3 "data arrival" 4 "hold buffer delay" 5 "delay missing without hold buffers" } {
  say "  $label: [spread [lmap row $rows { lindex $row $column }]]"
}
say "  missing more than 0 ps: [llength [lsearch -all -inline -not -regexp [lmap row $rows { expr { [lindex $row 5] > 0 ? 1 : 0 } }] {^0$}]] paths"
# The ports' answer pins, where those paths start
set port_clocks {}
for { set p 0 } { $p < 8 } { incr p } {
  set arrival [rise_arrival u_port$p/cclk]
  if { [llength $arrival] } {
    lappend port_clocks [lindex $arrival 1]
  }
}
say "port cclk pins: [spread $port_clocks]"

if { [llength $gate_pins] } {
  say "\nWorst setup path into a register gate's enable"
  with_output_to_variable text { report_checks -path_delay max -to [get_pins [lmap g $gate_pins { string cat $g /ENA }]] \
    -format full_clock_expanded -digits 1 }
  say $text
  say "\nWorst hold path into a register gate's enable"
  with_output_to_variable text { report_checks -path_delay min -to [get_pins [lmap g $gate_pins { string cat $g /ENA }]] \
    -format full_clock_expanded -digits 1 }
  say $text
}
say "\nWorst hold path into an answer register"
with_output_to_variable text { report_checks -path_delay min -to [get_pins u_reg_bridge/gen_answer*answer_register*/D] \
  -format full_clock_expanded -digits 1 }
say $text

# Verdict: every register gate's enable met at this corner, and no tree net above the tree's slew
if { [llength $gate_pins] == 0 } {
  lappend failures "no register gate in this layout"
}
if { [llength $failures] } {
  foreach failure $failures {
    say "GATE TIMING FAIL $::env(GATE_TIMING_TITLE) $corner: $failure"
  }
} else {
  say "GATE TIMING PASS $::env(GATE_TIMING_TITLE) $corner"
}
close $out
