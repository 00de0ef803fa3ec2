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

# ports that the interface leaves unused
[[allow]]
what = "unread_input"
names = [
    "apb_paddr[0]", "apb_paddr[1]", "log_rdata[160]", "log_rdata[161]",
    "log_rdata[162]", "log_rdata[163]", "log_rdata[164]", "log_rdata[165]",
    "log_rdata[166]", "log_rdata[167]", "log_rdata[168]", "log_rdata[169]",
    "log_rdata[170]", "log_rdata[171]", "log_rdata[172]", "log_rdata[173]",
    "log_rdata[174]", "log_rdata[175]", "log_rdata[176]", "log_rdata[177]",
    "log_rdata[178]", "log_rdata[179]", "log_rdata[180]", "log_rdata[181]",
    "log_rdata[182]", "log_rdata[183]", "log_rdata[184]", "log_rdata[185]",
    "log_rdata[186]", "log_rdata[187]", "log_rdata[188]", "log_rdata[189]",
    "log_rdata[190]", "log_rdata[191]", "log_rdata[192]", "log_rdata[193]",
    "log_rdata[194]", "log_rdata[195]", "log_rdata[196]", "log_rdata[197]",
    "log_rdata[198]", "log_rdata[199]", "log_rdata[200]", "log_rdata[201]",
    "log_rdata[202]", "log_rdata[203]", "log_rdata[204]", "log_rdata[205]",
    "log_rdata[206]", "log_rdata[207]", "log_rdata[208]", "log_rdata[209]",
    "log_rdata[210]", "log_rdata[211]", "log_rdata[212]", "log_rdata[213]",
    "log_rdata[214]", "log_rdata[215]", "log_rdata[216]", "log_rdata[217]",
    "log_rdata[218]", "log_rdata[219]", "log_rdata[220]", "log_rdata[221]",
    "log_rdata[222]", "log_rdata[223]", "log_rdata[224]", "log_rdata[225]",
    "log_rdata[226]", "log_rdata[227]", "log_rdata[228]", "log_rdata[229]",
    "log_rdata[230]", "log_rdata[231]", "log_rdata[232]", "log_rdata[233]",
    "log_rdata[234]", "log_rdata[235]", "log_rdata[236]", "log_rdata[237]",
    "log_rdata[238]", "log_rdata[239]", "log_rdata[240]", "log_rdata[241]",
    "log_rdata[242]", "log_rdata[243]", "log_rdata[244]", "log_rdata[245]",
    "log_rdata[246]", "log_rdata[247]", "log_rdata[248]", "log_rdata[249]",
    "log_rdata[250]", "log_rdata[251]"
]
reason = "APB addresses are word addresses (PADDR bits 1:0 ignored), and bits 251:160 of every log entry are ignored by the log format"

[[allow]]
what = "constant_output"
names = ["log_araddr[0]", "log_araddr[1]", "log_araddr[2]", "log_araddr[3]", "log_araddr[4]", "log_arlen[4]", "log_arlen[5]", "log_arlen[6]", "log_arlen[7]"]
reason = "log reads are whole 32-byte words (ARADDR bits 4:0 zero) in bursts of at most 16 beats (ARLEN bits 7:4 zero)"
