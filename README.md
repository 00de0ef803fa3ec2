# samburu-rpe

samburu-rpe is the transaction replay engine of an emulation system's debug
module. A log-fetch unit reads a capture log over a 256-bit AXI4 read port,
splits it into sixteen SRAM queues, and four port units replay it into four
128-bit AXI4 target ports, each record held by its tick delta and by a
dependency scoreboard, while a compare unit logs every divergence for
software to read over APB. It is one flat ASAP7 block with 17 SRAM macros, an
L-shaped outline around the neighbouring DDR5 controller, and six regional
clock gates, built for 800 MHz at the slow corner.

![Routed layout of r12, the release run](runs/r12_release_routed.png)

The picture shows the routed design of r12: port 0 to port 3 in red, orange,
green and blue, the scoreboard in purple, log fetch in brown, the divergence
log and registers in pink, other cells in grey and the 17 macros as frames.
The controller's notch is the empty north-east corner.

## Status

**Release 1.0 is commit 2af7901 (tag v1.0), and it is not signed off.** Its
release run is r12 (runs/r12_release.rst): one `make signoff` from a clean
checkout with an empty build folder, 268 minutes, which built every stage from
the sources to GDS and the hand-off views, ran the sign-off command with
every check, the own checks, the trunk report and the read-back of every
view. Its figures below name r12, and they equal r11's exactly, since r12 ran
the same flow at the same thread counts.

- Sign-off run of `make signoff`: **SIGNOFF OPEN**, 26 checks passed, open
  routing, slack, clocks and electrical (each in signoff/pending with its
  cause).
- `signoff run --release` on the same build: **SIGNOFF FAIL** on the same
  four groups. The release bars allow no pending item, so it cannot pass
  while any remain.
- Own checks: trunk latency and spread, gated share, SLVT share,
  utilization of the L, floorplan rules, scan shift through all nine chains
  and the four-state reset check are met; insertion and skew are missed.

Open, with the cause and the attempts in the runs named:

| Item | r12 figure | Cause and next step |
|---|---|---|
| Setup at SS | -33.6 ps, 23 endpoints | port 0's table_tail to rec_loaded; the hold stage routes everything again and moves the slack (r11, r12) |
| Hold at FF | -10.5 ps, 33 endpoints | the same full route after the hold chains, which were judged on the route before it |
| Slew at SS | 498 pins up to 0.54 ns | the scan_mode inverter, left unrepaired as a constant (fixed in the flow after v1.0, not yet rerun), and nets that met the limit on estimates (r13) |
| Clock pin slew at TT | 106.6 ps at u_port2.tick_seen | the flop stands 135 um from its free-running leaf buffer |
| Router markers | 4 at the notch corner | the notch's obstructions stand 0.1 um inside its faces and wires use that strip (r13) |
| Insertion, skew | 443.5 ps, 96.3 ps | leaf trees of about 140 ps below each gate; regions, gate clones and SRAM buffers tried (r10, r11) |

Commits after v1.0 carry changes measured only in trials: r13 (scan_mode in
the slew repair) and the clock-gating check report. No release run has been
made of them.

Trial r14 (runs/r14_routed_eco.rst, runs/r14_routed.png) ran an ECO stage
on r12's route. The repair figures are the same in the stages of d1288e6 and
07b4230, and the routed and sign-off figures come from 07b4230's:

- It repaired slew and sized for setup on the extracted parasitics (611 to 7
  slew violations; setup from -57.4 to +6.9 ps with 19 cells) and gave
  u_port2.tick_seen a clock buffer.
- Keeping the first route's guides for the unchanged nets failed in three
  ways. The full route that followed read -36.8 ps of setup, -34.0 ps of
  hold at FF, 52 slew violations and 64 router markers in the middle of the
  L on the project's extraction. Sign-off's electrical group read 42 pins
  over at SS. Its clocks group passed the clock slew but missed the
  port-register arrival (70.5 ps against 62.5).
- It is therefore not in the flow: main's ECO stage is release 1.0's, and
  the trial's stage is kept as runs/r14_trial.patch.

CI runs the mutant check in a branch of its own from commit 0b50c03. CI of
that commit took 23.3 minutes in a clean clone with an empty HOME, against
the aim of 20.

## Targets and results

All figures are from r12, the release run of commit 2af7901, unless the row
names another run. Clock figures are at SS, extracted, from
scripts/clock_report.tcl; timing, electrical, IR and layout figures are the
sign-off run's.

