# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan_en is held low in functional operation, so every scan flip-flop takes its D input and every
# clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# west: requests and beats in, grants and frame out
set ingress_in [get_ports {ig_req* ig_data*}]
set_input_delay {*}$core_outside -max 450 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set ingress_out [get_ports {ig_grant_valid* ig_grant_port* ig_frame}]
set_output_delay {*}$core_outside -max 500 $ingress_out
set_output_delay {*}$core_outside -min 0 $ingress_out

# east: nibbles, valid and first out, credits in. core_ready is read by the egress blocks together
# with eg_valid, so it takes the egress budget.
set egress_out [get_ports {eg_data* eg_valid* eg_first* core_ready}]
set_output_delay {*}$core_outside -max 450 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out
set_input_delay {*}$core_outside -max 550 [get_ports eg_credit*]
set_input_delay {*}$core_outside -min 0 [get_ports eg_credit*]

# east: scan ports. They carry data only while the chains shift, and in functional operation they
# are held to a nominal 100 ps outside, which leaves the wiring to the farthest tile most of the
# tile's own 600 ps.
# The last chain holds the APB block's registers and shifts on apb_clk, the others on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 100 [get_ports {scan_in[35]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_outside -max 100 [get_ports {scan_out[35]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[35]}]

# east: APB port
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$apb_outside -max 5000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# resets
# rst_n is asynchronous and enters the first stage of the core reset synchronizer. A zero input
# delay ties it to clk, and the pin-to-stage delay is bounded to one core clock period.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set core_reset_stage [get_cells -hierarchical u_reset_sync.stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
# the synchronizer resolves an arrival at any time, so rst_n has no hold requirement
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage
# apb_rst_n is asynchronous and enters the first stage of the APB reset synchronizer. It takes the
# APB budget against apb_clk, and the pin-to-stage delay is bounded to one APB clock period.
set_input_delay {*}$apb_outside -max 5000 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]
set apb_reset_stage [get_cells -hierarchical *u_apb_reset_sync.stage1*]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n] -to $apb_reset_stage
# the synchronizer resolves an arrival at any time, so apb_rst_n has no hold requirement
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_stage

# crossings between clk and apb_clk
set apb_synchronizers [get_cells -hierarchical {*u_core_reset_sync.stage1*
  *u_cfg_mirror.u_ack_sync.stage1* *u_status_snapshot.u_request_sync.stage1*}]
set core_synchronizers [get_cells -hierarchical {*u_apb_reset_to_core.stage1*
  *u_cfg_mirror.u_request_sync.stage1* *u_status_snapshot.u_ack_sync.stage1*}]
# the core reset and the handshake toggles enter two-flop synchronizers in the APB domain, so the
# launch-to-stage delay is bounded to one core clock period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronizers
# the synchronizers resolve an arrival at any time, so these paths have no hold requirement
set_false_path -hold -from [get_clocks clk] -to $apb_synchronizers
# the APB reset and the handshake toggles enter two-flop synchronizers in the core domain, so the
# launch-to-stage delay is bounded to one core clock period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_synchronizers
# the synchronizers resolve an arrival at any time, so these paths have no hold requirement
set_false_path -hold -from [get_clocks apb_clk] -to $core_synchronizers

# The configuration word and the status snapshot are held still from before their request toggle
# leaves until the acknowledge returns, and the receiving side loads them no earlier than two of its
# own edges after the toggle arrives.
set configuration_copy [get_cells -hierarchical {*u_cfg_mirror.cfg_in_enable*
  *u_cfg_mirror.cfg_out_enable*}]
set status_copy [get_cells -hierarchical *u_status_snapshot.snap_*]
# held configuration word: bounded to one core clock period, so it lands ahead of its toggle
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $configuration_copy
# the word is still when the core loads it, so it has no hold requirement
set_false_path -hold -from [get_clocks apb_clk] -to $configuration_copy
# held status snapshot: bounded to one core clock period, so it lands ahead of its toggle
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $status_copy
# the snapshot is still when the APB side loads it, so it has no hold requirement
set_false_path -hold -from [get_clocks clk] -to $status_copy
