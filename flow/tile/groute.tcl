source flow/common/open.tcl

# Signal wires run on M2 to M6 and the trunks of the clock tree on M4 to M6. A quarter of the tracks of
# M2 and M3, as the platform sets it, is kept back for the detailed router's pin access. M4 to M6 reach
# no cell pin and keep less, because the crossbar's rows crowd the horizontal layers.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing

set report $::env(REPORT_DIR)/groute_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report

# repairs on the global routes, which are then updated for the cells that moved or were added
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage
