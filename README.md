# samburu-rpe

samburu-rpe is the transaction replay engine of an emulation system's debug
module. A log-fetch unit reads a capture log over a 256-bit AXI4 read port,
splits it into sixteen SRAM queues, and four port units replay it into four
128-bit AXI4 target ports, each record held by its tick delta and by a
dependency scoreboard, while a compare unit logs every divergence for
software to read over APB. It is one flat ASAP7 block with 17 SRAM macros, an
L-shaped outline around the neighbouring DDR5 controller, and six regional
clock gates, built for 800 MHz at the slow corner.

![Routed layout of r22](runs/r22_routed.png)

The picture shows the routed design of r22, the clean make signoff of
ac28ffa: port 0 to port 3 in red, orange, green and blue, the scoreboard in
purple, log fetch in brown, the divergence log and registers in pink, other
cells in grey and the 17 macros as frames. The controller's notch is the
empty north-east corner.

## Status

**The present RTL is signed off: SIGNOFF PASS** in r32
(runs/r32_function_eco.rst), with two of the project's own clock targets
still open (below). Four faults were repaired in 680024e (issue 26: divergence
entries lost while the merge's clock was stopped, busy_write, an APB access
held through a pclk reset carried out twice, APB read data cleared by a core
reset), one in 946a742 (issue 32: a response beat that a port took in the
cycles up to replay_start was dropped with its entry, and an entry dropped by
a full log at the start edge was counted nowhere, design review N24) and one
in 23792a8 (issue 35: after a replay that lost a mismatch, a drop at the next
start edge did not set STATUS.div_overflow, N25). Each fault has its own part
of the testbench, which failed on the RTL before and passes now.

The repaired RTL is laid out once, as a functional ECO of the routed slew
stage of 1d081c8 (RTL of 680024e, stages of r26 and r30). `make` builds that
base in a worktree of 1d081c8 with the base's own make, and
flow/eco_function.tcl makes the RTL change in its netlist: 152 registers lose
replay_start from their clear (found by comparing the synthesized netlists of
both RTLs), the lost count takes a new term, and the register of the last
div_overflow level takes replay_start's inverse. The clear pins are fed
through BUFx4 hubs from the reset nets, and the ECO route runs beside the kept
wires. r31 (runs/r31_function_eco.rst) laid out 946a742's RTL in six tries and
ended OPEN on the slew of the reset nets that fed the ECO's buffers.

r32 is `make handoff bumps-check` in a clean clone of 23792a8 and then `make
signoff` in the same clone at 86d3b99 (test, documents and pending list only),
with the base from r26's build. The ECO route's first attempt routed 173
nets to 0 markers, and the flavour stage left 0 slew violations. Sign-off:
**SIGNOFF PASS**, 29 groups passed, among them routing 5 of 5, drc, lvs,
equiv 6 of 6, gatesim 24 of 24, bench 16 of 16 and electrical 13 of 13.
Setup +14.5 ps at SS, hold +6.7 ps at FF, IR drop 1.77%, port skew 43.9 ps,
power 99.5 mW, cell area 17,855 um2 (picture runs/r32_routed.png,
runs/signoff.csv). The own clock report at SS gives skew 70.3 ps and trunk
spread 14.0 ps (met) and insertion 357.8 ps (missed), and the hand-off
read-back still fails on the Liberty model, so `make signoff` ends with exit 2
on those two pending items.

Before the ECO, r26 to r30 laid out the repaired RTL of issue 26 from
synthesis. r29 and r30 gave **SIGNOFF FAIL** on routing alone (4 M6
spacing violations beside a kept trunk net in r29, one M3 spacing violation
to a VDD via stack at (98.8, 125.0) um in r30), and the ECO route cleared
that marker (runs/r29_signoff.rst, runs/r30_signoff.rst).

r22 gave **SIGNOFF PASS** for the RTL before the repairs from one clean
`make signoff` of commit ac28ffa (r22, runs/r22_clean_make.rst): 29 checks
passed, none open; setup +14.1 ps at SS, hold +2.2 ps at FF, port skew 58.3
ps, IR 1.674%, drc, lvs and routing pass. Two of the project's own clock
targets are still missed, insertion and skew, so `make signoff` ends with
exit 2; they stay in signoff/pending. Release 1.0 is commit 2af7901 (tag
v1.0, release run r12, runs/r12_release.rst); doc/releases.rst keeps the
release history.

r22 ran in a clean clone with an empty build folder, without a stop or a
restart, in 21,215 s. It is the first clean run of the routed slew stage
(5_4_slew) and the trunk balance in the flavour stage (5_5_flavour), which
r21 had tried by hand (runs/r21_slew_trunk_trial.rst); every stage repeated
r21's figures.

The flow now places 46 groups of spare cells after global placement, for
metal-only fixes (runs/r25_spares.rst, specification, Floorplan, Spare
cells); r25 took them through detailed routing on r22's flow with setup,
hold, overflow and utilization as in r22.

