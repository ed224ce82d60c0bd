# ECO on the routed port: rebuild the rate mux's clock cells from a cell table, place new cells in free
# sites beside the old ones, route only the nets that changed, refill
source $::env(ECO_CELLS)

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set tech_db [ord::get_db]

proc fail { text } {
  puts "ECO FAIL: $text"
  exit 1
}

proc find_inst { ref } {
  if { [regexp {^driver:(.+)/([^/]+)$} $ref -> name pin] } {
    set net [[find_iterm $name $pin] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return [$iterm getInst]
      }
    }
    fail "no driver on the net of $name/$pin"
  }
  set inst [$::block findInst $ref]
  if { $inst eq "NULL" } {
    fail "no cell $ref"
  }
  return $inst
}

proc find_iterm { name pin } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    fail "no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    fail "no pin $pin on $name"
  }
  return $iterm
}

proc find_master { name } {
  set master [$::tech_db findMaster $name]
  if { $master eq "NULL" } {
    fail "no cell type $name"
  }
  return $master
}

# Nets, named by a pin of the start database or new
set touched {}
foreach entry $eco_cells {
  foreach { pin ref } [lindex $entry 3] {
    if { [regexp {^pin:(.+)/([^/]+)$} $ref -> name pin_name] } {
      set net [[find_iterm $name $pin_name] getNet]
      if { $net eq "NULL" } {
        fail "$ref is not connected"
      }
      set nets($ref) $net
    } elseif { ![regexp {^new:(.+)$} $ref] } {
      fail "net reference $ref is neither pin: nor new:"
    }
  }
}

# The flat netlist keeps each hierarchical name as one name with escaped dividers, and so must new objects
proc flat_name { name } {
  string map {/ \\/} $name
}

proc connect { inst connections } {
  foreach { pin ref } $connections {
    if { ![info exists ::nets($ref)] } {
      set net [odb::dbNet_create $::block [flat_name [string range $ref 4 end]]]
      $net setSigType SIGNAL
      set ::nets($ref) $net
    }
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      fail "no pin $pin on [$inst getName]"
    }
    $iterm connect $::nets($ref)
  }
}

# Pin shapes of a cell type, to tell a change of threshold voltage (the same layout) from a new cell
proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc signal_nets { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
      lappend found $net
    }
  }
  return $found
}

# Fill around the changed cells
set anchor ""
foreach entry $eco_cells {
  if { [lindex $entry 0] in { replace add } && $anchor eq "" } {
    set box [[find_inst [lindex $entry 1]] getBBox]
    set anchor [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $::env(ECO_FILL_WINDOW) reach_x reach_y
set removed_fill {}
if { $anchor ne "" } {
  lassign $anchor x0 y0 x1 y1
  set x0 [expr { $x0 - $reach_x }]
  set x1 [expr { $x1 + $reach_x }]
  set y0 [expr { $y0 - $reach_y }]
  set y1 [expr { $y1 + $reach_y }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_SPACER" && ![string match FILLER_* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      lappend removed_fill [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
}
puts "ECO: removed [llength $removed_fill] fill cells: $removed_fill"

# Edits
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set changed {}
set kept_pins {}
foreach entry $eco_cells {
  lassign $entry action ref master_name connections
  set master [find_master $master_name]
  switch $action {
    swap {
      set inst [find_inst $ref]
      if { [$master getWidth] != [[$inst getMaster] getWidth] } {
        fail "$master_name is not as wide as [[$inst getMaster] getName]"
      }
      set same_pins [expr { [pin_shapes $master] eq [pin_shapes [$inst getMaster]] }]
      if { !$same_pins } {
        set touched [concat $touched [signal_nets $inst]]
      }
      if { ![$inst swapMaster $master] } {
        fail "[$inst getName] takes no $master_name"
      }
      if { !$same_pins } {
        lappend changed [$inst getName]
      } else {
        lappend kept_pins [$inst getName]
        puts "ECO: [$inst getName] now [$master getName], same pins, wires kept"
      }
    }
    replace {
      set inst [find_inst $ref]
      set name [$inst getName]
      set touched [concat $touched [signal_nets $inst]]
      lassign [$inst getLocation] x y
      set orient [$inst getOrient]
      set fits [expr { [$master getWidth] <= [[$inst getMaster] getWidth] }]
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus [expr { $fits ? "FIRM" : "PLACED" }]
      connect $inst $connections
      lappend changed $name
    }
    add {
      set inst [odb::dbInst_create $block $master [flat_name $ref]]
      $inst setLocation [lindex $anchor 0] [lindex $anchor 1]
      $inst setPlacementStatus PLACED
      connect $inst $connections
      lappend changed [$inst getName]
    }
    default {
      fail "unknown action $action"
    }
  }
}
foreach name $changed {
  set touched [concat $touched [signal_nets [$block findInst $name]]]
}
set touched [lsort -unique $touched]

# Legalize the new cells alone
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] && [$inst getName] ni $changed } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] && [$inst getName] ni $changed } {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
foreach name $changed {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts "ECO: [$inst getName] [[$inst getMaster] getName] at [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] um"
}

# Routing of the changed nets
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(ECO_CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_ROUTING_LAYERS) 0.25
global_route -start_incremental
foreach net $touched {
  puts "ECO: route again [$net getName]"
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_ROUTING_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_ROUTING_LAYERS) -] 1] \
  -droute_end_iter 64 -or_seed 1 -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# Fill and supply
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_DB_OUT)
puts "ECO done: [llength $changed] cells changed, [llength $kept_pins] of the same layout, [llength $removed_fill] fill cells taken out, [llength $touched] nets routed again"
