source $::env(PATCH)

set block [ord::get_db_block]
set db [ord::get_db]

proc find_instance {name} {
  set instance [[ord::get_db_block] findInst $name]
  if {$instance eq "NULL"} {
    error "eco: no instance $name"
  }
  return $instance
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc new_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc center {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Netlist changes. Each changed register keeps its instance, scan connection and clock; a new gate
# goes between its existing data net and its D pin.
set touched_nets {}
set new_cells {}
set targets [dict create]

foreach entry $eco_buffers {
  lassign $entry name master source
  set buffer [new_cell $name $master]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect [find_net $source]
  [$buffer findITerm Y] connect $output
  lappend touched_nets $source ${name}_net
  lappend new_cells $name
}

foreach entry $eco_patches {
  lassign $entry name master register_name old_pin sides
  set register [find_instance $register_name]
  set data_pin [$register findITerm D]
  set old_data [$data_pin getNet]
  set gate [new_cell $name $master]
  set output [odb::dbNet_create $block ${name}_net]
  [$gate findITerm $old_pin] connect $old_data
  foreach {pin side} $sides {
    [$gate findITerm $pin] connect [find_net $side]
    lappend touched_nets $side
  }
  $data_pin disconnect
  $data_pin connect $output
  [$gate findITerm Y] connect $output
  lappend touched_nets [$old_data getName] ${name}_net
  lappend new_cells $name
  dict set targets $name [center $register]
}

# a shared buffer sits at the middle of its loads
foreach entry $eco_buffers {
  set name [lindex $entry 0]
  set xs {}
  set ys {}
  foreach entry $eco_patches {
    if {[lsearch -exact [lindex $entry 4] ${name}_net] >= 0} {
      lassign [dict get $targets [lindex $entry 0]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  dict set targets $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
global_connect

# Placement. Every kept cell stays where it is. A new cell takes the nearest run of adjacent fillers
# that is wide enough, within a few rows of its target, and the rest of that run is filled again.
set fillers_by_row [dict create]
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[string match FILLER* [$master getName]]} {
    lassign [$instance getLocation] x y
    dict lappend fillers_by_row $y [list $x [$master getWidth] $instance]
  }
}
set rows [dict keys $fillers_by_row]

proc filler_runs {row} {
  set runs {}
  set current {}
  set end -1
  foreach filler [lsort -integer -index 0 [dict get $::fillers_by_row $row]] {
    lassign $filler x width instance
    if {$x != $end && $current ne ""} {
      lappend runs $current
      set current {}
    }
    lappend current $filler
    set end [expr {$x + $width}]
  }
  if {$current ne ""} {
    lappend runs $current
  }
  return $runs
}

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set search_rows 4
set removed_fillers 0
set added_fillers 0
set filler_masters [lmap name {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} {$db findMaster $name}]

foreach name $new_cells {
  set instance [$block findInst $name]
  set width [[$instance getMaster] getWidth]
  lassign [dict get $targets $name] target_x target_y
  set best {}
  foreach row $rows {
    if {abs($row + $row_height / 2 - $target_y) > $search_rows * $row_height} {
      continue
    }
    foreach run [filler_runs $row] {
      set start [lindex $run 0 0]
      set last [lindex $run end]
      set stop [expr {[lindex $last 0] + [lindex $last 1]}]
      if {$stop - $start < $width} {
        continue
      }
      # the cell goes to the end of the run nearest its target
      set x [expr {min(max($target_x - $width / 2, $start), $stop - $width)}]
      set site [[lindex [$block getRows] 0] getSite]
      set x [expr {$start + (($x - $start) / [$site getWidth]) * [$site getWidth]}]
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($row + $row_height / 2 - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $x $run]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no room for $name near its target"
  }
  lassign $best distance row x run
  set orientation [[lindex $run 0 2] getOrient]

  # the fillers under the cell are removed, and the gaps beside it filled again
  set kept {}
  set gaps {}
  foreach filler $run {
    lassign $filler filler_x filler_width filler_instance
    if {$filler_x + $filler_width <= $x || $filler_x >= $x + $width} {
      lappend kept $filler
      continue
    }
    if {$filler_x < $x} {
      lappend gaps [list $filler_x $x]
    }
    if {$filler_x + $filler_width > $x + $width} {
      lappend gaps [list [expr {$x + $width}] [expr {$filler_x + $filler_width}]]
    }
    odb::dbInst_destroy $filler_instance
    incr removed_fillers
  }
  $instance setOrient $orientation
  $instance setLocation $x $row
  $instance setPlacementStatus PLACED
  foreach gap $gaps {
    lassign $gap from to
    while {$from < $to} {
      set placed 0
      foreach master $filler_masters {
        if {$from + [$master getWidth] <= $to} {
          set filler [odb::dbInst_create $block $master ECO_FILLER_$added_fillers]
          $filler setOrient $orientation
          $filler setLocation $from $row
          $filler setPlacementStatus PLACED
          lappend kept [list $from [$master getWidth] $filler]
          incr added_fillers
          incr from [$master getWidth]
          set placed 1
          break
        }
      }
      if {!$placed} {
        error "eco: a gap of [expr {$to - $from}] units beside $name takes no filler"
      }
    }
  }
  set remaining {}
  foreach filler [dict get $fillers_by_row $row] {
    if {[lsearch -exact -index 2 $run [lindex $filler 2]] < 0} {
      lappend remaining $filler
    }
  }
  dict set fillers_by_row $row [concat $remaining $kept]
  puts [format "eco: %s %s at (%.3f, %.3f) um, %.2f um from its target" $name [[$instance getMaster] getName] \
    [microns $x] [microns $row] [microns $distance]]
}
global_connect
puts "eco: [llength $new_cells] cells added, $removed_fillers fillers removed and $added_fillers added"
check_placement

set touched_nets [lsort -unique $touched_nets]
set touched [open $::env(TOUCHED_NETS) w]
puts $touched [join $touched_nets \n]
close $touched
