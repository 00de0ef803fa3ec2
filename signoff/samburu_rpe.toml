# samburu_rpe sign-off configuration
# the locked limits, and the bump feed points that scripts/bump_sources.tcl writes
include = ["signoff/samburu_rpe.limits.toml", "signoff/samburu_rpe.bumps.toml"]
design = "design.json"

# a flat block of about 50,000 cells: every tool gets more time
patience = 4

# The database is the final one; a check of an earlier stage names it with
# -D stage=4_2_timing_repair, say.
[vars]
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/samburu_rpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/samburu_rpe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched after placement"

# pclk and scan_clk take the core clock's uncertainty, as the specification's
# clocking section says
[[timing.clock]]
name = "pclk"
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "scan_clk"
uncertainty_ns = [0.010, 0.035]

# neighbouring logic a few tens of microns beyond the edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports of chains 0 to 7 keep a target-port budget in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# shift mode runs every port at the 100 MHz scan rate
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The committed feed points are the ones that the grid stage gives now.
[[rebuilt]]
committed = "signoff/samburu_rpe.bumps.toml"
built = "build/flow/bumps.toml"

# clock-domain crossings, all in the APB bridge and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_regs.irq_core", "u_core_reset_in_pclk.sync_second"]
reason = "request and acknowledge of the four-phase APB handshake, the interrupt level, and the core reset as the pclk side saw it, each a level through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.held_write"]
reason = "held stable by the pclk side from before request rises until acknowledge returns; the core side takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.reg_error"]
reason = "held by the core side from before acknowledge rises until request falls; the pclk side loads PRDATA and PSLVERR only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "pclk_rst_n"]
reason = "asynchronous resets, asserted at once and released through two flops of each clock that they reset"
