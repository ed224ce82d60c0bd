# Die of a partition from its measured cell area, with every flop counted as its scan twin
source $::env(FLOW_SCRIPTS)/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
}
set scan_area 0.0
set scan_count 0
foreach inst [scan_candidates $block] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin_name [$master getName]]]
  set scan_area [expr { $scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr scan_count
}

lassign $::env(FLOORPLAN_MARGIN) margin_x margin_y
set rows [expr { int(round($::env(FLOORPLAN_CORE_HEIGHT) / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set total_area [expr { $cell_area + $scan_area }]
set core_width [expr { $total_area / ($::env(FLOORPLAN_UTILIZATION) / 100.0) / $core_height }]
set sites [expr { int(ceil($core_width / $site_width)) }]

# A port built again keeps the width that the top's floorplan was made for
if { [info exists ::env(FLOORPLAN_CORE_SITES)] && $::env(FLOORPLAN_CORE_SITES) ne "" } {
  set sites $::env(FLOORPLAN_CORE_SITES)
}
set core_width [expr { $sites * $site_width }]

set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

puts [format "Floorplan: %d flops to be swapped (+%.1f um2), cells %.1f um2 with scan, core %.3f x %.3f um (%d rows of %d sites), utilization %.1f%%" \
  $scan_count $scan_area $total_area $core_width $core_height $rows $sites \
  [expr { 100.0 * $total_area / ($core_width * $core_height) }]]
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
