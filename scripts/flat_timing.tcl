# Flat timing of the top with the ports linked in as netlists, one mode and one corner a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
# setup hold at the slow corner, hold alone at the others
set checks $::env(FLAT_CHECKS)
set label "$mode $corner"

set out [open $::env(FLAT_OUT) w]
set failures {}

proc say { text } {
  puts $::out $text
  puts $text
}

proc fail { text } {
  lappend ::failures $text
  say "  FAIL $text"
}

proc finish { } {
  if { [llength $::failures] } {
    say "Flat timing FAIL $::label: [join $::failures {; }]"
    close $::out
    exit 1
  }
  say "Flat timing pass $::label"
  close $::out
  exit 0
}

# Inputs
# read_spef keeps what a net had where the file lacks it, so a missing file must stop the run here.
foreach name { FLAT_PORT_NETLIST FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PORT_SPEF FLAT_SDC FLAT_REFERENCES } {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    fail "input $name is missing: [expr { [info exists ::env($name)] ? $::env($name) : {not set} }]"
  }
}
if { $mode ni { full half shift } } {
  fail "FLAT_MODE must be full, half or shift, not $mode"
}
if { [llength $failures] } {
  finish
}

# Each level's parasitics must be sign-off's extraction for this corner (CORNER.spef) and of that level.
foreach { name level } { FLAT_TOP_SPEF dalkey_ssr FLAT_PORT_SPEF ssr_port } {
  set spef $::env($name)
  if { [file rootname [file tail $spef]] ne $corner } {
    fail "$name is not the $corner extraction: $spef"
  }
  set header [open $spef]
  set design ""
  while { [gets $header line] >= 0 && ![regexp {^\*DESIGN "(.*)"} $line -> design] && ![string match *NAME_MAP* $line] } {}
  close $header
  if { $design ne $level } {
    fail "$name is of [expr { $design eq {} ? {no design} : $design }], not $level: $spef"
  }
}
if { [llength $failures] } {
  finish
}
say "Flat timing $label"
say "  top $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF)"
say "  port $::env(FLAT_PORT_NETLIST), $::env(FLAT_PORT_SPEF)"
say "  constraints $::env(FLAT_SDC)"
say "  budget references $::env(FLAT_REFERENCES)"

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if { ![link_design -hier -no_black_boxes dalkey_ssr] } {
  fail "the netlists do not link: a cell is in no Liberty file"
  finish
}

set ports [get_cells -filter "ref_name == ssr_port" *]
set port_names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
say "  [llength $port_names] port instances linked as netlists: [join $port_names { }]"
if { ![llength $port_names] } {
  fail "no ssr_port instance in the top"
  finish
}

# Parasitics
proc read_parasitics { } {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach port $::port_names {
    read_spef -path $port $::env(FLAT_PORT_SPEF)
  }
}
read_parasitics

# Drivers without parasitics are allowed only on nets without loads (the full adders' unused CON outputs).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "no annotation counts in report_parasitic_annotation"
  finish
}
# The search stops at 100 such drivers, which is enough to judge.
set loaded {}
foreach row [split $annotation \n] {
  if { [llength $loaded] >= 100 } {
    break
  }
  set name [string trim $row]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  # A top input can drive a net that sign-off's extraction leaves out, since it has no wire (htrans[0]).
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    fail "unparsed line in the annotation report: $name"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
    lappend loaded $name
  }
}
set count [expr { [llength $loaded] < 100 ? [llength $loaded] : "100 or more" }]
say "  parasitics: $unannotated drivers without, $count of them with loads, $partial in part"
if { [llength $loaded] } {
  fail "$count loaded drivers have no parasitics, such as [lrange $loaded 0 2]"
}
if { $partial } {
  fail "$partial drivers have parasitics in part"
}

# Budget references
# The top's pin budgets count from the register nearest the mean clock arrival (at_mean_arrival in the
# SDC). Flat, the helper would take that mean over the ports' registers too, which the top's sign-off never
# sees through the views, and in shift the reference then fell inside a port. We give the SDC the pins
# that the top's sign-off chose at this mode and corner instead, by replacing the helper's procedure each
# time the SDC has sourced a file.
set reference_pins {}
set reference_file [open $::env(FLAT_REFERENCES)]
foreach line [split [read $reference_file] \n] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 2 } {
    fail "unparsed line in FLAT_REFERENCES: $line"
    continue
  }
  dict set reference_pins {*}$line
}
close $reference_file

proc top_reference { clock } {
  if { ![dict exists $::reference_pins $clock] } {
    fail "the top's sign-off gave no reference pin for $clock"
    return [list -clock $clock]
  }
  set name [dict get $::reference_pins $clock]
  set pin [get_pins -quiet $name]
  # A flat name with an escaped slash is not found by its path in the linked hierarchy.
  if { $pin eq "" } {
    foreach candidate [all_registers -clock_pins] {
      if { [get_full_name $candidate] eq $name } {
        set pin $candidate
        break
      }
    }
  }
  if { $pin eq "" } {
    fail "reference pin $name of $clock is not in the netlist"
    return [list -clock $clock]
  }
  if { [lindex [split $name /] 0] in $::port_names } {
    fail "reference pin $name of $clock lies in a port"
  }
  dict set ::referenced $clock $pin
  return [list -clock $clock -reference_pin $pin]
}

