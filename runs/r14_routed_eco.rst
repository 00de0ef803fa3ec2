r14: the routed ECO on the first route's guides
================================================

r14 tests the ECO stage of commit d1288e6 (flow/eco_hold.tcl) on r12's route.
It addresses four of r12's open items at their causes, on the routed and
extracted database:

- Hold: the stage no longer makes a new global route. The changed nets are
  routed incrementally over the first route's guides and usage.
- Slew: repair_design runs on the extracted parasitics.
- Setup: cells are sized on the extracted parasitics.
- Clock slew: u_port2.tick_seen gets a clock buffer half way to its leaf
  buffer.

How it was run
--------------

The build folder was seeded with r12's stages through detailed routing
(clock, scan, xcheck and build/flow up to 5_2_routed.odb, copied from r12's
clean-clone build). ``make signoff THREADS=8 FLOW_THREADS=8 CLOCK_THREADS=8
SCAN_THREADS=3`` then ran in the checkout.

make reran only the ECO stage and what follows it, because the content
stamps of every earlier stage equal r12's. For those stamps to match, the
timing-repair stage was taken back to 2af7901's. The scan_mode release that
followed v1.0 in that stage is now made in the ECO stage, on the
extraction. r12 showed that a clean run repeats these stages exactly at
these thread counts. Even so, r14 is not one make signoff from an empty
build folder.

Three tries of the stage
------------------------

All three tries shared the same first half of the stage, which ran on the
extraction of r12's first detailed route (log of the stage)::

    routed, extracted                slow  setup WNS    -44.2 TNS     -548.0  hold WNS     -9.4 TNS      -25.9 ps
    routed, extracted                fast  setup WNS    202.5 TNS        0.0  hold WNS    -21.5 TNS    -2215.2 ps
    eco: slew violations 611, capacitance violations 0 before repair
    [INFO RSZ-0038] Inserted 569 buffers in 425 nets.
    eco: slew violations 7, capacitance violations 0 after repair
    after slew repair                slow  setup WNS    -57.4 TNS     -725.8  hold WNS     -9.4 TNS      -25.9 ps
    [INFO RSZ-0051] Resized 19 instances: 11 up, 0 up match, 0 down, 8 VT
    after setup sizing               slow  setup WNS      6.9 TNS        0.0  hold WNS     -9.4 TNS      -25.9 ps
    new nets estimated               slow  setup WNS      5.2 TNS        0.0  hold WNS     -9.4 TNS      -25.9 ps
    eco: clock sink u_port2.tick_seen$_SDFF_PP0_/CLK 129.7 um from clkbuf_1_0__f_clk_free_port2, buffer eco_clock_0 half way
    eco: 318 short endpoints, 317 delay chains of 317 cells, 1 left for want of setup slack
    after the chains, new nets estimated slow  setup WNS      5.2 TNS        0.0  hold WNS     15.5 TNS        0.0 ps
    after the chains, new nets estimated fast  setup WNS    205.2 TNS        0.0  hold WNS     -2.1 TNS      -17.9 ps
    eco: 1031 cells new or resized

Each figure above is on the extracted parasitics; the rows marked "new nets
estimated" add placement estimates for the nets that the ECO made. The setup
repair ran with only sizing and threshold swaps, so no net lost its
extraction. It moved the worst setup endpoint from -57.4 ps to +6.9 ps with
19 cells. The hold figure at FF after the chains (-2.1 ps, TNS -17.9 ps) is
the same as r12's at that point: the chains are unchanged.

1. **Wires kept, incremental global route.** The global router counts every
   wire of a routed design as an obstruction, on top of the layer
   adjustments of 0.25 on M2 to M5. The incremental route of the 1,604
   changed nets was still in FastRoute's maze rounds after 35 minutes (a
   stack of the process: mazeRouteMSMD under updateDirtyRoutes). With the
   adjustments at 0 it was still there after 21 minutes. Both were stopped.
