source flow/common/open.tcl

# routed layouts are extracted, placed ones estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  set_routing_layers -signal M2-M6 -clock M2-M6
  estimate_parasitics -placement
}

set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# worst slack of one corner over its path groups
proc corner_slack {corner side} {
  sta::redirect_string_begin
  report_checks -scenes $corner -path_delay $side -format slack_only
  set text [sta::redirect_string_end]
  set worst inf
  foreach {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE)"
puts $report [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[dict size $corner_libraries] > 1} {
  foreach corner [dict keys $corner_libraries] {
    puts $report [format "corner %s setup %.1f ps hold %.1f ps" $corner [corner_slack $corner max] \
      [corner_slack $corner min]]
  }
}
puts $report [format "cells %d (taps and fill left out)" $cells]
puts $report [format "utilization %.1f %% (cells and taps over the core)" [expr {100.0 * $area / $core_area}]]
puts $report [format "slvt %.1f %% of the cells (%d)" [expr {100.0 * $slvt / $cells}] $slvt]
close $report

set paths [file rootname $::env(REPORT)]_paths.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

# the tile's clock gate enables from the top, whose budgets are split between the levels
foreach pattern {clk_en drain_start*} {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports]} {
    report_checks -path_delay max -from $ports -format end >> $paths
  }
}
report_design_area >> $paths
check_setup -verbose >> $paths

# Behind the tree: latency and skew at each corner, and the clock pins over the specification's 60 ps
# slew limit at the typical corner, found by setting that limit in this session alone.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set clocks [file rootname $::env(REPORT)]_clock.txt
  file delete $clocks
  foreach corner [dict keys $corner_libraries] {
    set file [open $clocks a]
    puts $file "corner $corner"
    close $file
    report_clock_latency -scenes $corner >> $clocks
    report_clock_skew -scenes $corner >> $clocks
    report_clock_skew -hold -scenes $corner >> $clocks
  }
  if {[dict exists $corner_libraries tt]} {
    set_max_transition 60 -clock_path [all_clocks]
    report_check_types -max_slew -violators -scenes tt >> $clocks
  }
}
