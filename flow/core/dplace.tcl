source flow/common/open.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Slew, capacitance and fanout. scan_en is held by case analysis, which would leave its thousands
# of loads on one buffer, so the case is lifted in this session.
unset_case_analysis [get_ports scan_en]
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement

# The broadcast repeaters keep their places, but the later repairs may size them and pad their nets
# for hold.
set repeaters [get_cells broadcast_repeater*]
unset_dont_touch $repeaters
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $repeaters -filter "direction == output"]]

# cells and utilization of the band (between tiles 3 and 4) and of the channels and strips
set block [ord::get_db_block]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_boxes [$inst getBBox]
  }
}
set tile_top {}
set tile_bottom {}
foreach box $tile_boxes {
  lappend tile_top [$box yMax]
  lappend tile_bottom [$box yMin]
}
set tile_top [lsort -integer $tile_top]
set tile_bottom [lsort -integer $tile_bottom]
set band_low [lindex $tile_top 3]
set band_high [lindex $tile_bottom 4]
set counts {band 0 outside 0}
set areas {band 0.0 outside 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set where [expr {[$box yMin] >= $band_low && [$box yMax] <= $band_high ? "band" : "outside"}]
  dict incr counts $where
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  dict set areas $where [expr {[dict get $areas $where] + $area}]
}
set die [$block getDieArea]
set band_area [expr {double([$die dx]) * ($band_high - $band_low)}]
set free_area [expr {double([$die dx]) * [$die dy]}]
foreach box $tile_boxes {
  set free_area [expr {$free_area - double([$box dx]) * [$box dy]}]
}
puts [format "placed: %d cells, %d in the band (%.1f %% of its area), %d in channels and strips" \
  [expr {[dict get $counts band] + [dict get $counts outside]}] [dict get $counts band] \
  [expr {100 * [dict get $areas band] / $band_area}] [dict get $counts outside]]
puts [format "placed: cells fill %.1f %% of the die outside the tiles" \
  [expr {100 * ([dict get $areas band] + [dict get $areas outside]) / $free_area}]]

save_stage
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(OUT_DB)].v