Since r22, the leaf trees are no longer built by the tree builder. From
87ddb8e the clock tree stage builds three planned levels below each root
(runs/r23_leaf_trees.rst, specification, Clocks, Leaf trees). Their first
extracted readings, in trial r27 and in r29, are 358.0 and 358.9 ps of
insertion and 69.9 ps of skew at SS: every region's latest sink is within
345.4 ps, and the insertion miss is the 79 flops clocked from the trunk
itself.

Open, with the cause (signoff/pending) and the runs:

| Item | Figure | Cause and next step |
|---|---|---|
| Insertion | 357.8 ps (r32, extracted; r31: 357.8 ps, r29: 358.9 ps, r22: 455.3 ps) | the 79 flops clocked from the trunk itself, at 13 to 18 levels; every region's latest sink is within 345.5 ps; four attempts recorded (regions, gate clones, SRAM buffers, planned leaf trees) |
| Liberty model | up to 9.1 ps optimistic at SS (target inputs' hold), 1.4 ps at FF (r24, was 51.3 ps and 75.7 ps in r22's model); in r32 up to 9.27 ps at SS (scan inputs' hold) and 3.39 ps at FF | the chip's driving cell sees a model pin as one lumped capacitance; the read-back now fails on it, so `make handoff-check` fails |

Weaknesses: the trunk balance stops on the port-register guard (r22: after
one swap). The ECO route's first attempt stopped on DRT-1231 (a pin without an
access point, on a net that no stage changed) in four of r31's six tries but
not in r32; the route then routes again every net of the standard cells within
3 um of the pin, and the cause inside the router is not known. The bench
parts of issues 32 and 35 sweep one stray beat per replay at a fixed pclk
phase, and the full-log part of issue 32 only port 3. The bench's check at
every replay's end requires STATUS.div_overflow to equal a non-zero
DIV_STATUS.lost, which a first loss dropped just before a start would break in
a correct design; no run reaches that case with the check
(runs/r31_function_eco.rst, runs/r32_function_eco.rst).

Setup at global route on the new trees is -34.7 ps in r23 and -68.5 ps in
r26, against r22's -16.2 ps; the hold ECO's setup sizing brings it to +3.0
ps after its route (r26).

