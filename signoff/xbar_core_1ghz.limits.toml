kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "ig_req*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "ig_data*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "eg_credit*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "ig_grant*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ig_frame"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "eg_data*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "eg_valid*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "eg_first*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_link_rate_pct"
min = 99.0

[[goal]]
figure = "bench_max_cut_through_cycles"
max = 6

[[goal]]
figure = "bench_max_grant_delay_cycles"
max = 9

[[goal]]
figure = "die_area_um2"
max = 75290.0
