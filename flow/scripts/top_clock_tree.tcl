# Options of the tree builder, and the memories' clock branches taken off cclk before the trees are built
set ::env(CTS_ARGS) [list -buf_list $::env(CLOCK_TREE_BUFFERS) -root_buf $::env(CLOCK_TREE_ROOT_BUFFER) \
  -tree_buf $::env(CLOCK_TREE_ROOT_BUFFER) -max_skew $::env(CLOCK_TREE_MAX_SKEW) \
  -max_slew $::env(CLOCK_TREE_SLEW_AIM) -repair_clock_nets]

# The tree builder would put the memories on the ports' tree, well ahead of the column's registers. Each
# memory clock pin sits behind a clock gate of its own: the gate's clock pin is taken off cclk, so that the
# gate and its pin stay out of the tree, and goes back onto the register tree after it is built
# (top_cts_repair.tcl). A memory clock pin without a gate would be taken off itself. ::memory_clock_pins
# pairs each memory with the pins taken off for it. The gate becomes MEMORY_CLOCK_GATE_CELL, whose delay
# into the memory's pin is half that of the RTL's ICGx2 in RVT.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne $::env(MEMORY_MASTER) } {
    continue
  }
  foreach pin $::env(MEMORY_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set taken $iterm
    if { $net ne "NULL" } {
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] && [string match $::env(MEMORY_CLOCK_GATE) \
            [[[$driver getInst] getMaster] getName]] } {
          [$driver getInst] swapMaster [[ord::get_db] findMaster $::env(MEMORY_CLOCK_GATE_CELL)]
          set taken [[$driver getInst] findITerm CLK]
        }
      }
    }
    lappend ::memory_clock_pins $inst $taken
    $taken disconnect
  }
}
puts "Memory clock branches taken off their net: [expr { [llength $::memory_clock_pins] / 2 }]"