proc replace_helper { args } {
  proc ::at_mean_arrival { clock } { top_reference $clock }
}

# Constraints
set ::clock_tree_built 1
set referenced {}
trace add execution source leave replace_helper
read_sdc $::env(FLAT_SDC)
trace remove execution source leave replace_helper

# set_load in the SDC is timed wrongly until the parasitics are read again.
read_parasitics

# The mean over the top's own registers, for comparison with the reference's arrival
proc top_mean_arrival { clock } {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [lindex [split [get_full_name $cell] /] 0] in $::port_names } {
      continue
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if { 1 in [lmap output $outputs { sta::is_clock $output }] } {
      continue
    }
    with_output_to_variable text { report_arrival $pin }
    if { [regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] } {
      lappend times [expr { ($early + $late) / 2.0 }]
    }
  }
  if { ![llength $times] } {
    return {}
  }
  return [list [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [llength $times]]
}

set references [expr { $mode eq "shift" ? "tclk" : "cclk hclk" }]
foreach clock $references {
  if { ![dict exists $referenced $clock] } {
    fail "the SDC's $clock budgets do not count from the top's reference pin"
    continue
  }
  set reference [dict get $referenced $clock]
  with_output_to_variable text { report_arrival $reference }
  if { ![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] } {
    fail "no rising $clock arrival at the reference $reference"
    continue
  }
  lassign [top_mean_arrival $clock] mean count
  say [format "  %s budgets count from %s, arrival %.1f to %.1f ps; mean of the top's %d registers %.1f ps" \
    $clock [get_full_name $reference] $early $late $count $mean]
}

# Rate mux
# The top's views need the partitions' clock pins held at 0, but flat that would also stop the rate mux's
# enable flip-flops, which run on the raw word clocks. We lift those and hold the rate mux's gate enables
# inside each port instead, as the port's own modes do. In shift test_mode reaches the test muxes itself.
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

# Port crossings
# The top's constraints leave out the crossings inside the partitions, which the views hide. We add the
# port's own exceptions on the top's clock names, and only for paths that start and end in the ports: a
# path from the column or a top pin into a port, such as scan_in on cclk to a lane register, keeps the
# synchronous check that the top gives it through the views.
proc port_registers { clocks } {
  set cells {}
  foreach cell [all_registers -clock $clocks -cells] {
    if { [lindex [split [get_full_name $cell] /] 0] in $::port_names } {
      lappend cells $cell
    }
  }
  return $cells
}

# all_registers follows the clock network without case analysis, and tclk reaches every tree of a port
# through the test muxes. The registers are therefore taken from cclk outside shift and from tclk in shift.
set word_clocks [get_clocks {lclk_full_* lclk_half_*}]
set core_clock [expr { $mode eq "shift" ? "tclk" : "cclk" }]
set registers [port_registers [get_clocks $core_clock]]
say "  [llength $registers] port registers on $core_clock take the port's crossing exceptions"
if { ![llength $registers] } {
  fail "no port register on $core_clock"
} else {
  set_max_delay 891 -ignore_clock_latency -from $word_clocks -to $registers
  set_max_delay 891 -ignore_clock_latency -from $registers -to $word_clocks
  # Asynchronous, no hold relation
  set_false_path -hold -from $word_clocks -to $registers
  set_false_path -hold -from $registers -to $word_clocks
}
foreach port $port_names {
  regexp {(\d+)$} $port -> p
  set_max_delay 891 -ignore_clock_latency -from [get_clocks lclk_full_$p] -to [get_clocks lclk_half_$p]
  set_max_delay 891 -ignore_clock_latency -from [get_clocks lclk_half_$p] -to [get_clocks lclk_full_$p]
  # Asynchronous, no hold relation
  set_false_path -hold -from [get_clocks lclk_full_$p] -to [get_clocks lclk_half_$p]
  set_false_path -hold -from [get_clocks lclk_half_$p] -to [get_clocks lclk_full_$p]
}

# Slack
set sides {}
if { "setup" in $checks } {
  lappend sides max setup
}
if { "hold" in $checks } {
  lappend sides min hold
}
foreach { side name } $sides {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  say [format "  %s wns %.1f ps, tns %.1f ps" $name $wns $tns]
  if { $wns < 0 } {
    fail [format "%s wns %.1f ps" $name $wns]
  }
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach { side name } $sides {
    set paths [find_timing_paths -path_group $clock_name -path_delay $side -group_path_count 1 -sort_by_slack]
    if { [llength $paths] } {
      say [format "  clock %s: worst %s slack %.1f ps" $clock_name $name [get_property [lindex $paths 0] slack]]
    }
  }
}

