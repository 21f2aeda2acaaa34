include = "signoff/xbar_tile.limits.toml"
design = "designs/xbar_tile_busy.json"

[files]
synth = "build/busy/tile/synth.v"
def = "build/busy/tile/final.def"
gds = "build/busy/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile.shift.sdc"]

# boundary budgets of the tile, from the top's floorplan
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "in_data*"
modes = ["func", "shift"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "out_data*"
modes = ["func", "shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "sel_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "in_enable*"
modes = ["func", "shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "drain_start*"
modes = ["func", "shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "clk_en"
modes = ["func", "shift"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "rst"
modes = ["func", "shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"
