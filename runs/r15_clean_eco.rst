r15: one clean make signoff with the ECO stage in three sessions
=================================================================

r15 is one ``make signoff THREADS=8 FLOW_THREADS=8 CLOCK_THREADS=8
SCAN_THREADS=3`` of commit fa57925 in a clean clone with an empty build
folder, started 05:42 UTC. Its flow is release 1.0's up to the first
detailed route, and its ECO stage is the one of de66e68. That stage works
in three sessions:

1. flow/eco_hold.tcl, on the extraction of the first detailed route:
   - slew repair with scan_en and scan_mode freed;
   - setup repair by sizing only;
   - a clock buffer half way to any sink more than 100 um from its leaf
     driver;
   - the HB4 hold chains;
   - a locked detailed placement.
   Every net that is new, whose pins changed, or that touches a new,
   resized or moved cell is unwired and loses its guides.
2. flow/eco_guides.tcl: a global route of the whole design in a scratch
   copy, with the global-route stage's layers and adjustments, from which
   only the changed nets' guides are written.
3. flow/eco_route.tcl: those guides loaded, every other net kept on the
   first route's guides, every wire destroyed, and a detailed route of all
   nets on their guides.

The aim is the hold residue: r11, r12 and r14 made a new global route of the
whole design after the chains, which moved every net's slack and undid the
chains' margin. Here every net that the ECO left alone keeps the guide that
its first route followed.

Tries before this run
---------------------

Two tries ran in an earlier session on a build seeded with r12's stages
through detailed routing. Their logs were lost with that machine's cache;
the figures below are from the stage logs as read then.

