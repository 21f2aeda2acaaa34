source flow/core/corners.tcl
constrain_built_tree

# Timing on the extracted routes. The estimates that placed the trunk and the band's delay buffers
# differ from the extracted wires by tens of picoseconds, so the taps and the delay buffers are set
# once more on the extraction. The round also repairs hold to a margin that covers the few
# picoseconds by which the flat view of the top with its tiles reads worse than the top alone.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
source flow/core/balance.tcl
set estimate {}

proc misses {margin} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
  return [expr {$setup < 0 || $hold < $margin}]
}

proc route_changes {} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  extract_parasitics -ext_model_file $::rules -for_timing
}

set hold_margin 8
set band_box [[[ord::get_db_block] findInst [get_full_name [get_cells clock_band*]]] getBBox]
remove_fillers
global_route -start_incremental
trim_taps
balance_tiles BUFx4_ASAP7_75t_SL [microns [$band_box xMin]] [microns [$band_box yMin]]
repair_design
repair_timing -setup -setup_margin 2 -skip_pin_swap -few_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
route_changes
puts [format "eco: tiles %+.1f ps at ss and %+.1f ps at ff against the band, spread %.1f and %.1f ps" \
  [tile_lead ss] [tile_lead ff] {*}[tile_spread]]

set round 0
while {[misses [expr {$hold_margin - 2}]] && $round < 3} {
  incr round
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 2 -skip_pin_swap -few_cells
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  route_changes
}
puts "eco: $round more rounds"

save_stage
