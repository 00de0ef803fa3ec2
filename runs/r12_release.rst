r12: release run of release 1.0
================================

``make signoff THREADS=8 FLOW_THREADS=8 CLOCK_THREADS=8 SCAN_THREADS=3`` in a
clean clone of commit 2af7901 with an empty build folder, started 16:49 UTC,
268 minutes, exit 2. It ran every stage from the sources to GDS, the hand-off
views, the whole sign-off run, the own checks, the trunk report and the
hand-off read-back. The lock was compared (PASS). The flow was r11's, and at
the same thread counts every stage gave r11's figures: the same slacks at
each stage, 292 hold chains, the same four markers, and a byte-identical
layout picture.

Stage times (s): synthesis 177, floorplan to grid 124, global placement 263,
detailed placement 53, scan stitching 112, trunk 14, clock tree 573, timing
repair 578, global route 310, detailed route 3,076, hold stage 4,035 (its full
route again included), final database 68, hand-off views 776 (the GDS stream not
timed). The sign-off run took 83 minutes from 19:39.

Verdicts
--------

The sign-off run of ``make signoff``::

    SIGNOFF OPEN samburu_rpe (not signed off): 26 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

``signoff run signoff/samburu_rpe.toml --release -j 5 --out
build/signoff_release`` on the same build, started at 19:40 beside it, 86
minutes::

    SIGNOFF FAIL samburu_rpe (not signed off): 26 passed; failed: routing, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

The release bars allow no pending item, so the four open groups fail there.
record passed in both runs (runs/signoff.csv holds r11's figures, which r12
repeats), and ir passed, since its pending row had been removed.

Open items, each with its cause in signoff/pending and runs/r13_slew_and_notch.rst::

    fail setup/func/SS: -0.033626 ns (at least 0), u_port0.table_tail[1]$_SDFFE_PP0P_/QN to u_port0.rec_loaded$_SDFF_PP0_/D; 23 of 41900 endpoints miss
    fail hold/func/FF: -0.010502 ns (at least 0), u_port0.wq_tail[8]$_SDFFE_PP0P_/QN to u_log_fetch.tail_seen[4][8]$_DFF_P_/D; 33 of 41900 endpoints miss
    fail slew/func/SS: 498 pins over; worst _114883_/B 0.54 ns (at most 0.32)
    fail slew/func/TT: 106.61 ps (at most 60), u_port2.tick_seen$_SDFF_PP0_/CLK; 1 of 20011 pins over
    fail rules/Metal_Spacing/M2 to M5: one each, against the notch obstruction at (139.096, 128.08)

Figures
-------

================================= ================================ =================
Figure                            r12                              Target
================================= ================================ =================
Setup, func, SS                   -33.6 ps, 23 endpoints           not negative
Hold, FF                          -10.5 ps, 33 endpoints           not negative
Trunk latency to the gates        130.7 to 147.7 ps, branch 135.5  at most 160 ps
Trunk spread                      17.1 ps                          at most 25 ps
Insertion (SS, extracted)         443.5 ps                         at most 350 ps
Skew                              96.3 ps (port 1 alone 86.3)      at most 80 ps
Gated flops                       98.96% (19,709 of 19,917)        at least 90%
Port-register arrival, core_clk   55.8 ps from the mean at SS      at most 62.5 ps
Static drop                       1.59% VDD, 1.70% VSS             at most 2.5%
Power, workload, TT               102.6 mW                         --
SLVT share                        12.5% of 132,858 cells           at most 32%
Utilization of the L              60.9%                            53% to 65%
Cell area                         18,079 um2                       --
Scan shift                        9 of 9 chains                    every chain
Four-state reset check            pass                             pass
Worst clock-gating check          setup +644.2 ps SS, hold +167.1  not negative
                                  ps FF (runs/r12_gate_checks.txt)
================================= ================================ =================

The clock-gating checks were read afterwards with scripts/gate_checks.tcl on
r12's final database and SPEF; that script was not part of the run.

Hold and setup through the stages
---------------------------------

Timing repair found 9,835 hold endpoints on placement estimates and put in
7,679 hold buffers (r08: 11,185). The estimates then read against the
extraction of the first detailed route as follows; hold agrees within 1 ps,
setup by 28 ps:

=============================== ============== ============== ===============
Stage (logs of r12)             Setup, SS      Hold, SS       Hold, FF
=============================== ============== ============== ===============
Timing repair, legalized        +9.0 ps        +18.1 ps       +10.9 ps
Global route (estimate)         -16.2 ps       -7.5 ps        -22.2 ps
Detailed route, extracted       -44.2 ps       -9.4 ps        -21.5 ps
Hold chains (292 HB4 cells),    -44.2 ps       +15.5 ps       -2.1 ps
new nets estimated
Hold stage routed again,        -33.6 ps       +6.0 ps        -23.1 ps
extracted
Sign-off                        -33.6 ps       --             -10.5 ps
=============================== ============== ============== ===============

The chains are judged on the first route, and the hold stage then routes the
whole design again from a new global route, which moves every net's slack:
FF hold came back from -2.1 to -23.1 ps on the project's extraction, and
sign-off reads -10.5 ps. Keeping the first route's guides for the unchanged
nets is the next attempt at this residue.

Hand-off views
--------------

Every view was built by the run and read back in a fresh session: the
netlists, the GDS in KLayout, the block with its SPEF and stand-alone SDC in
both modes at SS, TT and FF, and the abstract with the Liberty model under a
small top at each corner. The model's clock-tree arcs of core_clk, derated
as the block's SDC derates them, against the trunk report:

====== ============================ ============================ ==============
Corner Earliest (rise / fall)       Latest (rise / fall)         Trunk report
====== ============================ ============================ ==============
SS     288.5 / 297.3 ps             431.3 / 453.5 ps             298.1 to 443.5
TT     219.4 / 226.3 ps             339.0 / 358.6 ps             --
FF     181.7 / 187.2 ps             290.7 / 308.1 ps             --
====== ============================ ============================ ==============

The trunk report gives the rising edge at the flop and SRAM clock pins
(earliest early arrival 298.1 ps, latest 443.5 ps). The model's rising arcs
span 288.5 to 431.3 ps, 9.6 ps earlier at the early end and 12.2 ps earlier
at the late end. The port timing through the model, against the block with its
SPEF (reports/handoff_model_CORNER.log), is at most 51.0 ps optimistic at SS,
36.3 at TT and 29.1 at FF; the largest differences are on the target-port
inputs and the hold of the outputs. doc/integration.rst asks the integrator
to keep that margin.