- Wires kept (first form of session 3): the detailed route, with the
  unchanged nets' wires in place and only the changed nets to route, broke
  the connectivity of 18,729 untouched nets after its first round ("pin not
  visited", "checkConnectivity break"), none of them changed nets. make
  exited with code 2 after 739 s of the stage. Hence de66e68 destroys every
  wire and keeps only the guides.
- de66e68 itself was in the first round of its detailed route when that
  machine was shut down.

The closing notes of the sign-off command's manual report the same: an
ECO's detailed route on a routed block stopped on nets that were not
touched, and destroying every wire while keeping the guides routed clean,
with slack within 7 ps.

Stages before the ECO
---------------------

Every stage before the ECO repeated r12's figures at the same thread counts
(stage logs): timing repair legalized at +9.0 ps of setup and +10.9 ps of
hold at FF on estimates, global route at -16.2 ps and -22.2 ps, and the
first detailed route went from 44,473 markers to 0 in nine rounds, as r12's
did.

Stage times (s): synthesis 175, floorplan to grid 140, global placement 291,
detailed placement 59, scan stitching 115, trunk 12, clock tree 648, timing
repair 627, global route 340, detailed route 3,520; the ECO stage 455, 116
and 3,702 for its three sessions; final database 61. The flow reached the
final database at about 08:40 UTC, 178 minutes after the start, while CI of
fa57925 ran beside it for its first 14 minutes.

The ECO stage
-------------

Session 1, on the extraction of the first detailed route (log
5_3_hold_eco), gave the same figures as the earlier session's tries and
r14::

    routed, extracted                slow  setup WNS    -44.2 TNS     -548.0  hold WNS     -9.4 TNS      -25.9 ps
    routed, extracted                fast  setup WNS    202.5 TNS        0.0  hold WNS    -21.5 TNS    -2215.2 ps
    eco: slew violations 611, capacitance violations 0 before repair
    [INFO RSZ-0038] Inserted 569 buffers in 425 nets.
    eco: slew violations 7, capacitance violations 0 after repair
    after setup sizing               slow  setup WNS      6.9 TNS        0.0  hold WNS     -9.4 TNS      -25.9 ps
    new nets estimated               slow  setup WNS      5.2 TNS        0.0  hold WNS     -9.4 TNS      -25.9 ps
    eco: clock sink u_port2.tick_seen$_SDFF_PP0_/CLK 129.7 um from clkbuf_1_0__f_clk_free_port2, buffer eco_clock_0 half way
    eco: 318 short endpoints, 317 delay chains of 317 cells, 1 left for want of setup slack
    after the chains, new nets estimated fast  setup WNS    205.2 TNS        0.0  hold WNS     -2.1 TNS      -17.9 ps
    eco: 1031 cells new, resized or moved; 1871 nets new or changed, unwired

Session 2 (log 5_3_hold_guides) routed the whole design globally in its
scratch copy (1,341,604 um, 125,333 nets) and wrote 46,525 guides for the
1,871 changed nets.

Session 3 (log 5_3_hold) loaded them, unwired the other 123,462 nets, and
routed all 125,333 in detail on their guides. Markers by round: 48,017,
12,978, 11,966, 2,697, 1,254, 795, 617, 448, 326, 186, 126, 94, 40, 6, 6, 6
and 1 after the sixteenth, the last allowed (53 minutes at 8 threads, peak
20.5 GB). The one marker left is a spacing marker on M3 between signal net
_069357_ and a VDD rail at (98.82, 125.0) um, in the crowded middle of the L
that r14 named; none lies at the notch. Routed and extracted::

    hold ECO routed, extracted       slow  setup WNS     -1.3 TNS       -1.6  hold WNS      9.3 TNS        0.0 ps
    hold ECO routed, extracted       fast  setup WNS    211.8 TNS        0.0  hold WNS     -8.5 TNS     -100.8 ps
    eco: slew violations 27, capacitance violations 0 routed, extracted

=============================== ============= ============= ==============
Figure (project's extraction)   r12           r14           r15
=============================== ============= ============= ==============
Setup at SS                     -33.6 ps      -36.8 ps      -1.3 ps, TNS
                                                            -1.6
Hold at FF                      -23.1 ps      -34.0 ps      -8.5 ps, TNS
                                                            -100.8
Slew violations, both corners   587 (before   52            27
                                the stage)
Router markers                  4             64            1
=============================== ============= ============= ==============

Keeping every unchanged net on its first route's guide kept most of the
repairs: setup lost 6.5 ps from the estimate (+5.2 to -1.3 ps), where r14's
full route lost 42 ps, and FF hold lost 6.4 ps (-2.1 to -8.5 ps), where
r12's lost 21 ps.

Where the hold residue comes from
---------------------------------

Three scratch readings on r15's own databases (not part of the flow):

- The 62 endpoints under 0 ps of FF hold after the route: none has a delay
  chain in front of it. 60 are in log fetch (buffer and tail_seen
  registers), three are port 2's r_data_seen and one is the compare unit's.
- The same endpoints on the first route's extraction, before the ECO: -7.1
  to -33.6 ps, except port 2's three (+63 to +88 ps).
- The same endpoints in the chain-selection view (the ECO's database with
  the new nets estimated, after the chains): -2.1 to +3.9 ps. Between the
  first route and this view the log-fetch endpoints had come up to near
  zero and port 2's three had come down to it; that movement has not been
  traced path by path. All but one stood above the selection's -1 ps and
  got no chain; the one at -2.1 ps has 144 ps of setup slack, less than a
  chain cell needs. The route then took up to 7.6 ps from them.

So the chains were chosen without a margin for the route that follows them.
In the same view, 297 endpoints after r15's chains lie below +10 ps of hold,
and 12 of them have less than 170 ps of setup slack.


Sign-off and own checks
-----------------------

make ran every stage, the hand-off views, the sign-off run, the own checks,
the trunk report and the read-back of every view in 16,590 s (277 min),
exit 2. Every view was read back. The sign-off run of ``make signoff``::

    SIGNOFF FAIL samburu_rpe (not signed off): 26 passed; failed: clocks; open: routing, slack, electrical; not applicable: frozen, antenna, levels, faults
    fail pending/*: nothing fails under the pending row samburu_rpe:clocks: remove the row
    fail setup/func/SS: -0.011199 ns (at least 0), tgt0_bvalid to u_port0.busy$_SDFF_PN0_/D; 3 of 41900 endpoints miss, by 0.01281 ns in all
    fail hold/func/FF: -0.008519 ns (at least 0), u_port2.wq_tail[7]$_SDFFE_PP0P_/QN to u_log_fetch.tail_seen[6][7]$_DFF_P_/D; 13 of 41900 endpoints miss, by 0.02544 ns in all
    fail slew/func/SS: 24 pins over; worst u_port2.table_beats[12][4]$_SDFFE_PP0P_/SE 0.3488 ns (at most 0.32)
    fail slew/func/FF: 27 pins over; worst u_port2.table_beats[12][4]$_SDFFE_PP0P_/SE 0.3693 ns (at most 0.32)
    fail rules/Metal_Spacing/M3: 1 in build/signoff/routing/violations.txt: VDD and _069357_ at 98.819 125.010 um

The clocks group failed only on its pending row: every clock item passed,
clock slew at TT 54.8 ps (u_port0.busy; r12's 106.6 ps at u_port2.tick_seen
is cured by its ECO buffer) and the port-register arrival 59.3 ps from the
mean at SS against 62.5. Shift mode gave the same slack and slew lines.

- Slack: setup misses on a port path, whose budget counts from the register
  nearest the mean arrival. The project's own report read -1.3 ps because
  its stages read the SDC before the SPEF, so that register was chosen
  without wire parasitics; read in sign-off's order the project's
  extraction gives -11.1 ps and hold TNS -25.4 ps, sign-off's figures
  (scratch reading, not part of the flow). Hold: the 13 endpoints are the
  unchained ones of the section above.
- Electrical: the 24 pins at SS (27 at FF) are all scan_en SE pins of
  port 2's registers; the worst is on net2469 (80 loads in a 10 x 21 um
  box, driven by the BUFx24 wire2470 of the placement's repair). Not
  traced further.
- Routing: the one marker of the ECO route; none at the notch.

Own checks (build/own_checks/summary.txt): floorplan rules, utilization of
the L 61.0%, SLVT share 12.5% of 133,453 cells, scan shift through nine
chains (5,234 cycles) and the four-state reset check met; the clock report
missed. Trunk report at SS, extracted::

    trunk spread (ps)                          18.6    <= 25.0  met
    insertion, flops and SRAMs (ps)           450.7   <= 350.0  MISSED
    skew, flops and SRAMs (ps)                105.8    <= 80.0  MISSED
    flops behind a gate (%, 19709 of 19917)      98.96    >= 90.0  met

Insertion and skew are worse than r12's (443.5 and 96.3 ps): the clock
tree is r12's, and the route of its wires is the only change (port 1's
region now spreads 87.6 ps). Power 102.5 mW, IR 1.59% VDD and 1.67% VSS,
cell area 18,148 um2 (sign-off).

=============================== ================ =================
Sign-off figure                 r12              r15
=============================== ================ =================
Setup, SS                       -33.6 ps, 23     -11.2 ps, 3
Hold, FF                        -10.5 ps, 33     -8.5 ps, 13
Slew over 0.32 ns at SS         498 pins         24 pins
Clock-pin slew, TT              106.6 ps         54.8 ps (met)
Port-register arrival, SS       55.8 ps          59.3 ps (met)
Router markers                  4 (notch)        1 (middle of L)
Insertion / skew, SS            443.5 / 96.3 ps  450.7 / 105.8 ps
=============================== ================ =================

runs/r15_routed.png is the run's 6_final.png.

r16: the trial that followed
----------------------------

r16 reran only the ECO stage, on a copy of r15's build up to the first
detailed route (so it is not one make signoff), with three changes that the
readings above justify (runs/r16_trial.patch):

- the SPEF read before the SDC in the ECO's sessions, as sign-off reads
  them;
- setup sizing to a margin of 15 ps (r15 lost 6.5 ps in the route);
- chains on every endpoint below +10 ps of hold, not -1 ps (r15's misses
  stood between -2.1 and +3.9 ps before the route and lost up to 7.6 ps).

Its first session read the first route at -11.8 ps of FF hold (TNS -328.0)
instead of -21.5 ps (TNS -2,215.2): the port budgets had dominated the
count. It put in 350 chains (21 endpoints left for want of setup slack) and
changed 1,072 cells. After the detailed route (third session 4,676 s at 8
threads; markers 48,731 down to 16 after the sixteenth round), routed and extracted in sign-off's
order::

    hold ECO routed, extracted       slow  setup WNS      0.9 TNS        0.0  hold WNS     11.6 TNS        0.0 ps
    hold ECO routed, extracted       fast  setup WNS    218.3 TNS        0.0  hold WNS     -1.9 TNS       -2.8 ps
    eco: slew violations 28, capacitance violations 0 routed, extracted

Setup is met and hold is within 2 ps on the project's extraction, but the
route left 16 markers, 13 of them in the crowded box x 98 to 132, y 125 to
137 um, and three at the notch's inner corner (138.6 to 139.0, 128 um). No
sign-off run was made of r16, since the session had no time left for one.
runs/r16_routed.png is the trial's 6_final.png (``make final`` ran after the
stage; exit 0, 5,284 s in all). Main's flow stays r15's; the patch is the
next attempt, with the markers in
the crowded box to be cured first (the ECO's new cells there, as in r14).
