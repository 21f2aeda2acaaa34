set_thread_count $::env(THREADS)

# one mode at one corner, as the sign-off times it
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(IN_FILE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE) corner $::env(CORNER)"
puts $report [format "setup wns %.1f ps tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold wns %.1f ps tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# clock: latency and spread over the band's registers, tiles with their insertion, clock-pin slew
source flow/core/balance.tcl
foreach clock {clk apb_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "clock %s registers %d latency %.1f to %.1f ps mean %.1f spread %.1f ps" \
    $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}
set scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
set ::insertion($scene) [read_insertion $::env(TILE_INSERTION)]
set ::slew_table($scene) [slew_table $::env(TILE_LIB)]
set mean [mean_clock_arrival clk]
foreach pin [tile_clock_pins] {
  set registers [tile_registers $pin $scene]
  puts $report [format "tile %s pin %.1f ps registers %.1f ps against the mean %+.1f ps" \
    [get_full_name $pin] [rise_arrival $pin $scene] $registers [expr {$registers - $mean}]]
}

# registers on port paths against the mean
set port_registers [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
  [get_fanin -to [all_outputs] -startpoints_only]]
set worst 0.0
foreach pin $port_registers {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || ![get_property $cell is_sequential] || [get_property $cell is_macro]} {
    continue
  }
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == true"] {
    sta::redirect_string_begin
    report_arrival -digits 4 $clock_pin
    set text [sta::redirect_string_end]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set worst [expr {max($worst, abs(($early + $late) / 2 - $mean))}]
    }
  }
}
puts $report [format "port registers within %.1f ps of the mean" $worst]

# largest slew at a clock pin
set slew 0.0
foreach pin [get_pins -hierarchical * -filter "is_register_clock == true"] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts $report [format "clock pin slew %.1f ps at most" $slew]

# cells without fill and taps, and the threshold flavours
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
puts $report [format "cells %d, slvt %.1f %% (%d)" $cells [expr {100.0 * $slvt / $cells}] $slvt]
puts $report [format "utilization %.1f %% (cells, taps and tiles over the core)" \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]
close $report

set paths [file rootname $::env(REPORT)]_paths.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
report_clock_skew >> $paths
