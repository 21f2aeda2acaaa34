source flow/common/open.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Slew, capacitance and fanout. scan_en is held by case analysis, which would leave its thousands
# of loads on one buffer, so the case is lifted in this session.
unset_case_analysis [get_ports scan_en]

# The scan enable reaches every scan flip-flop and clock gate. The buffers that placement strung
# along it are replaced by a tree: its loads are split in halves by location, across the longer
# side each time, until a group holds at most 20, and each group gets a buffer at its centre.
# The buffers are then grouped the same way, four at most, up to the port buffer, so that no
# level of the tree has a long wire. The tiles' pins hang on the port buffer, and the repair below
# buffers their long wires into the channels.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$enable_net getITerms] 0] getInst]
set strung {}
set front [list [[$port_buffer findITerm Y] getNet]]
set enable_loads {}
set tile_loads {}
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend strung [$inst getName]
      lappend front [[$inst findITerm Y] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend tile_loads "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      lappend enable_loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $strung]} {
  remove_buffers [get_cells $strung]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_place {pin} {
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set level 0
set items [lmap pin $enable_loads {concat [list $pin] [pin_place $pin]}]
set limit 20
set cell BUFx4_ASAP7_75t_L
while {[llength $items] > 4} {
  set next {}
  set index 0
  foreach group [split_groups $items $limit] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group])}]
    set name scan_enable_${level}_${index}_
    set buffer [insert_buffer -load_pins [get_pins [lmap item $group {lindex $item 0}]] \
      -load_pins_on_diff_nets -buffer_cell $cell -buffer_name $name -net_name $name \
      -location [list [microns $x] [microns $y]]]
    set input "[get_full_name [get_cells $name*]]/A"
    lappend next [list $input $x $y]
    incr index
  }
  set items $next
  set limit 4
  set cell BUFx8_ASAP7_75t_L
  incr level
}
puts "scan enable: [llength $strung] strung buffers replaced by a tree of $level levels"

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
