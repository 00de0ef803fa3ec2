r21: trial of the routed slew stage and the trunk balance on r19's ECO database
===============================================================================

r21 is a trial, not a make signoff. It runs the stages after the hold ECO of
commit dfd2b2a (and, in its second part, the route session of the commit
after it) on r19's routed ECO database, 5_3_hold.odb with its SPEF
(runs/r19_clean_eco.rst), in scratch folders, each stage by its openroad
command with FLOW_CORNERS="slow fast" at six threads (the flavour stage at
four), then the final stage, the GDS and a sign-off run of the result in a
clone of dfd2b2a. Of the stages up to the hold ECO, dfd2b2a changes only
files that they read and that change no step of theirs: flow/slacks.tcl (read
from timing repair on) gains the procedure that lists port registers, which
the hold ECO used inline before, and flow/eco_guides.tcl gains a file prefix
with the hold ECO's names as its default. Those stages were not run again
here, so that is a reading of the change, not a run.

It answers the two items that r19 left open on the sign-off side and in the
own checks: slew (design review N19) and the trunk spread (N20).

Slew: the cause
---------------

A scratch reading of r19's final database and SPEF at FF, with scan_en and
scan_mode as the functional SDC leaves them, found that the worst net,
net14698 behind load_slew14699 (BUFx24), leaves its driver at 13.3 ps of
slew and reaches its loads at 0.346 to 0.360 ns. Its SPEF net has 80 pins,
58 fF and a path of 2.5 kOhm in 89 segments from the driver to the farthest
SE pin, an Elmore delay of 83 ps (a short script over the net's SPEF
section; pin capacitance taken as 0.6 fF). The route strings the 79 loads
on one path. A larger or faster driver cannot shorten it; the flavour
stage's SLVT swap in r19 changed nothing there.

The slew stage (flow/eco_slew.tcl, flow/eco_guides.tcl, flow/eco_slew_route.tcl)
-------------------------------------------------------------------------------

Session 1 (log 5_4_slew_eco)::

    routed, extracted                slow  setup WNS     20.4 TNS        0.0  hold WNS     18.8 TNS        0.0 ps
    routed, extracted                fast  setup WNS    212.6 TNS        0.0  hold WNS      1.5 TNS        0.0 ps
    slew: 44 pins over the slew limit, routed, extracted, scan_en and scan_mode free
    slew: net _068234_, 10 loads within 42.4 x 41.6 um behind _116556_ (BUFx3_ASAP7_75t_R), 10 pins over the limit: 2 runs
    slew: clone eco_slew_0 of _116556_ at (96.9, 114.3) um drives 5 loads
    slew: net net14698, 79 loads within 9.3 x 15.0 um behind load_slew14699 (BUFx24_ASAP7_75t_R), 34 pins over the limit: 2 runs
    slew: clone eco_slew_1 of load_slew14699 at (147.1, 105.9) um drives 40 loads
    slew: 2 nets with pins over the limit, 2 clones, 0 pins left
    slew: 2 cells new; 6 nets new or changed, unwired: _017851_ _068234_ net2695 net14698 eco_slew_0_net eco_slew_1_net

Session 2 (5_4_slew_guides): the scratch global route of the whole design,
134 s; 6 changed nets, 434 guides.

Session 3 (5_4_slew), the changed nets routed beside the kept wires: the
router's pin access took 7.8 minutes, its first round ended at 243 markers
and the eighth at 0; the total wire length went from 1,112,258 um (r19's
ECO route) to 1,112,305 um, so the kept wires stayed. The session took
2,103 s::

    slew ECO routed, extracted       slow  setup WNS     19.9 TNS        0.0  hold WNS     18.8 TNS        0.0 ps
    slew ECO routed, extracted       fast  setup WNS    212.6 TNS        0.0  hold WNS      1.5 TNS        0.0 ps
    slew route: slew violations 0, capacitance violations 0 routed, extracted, scan_en and scan_mode free

The trunk balance (flow/eco_flavour.tcl)
----------------------------------------