2. **Wires removed, guides loaded before -start_incremental.**
   -start_incremental sets up the router's grid afresh, which drops the
   routes loaded before it. The 1,604 changed nets were therefore routed on
   an empty grid. The congestion report gave M2 3.0% and M3 2.1% used,
   where the first route uses about 35% and 41%. The detailed route did not
   converge:

   - Markers by round: 61,681, 20,985, 20,061, 8,452, 5,895, 4,540, 3,741,
     3,150, 2,903, 2,357, 1,671, 1,237 and 916 after the twelfth.
   - r12's first detailed route, on the same guides for every other net,
     went from 44,473 to 0 in nine rounds.
   - The markers of the tenth round all lay within x 80 to 140 um, y 100 to
     140 um, the crowded middle of the L next to the notch's inner corner
     (806 EOL keep-out, 352 shorts; 743 nets).

   The run was stopped after the twelfth round.
3. **Guides loaded after -start_incremental (d1288e6).** In a test on r12's
   route (one buffer added, scratch script), the router then held the first
   route's usage: M2 34.5%, M3 40.9%, total 23.4%, with 555 gcells over in
   the loaded guides. In the stage it rerouted 1,723 nets and stopped at
   once::

       [ERROR GRT-0183] Net _017931_: heap underflow during 3D maze routing.

   _017931_ is a four-pin signal net of the scoreboard at (130.5, 121.4)
   um, in the same crowded middle of the L. Its loaded guides include M1
   boxes below the router's lowest layer.

None of the three tries routed, and this session had no time for a fourth.
Commit 07b4230 therefore keeps the ECO stage's repairs and goes back to
r12's way of routing them: every wire removed, a new global route with the
global-route stage's settings, then a full detailed route. That route moves
every net's slack, as it did in r12. Keeping the first route's guides stays
the open attempt at the hold residue. What it needs: the guides loaded into
the incremental router without their M1 boxes, or with the router's lowest
layer at M1, and a test of that on the stage's own database.

The run of 07b4230
------------------

``make signoff THREADS=8 FLOW_THREADS=12 CLOCK_THREADS=8 SCAN_THREADS=3``
in the seeded build, started 01:28 UTC. The flow stages ran at 12 threads so
that the detailed route would finish within the session. The ECO stage took
3,700 s and the final stage 66 s. make was then stopped in the hand-off
views, because the figures below had already decided the run. Sign-off ran
only on the two groups that the ECO aimed at (next section).

The ECO stage's own figures, routed and extracted (log of the stage)::

    global route                     slow  setup WNS    -24.4 TNS     -235.3  hold WNS     12.1 TNS        0.0 ps
    global route                     fast  setup WNS    191.4 TNS        0.0  hold WNS    -19.5 TNS     -611.3 ps
    hold ECO routed, extracted       slow  setup WNS    -36.8 TNS    -2426.7  hold WNS     -4.8 TNS      -23.1 ps
    hold ECO routed, extracted       fast  setup WNS    203.0 TNS        0.0  hold WNS    -34.0 TNS    -1808.4 ps
    eco: slew violations 52, capacitance violations 0 routed, extracted

The new global route had no overflow, and its usage equalled r12's within
0.2 points on every layer. Detailed-route markers by round: 46,248, 11,194,
10,243, 1,651, 674, 388, 301, 242, 220, 167, 112, 84, 70, 65, 65, 64 and 64
after the sixteenth, the last allowed.

- All 64 markers lie within x 80 to 140 um, y 120 to 140 um, in the middle
  of the L below the notch's inner corner (23 EOL keep-out, 19 shorts, 14
  spacing; 28 on M3, 17 on M2). Five of them are against the notch
  obstruction's corner at (139.096, 128.08), as r12's four were.
- In the box x 80 to 140, y 100 to 140 um, the cells before the fillers
  number 10,151 in r12 and 10,389 in r14, with 1,347.0 and 1,367.7 um2 of
  cell area (scratch script on both 5_3_hold_routed.odb).
- So the ECO's slew buffers and resized cells added about 1.5% of cell area
  where the router was already at its limit. r12's route of that region
  ended at 4 markers.

