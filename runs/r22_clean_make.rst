r22: one clean make signoff of ac28ffa
======================================

r22 is ``make signoff THREADS=12 FLOW_THREADS=8 CLOCK_THREADS=8
SCAN_THREADS=3 SIGNOFF_RECORD=--record`` of commit ac28ffa in a clean clone
with an empty build folder, started 07:09 UTC and run to the end without a
stop or a restart, in 21,215 s (5.9 hours). ac28ffa carries the flow of
82a3d8e: the routed slew stage (5_4_slew) and the trunk balance in the
flavour stage (5_5_flavour), which r21 tried by hand on r19's ECO database
(runs/r21_slew_trunk_trial.rst). r22 is the clean run of that flow.

Stages
------

Every stage up to the hold ECO repeated r19 and r20, and the slew and
flavour stages repeated r21's second part, line for line. From the logs::

    hold ECO routed, extracted       slow  setup WNS     20.4 TNS        0.0  hold WNS     18.8 TNS        0.0 ps
    hold ECO routed, extracted       fast  setup WNS    212.6 TNS        0.0  hold WNS      1.5 TNS        0.0 ps
    slew: 44 pins over the slew limit, routed, extracted, scan_en and scan_mode free
    slew: 2 nets with pins over the limit, 2 clones, 0 pins left
    slew route: 6 nets with a non-default rule beside the changed nets routed again on their own guides: clock_trunk_root_net clock_trunk_fetch_1_net clock_trunk_fetch_2_net clock_trunk_fetch_3_net clock_trunk_fetch_4_net clock_trunk_fetch_5_net
    slew route: slew violations 0, capacitance violations 0 routed, extracted, scan_en and scan_mode free
    flavour: trunk at SS: fetch 129.5, scoreboard 140.7, port0 154.3, port1 143.4, port2 136.9, port3 139.0; spread 24.9 ps, worst port register 58.7 ps from the mean
    flavour: trunk leg fetch: clock_trunk_fetch_4 to BUFx16f_ASAP7_75t_L would put a port register 58.3 ps from the mean; undone, balance stops
    flavour: trunk after 1 swaps: fetch 134.1, scoreboard 140.7, port0 154.3, port1 143.3, port2 136.9, port3 138.9; spread 20.2 ps, worst port register 58.3 ps from the mean
    after the swaps                  slow  setup WNS     14.1 TNS        0.0  hold WNS     14.7 TNS        0.0 ps
    after the swaps                  fast  setup WNS    212.9 TNS        0.0  hold WNS      2.2 TNS        0.0 ps

Stage times (s, from the logs): synthesis 179, floorplan to grid 135,
global placement 262, detailed placement 69, scan stitch 126, clock trunk
and tree 645, timing repair 581, global route 325, detailed route 3,079,
hold ECO 712 + 109 + 5,604, slew stage 198 + 119 + 1,930, flavour 294,
final 79, hand-off views 969.

Sign-off run (``signoff run signoff/samburu_rpe.toml -j 12 --record --out
build/signoff``)
-----------------------------------------------------------------------------

::

    PASS  electrical   13 of 13 items passed, 2051 s
    PASS  slack        42 of 42 items passed, 2055 s
    PASS  lvs          7 of 7 items passed, 2119 s
    PASS  clocks       16 of 16 items passed, 4301 s
    PASS  ir           2 of 2 items passed, 4702 s
    PASS  routing      5 of 5 items passed, 4918 s
    figures: ... cell_area_um2=18182 wire_length_um=1.1123e+06 power_mw=102.56 period_ns=1.25 setup_slack_ns=0.014114 hold_slack_ns=0.002166 ...
    SIGNOFF PASS samburu_rpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

- Setup +14.1 ps at SS, hold +2.2 ps at FF, port skew 58.3 ps, clock slew
  55.6 ps at TT, IR 1.674%, power 102.6 mW; drc 3 of 3, lvs 7 of 7, routing
  5 of 5, mutants 2 of 2.
- Electrical passes with no pending row: the slew stage left no pin over
  the limit (r20: 20 to 35 pins).
- The --record wrote runs/signoff.csv; this commit carries it (cell area,
  hold, setup and power changed from r20's).

Own checks (scripts/own_checks.sh)
----------------------------------

Floorplan, SLVT share, scan shift through nine chains and the reset check
met. The clock report at SS::

    trunk spread (ps)                          20.2    <= 25.0  met
    insertion, flops and SRAMs (ps)           455.3   <= 350.0  MISSED
    skew, flops and SRAMs (ps)                106.5    <= 80.0  MISSED
    flops behind a gate (%, 19709 of 19917)      98.96    >= 90.0  met

The trunk report then failed on insertion and skew (its figures at FF, for
information: insertion 304.6 ps, skew 86.7 ps). make then ran the hand-off
check, which read back every view, and ended with exit 2, for the own
checks' misses of insertion and skew, which stay in signoff/pending.

What r22 decides
----------------

- The flow of ac28ffa gives SIGNOFF PASS from one clean make signoff.
- Slew (design review N19) and trunk spread (N20) are closed in a clean
  run.
- Insertion (455.3 ps) and skew (106.5 ps) remain missed after the three
  attempts of r10 and r11; the breakdown in runs/r10_congestion_and_clock.rst
  (trunk, gate, pads, four tree levels and the SRAM buffer) stands.
- Hold at FF is +2.2 ps, just above the flavour stage's 2 ps margin.

The layout picture of the final database is runs/r22_routed.png (written by
the final stage, scripts/layout_image.py).
