source flow/common/open.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# The platform prices clock wires at 51 ohm/um, while the upper levels of the tree run on M5 at 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# One tree from the clock pin through the root gate and below it the link, row and entry gates, each
# gate balanced against the registers beside it. The skew bound keeps the builder from trading skew
# for setup slack, which the port registers would pay for, and the slew aim leaves room below the
# 60 ps limit at the typical corner.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 25 \
  -max_slew 55
report_cts -out_file $::env(REPORT_DIR)/cts.txt

# the port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set report $::env(REPORT_DIR)/cts_timing.txt
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# Setup first, then hold, at the slow, fast and typical corners. The margins cover what routing and
# extraction still move, and hold inside the tile reads a few picoseconds worse in flat timing at the top.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage
