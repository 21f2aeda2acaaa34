# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set outside [at_mean_arrival clk]

# west: link data
set_input_delay {*}$outside -max 600 [get_ports in_data*]
set_input_delay {*}$outside -min 0 [get_ports in_data*]

# south: select broadcast and reset
set broadcast [get_ports {sel_valid* sel_port* in_enable* rst}]
set_input_delay {*}$outside -max 700 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# south: drain broadcast and root clock enable. Both feed clock gate enables, which are required at
# the gates' clock pins above the trees that they drive, so they take shorter budgets outside.
set_input_delay {*}$outside -max 590 [get_ports drain_start*]
set_input_delay {*}$outside -min 0 [get_ports drain_start*]
set_input_delay {*}$outside -max 530 [get_ports clk_en]
set_input_delay {*}$outside -min 0 [get_ports clk_en]

# south: scan ports
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# east: output nibbles
set_output_delay {*}$outside -max 600 [get_ports out_data*]
set_output_delay {*}$outside -min 0 [get_ports out_data*]
