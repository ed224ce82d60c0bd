# Final netlists of a routed level, and its abstract where HANDOFF_LEF names a file
read_db $::env(HANDOFF_DB)

# Cells with supply pins alone (taps, decaps and fill)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni { POWER GROUND } } {
        incr signals
      }
    }
    if { !$signals } {
      lappend physical [$master getName]
    }
  }
}

# The netlist for timing and simulation leaves those cells out. The one with supply pins keeps every cell,
# because LVS and power at the chip level need the taps and decaps too.
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

if { $::env(HANDOFF_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