# Worst path through a set of pins, or between two sets of registers
proc worst_path { side args } {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
  if { ![llength $paths] } {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc say_path { text found } {
  lassign $found slack start end
  say [format "  %s: %.1f ps, %s to %s" $text $slack $start $end]
}

# Port edge
# Paths that cross a partition's pins, the worst of each group over all ports. The resets have no hold
# check.
set groups {
  "stub words" { stub_valid stub_word[*] } { max min }
  "register bus" { reg_sel reg_write reg_addr[*] reg_wdata[*] } { max min }
  "register answer" { reg_ack reg_rdata[*] } { max min }
  "resets" { rst_core_n rst_lane_n } { max }
  "lanes" { lane*_data[*] } { max min }
  "scan" { scan_en scan_in[*] scan_out[*] } { max min }
}
set edge_pins {}
foreach { group names group_sides } $groups {
  set patterns {}
  foreach port $port_names {
    foreach name $names {
      lappend patterns $port/$name
    }
  }
  set pins [get_pins $patterns]
  dict set edge_pins $group $pins
  foreach { side name } $sides {
    if { $side ni $group_sides } {
      continue
    }
    set found [worst_path $side -through $pins]
    if { $found eq "" } {
      fail "no $name path through the port pins of the $group"
      continue
    }
    say_path "$group, worst $name" $found
    if { [lindex $found 0] < 0 } {
      fail [format "%s %s %.1f ps" $group $name [lindex $found 0]]
    }
  }
}

# Top pins
# Kept apart from the port edge, because their budgets count from the references above
foreach { side name } $sides {
  foreach { text option pins } [list "top inputs" -from [all_inputs] "top outputs" -to [all_outputs]] {
    set found [worst_path $side $option $pins]
    if { $found ne "" } {
      say_path "$text, worst $name" $found
      if { [lindex $found 0] < 0 } {
        fail [format "%s %s %.1f ps" $text $name [lindex $found 0]]
      }
    }
  }
}

# Lane and cclk trees
# In shift both trees of a port run on tclk, the lane tree through the port's test mux and the cclk tree
# from its cclk pin, so the paths between them are single-clock paths that meet at the common tclk edge.
# A tree is traced through its buffers, inverters and clock gates to the register clock pins.
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}

proc tree_registers { roots } {
  set found {}
  set seen [dict create]
  set drivers $roots
  while { [llength $drivers] } {
    set next {}
    foreach driver $drivers {
      set net [get_nets -quiet -of_objects $driver]
      if { $net eq "" } {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if { [dict exists $seen $name] } {
          continue
        }
        dict set seen $name 1
        set outputs [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        set drives_clock [expr { 1 in [lmap output $outputs { sta::is_clock $output }] }]
        if { [dict exists $::register_clocks $name] && !$drives_clock } {
          lappend found $load
        } else {
          lappend next {*}$outputs
        }
      }
    }
    set drivers $next
  }
  return $found
}

if { $mode eq "shift" } {
  foreach port $port_names {
    set lane_tree [tree_registers [get_pins $port/u_rate_mux/u_test_mux/u_cell/Y]]
    set cclk_tree [tree_registers [get_pins -of_objects [get_nets $port/cclk] -filter "direction == input"]]
    say "  $port trees: lane [llength $lane_tree] registers, cclk [llength $cclk_tree] registers"
    if { ![llength $lane_tree] || ![llength $cclk_tree] } {
      fail "$port: a clock tree traced no register"
      continue
    }
    set lane_cells [get_cells -of_objects $lane_tree]
    set cclk_cells [get_cells -of_objects $cclk_tree]
    foreach { from to from_tree to_tree } [list $lane_tree $cclk_cells lane cclk $cclk_tree $lane_cells cclk lane] {
      foreach { side name } $sides {
        set found [worst_path $side -from $from -to $to]
        if { $found eq "" } {
          fail "$port: no $name path from the $from_tree tree to the $to_tree tree"
          continue
        }
        say_path "$port $from_tree tree to $to_tree tree, worst $name" $found
        dict set tree_worst $from_tree $name $port $found
      }
    }
  }
}

set tree_paths {}
if { [info exists tree_worst] } {
  dict for { from_tree by_side } $tree_worst {
    dict for { name by_port } $by_side {
      set ranked [lsort -real -index 1 [lmap { port found } $by_port { list $port [lindex $found 0] }]]
      set port [lindex $ranked 0 0]
      lassign [dict get $by_port $port] slack start end
      lappend tree_paths [expr { $name eq "setup" ? "max" : "min" }] $start $end
      set text [format "trees, %s to %s, worst %s over the ports: %.1f ps in %s" $from_tree \
        [expr { $from_tree eq "lane" ? "cclk" : "lane" }] $name $slack $port]
      if { $slack < 0 } {
        fail $text
      } else {
        say "  $text"
      }
    }
  }
}

# Path reports
set paths $::env(FLAT_PATHS)
set report [open $paths w]
close $report
foreach { side name } $sides {
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields { fanout cap slew } \
    -digits 1 >> $paths
  dict for { group pins } $edge_pins {
    report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 1 >> $paths
  }
}
foreach { side start end } $tree_paths {
  report_checks -path_delay $side -from [get_pins $start] -to [get_pins $end] -format full_clock_expanded \
    -digits 1 >> $paths
}

finish
