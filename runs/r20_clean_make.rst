r20: one clean make signoff of a1b800a
======================================

r20 is ``make signoff THREADS=12 FLOW_THREADS=8 CLOCK_THREADS=8
SCAN_THREADS=3 SIGNOFF_RECORD=--record`` of commit a1b800a in a clean clone
with an empty build folder, started 01:19 UTC and run to the end without a
stop or a restart. THREADS sets only the sign-off command's cores and the own
checks'; the flow's stages ran at the thread counts of r19. a1b800a carries
r19's flow with the flavour stage's fix (fa86791), so r20 is the clean run of
that flow that r19, resumed after the flavour stage's crash, was not. It has
neither the routed slew stage nor the trunk balance, which came after it
(dfd2b2a, 82a3d8e) and were tried as r21 (runs/r21_slew_trunk_trial.rst).

Repetition of r19
-----------------

Every stage repeated r19's figures. The ECO's first session::

    eco: slew violations 7, capacitance violations 0 after repair
    eco: 11707 short endpoints, 638 delay chains of 652 cells (25 of HB1 cells, 529 on port paths), 1 left for want of setup slack

The ECO route: 2,618 changed nets, 22 rounds to 0 markers, and on its
extraction setup +20.4 ps at SS, hold +1.5 ps at FF and 44 pins over the
slew limit, as in r19. The flavour stage: 2 drivers to SLVT (38 pins left),
1 hold swap, setup +20.4 ps and hold +7.3 ps after it.

Stage times (s, from the logs): synthesis 223, floorplan to grid 141,
global placement 289, detailed placement 76, scan stitch 135, clock trunk
and tree 668, timing repair 533, global route 280, detailed route 3,161,
ECO 711 + 116 + 5,395, flavour 289, final 75, hand-off views 861.

Sign-off run (``signoff run signoff/samburu_rpe.toml -j 12 --record --out
build/signoff``)
-----------------------------------------------------------------------------

::

    PASS  clocks       16 of 16 items passed, 5082 s
    PASS  routing      5 of 5 items passed, 5420 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=18181 wire_length_um=1.1123e+06 power_mw=102.56 period_ns=1.25 setup_slack_ns=0.020386 hold_slack_ns=0.007259 ...
    SIGNOFF OPEN samburu_rpe (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

- Electrical is open on its pending row (r19's slew row, which a1b800a
  still had): 20 pins over 0.32 ns at SS (worst _117732_/B2, 0.3627 ns), 28
  at TT and 35 at FF (u_log_fetch.stage_distance[6] SE, 0.3601 ns), as in
  r19.
- Setup +20.4 ps at SS, hold +7.3 ps at FF, port-register arrival 58.4 ps
  (u_port2.tick_seen), clock slew 55.6 ps at TT, drc 3 of 3, lvs 7 of 7,
  routing 5 of 5, IR 1.674% (VSS), power 102.6 mW: r19's figures.
- The --record wrote runs/signoff.csv with the same content as the
  committed copy from r19, so the file is unchanged.

Own checks (make signoff's scripts/own_checks.sh): floorplan, SLVT share,
scan shift through nine chains and the reset check met; the clock report
missed trunk spread (26.4 ps), insertion (457.0 ps) and skew (106.7 ps),
r19's figures. The trunk report then failed on the spread, as in r19.

make then ran the hand-off check, which read back all eleven views (the
netlist, the GDS, and at SS, TT and FF the block in each mode and the
model), and ended with exit 2, for the sign-off run's open item and the own
checks' misses. The whole run took 19,569 s (5.4 hours).
