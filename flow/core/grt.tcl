source flow/core/corners.tcl
constrain_built_tree

# global routes, then repairs on their parasitics at both corners
global_route -verbose -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The tiles' trunk follows its wires more than the band's tree does, so the balance is set again on
# the routes.
global_route -start_incremental
source flow/core/balance.tcl
set estimate {estimate_parasitics -global_routing}
trim_taps
set band_box [[[ord::get_db_block] findInst [get_full_name [get_cells clock_band*]]] getBBox]
balance_tiles BUFx4_ASAP7_75t_SL [microns [$band_box xMin]] [microns [$band_box yMin]]
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap -few_cells
repair_timing -hold -hold_margin 8 -hold_missed_only
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
check_antennas

save_stage
