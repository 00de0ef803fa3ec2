ECO stage on the r07 route
==========================

flow/eco.tcl reads r07's routed database from before the fillers and answers
the findings of r07's sign-off run that a netlist change can answer. Its
commands are run exactly as the eco target of mk/route.mk runs them, at 14
threads; make itself was not used for it, because the APB budget change in
the SDC (commit bff400b) would have made it rebuild from timing repair on.

Timing repair on extracted parasitics
-------------------------------------

The stage was first meant to repair setup and hold on the extracted
parasitics, and then to put HB4 delay chains on the hold endpoints where
repair_timing stops (r07's worst had more than 400 ps of setup slack).
Four tries, all on the same database, failed:

===== ============================================ ==============================
Try   How the parasitics were given                Outcome
===== ============================================ ==============================
1     SPEF at each corner, global_route            RSZ-0074 in repair_timing
      -start_incremental before the edits          -setup: the router's tree of a
                                                   27-pin net reached 1 pin
2     as 1, without rebuffering and cloning        RSZ-0074 again
3     as 2, estimate_parasitics -placement first,  GRT-0703 in repair_timing
      then the SPEF read again                     -setup (a pin with no segment)
4     as 3, without the incremental router; the    repair_timing estimated every
      changed nets routed again and the rest kept  net from placement again: the
                                                   extracted -114.3 ps read +9.6
                                                   ps after 23 resizes, and hold
                                                   -62.4 ps read -4.6 ps after 4
                                                   buffers. The detailed route
                                                   then broke the connectivity of
                                                   4,510 kept nets and crashed
===== ============================================ ==============================

A fifth session, with only the SPEF and no estimate at all, crashed in
repair_timing inside the global router (GlobalRouter::getPinGridPositions
under buffer removal, GlobalRouter::addDirtyNet under resizing). With this
OpenROAD build, repair_timing does not work from extracted parasitics on a
routed database, so timing is not repaired after routing, and slack stays
open at r07's figures.

The stage as run
----------------

The stage (logs/5_3_eco.log, 1,750 s) builds a pclk tree of 9 BUFx12f
buffers (the tree builder crashed in its dummy loads until they were turned
off), repairs slew with scan_en free (2 buffers at placement estimates),
puts a BUFx4f at each of 691 ports that met logic directly, and gives the 26
trunk nets three times the minimum width on M6 and M7 with double spacing.
The 702 new cells were legalised with every other cell locked (6.9 um at
most). Every signal wire was then removed and the design routed again with
the routing stages' settings:

::

    routed, placement estimates      slow  setup WNS    -12.5 TNS      -25.9  hold WNS    -53.0 TNS    -3349.9 ps
    routed, placement estimates      fast  setup WNS    206.4 TNS        0.0  hold WNS   -114.9 TNS   -19621.5 ps
    after the edits, placement estimates slow  setup WNS    -14.7 TNS      -37.9  hold WNS    -53.0 TNS    -3349.9 ps
    global route                     slow  setup WNS    -75.6 TNS    -4662.7  hold WNS    -22.0 TNS    -2373.5 ps
    global route                     fast  setup WNS    223.3 TNS        0.0  hold WNS    -54.1 TNS    -9570.8 ps

Global routing had no overflow (1,205,728 um). The detailed route's markers
fell from 37,432 to 6,063, 4,683, 205, 37, 3 and 0 in its seventh round, in
21 min 28 s of routing at 14 threads, so the trunk at its new width and the
port buffers route clean. The final views, GDS and timing models came from
``make -o build/flow/5_3_eco.odb handoff bumps-check FLOW_THREADS=14``.

Sign-off
--------

The whole run (``signoff run signoff/samburu_rpe.toml -j 8 --record``,
build/signoff_r08.log) on the final database and GDS of this stage, with the
SDC of commit bff400b:

::

    PASS  lock, rebuilt, size, design, structure, bench, crossings, equiv,
          coverage, placement, gatesim, grid, mutants, macros, rtl, goals
    N/A   frozen, antenna, levels, faults
    pass on the design, failing only on their pending rows: lvs, power,
          parasitics, corners, drc, exceptions, constrained, sdc, routing,
          record (the figures written to runs/signoff.csv)
    OPEN  electrical   6 of 13 items passed
    OPEN  slack        35 of 42 items passed
    OPEN  clocks       12 of 16 items passed
    OPEN  ir           0 of 2 items passed

Against r07:

===================================== ====================== ======================
Finding                               r07                    r08
===================================== ====================== ======================
setup at SS                           -114.3 ps, 89 endpts   -54.7 ps, 113 endpts
hold at FF                            -72.2 ps, 720 endpts   -68.7 ps, 623 endpts
hold at SS                            -21.3 ps, 280 endpts   -26.8 ps, 325 endpts
drc (M6.W.3, M7.W.3)                  10 markers             none
routing (detailed router)             3 markers              none
pclk tree                             none, 306 ps of slew   9 buffers, passes
slew over 0.32 ns at SS               143 pins, 0.51 ns      57 pins, 0.38 ns
ports meeting logic directly          57 groups              pclk_rst_n
port-register arrival from the mean   71.2 ps at FF          81.1 ps at SS
sdc (APB budgets)                     114 ps short           passes
static drop VDD / VSS                 3.49% / 3.13%          3.50% / 3.13%
===================================== ====================== ======================

Setup moved with the fresh route rather than with any repair; the worst path
is still the one through two HB4 cells. The scan_en repair was judged on
placement estimates and left the fetch gate's SE pins at 0.38 ns; pclk_rst_n
was not buffered, since its net was not taken for a signal net by the
stage's test. The own checks (scripts/own_checks.sh build/flow build/own_r08
1) gave, at SS with the extracted parasitics (runs/r08_clock_report.txt):
trunk 115.9 to 145.0 ps (each met) with a spread of 29.1 ps (missed against
25, where r07's placement estimate was 6.9 ps), insertion 505.6 ps and skew
176.2 ps (missed), 98.96% of the flops gated, SLVT 7.8% of 127,363 cells,
utilization of the L 59.5% and every floorplan rule held, no control output
unknown after reset. Their scan shift first failed to build, because the
final netlist lists 863,575 fillers and taps that have no model; with those
left out (commit 9c20b78) all nine chains shift correctly.

Hold chains, started
--------------------

flow/eco_hold.tcl is the next stage, not yet part of ``make route``: on the
ECO stage's route it extracts, puts HB4 delay chains on the hold endpoints
whose setup slack allows them, buffers pclk_rst_n and routes again. Its first
run (logs/5_4_hold.log, 8 threads) read, before routing again:

::

    ECO route, extracted, scan_en free slow  setup WNS    -61.2 TNS    -3713.1  hold WNS    -21.2 TNS    -1431.7 ps
    ECO route, extracted, scan_en free fast  setup WNS    208.2 TNS        0.0  hold WNS    -65.3 TNS   -10606.9 ps
    eco: 587 short endpoints, 573 delay chains of 673 cells, 14 left for want of setup slack
    after the chains, new nets estimated slow  setup WNS    -61.2 TNS    -3713.1  hold WNS     -0.8 TNS       -3.6 ps
    after the chains, new nets estimated fast  setup WNS    208.2 TNS        0.0  hold WNS    -17.4 TNS     -134.5 ps

The new nets had placement estimates there. The run was stopped in its
detailed route's first round to give the cores to a CI run, so the stage has
no routed figure and no sign-off run.

.. image:: r08_eco_routed.png
