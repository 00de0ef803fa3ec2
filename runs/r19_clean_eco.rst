r19: make signoff of bd13b99 in a clean clone, resumed at fa86791
=================================================================

r19 is ``make signoff THREADS=8 FLOW_THREADS=8 CLOCK_THREADS=8
SCAN_THREADS=3 SIGNOFF_RECORD=--record`` of commit bd13b99 in a clean clone
with an empty build folder, started 19:22 UTC. It stopped at the flavour
stage on a crash of that stage (below); the clone was moved to fa86791,
which changes only that stage, and the same command run again, which redid
the flavour stage and everything after it. r19 is therefore not one clean
make signoff of one commit. It is the first clean run
with the flavour stage of efb3dc7 (tried on r17's build as r18) and with
three changes to the ECO's first session, each from a reading of r17
(runs/r17_clean_eco.rst):

- hold endpoints whose worst path starts at an input port are chained to a
  margin of 25 ps, where other endpoints keep 10 ps: r17's one routed hold
  miss, tgt2_rdata[67] to u_port2.r_data_seen[67], stood above 10 ps in the
  stage and lost over 12.7 ps in the route (design review N16);
- before the far-sink buffers, a register clock pin more than 100 um from
  its leaf buffer, or a port register more than 50 ps from the mean clock
  arrival, moves to a leaf net of the same branch within 80 um whose
  nearest clock pin arrives closest to the mean (N17);
- a far sink's buffer is placed at a quarter, half or three quarters of the
  way, as BUFx4f, BUFx6f or BUFx12f, whichever puts the pin nearest the
  mean with its slew within 70 ps at SS on placement estimates (N17): r17's
  BUFx4f half way left u_port2.tick_seen 65.1 ps after the mean, against
  62.5.

Two earlier starts of the same run (commits 51e8c09 and 26da4b3) were
stopped during synthesis, after the second and third change were written
and tried on a scratch clock tree: a small ORFS design taken through its
tree, with the step's limits lowered. There the port registers were found
by none of their names until the netlist's escapes were dropped (26da4b3),
and the buffer choice ran once the master existed in that tree's database.

Stages before the ECO
---------------------

They did not repeat r17's: the first route's extraction read setup
-44.2 ps at SS and hold -11.8 ps at FF, against r17's -60.2 and -7.8 ps. The
first detailed route ended at 0 markers.

Stage times (s, from the logs' times): floorplan to grid 129, global
placement 264, detailed placement 60, clock tree and timing repair 1,405,
global route 326, detailed route 3,463.

The ECO stage
-------------

Session 1 (log 5_3_hold_eco)::

    routed, extracted                slow  setup WNS    -44.2 TNS     -548.0  hold WNS      0.4 TNS        0.0 ps
    routed, extracted                fast  setup WNS    217.3 TNS        0.0  hold WNS    -11.8 TNS     -328.0 ps
    eco: slew violations 611, capacitance violations 0 before repair
    eco: slew violations 7, capacitance violations 0 after repair
    after setup sizing               slow  setup WNS     26.0 TNS        0.0  hold WNS      0.4 TNS        0.0 ps
    eco: core_clk mean arrival 354.0 ps at SS, 1059 leaf nets, 2233 port registers of 2330, worst 85.8 ps from the mean
    eco: 11 clock sinks moved to another leaf net
    eco: clock sink u_port2.tick_seen$_SDFF_PP0_/CLK 129.7 um from clkbuf_1_0__f_clk_free_port2, buffer eco_clock_0 half way
    eco: clock sink u_port2.tick_seen$_SDFF_PP0_, BUFx4f at 0.50 of the way: 101.2 ps after the mean, slew 49.6 ps at SS
    eco: clock sink u_port2.tick_seen$_SDFF_PP0_ keeps BUFx12f at 0.50 of the way: 95.1 ps after the mean, slew 36.8 ps at SS
    eco: 11707 short endpoints, 638 delay chains of 652 cells (25 of HB1 cells, 529 on port paths), 1 left for want of setup slack
    after the chains, new nets estimated fast  setup WNS    220.0 TNS        0.0  hold WNS      9.1 TNS        0.0 ps
    eco: 1392 cells new, resized or moved; 2618 nets new or changed, unwired

Readings of session 1
~~~~~~~~~~~~~~~~~~~~~

- The stage's offsets from the mean are not sign-off's. The stage takes
  each clock pin's late arrival (arrival_max_rise, the late derate of 5%
  on the whole clock path), while the mean of the sign-off command's SDC
  helper, and with it the port-register check, takes the middle of the
  early and the late arrival (its latency procedure, read this session).
  With the SDC's derates of 0.95 and 1.05 on cells and nets, the stage's
  offsets are reckoned about 5% of the arrival late, some 20 ps at 420 ps:
  its 50 ps trigger stood near 30 ps in sign-off's terms, and the log-fetch
  registers that it listed at 76.8 to 81.0 ps with no better leaf net are
  reckoned at 57 to 60 ps in sign-off's terms (a reckoning, not a reading).
- Of the 804 port registers that the step listed with no better leaf net,
  743 are below the fetch gate, 56 below port 2's, 2 on the free-running
  branch, 2 below the scoreboard's and 1 below port 0's: the fetch
  region's leaf trees arrive late as a whole, which no move between its
  leaf nets mends.
- u_port2.tick_seen was not among the moved sinks. Its leaf tree,
  clk_free_port2, hangs from the trunk through a chain of BUFx2 pads and
  not from the free-running branch buffer, and the step's walk leaves out
  leaf nets above every gate and branch buffer ("trunk"). It got the
  measured buffer: BUFx12f half way, about 6 ps earlier than r17's BUFx4f
  there on the same estimates.
- The estimated offsets of the nine buffer options (95.1 to 106.3 ps) lie
  well above r17's extracted 65.1 ps for the BUFx4f half way: placement
  estimates take clock wires at the platform's resistance. Only their
  order was used.

Sessions 2 and 3: guides for the 2,618 changed nets, then every net routed
on its guide. The route went from 47,754 markers to 0 in 22 rounds (47,754,
12,797, 12,168, 2,373, 1,333, ... 23, 22, 22, 9, 9, 9, 0); the stage took
5,597 s in all. Routed and extracted::

    hold ECO routed, extracted       slow  setup WNS     20.4 TNS        0.0  hold WNS     18.8 TNS        0.0 ps
    hold ECO routed, extracted       fast  setup WNS    212.6 TNS        0.0  hold WNS      1.5 TNS        0.0 ps

The first detailed route (before the ECO) went from 44,473 markers to 0 in
ten rounds.

The flavour stage
-----------------

The first make stopped here. The stage swapped two slew drivers to SLVT
(44 pins over the limit, 38 left), found no setup endpoint under its 3 ps
margin, found one hold endpoint under its 2 ps margin
(u_scoreboard.lk_met[5] at FF), swapped a cell on its path and crashed
(signal 11 in sta::Path::vertex): it read a path object found before the
swap (design review N18). Commit fa86791 takes each path's pins before any
swap. The clone was moved to fa86791 (git pull; the commit changes only
flow/eco_flavour.tcl) and the same make command run again in it, which
redid the flavour stage and everything after it::

    flavour: 44 pins over the slew limit, 2 drivers swapped to SLVT, 0 pins whose driver was left
    flavour: slew violations 38, capacitance violations 0 routed, extracted, after the swaps
    flavour: hold round 1, u_scoreboard.lk_met[5]$_DFF_P_/D: u_port2.lk_valid\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    after hold round 1               slow  setup WNS     20.4 TNS        0.0  hold WNS     20.8 TNS        0.0 ps
    after hold round 1               fast  setup WNS    212.6 TNS        0.0  hold WNS      7.3 TNS        0.0 ps
    flavour: 0 swaps for setup, 1 for hold

The 44 pins lay behind two drivers, load_slew14699 (BUFx24, a buffer of
the ECO's slew repair, on log-fetch registers' SE pins) and _116556_
(BUFx3); of the 38 left after their swaps, 33 are SE pins of log-fetch
registers and 5 other pins. r17's route left 4 (design review N19). A
scratch reading of r19's final database: load_slew14699 drives 79 loads
within 28.1 um (HPWL), _116556_ 10 loads over 84.0 um.

Own checks
----------

scripts/own_checks.sh ran on r19's final database beside the sign-off run
(4 threads, out folder outside the build), with the script of fa86791, so
that its figures were in before the session's end; make signoff runs the
same script again after the sign-off run. Summary::

    MISSED  clock_report
    met     floorplan
    met     slvt_share
    met     scan_shift
    met     reset_xcheck

Clock report (core_clk at SS, extracted)::

    region        flops   srams   earliest     latest     spread  insertion
    port2          4467       4      364.3      426.1       61.8  MISSED
    port0          4202       4      356.9      417.5       60.7  MISSED
    port1          4202       4      368.8      457.0       88.1  MISSED
    port3          4202       4      350.2      409.9       59.6  MISSED
    fetch          1818       0      393.5      437.6       44.1  MISSED
    scoreboard      818       1      406.9      422.5       15.6  MISSED
    free            129       0      397.5      414.0       16.5  MISSED
    trunk            79       0      377.3      443.4       66.0  MISSED
    trunk spread (ps)                          26.4    <= 25.0  MISSED
    insertion, flops and SRAMs (ps)           457.0   <= 350.0  MISSED
    skew, flops and SRAMs (ps)                106.7    <= 80.0  MISSED
    flops behind a gate (%, 19709 of 19917)      98.96    >= 90.0  met

Trunk latencies run from 129.2 ps (fetch) to 155.7 ps (port 0), each
within 160 ps, but their spread, 26.4 ps, misses the 25 ps that r17 met
(19.7 ps). The trunk's buffers are placed by the trunk stage and not moved
by the ECO; its wires are routed again by the ECO route, which routes every
net. The "trunk" row holds the 79 flops of the ports' free-running leaf
trees, which hang from the trunk through pad chains; u_port2.tick_seen is
one of them.

Utilization 61.0% of the L (cells 18,462 um2), narrowest shared pin channel
15.14 um (15 required), SLVT share 12.5% of 133,788 cells, a shift through
all nine chains of the final netlist, and no control output unknown after
reset (four-state).

Sign-off
--------

The sign-off run of the resumed make (``signoff run
signoff/samburu_rpe.toml -j 8 --record``, 4,804 s on the longest check),
with the pending rows of fa86791::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  structure    7 of 7 items passed, 63 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 113 s
    PASS  placement    4 of 4 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  crossings    6 of 6 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  grid         7 of 7 items passed, 683 s
    PASS  gatesim      22 of 22 items passed, 692 s
    PASS  mutants      2 of 2 items passed, 992 s
    PASS  drc          3 of 3 items passed, 1513 s
    PASS  rtl          6 of 6 items passed, 1516 s
    PASS  lvs          7 of 7 items passed, 1848 s
    PASS  power        4 of 4 items passed, 2160 s
    FAIL  electrical   7 of 13 items passed, 2353 s
            fail slew/func/SS: 20 pins over; worst _117732_/B2 0.3627 ns (at most 0.32), _116557_/B2 0.3598 ns (at most 0.32)
            fail slew/func/TT: 28 pins over; worst u_log_fetch.stage_distance[6]$_DFF_P_/SE 0.3386 ns (at most 0.32), u_log_fetch.stage_slot[2]$_DFF_P_/SE 0.3386 ns (at most 0.32)
            fail slew/func/FF: 35 pins over; worst u_log_fetch.stage_distance[6]$_DFF_P_/SE 0.3601 ns (at most 0.32), u_log_fetch.stage_slot[2]$_DFF_P_/SE 0.3601 ns (at most 0.32)
            fail slew/shift/SS: 20 pins over; worst _117732_/B2 0.3627 ns (at most 0.32), _116557_/B2 0.3598 ns (at most 0.32)
            fail slew/shift/TT: 28 pins over; worst u_log_fetch.stage_distance[6]$_DFF_P_/SE 0.3386 ns (at most 0.32), u_log_fetch.stage_slot[2]$_DFF_P_/SE 0.3386 ns (at most 0.32)
            fail slew/shift/FF: 35 pins over; worst u_log_fetch.stage_distance[6]$_DFF_P_/SE 0.3601 ns (at most 0.32), u_log_fetch.stage_slot[2]$_DFF_P_/SE 0.3601 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2356 s
    FAIL  slack        42 of 43 items passed, 2360 s
            fail pending/*: nothing fails under the pending row samburu_rpe:slack: remove the row
    PASS  corners      11 of 11 items passed, 2360 s
    PASS  macros       15 of 15 items passed, 3454 s
    PASS  ir           2 of 2 items passed, 3627 s
    PASS  exceptions   3 of 3 items passed, 4520 s
    PASS  constrained  19 of 19 items passed, 4521 s
    FAIL  clocks       16 of 17 items passed, 4521 s
            fail pending/*: nothing fails under the pending row samburu_rpe:clocks: remove the row
    PASS  sdc          21 of 21 items passed, 4522 s
    PASS  routing      5 of 5 items passed, 4804 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row samburu_rpe:record: remove the row
    figures: bench_log_words_per_cycle=1 bench_cycles=23559 bench_port_words_per_cycle=0.525 bench_port_address_per_cycle=0.916 synth_cells=1.0647e+05 die_area_um2=88960 core_area_um2=87657 cell_area_um2=
    SIGNOFF FAIL samburu_rpe (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, levels, faults

- Slack: setup +20.4 ps at SS (u_port1.u_lane.mis_entry[35]), hold +7.3 ps
  at FF (a scan-in pin of u_port2.u_lane.slot_data[4][28]); the flavour
  stage read +20.4 and +7.3 ps. The group failed only on its pending row,
  which is removed.
- Clocks: the port-register arrival is 58.4 ps from the mean against 62.5
  (report.json port_skew_ns 0.0584); clock slew 55.6 ps at TT. The group
  failed only on its pending row, which is removed.
- Record: runs/signoff.csv is renewed from this run (--record; setup
  +0.020386 ns, hold +0.007259 ns, cell area 18,181.2 um2, power
  102.559 mW); the check failed only on its pending row, which is removed.
- Electrical: slew only (above, and design review N19).
- drc 3 of 3, lvs 7 of 7 and routing 5 of 5 pass, as in trial r18: the
  write after the extraction (N15) was the whole cause of r17's failures.
- IR drop 1.674% on the worse rail (11.7 mV); power 102.6 mW at TT.

make went on to the own checks, the trunk report and the hand-off check
after the sign-off run, and ended with exit 2 after 7,062 s of the resumed
make. Its own checks gave the side run's figures (build/own_checks/
summary.txt: clock report missed on trunk spread 26.4 ps, insertion
457.0 ps and skew 106.7 ps; the other four met); the trunk report failed
on the spread; every hand-off view was read back (netlist, GDS, the block
in both modes and the model at SS, TT and FF).

Outcome
-------

r19 meets setup, hold, the port-register arrival, drc, lvs and the routing
rules in one sign-off run for the first time. Left: slew on 38 pins behind
two drivers (N19), the trunk spread (26.4 ps), insertion and skew. The
layout picture is runs/r19_routed.png (6_final.png of r19).
