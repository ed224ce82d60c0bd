# Buffer tree of the scan enable, built by location after the chains are stitched.
# The full-mode constraints hold the enable at 0, so no repair step builds it a tree, and in shift mode it
# must reach every scan flop and clock gate within its 500 ps budget. Loads are split by halves along the
# longer side, each group gets a buffer at its centre, and the buffers are grouped the same way up to the
# port.
source $::env(FLOW_SCRIPTS)/scan_common.tcl

set block [ord::get_db_block]
set port_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

proc split_groups { items size } {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width > $height ? 0 : 1 }]
  set sorted [lsort -integer -index $index $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# Loads, behind the buffers, hold buffers and inverter pairs that timing-driven placement put on the net;
# those are taken out
proc enable_loads { net inverted } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master_name -> kind] } {
      set out [[$inst findITerm Y] getNet]
      lappend ::enable_removed $inst $out
      lappend loads {*}[enable_loads $out [expr { $kind eq "INV" ? !$inverted : $inverted }]]
    } elseif { $inverted } {
      utl::error FLW 905 "[$inst getName] ($master_name) takes the scan enable inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set ::enable_removed {}
set loads [enable_loads $port_net 0]
foreach { inst net } $::enable_removed {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Clock gates take the enable through a shorter tree of their own, because their SE setup is long and
# their clock arrives early
set flop_items {}
set gate_items {}
foreach iterm $loads {
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $port_net
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set item [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gate_items $item
  } else {
    lappend flop_items $item
  }
}

# Buffers level by level until one drives the group; each new buffer takes its input from the port net
# until the level above takes it over
proc build_tree { block items sizes cells prefix } {
  lassign $sizes leaf_size upper_size
  lassign $cells leaf_cell upper_cell
  set port_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
  set master [[ord::get_db] findMaster $leaf_cell]
  set size $leaf_size
  set level 0
  while { [llength $items] > 1 } {
    set next {}
    foreach group [split_groups $items $size] {
      set xs [lmap item $group { lindex $item 0 }]
      set ys [lmap item $group { lindex $item 1 }]
      set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
      set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
      set name ${prefix}_${level}_[llength $::enable_buffers]
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_y]
      [$buffer findITerm Y] connect $out
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $out
      }
      set input [$buffer findITerm A]
      $input connect $port_net
      $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      $buffer setPlacementStatus PLACED
      lappend ::enable_buffers $buffer
      lappend next [list $x $y $input]
    }
    set items $next
    set size $upper_size
    set master [[ord::get_db] findMaster $upper_cell]
    incr level
  }
  return $level
}

set ::enable_buffers {}
set flop_levels [build_tree $block $flop_items $::env(SCAN_ENABLE_GROUPS) $::env(SCAN_ENABLE_CELLS) scan_enable]
set gate_levels [build_tree $block $gate_items $::env(SCAN_ENABLE_GATE_GROUPS) $::env(SCAN_ENABLE_CELLS) \
  scan_enable_gate]

# Timing repair in full mode sees a constant here and would strip the trees
foreach buffer $::enable_buffers {
  $buffer setDoNotTouch 1
}
puts "Scan enable: [llength $loads] loads ([expr { [llength $::enable_removed] / 2 }] buffers taken out),\
  [llength $::enable_buffers] buffers, $flop_levels levels to [llength $flop_items] flops and $gate_levels to\
  [llength $gate_items] clock gates"

# Supply pins of the new buffers
global_connect