=============================== ================= =================
Figure (project's extraction)   r12               r14
=============================== ================= =================
Setup at SS                     -33.6 ps          -36.8 ps, TNS -2,426.7
Hold at FF                      -23.1 ps          -34.0 ps, TNS -1,808.4
Slew violations, both corners   587 (before the   52
                                hold stage)
Router markers                  4                 64
=============================== ================= =================

On the project's extraction, r12 (release 1.0) read -33.6 ps of setup and
-23.1 ps of hold at FF after its hold stage, and sign-off read -33.6 ps and
-10.5 ps. r14 fixed most of the slew and gave the far flop its clock buffer,
but it made setup, hold and routing worse. The full route again moved every
net's slack, and the hold chains, judged on the first route, lost their
margin again: -2.1 ps when estimated, -34.0 ps once routed.

Sign-off on the ECO's two groups
--------------------------------

``signoff run signoff/samburu_rpe.toml --only electrical,clocks -j 8 --out
build/signoff_r14`` ran on the final database of the run, with
signoff/pending still r12's::

    OPEN  electrical   7 of 13 items passed, 1068 s
            fail slew/func/SS: 42 pins over; worst _177313_/A 0.3815 ns (at most 0.32), _177311_/A 0.3815 ns (at most 0.32)
            fail slew/func/TT: 30 pins over; worst u_compare.write_ptr[6]$_SDFFE_PN0P_/SE 0.3419 ns (at most 0.32), u_compare.read_ptr[2]$_SDFFE_PN0P_/SE 0.3418 ns (at most 0.32)
            fail slew/func/FF: 35 pins over; worst u_compare.write_ptr[6]$_SDFFE_PN0P_/SE 0.3589 ns (at most 0.32), u_compare.read_ptr[2]$_SDFFE_PN0P_/SE 0.3588 ns (at most 0.32)

The shift mode gave the same three lines. r12 had 498 pins over at SS, up to
0.54 ns, and none at TT or FF. r14's full route left 42 at SS. The TT and FF
misses are new: scan_en's SE pins in the compare unit, at 0.34 to 0.36 ns.

The clocks group ran in the same run::

    OPEN  clocks       15 of 16 items passed, 2730 s
            fail port_skew/func/SS/core_clk: 0.070511 ns (at most 0.0625), u_log_fetch.buffer[2][2]$_DFFE_PP_/CLK at 0.4241, mean 0.3536; 172 of 2242 port registers over

- The clock-slew item passed. u_port2.tick_seen's clock buffer cured r12's
  one pin at 106.6 ps at TT.
- The port-register arrival, which r12 met at 55.8 ps, now misses at 70.5
  ps, led by log fetch's buffer registers. r14 did not change the clock
  tree, apart from that one buffer. The miss therefore comes from the new
  route's clock wires, since r12's run of the same stage met it. That
  reading has not been traced path by path.

The sign-off verdict of this run was SIGNOFF PARTIAL (two groups, both
open).

runs/r14_routed.png is the run's 6_final.png. The final stage makes it with
scripts/layout_image.py, in the colours of the README's picture. The
crowded box lies between the scoreboard (purple) and log fetch (brown), below
the notch.

Decision
--------

r14 is not kept. Main's flow goes back to release 1.0's ECO stage, with the
scan_mode release in timing repair as it stood before this run (9a40a86),
so that its figures remain r12's. The stage of 07b4230 is kept as
runs/r14_trial.patch, a diff against 2af7901's flow/eco_hold.tcl.

What r14 shows for the next attempt:

- The routed-ECO repairs work on extraction. Slew went from 611 to 7 with
  569 buffers; setup went from -57.4 to +6.9 ps with 19 resized cells; the
  far flop got its clock buffer.
- Their result survives only if the route is kept. A full reroute undoes
  the repairs and the chains, and the added cells in the middle of the L
  stop the detailed route from converging.
- The guides to keep the route must reach the incremental global router
  after -start_incremental and without their M1 boxes (try 3). The ECO's
  new cells in the middle of the L should be legalised outside the
  crowded box, or the slew there mended by resizing alone.
