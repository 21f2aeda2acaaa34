include = "signoff/xbar_core.limits.toml"
design = "designs/xbar_core.json"

[files]
synth = "build/core/synth.v"
def = "build/core/final.def"
gds = "build/core/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_core.shift.sdc"]

[[macro]]
name = "xbar_tile"
lef = "build/tile/abstract/xbar_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/abstract/xbar_tile_ss.lib", typical = "build/tile/abstract/xbar_tile_tt.lib", fast = "build/tile/abstract/xbar_tile_ff.lib" }

# budgets the specification leaves to the implementation
[[timing.port]]
name = "core_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.45]

# the shift mode keeps the functional port budgets
[[timing.port]]
name = "ig_req*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "ig_data*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "eg_credit*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "ig_grant*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ig_frame"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "eg_data*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "eg_valid*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "eg_first*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"
