include = "signoff/xbar_core.limits.toml"
design = "designs/xbar_core_busy.json"

[files]
synth = "build/busy/core/synth.v"
def = "build/busy/core/final.def"
gds = "build/busy/core/final.gds"

[frozen]
start = "build/spares/core/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "this top replaces release 1.3 on the same chip floorplan, so its outline, pins and pin order equal those of release 1.3's base, which its metal-only change kept"

[[mode]]
name = "func"
sdc = ["constraints/xbar_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_core.shift.sdc"]

[[macro]]
name = "xbar_tile"
lef = "build/busy/tile/abstract/xbar_tile.lef"
gds = "build/busy/tile/final.gds"
lib = { slow = "build/busy/tile/abstract/xbar_tile_ss.lib", typical = "build/busy/tile/abstract/xbar_tile_tt.lib", fast = "build/busy/tile/abstract/xbar_tile_ff.lib" }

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

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[3]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register block decodes PADDR[11:2] and accepts PPROT without using it, and its writable registers hold 24 bits, so byte lane 3 of PWDATA and PSTRB is ignored"

# crossings between clk and apb_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb.u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "the APB reset pin is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.q", "u_apb.u_apb_reset_sync.q"]
modes = ["func"]
reason = "each domain's synchronous reset reaches the other domain through a two-flop synchronizer, so that both sides of every handshake restart when either domain resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_cfg_mirror.request", "u_apb.u_cfg_mirror.ack", "u_apb.u_status_snapshot.request", "u_apb.u_status_snapshot.ack"]
reason = "request and acknowledge toggles of the configuration mirror and the status snapshot, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_cfg_mirror.word"]
to = ["u_apb.u_cfg_mirror.cfg_in_enable", "u_apb.u_cfg_mirror.cfg_out_enable"]
reason = "the configuration word is held from before its request toggle leaves until the acknowledge returns, and the core loads it under a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_status_snapshot.hold"]
to = ["u_apb.u_status_snapshot.snap_ready", "u_apb.u_status_snapshot.snap_cell_count", "u_apb.u_status_snapshot.snap_credit_overflow"]
reason = "the status word is held from before its request toggle leaves until the acknowledge returns, and the APB side loads it under a clock gate enabled by the synchronized request"
