source flow/common/open.tcl

set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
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

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE)"
puts $report [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "cells %d (taps and fill left out)" $cells]
puts $report [format "utilization %.1f %% (cells and taps over the core)" [expr {100.0 * $area / $core_area}]]
puts $report [format "slvt %.1f %% of the cells (%d)" [expr {100.0 * $slvt / $cells}] $slvt]
close $report

set paths [file rootname $::env(REPORT)]_paths.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
report_design_area >> $paths
check_setup -verbose >> $paths
