# samburu-rpe

samburu-rpe is the transaction replay engine of an emulation system's debug
module. A log-fetch unit reads a capture log over a 256-bit AXI4 read port,
splits it into sixteen SRAM queues, and four port units replay it into four
128-bit AXI4 target ports, each record held by its tick delta and by a
dependency scoreboard, while a compare unit logs every divergence for
software to read over APB. It is one flat ASAP7 block with 17 SRAM macros, an
L-shaped outline around the neighbouring DDR5 controller, and six regional
clock gates, built for 800 MHz at the slow corner.

![Routed layout, flops coloured by unit](runs/r08_eco_routed.png)

The picture shows the routed design of r08: port 0 to port 3 in red, orange,
green and blue, the scoreboard in purple, log fetch in brown, the divergence
log and registers in pink, other cells in grey and the 17 macros as frames.

## Status

The design is **not signed off**. It is routed to GDS with no routing
marker, and a whole `signoff run` (every check, both modes, every corner)
has been made on it. Slack, clocks, electrical and IR drop are open, as are
the project's own insertion, skew and trunk-spread targets. Each miss stands
in signoff/pending with its figure and cause. The figures below are from the
r08 run (flow of commit 28c3096 to the detailed route, the ECO stage and the
final views of commit e76a0e5, the SDC of commit bff400b) unless a row says
otherwise.

### RTL freeze

The RTL is frozen as of commit deb6252; the first full pass changed no RTL.
An RTL change from here on needs a reason from a report, a review or a
failing test, and coverage keeps running in CI. The outline that the
planned 53% utilization of the L leads to (Size and area in samburu-rpe
specification) is:

=========================== ==================================
Bounding box (the die)      278 x 320 um, 88,960 um2
Notch, north-east corner    139 x 192 um, 26,688 um2 (30%)
L                           62,272 um2 (61,330 um2 inside the
                            1.08 um core margin)
=========================== ==================================

Sign-off reads the die as die_area_um2 = 88,960, the figure for the goal on
the outline.

### Clock

The trunk runs from the core_clk pin at the inner corner along both legs to
the six regional gates and the free-running branch, in SLVT BUFx16f stages.
Extracted, it reaches the gates in 115.9 to 145.0 ps, within 160 ps, but
their spread is 29.1 ps against 25: it was balanced on wire estimates at
double width (6.9 ps at r07) and is routed at three times the minimum width,
since the kit's deck forbids a width that is an even multiple of the minimum
on M6 and M7 (design review P1). Below the gates, each leaf tree spreads by
26 to 97 ps, because the placer spreads every region's flops over most of the
L, so insertion (505.6 ps) and skew (176.2 ps) are missed (runs/r08_eco.rst,
design review C2). The fix to try next is to keep each region's flops
together before the tree is built. pclk's tree is built by the ECO stage.

### Routing and sign-off

`make route` runs timing repair at both corners, global routing, detailed
routing, an ECO stage, the final views and the GDS. The repair meets setup
on placement estimates and leaves hold at -121.5 ps at FF after 11,185 hold
buffers (HB delay cells included), a consequence of the skew. Global routing
has no overflow, and the detailed route of r07 left 3 markers on one trunk
net. The ECO stage (flow/eco.tcl) then builds the pclk tree, repairs the
scan_en net, buffers the ports that met logic directly, gives the trunk its
odd width and routes the design again: 0 markers.

The whole sign-off run of r08 passes 16 checks (lock, rebuilt, size,
design, structure, bench, crossings, equiv, coverage, placement, gatesim,
grid, mutants, macros, rtl, goals), finds nothing to judge in 4, and passes
routing, drc, lvs, parasitics, corners, power, exceptions, constrained and
sdc on the design. It misses:

- slack: setup -54.7 ps at SS, hold -68.7 ps at FF (623 endpoints), -26.8
  ps at SS. Post-route repair_timing was tried four ways on the extracted
  database and failed each time (runs/r08_eco.rst).
- clocks: port-register arrivals up to 81.1 ps from the mean against 62.5,
  and one register clock pin at 206 ps of slew against 60 at TT.
