include = "signoff/regulus_ht.limits.toml"
design = "design.json"

[files]
synth = "build/synth/regulus_ht.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/regulus_ht_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regulus_ht_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch between the pixel-clock and cfg_clk parts of the scan chain, transparent while its clock is low"

# PORT BUDGETS
# In shift the tester drives every pin 8 ns (20% of the period) after its clock edge and
# strobes 8 ns before the next one. The scan pins are idle in functional mode and keep
# the same share of the pixel clock period there.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.74]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["pix_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode takes each reset port past its synchronizer to every register, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_sync.stage1", "u_pix_reset_sync.stage2", "u_reg_bridge.u_abort_reset_sync.stage1", "u_reg_bridge.u_abort_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in the pixel domain, and through a second one that gives the register bridge its abort on cfg_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1", "u_cfg_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the register bridge's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_regs.ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.xfer_we", "u_reg_bridge.xfer_addr", "u_reg_bridge.xfer_wdata"]
reason = "held by the bridge while the request is up, and loaded by the register file only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
reason = "held by the register file while the acknowledge is up, and loaded by the bridge only after its acknowledge synchronizer"
