source flow/common/open.tcl

# Spare clusters on a checkerboard grid over the level's cell area: the tile's core, or the top's band
# between tiles 3 and 4. Each cluster takes the nearest free sites of its grid point, two rows high,
# and is fixed there before the clock tree, the repairs and the fill.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level $::env(LEVEL)
set spacing [expr {round(7.5 * $dbu)}]

# the cluster: the upper row holds the gates, the lower one the flip-flop, the buffer and the tie cell
set upper_row {nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
  and2_0 AND2x2 and2_1 AND2x2 or2_0 OR2x2}
set lower_row {aoi22_0 AOI22x1 flop_0 SDFHx1 tie_0 TIELOx1 buf_0 BUFx4}

set rows [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$block getRows]]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc row_width {cells} {
  set width 0
  foreach {name cell} $cells {
    incr width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_L] getWidth]
  }
  return [expr {$width + ([llength $cells] / 2 - 1) * $::site_width}]
}
set cluster_width [expr {max([row_width $upper_row], [row_width $lower_row])}]

# cell area
set core [$block getCoreArea]
set x0 [$core xMin]
set x1 [$core xMax]
set y0 [$core yMin]
set y1 [$core yMax]
if {$level eq "core"} {
  set tile_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend tile_edges [list [$box yMin] [$box yMax]]
    }
  }
  set tile_edges [lsort -integer -index 0 $tile_edges]
  set y0 [lindex $tile_edges 3 1]
  set y1 [lindex $tile_edges 4 0]
}