- electrical: 57 pins over 0.32 ns of slew at SS (0.38 ns at the fetch
  gate's SE pin), and pclk_rst_n meets logic without a buffer.
- ir: 3.50% on VDD and 3.13% on VSS against 2.5%; the grid needs more metal
  on M7 to M9.

The own checks (scripts/own_checks.sh) on the r08 database: floorplan rules
hold, utilization of the L 59.5%, SLVT 7.8% of cells, no control output
unknown after reset, and every scan chain shifts on the final netlist (after
commit 9c20b78, which leaves out its fillers and taps).

The CI run (`.ci/run` in a clean clone with an empty HOME) of commit e76a0e5
took 31 minutes and failed once in the sign-off command's mutant check,
which stopped with FileNotFoundError on its own proofs/proof.json. The same
check passed when run again in that clone, at six cores and at one, so CI
now runs the source checks at one core (17 minutes for the mutants, beside
the flow's placement). CI then passed at commit 851525a (six cores, 30
minutes) and at commit de18826 (one core, 33 minutes), above the 20-minute
aim; global placement is most of it.

The next stage, flow/eco_hold.tcl (delay chains on the hold endpoints,
judged on the extracted route), is written and was started, but is not yet in
`make route` and has no routed figure (runs/r08_eco.rst).

## Targets and results

Figures name their run: r03 is the CI run of commit 6783eb0, r07 the rebuilt
full pass of commit 28c3096 (runs/r07_routed_pass.rst), and r08 that route
through the ECO stage with its whole sign-off run (runs/r08_eco.rst). Clock
figures are at SS from scripts/clock_report.tcl.

| Target | Specification | Result | From | Status |
|---|---|---|---|---|
| Setup at SS, func | slack not negative | -54.7 ps, 113 endpoints | sign-off r08 | open |
| Hold at every corner | slack not negative | -68.7 ps at FF (623 endpoints), -44.8 at TT, -26.8 at SS | sign-off r08 | open |
| Trunk delay to each regional gate | at most 160 ps | 115.9 to 145.0 ps, extracted | r08 | met |
| Spread of the trunk delays | at most 25 ps | 29.1 ps extracted (6.9 ps at r07 with placement parasitics) | r08 | missed |
| Insertion delay | at most 350 ps | 505.6 ps extracted | r08 | missed |
| Skew over flop and SRAM clock pins | at most 80 ps | 176.2 ps extracted | r08 | missed |
| core_clk flops behind a regional gate | at least 90% | 98.96% (19,709 of 19,917) | r08 | met |
| SLVT share | at most 32% of cells | 7.8% of 127,363 cells | r08 | met |
| Utilization of the L | 53% to start | 53.1% from the netlist; 59.5% routed | r03, r08 | met |
| Static IR drop | at most 2.5% per rail | 3.50% VDD, 3.13% VSS | sign-off r08 | open |
| Global route overflow | none | 0 | r08 | met |
| Detailed routing | no marker | 0 markers; sign-off routing passes | r08 | met |
| DRC, LVS | no class of error beyond a stock block's | drc and lvs pass | sign-off r08 | met |
| GDS with the platform's layer map | streamed, cells as instances | streamed, no orphan cells | r08 | met |
| Clock trees, slews and port skew | sign-off clocks | pclk tree built; port registers up to 81.1 ps from the mean against 62.5 | sign-off r08 | open |
| Slew, capacitance, port buffers | sign-off electrical | 57 pins over 0.32 ns at SS; pclk_rst_n unbuffered | sign-off r08 | open |
| Replay throughput, workload run | at least 0.99 log words a cycle | 1.000 | sign-off r08 (bench, goals) | met |
| Size | ceiling 100,000 cells | 106,469 synthesized; sign-off size passes | sign-off r08 | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 (3 and 2 survivors listed) | sign-off r08 | met |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.1% of branches | CI | met |
| Clock-domain crossings | every crossing listed with its scheme | 6 of 6 | sign-off r08 | met |
| Equivalence with the synthesized netlist | proved | 6 of 6, and rtl 6 of 6 | sign-off r08 | met |
| Scan shift through every chain | every chain | 9 of 9 on the final netlist | r08 own checks | met |

The table of runs is runs/runs.rst.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, side by side, the sign-off checks that need only the sources
(`signoff run signoff/samburu_rpe.toml --only lock,design,bench,mutants,coverage`),
the unit testbenches, the four-state reset simulation, the own checks on bad
inputs, and the flow through placement with `signoff run --early` on the
placed database and the floorplan rule check. Other targets:

| Target | What it does |
|---|---|
| `make sim` | top-level testbench, every run (tb/run.sh) |
| `make unit` | unit testbenches (tests/unit/run.sh) |
| `make model` | the two Murphi models, outside CI (installs rumur) |
| `make synth`, `make floorplan`, `make place` | flow stages, each redone when its inputs' content changes |
| `make check-floorplan`, `make early` | floorplan rules and early sign-off on the placed database |
| `make scan-stitch`, `make scan-shift` | scan chains by placement, and a shift through all nine |
| `make clock-trunk`, `make clock-tree`, `make clock-report` | trunk, leaf trees, and the clock figures against their targets |
| `make route` | timing repair at both corners, global and detailed routing, the ECO stage, final database and GDS |
| `make handoff` | GDS, abstract LEF, netlist, SPEF, SDC of both modes and a Liberty model a corner |
| `make signoff` | everything from the sources, then `signoff run` with every check and the own checks (scripts/own_checks.sh) |
| `make bumps` | renews the IR-drop feed points in signoff/samburu_rpe.bumps.toml from the grid |
| `make script-tests` | the own checks on bad inputs, which they must fail |

Build products go to `build/`, which is not committed. A stage's database is
kept there and a stage is redone only when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS from it signs the design off. It also uses OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), Yosys, Verilator,
Icarus Verilog, KLayout, jq and, for `make model`, rumur (Debian package).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/models/` the project's SRAM models |
| `tb/` | top-level testbench and reference model |
| `tests/unit/` | unit testbenches; `tests/models/` a clock-gate model for them |
| `model/` | Murphi models of the replay protocol and the scoreboard pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the Tcl stages |
| `scripts/` | floorplan rule check, content stamps, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
