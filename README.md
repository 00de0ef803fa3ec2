# samburu-rpe

samburu-rpe is the transaction replay engine of an emulation system's debug
module. A log-fetch unit reads a capture log over a 256-bit AXI4 read port,
splits it into sixteen SRAM queues, and four port units replay it into four
128-bit AXI4 target ports, each record held by its tick delta and by a
dependency scoreboard, while a compare unit logs every divergence for
software to read over APB. It is one flat ASAP7 block with 17 SRAM macros, an
L-shaped outline around the neighbouring DDR5 controller, and six regional
clock gates, built for 800 MHz at the slow corner.

![Placed layout, flops coloured by unit](runs/r03_placement.png)

The picture shows the placed design: port 0 to port 3 in red, orange, green
and blue, the scoreboard in purple, log fetch in brown, the divergence log and
registers in pink, other cells in grey and the 17 macros as frames.

## Status

The design is **not signed off**. This is the first full pass: the RTL is
frozen, the clock trunk and leaf trees are built, timing is repaired at both
corners and the design is routed globally without overflow. Detailed
routing, GDS and the whole sign-off run are described under Routing and
sign-off below. What is met and what is open is in the table, and every miss
of the sign-off command stands in signoff/pending.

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
the six regional gates and the free-running branch, in SLVT BUFx16f stages,
and lands at 141 to 149 ps with a spread of 7.7 ps (met). Below the gates the
leaf trees are balanced to a common median of about 445 ps, but each spreads
by 68 to 150 ps inside itself, because the placer spreads every region's flops
over most of the L, so insertion (573 ps) and skew (186 ps) are missed
(runs/r05_clock_passes.rst, design review rows C1 to C4). The fix to try next
is to keep each region's flops together before the tree is built.

### Routing and sign-off

Timing repair met setup at SS (+7.8 ps with placement parasitics) but left
hold at -144 ps at FF after 13,341 hold buffers, a consequence of the skew.
Global routing has no overflow once M6 and M7 keep no reserve over the SRAMs.
The first detailed routes stopped on SRAM pins that the row grid had put off
their M4 tracks, and then stalled on the trunk rule's wide wires on M2 to M5;
the fourth reached 2 markers (M5 at two log_rdata pins beside a VDD strap on
the notch face) but was lost at filler placement. The stages now align the
macros to the tracks, keep the trunk rule to M6 and M7, and save the routed
database before the fillers (runs/r06_first_full_pass.rst).

The whole `signoff run` of the first full pass (every check, both modes,
every corner) read a copy of the globally routed database with its
clashing net names renamed (as `make stage-copy` now makes it), through `-D
stage=`, since no detailed route had been saved yet.
16 checks passed (lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, rebuilt, goals),
antenna, frozen, levels and faults had nothing to judge, and routing,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners,
power, ir, drc, lvs and record failed because there were no detailed routes
or GDS yet. Each stands in signoff/pending with its reason, as do the missed
clock targets, which the command does not measure.

The CI run (`.ci/run` in a clean clone with an empty HOME) passed at commit
5400afd in 44 minutes, above the 20-minute aim; global placement is most of
it.

## Targets and results

Figures name their run: r03 is the CI run of commit 6783eb0, r06 the first
full pass (clock tree of commit 93f33cc, repair and routing of commit
5400afd), and "sign-off r06" the whole `signoff run` of that pass. Clock
figures are at SS from scripts/clock_report.tcl.

| Target | Specification | Result | From | Status |
|---|---|---|---|---|
| Setup at SS, func | slack not negative | +7.8 ps after repair (placement parasitics), -84.3 ps at global route | r06 | open |
| Hold at FF and SS | slack not negative | -144.4 ps at FF, -112.0 ps at SS after 13,341 hold buffers | r06 | open |
| Trunk delay to each regional gate | at most 160 ps | 141.2 to 148.9 ps | r06 clock | met |
| Spread of the trunk delays | at most 25 ps | 7.7 ps | r06 clock | met |
| Insertion delay | at most 350 ps | 572.6 ps | r06 clock | missed |
| Skew over flop and SRAM clock pins | at most 80 ps | 185.9 ps | r06 clock | missed |
| core_clk flops behind a regional gate | at least 90% | 98.96% (19,709 of 19,917) | r06 clock | met |
| SLVT share | at most 32% of cells | 13.1% of the synthesized netlist | r03 | met at synthesis |
| Starting utilization of the L | 53% | 53.1% from the netlist, 56.5% placed | r03 | met |
| Static IR drop | at most 2.5% per rail | not measured (needs the routed database) | | open |
| Global route overflow | none | 0 | r06 | met |
| Detailed routing | no marker, no open | 2 markers after 16 rounds on the fourth route (M5, log_rdata[118] and [119] beside a VDD strap), not saved | r06 | open |
| GDS with the platform's layer map | streamed, cells as instances | stage written (make gds), not yet run on a saved route | | open |
| Replay throughput, workload run | at least 0.99 log words a cycle | 1.000 | sign-off r06 (bench, goals) | met |
| Size | ceiling 100,000 cells | 106,486 synthesized, 96,618 without buffers and ties; sign-off size passes | sign-off r06 | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | CI | met |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.1% of branches | CI | met |
| Clock-domain crossings | every crossing listed with its scheme | 6 of 6 | sign-off r06 | met |
| Equivalence with the synthesized netlist | proved | 6 of 6, and rtl 6 of 6 | sign-off r06 | met |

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
| `make route` | timing repair at both corners, global and detailed routing, final database and GDS |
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
