# The top with the ports linked in as netlists and parasitics of both levels, under FLAT_SDC, with the rate
# muxes held in FLAT_MODE as in the flat run. Sourced by the pin arc and block model sessions.
set mode $::env(FLAT_MODE)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if { ![link_design -hier -no_black_boxes dalkey_ssr] } {
  puts "Flat load FAIL: the netlists do not link"
  exit 1
}
set port_names [lmap port [get_cells -filter "ref_name == ssr_port" *] { get_full_name $port }]
if { ![llength $port_names] } {
  puts "Flat load FAIL: no ssr_port instance in the top"
  exit 1
}

proc read_parasitics { } {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach port $::port_names {
    read_spef -path $port $::env(FLAT_PORT_SPEF)
  }
}
read_parasitics

# Constraints
# set_load in the SDC is timed wrongly until the parasitics are read again.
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
