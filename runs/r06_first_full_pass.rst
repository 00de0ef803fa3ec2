First full pass: repair, routing and sign-off
=============================================

The r06 clock tree (runs/r05_clock_passes.rst) taken through timing repair,
global and detailed routing, the final views, GDS and a whole sign-off run
(make route FLOW_THREADS=12, later 8; signoff run with every check).

Timing repair
-------------

The stage repairs slew and wire length, then setup at SS, then hold at SS and
FF together with scan_en free, so that the shift paths from each scan flop to
the next one's SI are repaired as well, then setup again. From
logs/4_2_timing_repair.log:

::

    after the clock tree        slow  setup WNS -281.0 TNS -7527.7  hold WNS -131.9 TNS  -70351.9 ps
    after the clock tree        fast  setup WNS -216.2 TNS  -266.1  hold WNS -150.6 TNS -127481.6 ps
    [INFO RSZ-0037] Found 381 long wires.
    [INFO RSZ-0038] Inserted 403 buffers in 381 nets.
    after setup repair          slow  setup WNS    6.7 TNS     0.0  hold WNS -131.9 TNS  -70551.9 ps
    [INFO RSZ-0046] Found 12644 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 13341 hold buffers.
    functional, legalized       slow  setup WNS    7.8 TNS     0.0  hold WNS -112.0 TNS  -36934.1 ps
    functional, legalized       fast  setup WNS  133.2 TNS     0.0  hold WNS -144.4 TNS  -51465.8 ps

The 120 um cap on wire length took the worst setup path, the wire from chain
0's last flop to scan_out[0] (94 fF, a 1.8 ns slew at the pin, -280 ps), to
+6.7 ps. Hold is the open item: with 186 ps of skew, 12,644 endpoints
violated, and 13,341 hold buffers (2.8% of the area) left 144 ps at FF.

Global route
------------

=========================================== ========== ==========================
M6 and M7 reserve for the detailed router   Overflow   Outcome
=========================================== ========== ==========================
25% (all layers, probe of 5 rounds)         184        M6 152, M7 32, all one
                                                       track over, above the
                                                       port 2 and port 3 SRAMs
10%                                         not zero   stopped after 40 rounds
0% (M2 to M5 keep 25%)                      0          used
=========================================== ========== ==========================

M6 and M7 were 22% and 3% used overall. The hot spots lie over the SRAMs,
where M1 to M4 are blocked and the M6 straps take their share, and the
nets to the shared write-data pins of three macros cross there. Timing at
global route, from logs/5_1_global_route.log:

::

    global route   slow  setup WNS -84.3 TNS -3465.1  hold WNS -100.6 TNS -22436.5 ps
    global route   fast  setup WNS 231.9 TNS     0.0  hold WNS  -97.0 TNS -36543.0 ps

Detailed route
--------------

The first two detailed routes stopped in their first iteration with
DRT-0255 (maze route finds no path) on nets to the SRAM pins, first at
u_port0.u_wq's west edge and, with a 1 um keep-out for cells there, also at
u_port3.u_rq's east edge:

::

    [ERROR DRT-0255] Maze Route cannot find path of net net10614 in worker of routeBox ( 79800 303240 ) ( 83790 307230 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_port3.u_rq.g_wide.u_sram.macro_data\[0\] in worker of routeBox ( 63840 0 ) ( 67830 3990 ).

The SRAM pins are 24 nm squares on M4 inside an obstruction that covers the
whole macro, so a wire can only meet one end-on along its track. The macros
had been placed on the row grid, which left every pin 6 nm (the west-leg
macros) or 24 nm (the south-leg macros) off its M4 track. The global route
stage now moves each macro by at most half a track, with the M4-M5 supply
vias over it, and keeps the 1 um band at each pin edge free of cells.
check_power_grid still finds each supply in one piece, and detailed routing
then runs past the point where it had stopped.

With the macros on their tracks the third detailed route ran through. Its
first round left 38,381 markers, and ten rounds brought that to 99, after
which it stalled in stubborn-tile rounds of about four minutes each. From
reports/5_2_detail_route_drc.rpt-10.rpt:

::

     93 violation type: Rect Only
      4 violation type: Metal Spacing
      1 violation type: Short
      1 violation type: Lef58SpacingEndOfLine

Every rectangle-only marker was on a trunk net (45 on clock_trunk_root), where
the double width and spacing of the trunk rule covered M2 to M7 and a wide
wire could not meet a via as a rectangle. That run was stopped, and the
fourth detailed route keeps the trunk rule on M6 and M7 only and stops after
16 rounds at the latest.

The fourth detailed route (35 minutes at 14 threads) went from 38,059
markers after its first round to 2 by the ninth, and stayed there through
round 16. Both are at the log port's pins on the notch face, where a VDD
strap on M5 runs beside log_rdata[118] and log_rdata[119]
(reports/5_2_detail_route_drc.rpt):

::

    violation type: Metal Spacing
        srcs: net:VDD net:log_rdata[118]
        bbox = (141.8640, 127.7170) - (141.9120, 127.7320) on Layer M5
    violation type: Short
        srcs: net:VDD net:log_rdata[119]
        bbox = (141.9360, 127.7170) - (141.9600, 127.7320) on Layer M5

Filler placement then stopped (DPL-0050, no filler for the RVT implant)
before the stage saved anything, so the routed result was lost. The stage now
saves the routed database first and offers fillers of all three flavours; the
fifth detailed route is the one that the final views come from.

Sign-off
--------

The whole run (``signoff run signoff/samburu_rpe.toml -j 6 -D
stage=5_1_renamed``, every check, both modes, every corner) read a copy of
the globally routed database with the clashing net names renamed, since no
detailed route had been saved. That global route came from the stage as it
stood before the macro alignment was added; the netlist is the same as that
of the later stages, which only move macros and vias and route. Its verdict
lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    ERROR parasitics   0 of 1 items passed, 10 s
    ERROR slack        0 of 1 items passed, 10 s
    ERROR clocks       0 of 1 items passed, 10 s
    ERROR electrical   0 of 1 items passed, 10 s
    ERROR sdc          0 of 1 items passed, 10 s
    ERROR constrained  0 of 1 items passed, 10 s
    ERROR corners      5 of 6 items passed, 10 s
    ERROR exceptions   0 of 1 items passed, 10 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 46 s
    ERROR drc          0 of 1 items passed, 48 s
    ERROR lvs          0 of 1 items passed, 48 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  bench        15 of 15 items passed, 134 s
    PASS  macros       15 of 15 items passed, 159 s
    PASS  crossings    6 of 6 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 215 s
    FAIL  routing      3 of 5 items passed, 247 s
    ERROR power        0 of 1 items passed, 510 s
    ERROR ir           0 of 1 items passed, 510 s
    PASS  gatesim      22 of 22 items passed, 699 s
    PASS  mutants      2 of 2 items passed, 890 s
    PASS  rtl          6 of 6 items passed, 1070 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL samburu_rpe (not signed off): 16 passed; failed: routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, antenna, levels, faults

The failures are those of a database without detailed routes or GDS, and
they stand in signoff/pending. Not yet run: the own checks on an extracted
database (scripts/own_checks.sh), and the scan shift on the final netlist
(it passes on the stitched netlist of 3_3).
