Second full pass: routed, streamed and signed off as it stands
==============================================================

The flow of commit 28c3096 rebuilt from synthesis into an empty build folder
(``make clock-tree FLOW_THREADS=14`` then ``make route FLOW_THREADS=14``; the
scan stage at its 3 threads and the clock stages at their 6), then
``make handoff bumps-check FLOW_THREADS=4`` and a whole ``signoff run
signoff/samburu_rpe.toml -j 8`` (every check, both modes, every corner) on
its 6_final database and GDS. Against r06 it changes three things:

- The log port's M5 pins on the notch's south face keep 0.35 um from the
  core's M5 strap pairs (r06's last two markers were at log_rdata[118] and
  [119] beside a VDD strap). On the grid stage's database no M5 pin lies
  within 0.2 um of a strap (a one-off query, 257 M5 pins).
- Hold repair may use the HB delay cells, which the platform's dont-use list
  bars with every ``*xp*`` cell.
- The hand-off timing models are written from the functional SDC without its
  set_driving_cell line.

Stage times
-----------

=================== ======== =========================================
Stage               Time     Note
=================== ======== =========================================
synthesis           217 s    the ORFS synthesis before it not counted
grid                126 s
global placement    1,668 s  14 threads
scan stitch         138 s
clock tree          523 s
timing repair       612 s
global route        315 s    0 overflow
detailed route      1,952 s  27 min 39 s of routing, 14 threads
final               71 s
=================== ======== =========================================

Clock
-----

runs/r07_clock_report.txt (SS, placement parasitics): trunk 140.6 to 147.5
ps with a spread of 6.9 ps (met), insertion 543.6 ps and skew 155.6 ps
(missed, against 350 and 80), 98.96% of the core_clk flops behind a gate
(met). Port 0's region spreads most (412.5 to 543.6 ps).

Timing repair
-------------

From logs/4_2_timing_repair.log:

::

    after the clock tree             slow  setup WNS   -178.2 TNS     -561.2  hold WNS   -139.5 TNS   -68244.7 ps
    after the clock tree             fast  setup WNS   -108.7 TNS     -141.7  hold WNS   -158.0 TNS  -128371.2 ps
    after setup repair               slow  setup WNS      9.9 TNS        0.0  hold WNS   -139.5 TNS   -68618.7 ps
    hold repair: 24 delay cells freed
    [INFO RSZ-0046] Found 12334 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11185 hold buffers.
    scan_en free, after repair       slow  setup WNS   -352.7 TNS   -27878.4  hold WNS    -54.5 TNS    -3676.3 ps
    functional, legalized            slow  setup WNS      5.9 TNS        0.0  hold WNS    -65.4 TNS    -5568.1 ps
    functional, legalized            fast  setup WNS    199.1 TNS        0.0  hold WNS   -121.5 TNS   -23090.4 ps

With the delay cells, 11,185 hold buffers (r06: 13,341) left a fast-corner
hold TNS of -23.1 ns (r06: -51.5 ns). The worst endpoints that stayed short
are target-port inputs captured by registers of port 0 whose leaf buffer
arrives late. The worst, read with placement parasitics on the stage's
database (a one-off report_checks):

::

    tgt0_rdata[66] -> u_port0.r_data_seen[66]  hold at FF  -113.9 ps
      launch reference (mean arrival)  u_port3.r_data_seen[60]/CLK  275.8 ps
      capture clock                    u_port0.r_data_seen[66]/CLK  416.5 ps
                                       (clkbuf_leaf_143: 125.9 ps for 18 sinks)
      setup slack on the same endpoint at SS                       +441.9 ps

So the repair stopped with more than 400 ps of setup slack left on such
paths: the ECO stage (r08) puts delay chains there.

Global route
------------

0 overflow on every layer (M2 33.2%, M3 37.6%, M4 17.9%, M5 14.3%, M6 21.7%,
M7 2.5% used), 1,192,149 um of wire. From logs/5_1_global_route.log:

