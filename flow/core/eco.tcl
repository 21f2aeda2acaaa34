source flow/core/corners.tcl
constrain_built_tree

# Timing on the extracted routes. An ECO round repairs what misses, on the routed database, and
# routes the touched nets again.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing

proc misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
  return [expr {$setup < 0 || $hold < 0}]
}

set round 0
while {[misses] && $round < 3} {
  incr round
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 2 -skip_pin_swap -few_cells
  repair_timing -hold -hold_margin 3 -hold_missed_only
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  extract_parasitics -ext_model_file $rules -for_timing
}
puts "eco: $round rounds"

save_stage