The flavour stage on the slew stage's result (log 5_5_flavour, 293 s)::

    flavour: 0 pins over the slew limit, 0 drivers swapped to SLVT, 0 pins whose driver was left
    flavour: trunk at SS: fetch 129.2, scoreboard 142.1, port0 155.7, port1 145.0, port2 137.8, port3 140.4; spread 26.4 ps, worst port register 58.5 ps from the mean
    flavour: trunk leg fetch: clock_trunk_fetch_1 BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L, gate at 133.9 ps; worst port register 58.1 ps from the mean
    flavour: trunk leg fetch: clock_trunk_fetch_4 BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L, gate at 136.6 ps; worst port register 57.8 ps from the mean
    flavour: trunk after 2 swaps: fetch 136.6, scoreboard 142.0, port0 155.6, port1 145.0, port2 137.7, port3 140.3; spread 19.0 ps, worst port register 57.8 ps from the mean
    flavour: 0 swaps for setup, 1 for hold
    after the swaps                  slow  setup WNS     13.0 TNS        0.0  hold WNS     13.3 TNS        0.0 ps
    after the swaps                  fast  setup WNS    212.6 TNS        0.0  hold WNS      7.3 TNS        0.0 ps

The stage's figure for the worst port register, 58.5 ps before the swaps,
is the sign-off helper's own measure (the middle of early and late at SS);
sign-off read 58.4 ps on r19. A first version of the guard refused the
first swap because the worst register already stood above 58 ps, though
the swap brought it nearer; the guard now refuses only a step that leaves
it both above 58 ps and further than before. An earlier run of the stage
on r19's 5_3_hold.odb itself (without the slew stage) gave the same two
swaps and figures.

Setup at SS falls by 7.4 ps with the later fetch clock: the worst path runs
from u_log_fetch.err_valid to u_port1.u_lane.mis_entry[35].

Sign-off run of the result (clone of dfd2b2a, build/flow linked to the
trial's 6_final.odb and 6_final.gds and to r19's 1_synth.v and bumps.toml)
---------------------------------------------------------------------------

