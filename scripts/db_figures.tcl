set_thread_count $::env(THREADS)

# layout with its cells' and macros' views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_def $::env(DEF)

# flavours and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set macros 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    incr macros
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# clock tree: buffers and inverters that drive a clock network
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
set tree_cells 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      incr tree_cells
      break
    }
  }
}

set result [open $::env(RESULT) w]
puts $result "level $::env(LEVEL)"
puts $result "stage $::env(STAGE)"
puts $result "cells $cells"
puts $result "slvt $slvt"
puts $result "macros $macros"
puts $result [format "utilization_pct %.2f" [expr {100.0 * $area / $core_area}]]
puts $result "parasitics $parasitics"
puts $result "tree_cells $tree_cells"

# insertion delay of each clock at its rising-edge registers, midway between early and late arrival,
# and its spread over them. The tiles' clock pins are left out, as their registers lie in the tile's
# own figure and the flat timing check gives them across both levels.
if {$tree_cells > 0} {
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] is_macro]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early ne "" && $late ne ""} {
        lappend arrivals [expr {($early + $late) / 2.0}]
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set least [tcl::mathfunc::min {*}$arrivals]
    set largest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $result [format "insertion_%s %d %.1f %.1f %.1f" [get_name $clock] [llength $arrivals] $least $mean $largest]
  }
}
puts $result "end"
close $result
