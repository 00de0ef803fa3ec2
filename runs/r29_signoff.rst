r29: make signoff of the repaired RTL in r26's build, from the slew stage
========================================================================

r26, the clean make of 680024e, had stopped in the routed slew stage
(runs/r26_rtl_repairs.rst). r29 is ``make signoff THREADS=12 FLOW_THREADS=12
CLOCK_THREADS=8 SCAN_THREADS=3 SIGNOFF_RECORD=--record`` of 0f74e1e in r26's
clone and build folder. The RTL and every flow input up to the hold ECO are
those of 680024e, so make kept r26's stages through 5_3_hold (their content
stamps did not change) and redid the slew stage, whose route session and
make rule had changed, and everything after it. It is a make that resumes
from the stage that changed, not a clean make from an empty folder.

A first make of 490f05b in the same folder was stopped by hand after its
flavour stage, since its slew route had ended at one marker, the hold
route's own short (runs/r28_slew_route.rst, trial c).

Slew stage
----------

Repair (180 s): the same 2 clones of load_slew13032 on net13031 as in r26,
4 nets changed. Guides: 99 s. Route (scripts/route_attempts.sh), 2,673 s in
all:

- Attempt 1 (36 nets to route) stopped on DRT-1231 at the same two SE pins
  as r26, ``u_port1.table_issued\[12\]$_SDFFE_PP0P_/SE`` and
  ``u_port2.rec_commit_ptr\[3\]$_SDFFE_PP0P_/SE``, after the first round.
- Attempt 2 routed 38 nets: the 4 changed ones, the two nets of the hold
  route's markers (_069344_ and _069334_), 30 signal nets with a wire within
  0.2 um of a marker, and the two pins' nets (net2536, net2636). The
  markers after each round::

      1099 286 211 130 71 65 64 64 7 7 5 5 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 0

  The last marker, from the 13th round to the 31st, was the hold route's
  short of _069344_ to VDD on M3 at (98.727, 124.993) um; it went in the
  32nd and last round. So the route reached 0 markers with no round to
  spare.

After the route, extracted: setup +3.0 ps at SS, hold +0.8 ps at FF, 5 pins
over the slew limit (all behind u_regs.reg_rdata[10], which the slew repair
leaves, since its driver is a flop).

Flavour stage (231 s): reg_rdata[10] to SLVT, 0 slew violations; trunk at SS
fetch 129.4, scoreboard 135.1, port0 144.2, port1 144.0, port2 132.0, port3
137.8 ps, spread 14.9 ps, no balance swap; one hold swap; after the swaps
setup +3.0 ps at SS, hold +6.5 ps at FF.

Sign-off run
------------

``signoff run signoff/samburu_rpe.toml -j 12 --record --out build/signoff``::

    FAIL  routing      4 of 5 items passed, 4534 s
            fail rules/Metal_Spacing/M6: 4 in build/signoff/routing/violations.txt: _067250_ and clock_trunk_scoreboard_1_net at 110.244 122.976 um, _067254_ and clock_trunk_scoreboard_1_net at 109.608 122.816 um, _067254_ and clock_trunk_scoreboard_1_net at 111.802 122.976 um and 1 more
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=17855 wire_length_um=1.098e+06 power_mw=99.519 period_ns=1.25 setup_slack_ns=0.003033 hold_slack_ns=0.006496 timed_endpoints=86405 exceptions=16 excepted_endpoints=750 max_delays_ns=1.25
    SIGNOFF FAIL samburu_rpe (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

Passed: lock, rebuilt, size, structure, bench (16 of 16), design, equiv,
coverage, grid, gatesim (24 of 24), mutants, drc, rtl, parasitics,
electrical (13 of 13), slack (42 of 42), corners, crossings, lvs (7 of 7),
placement, exceptions, clocks, constrained, sdc, macros, power, ir and
goals. From report.json: setup +3.0 ps at SS, hold +6.5 ps at FF, IR drop
1.77%, clock skew 66.8 ps, port skew 44.6 ps, clock slew 56.8 ps, power
99.5 mW, cell area 17,855 um2, wire 1.098 m.

The runs/signoff.csv that this run wrote was not committed: the run failed.

Cause of the routing failure. _067250_ and _067254_ were two of the 30 nets
with a wire near the hold route's marker, routed again on their own guides,
and the route put them on M6 beside the kept wires of
clock_trunk_scoreboard_1_net, a trunk net with a non-default rule. The
route session chose the nets with such a rule to route again (those whose
guides come within 2 um of a routed net's on M6 or M7) before it chose the
marker's neighbours, so the trunk net kept its wires. That is the fault of
trial r21, where the router left two M6 spacing violations beside the kept
wires of the trunk's root net. e7b86bb chooses those nets last; on r26's
database it then takes clock_trunk_root_net and clock_trunk_scoreboard_1_net
to _5_net as well (a session that ran only the selection).

Own checks
----------

``scripts/own_checks.sh``: floorplan, SLVT share, scan shift and the reset
check met; the clock report missed on insertion only::

    trunk            79       0   13-18      298.9      350.1      358.9       60.0  MISSED
    trunk spread (ps)                          14.9    <= 25.0  met
    insertion, flops and SRAMs (ps)           358.9   <= 350.0  MISSED
    skew, flops and SRAMs (ps)                 69.9    <= 80.0  met
    flops behind a gate (%, 19741 of 19949)      98.96    >= 90.0  met

Every region's latest sink is within 345.4 ps (fetch); the 79 flops clocked
from the trunk itself reach 358.9 ps.

The hand-off read-back passed every view but the Liberty models, which read
optimistic at all three corners, as the timing_model row of signoff/pending
says: worst scan_input_hold 9.27 ps and target_input_hold 7.05 ps at SS,
7.07 and 6.77 ps at TT, 3.05 ps (apb_output_hold) at FF. make ended with
exit 2.

Picture: runs/r29_routed.png.