| Target | Specification | Result | From | Status |
|---|---|---|---|---|
| Setup at SS, func | slack not negative | -33.6 ps, 23 endpoints | r12 sign-off | open |
| Hold at every corner | slack not negative | -10.5 ps at FF, 33 endpoints | r12 sign-off | open |
| Clock-gating checks of the six gates | slack not negative | worst setup +644.2 ps (SS), hold +167.1 ps (FF), both modes | r12, scripts/gate_checks.tcl | met |
| Trunk delay to each regional gate | at most 160 ps | 130.7 to 147.7 ps, branch 135.5 ps | r12 | met |
| Spread of the trunk delays | at most 25 ps | 17.1 ps | r12 | met |
| Insertion delay | at most 350 ps | 443.5 ps | r12 | missed |
| Skew over flop and SRAM clock pins | at most 80 ps | 96.3 ps | r12 | missed |
| core_clk flops behind a regional gate | at least 90% | 98.96% (19,709 of 19,917) | r12 | met |
| Port-register arrival from the mean | at most 62.5 ps | 55.8 ps at SS | r12 sign-off | met |
| SLVT share | at most 32% of cells | 12.5% of 132,858 cells | r12 | met |
| Utilization of the L | 53% to 65% | 60.9% routed | r12 | met |
| Outline | die at most 88,960 um2 | 278 x 320 um, 88,960 um2 | r12 sign-off | met |
| Static IR drop | at most 2.5% per rail | 1.59% VDD, 1.70% VSS | r12 sign-off | met |
| Global route overflow | none | 0 | r12 | met |
| Detailed routing | no marker | 4 markers at the notch corner | r12 sign-off | open |
| DRC, LVS | no class of error beyond a stock block's | drc and lvs pass | r12 sign-off | met |
| GDS with the platform's layer map | streamed, cells as instances | streamed, no orphan cells, read back in KLayout | r12 | met |
| Clock trees and clock slew | sign-off clocks | one pin at 106.6 ps of slew at TT against 60 | r12 sign-off | open |
| Slew, capacitance, port buffers | sign-off electrical | 498 pins over 0.32 ns at SS | r12 sign-off | open |
| Power, workload at TT | stated | 102.6 mW | r12 sign-off | -- |
| Replay throughput, workload run | at least 0.99 log words a cycle | 1.000 | r12 sign-off (bench, goals) | met |
| Size | 100,000 cells planned | 96,601 without buffers and ties (1.0647e5 in all); sign-off size passes, at most 150,000 | r12 sign-off | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 (survivors listed) | r12 sign-off | met |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.1% of branches | CI | met |
| Clock-domain crossings | every crossing listed with its scheme | 6 of 6 | r12 sign-off | met |
| Equivalence with the synthesized netlist | proved | 6 of 6, and rtl 6 of 6 | r12 sign-off | met |
| Scan shift through every chain | every chain | 9 of 9 on the final netlist | r12 own checks | met |
| Hand-off views | built and read back | every view read back at SS, TT and FF | r12 | met |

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
| `make trunk-report`, `make gate-checks` | trunk figures at SS and FF from the final database, and the clock-gating checks of the six gates in both modes |
| `make bumps` | renews the IR-drop feed points in signoff/samburu_rpe.bumps.toml from the grid |
| `make script-tests` | the own checks on bad inputs, which they must fail |

Build products go to `build/`, which is not committed. A stage's database is
kept there and a stage is redone only when the content of its inputs changes.

## Hand-off views

`make handoff` writes the views of the final database into build/flow, and
`make handoff-check` reads each one back in a fresh session:

| View | File |
|---|---|
| GDS, the platform's layer map, every cell an instance | 6_final.gds |
| Abstract LEF, notch left open | 6_final_abstract.lef |
| Netlist with supply pins, with and without physical-only cells | 6_final_pg.v, 6_final_logic_pg.v |
| SPEF at SS, TT and FF | 6_final_slow.spef, 6_final_typical.spef, 6_final_fast.spef |
| Stand-alone SDC of each mode at each corner | 6_final_func_slow.sdc and the rest |
| Liberty model at each corner, written in a session of its own | 6_final_slow.lib, 6_final_typical.lib, 6_final_fast.lib |

doc/integration.rst tells the integrator how to place and time the block,
with r12's figures.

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