``signoff run signoff/samburu_rpe.toml -j 6 --out build/signoff_t3``,
5,174 s. SIGNOFF FAIL, 28 passed; failed: routing, electrical::

    FAIL  electrical   13 of 14 items passed, 2485 s
            fail pending/*: nothing fails under the pending row samburu_rpe:electrical: remove the row
    PASS  slack        42 of 42 items passed, 2490 s
    PASS  clocks       16 of 16 items passed, 4415 s
    FAIL  routing      4 of 5 items passed, 5174 s
            fail rules/Metal_Spacing/M6: 2 in build/signoff_t3/routing/violations.txt: _068234_ and clock_trunk_root_net at 103.656 126.912 um, clock_trunk_root_net and eco_slew_0_net at 95.680 126.912 um

- Slew: 0 pins over at every corner and mode; worst 0.305 ns at SS
  (_139471_/A), 0.3122 ns at FF (u_port3.table_eq_start[12][6] SE).
  Electrical failed only on its pending row.
- Setup +13.0 ps at SS, hold +7.3 ps at FF, port-register arrival 57.8 ps
  (u_port2.tick_seen), clock slew 55.6 ps at TT, drc 3 of 3, lvs 7 of 7,
  IR 1.674%, power 102.6 mW.
- Routing: two M6 spacing violations between the trunk's root net, whose
  non-default rule doubles the spacing, and two of the changed nets; the
  router had ended at 0 markers. The router keeps a rule's spacing for the
  nets that it routes; beside the kept wires of a net with a rule it did
  not here.

Own checks of the result (scripts/own_checks.sh, two threads): floorplan,
SLVT share, scan shift and the reset check met; trunk spread 19.0 ps (met,
against 25), insertion 456.9 ps and skew 106.7 ps missed as before.

The layout picture of the trial's final database is runs/r21_routed.png.

Second part: nets with a non-default rule routed again beside the changes
-------------------------------------------------------------------------

The route session now destroys the wires of every net with a non-default
rule whose guide comes within 2 um of a changed net's guide on M6 or M7,
and routes it again on its own guides with the changed nets. On the same
first two sessions it chose the trunk's root net and the five nets of
fetch's leg::

    slew route: 6 nets with a non-default rule beside the changed nets routed again on their own guides: clock_trunk_root_net clock_trunk_fetch_1_net clock_trunk_fetch_2_net clock_trunk_fetch_3_net clock_trunk_fetch_4_net clock_trunk_fetch_5_net
    slew route: 12 nets to route; every other net keeps its wires

The route session (log 5_4_slew, 2,334 s): the first round ended at 316
markers and the eighth at 0; total wire length 1,112,318 um::

    slew ECO routed, extracted       slow  setup WNS     18.8 TNS        0.0  hold WNS     19.4 TNS        0.0 ps
    slew ECO routed, extracted       fast  setup WNS    212.9 TNS        0.0  hold WNS      2.2 TNS        0.0 ps
    slew route: slew violations 0, capacitance violations 0 routed, extracted, scan_en and scan_mode free

The flavour stage on it (log 5_5_flavour): the root net's new wires moved
every leg, and the balance stopped after one swap, the second being
refused by the port-register guard::

    flavour: trunk at SS: fetch 129.5, scoreboard 140.7, port0 154.3, port1 143.4, port2 136.9, port3 139.0; spread 24.9 ps, worst port register 58.7 ps from the mean
    flavour: trunk leg fetch: clock_trunk_fetch_1 BUFx16f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_L, gate at 134.1 ps; worst port register 58.3 ps from the mean
    flavour: trunk leg fetch: clock_trunk_fetch_4 to BUFx16f_ASAP7_75t_L would put a port register 58.3 ps from the mean; undone, balance stops
    flavour: trunk after 1 swaps: fetch 134.1, scoreboard 140.7, port0 154.3, port1 143.3, port2 136.9, port3 138.9; spread 20.2 ps, worst port register 58.3 ps from the mean
    flavour: 0 swaps for setup, 0 for hold
    after the swaps                  slow  setup WNS     14.1 TNS        0.0  hold WNS     14.7 TNS        0.0 ps
    after the swaps                  fast  setup WNS    212.9 TNS        0.0  hold WNS      2.2 TNS        0.0 ps

Sign-off reading of the result (clone of 82a3d8e, ``signoff run
signoff/samburu_rpe.toml -j 4 --only
routing,drc,lvs,electrical,slack,clocks,parasitics,ir --out
build/signoff_t5``, 5,544 s; with --only it is no sign-off, and the other
checks were not run on this database)::

    PASS  lvs          7 of 7 items passed, 1490 s
    FAIL  electrical   13 of 14 items passed, 2434 s
            fail pending/*: nothing fails under the pending row samburu_rpe:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 2443 s
    PASS  slack        42 of 42 items passed, 2444 s
    PASS  drc          3 of 3 items passed, 2660 s
    PASS  clocks       16 of 16 items passed, 4844 s
    PASS  routing      5 of 5 items passed, 5340 s
    PASS  ir           2 of 2 items passed, 2805 s

- Slew: 0 pins over in every mode and corner, worst 0.305 ns at SS and
  0.3122 ns at FF; electrical failed only on its pending row, which is now
  removed.
- Routing rules: 0 violations. So the two M6 violations of the first part
  came from the kept wires of the rule net, and routing it again with the
  changed nets cures them.
- Setup +14.1 ps at SS (u_log_fetch.err_valid to
  u_port1.u_lane.mis_entry[35]), hold +2.2 ps at FF (u_port2.lk_valid[1] to
  u_scoreboard.lk_met[5]), +14.7 ps at SS; port-register arrival 58.3 ps
  (u_port2.tick_seen); clock slew 55.6 ps at TT; IR 1.674%.
- Own checks (scripts/own_checks.sh on the trial's folder): trunk spread
  20.2 ps (met), insertion 455.3 ps and skew 106.5 ps (missed), floorplan,
  SLVT share, scan shift and the reset check met.

Hold at FF, +2.2 ps, lies above the flavour stage's 2 ps margin, so that
stage made no hold swap; the stage's figure and sign-off's agree to 0.1 ps.

What this trial does not show: that a clean make signoff of 82a3d8e or later
gives the same figures. Its stages before the slew stage have r19's
results only where their inputs are r19's; the hold ECO of 82a3d8e was not
run. That clean run is the next step.

The layout picture of the second part's final database is
runs/r21_routed.png.
