source flow/common/open.tcl

# Detailed routing starts only from global routes with setup and hold met on their estimates. The
# global router of the stage before stops on overflow by itself.
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global routes: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
  error "detailed routing needs global routes on which timing is met"
}

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $::env(REPORT_DIR)/droute_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/antennas.txt

save_stage