# Grid points lie on a checkerboard, so that no point of the area is further than the mean of the two
# pitches from one, measured along the wires.
set columns [expr {int(ceil(double($x1 - $x0) / $spacing))}]
set lines [expr {int(ceil(double($y1 - $y0) / $spacing))}]
set pitch_x [expr {double($x1 - $x0) / $columns}]
set pitch_y [expr {double($y1 - $y0) / $lines}]
set points {}
for {set line 0} {$line <= $lines} {incr line} {
  for {set column [expr {$line % 2}]} {$column <= $columns} {incr column 2} {
    set x [expr {round($x0 + $column * $pitch_x)}]
    set y [expr {round($y0 + $line * $pitch_y)}]
    set x [expr {min(max($x, $x0 + $cluster_width / 2), $x1 - $cluster_width / 2)}]
    set y [expr {min(max($y, $y0 + $row_height), $y1 - $row_height)}]
    lappend points [list $x $y]
  }
}
puts [format "spares: %d grid points, pitch %.2f by %.2f um over (%.2f %.2f) to (%.2f %.2f) um" \
  [llength $points] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# free sites: every fixed cell and hard blockage is an obstacle in the rows that it covers
set obstacles [dict create]
proc add_obstacle {left bottom right top} {
  foreach row $::rows {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      dict lappend ::obstacles [$row_box yMin] [list $left $right]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc free_intervals {row} {
  set box [$row getBBox]
  set taken {}
  if {[dict exists $::obstacles [$box yMin]]} {
    set taken [lsort -integer -index 0 [dict get $::obstacles [$box yMin]]]
  }
  set free {}
  set start [$box xMin]
  foreach interval $taken {
    lassign $interval from to
    if {$from > $start} {
      lappend free [list $start [expr {min($from, [$box xMax])}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < [$box xMax]} {
    lappend free [list $start [$box xMax]]
  }
  return $free
}

proc intersect {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set from [expr {max([lindex $a 0], [lindex $b 0])}]
      set to [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$from < $to} {
        lappend common [list $from $to]
      }
    }
  }
  return $common
}

# the nearest place for the cluster's left edge and lower row, along the wires, within 20 rows
proc nearest_place {x y} {
  set best {}
  set search [expr {20 * $::row_height}]
  for {set index 0} {$index < [llength $::rows] - 1} {incr index} {
    set lower [lindex $::rows $index]
    set upper [lindex $::rows [expr {$index + 1}]]
    set lower_box [$lower getBBox]
    set center [expr {[$lower_box yMax]}]
    if {abs($center - $y) > $search || [[$upper getBBox] yMin] != [$lower_box yMax]} {
      continue
    }
    if {[$lower_box yMin] < $::y0 || [[$upper getBBox] yMax] > $::y1} {
      continue
    }
    set origin [$lower_box xMin]
    foreach interval [intersect [free_intervals $lower] [free_intervals $upper]] {
      lassign $interval from to
      set from [expr {max($from, $::x0)}]
      set to [expr {min($to, $::x1)}]
      set from [expr {$origin + int(ceil(double($from - $origin) / $::site_width)) * $::site_width}]
      if {$to - $from < $::cluster_width} {
        continue
      }
      set left [expr {$x - $::cluster_width / 2}]
      set left [expr {$origin + round(double($left - $origin) / $::site_width) * $::site_width}]
      set left [expr {min(max($left, $from), $to - $::cluster_width)}]
      set left [expr {$from + (($left - $from) / $::site_width) * $::site_width}]
      set distance [expr {abs($left + $::cluster_width / 2 - $x) + abs($center - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $left $lower $upper]
      }
    }
  }
  return $best
}

# regions that a cluster falls in, which keep other cells out, take it as a member
proc region_of {left bottom right top} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach region_box [$region getBoundaries] {
      if {$left >= [$region_box xMin] && $right <= [$region_box xMax] &&
          $bottom >= [$region_box yMin] && $top <= [$region_box yMax]} {
        return $region
      }
    }
  }
  return ""
}

proc place_row {cluster cells row left} {
  set width [row_width $cells]
  set x [expr {$left + (($::cluster_width - $width) / 2 / $::site_width) * $::site_width}]
  set placed {}
  foreach {name cell} $cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    set inst [odb::dbInst_create [ord::get_db_block] $master spare_${cluster}_$name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    incr x [expr {[$master getWidth] + $::site_width}]
  }
  return $placed
}

set cluster 0
set offsets {}
set joined [dict create]
set report [open $::env(REPORT_DIR)/spares.txt w]
puts $report "cluster grid_x_um grid_y_um x_um y_um offset_um region"
foreach point $points {
  lassign $point x y
  set place [nearest_place $x $y]
  if {$place eq ""} {
    error "spares: no free place within 20 rows of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
  }
  lassign $place distance left lower upper
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
  $tie_net setSigType SIGNAL
  set cells [concat [place_row $cluster $lower_row $lower $left] [place_row $cluster $upper_row $upper $left]]

  # every input on the cluster's tie cell, every output open
  foreach inst $cells {
    if {[string match *TIELO* [[$inst getMaster] getName]]} {
      [$inst findITerm L] connect $tie_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }

  # the repairs leave the spares and their tie nets alone
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1

  set box [list $left [[$lower getBBox] yMin] [expr {$left + $cluster_width}] [[$upper getBBox] yMax]]
  set region [region_of {*}$box]
  set region_name -
  if {$region ne ""} {
    foreach inst $cells {
      $region addInst $inst
    }
    set region_name [$region getName]
    dict incr joined $region_name
  }
  add_obstacle {*}$box
  lappend offsets $distance
  puts $report [format "%d %.3f %.3f %.3f %.3f %.3f %s" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$left / double($dbu)}] [expr {[[$lower getBBox] yMin] / double($dbu)}] [expr {$distance / double($dbu)}] \
    $region_name]
  incr cluster
}
close $report
global_connect

set spare_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
puts [format "spares: %d clusters, %d cells, largest offset from a grid point %.3f um" $cluster $spare_count \
  [expr {[tcl::mathfunc::max {*}$offsets] / double($dbu)}]]
dict for {name count} $joined {
  puts "spares: $count clusters join region $name"
}

save_stage