CI runs the sign-off command's source checks at three cores from commit
fa57925. .ci/run of e7eca49 (the repair of issue 35, its test, r32's sign-off and
records) passed in 974 s in a clean clone with an empty HOME, with nothing
beside it. .ci/run of 43135e7 (the repairs of issue 32, their tests, the
functional ECO and r31's records) passed in 806 s in a clean clone with an
empty HOME, with nothing beside it; .ci/run of ab04a40 passed in 790 s beside
r31's hand-off views. .ci/run of b75f705 (the r30 record) passed in 797 s in a clean clone
with an empty HOME; .ci/run of 3224610 passed in 856 s beside r29's make.
.ci/run of 944a90d (the repairs, their tests and the r26 and r27 records)
passed in 975 s in a clean clone with an empty HOME; .ci/run of ab59439 passed
in 925 s. .ci/run of 4ce23a2 (new trees, spare cells and timing model)
passed in 943 s in a clean clone with an empty HOME. .ci/run of 0fa32a3
passed in 791 s with nothing beside it. CI of 82a3d8e passed in 857 s (14.3 minutes) in a clean clone with
an empty HOME, with r20's sign-off and r21's sign-off reading running beside
it (CI of b8df504: 694 s with nothing beside it).

## Targets and results

Figures are from r22, the clean make signoff of ac28ffa
(runs/r22_clean_make.rst), unless the row names another run (r32: the
functional ECO of 23792a8, signed off, runs/r32_function_eco.rst); r20 is the
clean make signoff of a1b800a before the slew stage and the trunk balance
(runs/r20_clean_make.rst). Clock figures are at SS, extracted, from
scripts/clock_report.tcl; timing, electrical, IR and layout figures are the
sign-off run's.

| Target | Specification | Result | From | Status |
|---|---|---|---|---|
| Setup at SS, func | slack not negative | +14.5 ps (r22: +14.1 ps) | r32 sign-off | met |
| Hold at every corner | slack not negative | +6.7 ps at FF (r22: +2.2 ps) | r32 sign-off | met |
| Clock-gating checks of the six gates | slack not negative | worst setup +644.2 ps (SS), hold +167.1 ps (FF), both modes | r12, scripts/gate_checks.tcl | met |
| Trunk delay to each regional gate | at most 160 ps | 129.4 to 143.4 ps, branch 132.8 ps (r22: 134.1 to 154.3 ps) | r32 own checks | met |
| Spread of the trunk delays | at most 25 ps | 14.0 ps (r22: 20.2 ps) | r32 own checks | met |
| Insertion delay | at most 350 ps | 357.8 ps (r22: 455.3 ps) | r32 own checks | missed (signoff/pending) |
| Skew over flop and SRAM clock pins | at most 80 ps | 70.3 ps (r22: 106.5 ps) | r32 own checks | met |
| core_clk flops behind a regional gate | at least 90% | 98.96% (19,741 of 19,949) | r32 own checks | met |
| Port-register arrival from the mean | at most 62.5 ps | 43.9 ps (r22: 58.3 ps) | r32 sign-off | met |
| SLVT share | at most 32% of cells | 12.5% of 130,783 cells | r32 own checks | met |
| Utilization of the L | 53% to 65% | 60.5% (r22: 61.0%) | r32 own checks (floorplan) | met |
| Outline | die at most 88,960 um2 | 278 x 320 um, 88,960 um2 | r12 sign-off | met |
| Static IR drop | at most 2.5% per rail | 1.77% worst rail (VSS; VDD 1.59%) | r32 sign-off | met |
| Global route overflow | none | 0 | r12 | met |
| Detailed routing | no marker | router 0 markers; sign-off routing 5 of 5 | r32 | met |
| DRC, LVS | no class of error beyond a stock block's | drc 3 of 3, lvs 7 of 7 | r32 sign-off | met |
| GDS with the platform's layer map | streamed, cells as instances | streamed, no orphan cells, read back in KLayout | r12 | met |
| Clock trees and clock slew | sign-off clocks | clock slew 56.8 ps at TT, every item met | r32 sign-off | met |
| Slew, capacitance, port buffers | sign-off electrical | 0 pins over, worst slew 0.306 ns at FF against 0.32 ns; electrical 13 of 13 (r31: 23 pins over at SS) | r32 sign-off | met |
| Power, workload at TT | stated | 99.5 mW (r22: 102.6 mW) | r32 sign-off | -- |
| Replay throughput, workload run | at least 0.99 log words a cycle | 1.000 | r12 sign-off (bench, goals) | met |
| Size | 100,000 cells planned | 96,601 without buffers and ties (1.0647e5 in all); sign-off size passes, at most 150,000. Apart from these, in the flow from the spare-cell stage: 46 spare groups of 552 gates, 19 flops and 46 tie cells, 62.5 um2 (0.10% of the L) | r12 sign-off; spares r25, placement | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 (survivors listed) | r12 sign-off | met |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.1% of branches | CI | met |
| Clock-domain crossings | every crossing listed with its scheme | 6 of 6 | r12 sign-off | met |
| Equivalence with the synthesized netlist | proved | 6 of 6, and rtl 6 of 6 | r32 sign-off | met |
| Scan shift through every chain | every chain | 9 of 9 on the final netlist, with the layout base's chain report | r32 own checks | met |
| Hand-off views | built and read back | netlist, GDS and block views read back at SS, TT and FF; the Liberty model's read-back fails, up to 9.27 ps optimistic at SS | r32 | open (signoff/pending) |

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
| `make route` | timing repair at both corners, global and detailed routing, the hold ECO, the routed slew stage, the flavour stage, final database and GDS |
| `make layout-base`, `make function` | the routed slew stage of the layout base (LAYOUT_BASE), and the functional ECO of this RTL on it (flow/eco_function.tcl) |
| `make handoff` | GDS, abstract LEF, netlist, SPEF, SDC of both modes and a Liberty model a corner |
| `make signoff` | everything from the sources, then `signoff run` with every check and the own checks (scripts/own_checks.sh) |
| `make trunk-report`, `make gate-checks` | trunk figures at SS and FF from the final database, and the clock-gating checks of the six gates in both modes |
| `make bumps` | renews the IR-drop feed points in signoff/samburu_rpe.bumps.toml from the grid |
| `make script-tests` | the own checks on bad inputs, which they must fail |

Build products go to `build/`, which is not committed. A stage's database is
kept there and a stage is redone only when the content of its inputs changes.

The layout is a functional ECO of an earlier commit's routed layout. mk/route.mk
names that commit in LAYOUT_BASE (1d081c8, whose RTL is 680024e's) and checks
it out as a git worktree in build/layout_base (LAYOUT_BASE_TREE), where the
base's own make builds it to the slew stage. The ECO stage 5_4_function then
reads the base's routed database and this tree's synthesized netlist, and the
flavour stage reads the ECO's route. The flow's own stages through 5_4_slew
run from this tree's RTL only with `LAYOUT_BASE=` (empty), which makes a new
layout; r26 to r30 ran that way.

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
| Liberty model at each corner, written in a session of its own: late arcs, and early arcs for hold | 6_final_slow.lib, 6_final_typical.lib, 6_final_fast.lib, and 6_final_CORNER_early.lib |

doc/integration.rst tells the integrator how to place and time the block,
with r12's figures, and the timing model's with r24's.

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
| `doc/` | specification, interface, review table, integration notes, release history |
| `runs/` | table of runs and a record of each run that decided something |

runs/r13_trial.patch and runs/r14_trial.patch are trial changes of
flow/eco_hold.tcl made against 2af7901, and runs/r16_trial.patch against
de66e68. runs/r26_slew_trial.patch, the second attempt at r26's slew route
(1,033 nets beside the split loads routed again), is a change of
flow/eco_slew.tcl made against 680024e; the slew route's attempts
(scripts/route_attempts.sh) replaced it. The present flow carries what was
kept of them, so they stay outside the build and CI and apply only at those
commits.