::

    global route                     slow  setup WNS    -80.7 TNS    -5705.7  hold WNS    -20.0 TNS    -2224.2 ps
    global route                     fast  setup WNS    230.6 TNS        0.0  hold WNS    -55.3 TNS    -9334.0 ps

Detailed route
--------------

Markers after each round: 37,305, 6,194, 4,828, 220, 9, then 3 through the
sixteenth. The log port's pins are clean. The three left are rectangle-only
markers of one trunk net where its double-width M6 wire meets a via
(reports/5_2_detail_route_drc.rpt):

::

    violation type: Rect Only
        srcs: net:clock_trunk_port0_1
        bbox = (41.8720, 254.8960) - (41.9040, 254.9440) on Layer M6

The routed database was saved, 856,972 fillers placed, and the final views
and the GDS written (the GDS stage reported no orphan cells).

Extracted timing
----------------

Read on the extracted database (RCX with the platform's rules, both corners
in one session, functional mode):

::

    routed, extracted                slow  setup WNS   -114.3 TNS    -4750.7  hold WNS     -5.0 TNS      -39.7 ps
    routed, extracted                fast  setup WNS    210.6 TNS        0.0  hold WNS    -62.4 TNS    -9253.5 ps

Setup came out 34 ps worse than at global route. The worst path
(_190111_ to u_port0.u_lane.held_exp_byte[7], -114.3 ps) runs through two
HB4 cells that hold repair put on it, 128.6 and 95.2 ps at SS; the next
(tgt0_wready to u_port0.wdata[118], -75.8 ps) through two more (146.4 and
115.8 ps) and a 97-fanout buffer, captured at port 0's registers 70 ps
before the mean arrival that the budget counts from.

Sign-off
--------

The whole run (build/signoff_r07.log), verdict lines:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      1 of 1 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  grid         7 of 7 items passed
    FAIL  lvs          7 of 8 items passed
    PASS  placement    4 of 4 items passed
    FAIL  parasitics   3 of 4 items passed
    OPEN  electrical   6 of 13 items passed
    OPEN  slack        35 of 42 items passed
    FAIL  corners      11 of 12 items passed
    FAIL  power        4 of 5 items passed
    PASS  macros       15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 5 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  exceptions   3 of 4 items passed
    OPEN  clocks       10 of 16 items passed
    FAIL  constrained  19 of 20 items passed
    OPEN  sdc          17 of 21 items passed
    OPEN  ir           0 of 2 items passed

lvs, parasitics, corners, power, exceptions and constrained failed only on
their pending rows, under which nothing failed any more: those checks pass
on the routed design. What failed on the design:

- slack: setup at SS -114.3 ps (89 of 41,900 endpoints); hold -21.3 ps at
  SS, -43.0 ps at TT and -72.2 ps at FF (720 endpoints at FF), the worst on
  target-port inputs.
- electrical: slew at the clock gates' and flops' SE pins up to 0.51 ns
  against 0.32 (the scan_en net, which no repair buffered while the mode
  held it constant), at pclk's 94 clock pins, and at 21 other pins; 57 port
  groups meet logic with no buffer between.
- clocks: pclk drives its 94 registers with no tree, with a slew of 306 ps
  at TT against 60; the target-port registers' arrivals lie up to 71 ps
  from the mean at FF against 62.5 (12 of 2,240 registers), and 67 ps at
  SS (2 registers).
- sdc: the APB, irq and chain 8 budgets counted from the pclk edge rather
  than from the mean arrival, 114 ps short.
- drc: M6.W.3 (8) and M7.W.3 (2), trunk jogs whose width, twice the
  minimum, is an even multiple of it, which the deck forbids; 180 of 896
  windows read.
- ir: static drop of 3.49% on VDD (at a clock buffer of the fetch tree, 117,
  226 um) and 3.13% on VSS (beside port 2's side-entry SRAM, 224, 22 um),
  against 2.5%.

The ECO stage (r08) answers the timing, electrical, clock-tree, SDC and
drc findings; the drop needs a denser grid.

.. image:: r07_routed.png
