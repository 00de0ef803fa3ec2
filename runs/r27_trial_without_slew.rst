r27: trial on r26's hold database, slew stage left out, through sign-off
=========================================================================

r26 stopped in the routed slew stage (runs/r26_rtl_repairs.rst), so no
sign-off of the repaired RTL had run. r27 asks what else stands between the
repaired RTL and sign-off. In r26's build, the hold stage's database and SPEF
were copied by hand to 5_4_slew.odb and 5_4_slew.spef, and ``make signoff
THREADS=12 FLOW_THREADS=12 CLOCK_THREADS=8 SCAN_THREADS=3 -o
build/flow/5_4_slew.odb`` of 50be15f ran the flavour stage, the final
database, the hand-off views, the sign-off run, the own checks, the trunk
report and the hand-off read-back. It is a trial, not a clean run: the slew
stage never ran, and the RTL and flow inputs of the database are those of
680024e (the commits after it change only the testbench, the documents and
the slew stage's trial patch, which r27 did not use).

Flavour stage
-------------

From its log::

    flavour: slew at u_port3.wdata[74]$_DFFE_PP_/SE, driver load_slew13032 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_SL
    flavour: slew at _166435_/A, driver u_regs.reg_rdata\[10\]$_SDFFCE_PN0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    flavour: 21 pins over the slew limit, 2 drivers swapped to SLVT, 0 pins whose driver was left
    flavour: slew violations 16, capacitance violations 0 routed, extracted, after the swaps
    flavour: trunk at SS: fetch 129.3, scoreboard 135.1, port0 143.3, port1 143.1, port2 132.0, port3 137.0; spread 14.0 ps, worst port register 44.2 ps from the mean
    after the swaps                  slow  setup WNS      3.0 TNS        0.0  hold WNS     28.1 TNS        0.0 ps
    after the swaps                  fast  setup WNS    234.4 TNS        0.0  hold WNS      6.5 TNS        0.0 ps

The faster flavour of u_regs.reg_rdata[10] mends the five pins behind it.
The 16 SE pins behind load_slew13032 (net13031), which the slew stage would
have split, stay over the limit.

Sign-off run
------------

``signoff run signoff/samburu_rpe.toml -j 12 --out build/signoff`` (no
--record, since this is a trial)::

    FAIL  lvs          6 of 7 items passed, 1623 s
            fail shorts: 1 shorts: VDD to _069344_
    FAIL  electrical   11 of 13 items passed, 1806 s
            fail slew/func/FF: 16 pins over; worst u_port3.wdata[74]$_DFFE_PP_/SE 0.3344 ns (at most 0.32), u_port3.wdata[75]$_DFFE_PP_/SE 0.3343 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 1809 s
    PASS  clocks       16 of 16 items passed, 3805 s
    PASS  ir           2 of 2 items passed, 4095 s
    FAIL  routing      3 of 6 items passed, 4804 s
            fail rules/Metal_Spacing/M3: 1 in build/signoff/routing/violations.txt: VSS and _069334_ at 98.632 125.297 um
            fail rules/Short/M3: 1 in build/signoff/routing/violations.txt: VDD and _069344_ at 98.728 125.010 um
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 750, recorded as 618 (within 0.02)
            fail power_mw: 99.519, recorded as 102.56 (within 2.05)
    figures: ... cell_area_um2=17854 wire_length_um=1.098e+06 power_mw=99.519 period_ns=1.25 setup_slack_ns=0.003033 hold_slack_ns=0.006498 ...
    SIGNOFF FAIL samburu_rpe (not signed off): 26 passed; failed: routing, lvs, electrical, record; not applicable: frozen, antenna, levels, faults

Every other group passed: lock, rebuilt, size, structure, design, bench
(16 of 16), placement, equiv, crossings, coverage, mutants, grid, gatesim (24
of 24, the bench on the netlists), drc, rtl, parasitics, corners, power,
exceptions, constrained, sdc, macros and goals. From report.json: IR drop
1.77%, clock skew 66.8 ps, port skew 44.2 ps, clock slew 56.8 ps.

=============================== ================ ==========================
Figure (sign-off unless named)  r22 (before the  r27 (trial, repaired RTL,
                                repairs)         leaf trees, spares)
=============================== ================ ==========================
Setup at SS                     +14.1 ps         +3.0 ps
Hold at FF                      +2.2 ps          +6.5 ps
Port-register skew              58.3 ps          44.2 ps
IR drop                         1.67%            1.77%
Power, workload at TT           102.6 mW         99.5 mW
Cell area                       18,182 um2       17,854 um2
Router markers, final           0                2 (from the hold route)
Pins over the slew limit        0                16 (one scan-enable net)
Insertion, own clock report     455.3 ps         358.0 ps
Skew, own clock report          106.5 ps         69.9 ps
Trunk spread                    20.2 ps          14.0 ps
=============================== ================ ==========================

Own checks
----------

scripts/own_checks.sh: floorplan (utilization 60.5%), SLVT share (12.5% of
130,753 cells), scan shift through the nine chains and the four-state reset
check met. The clock report at SS, extracted::

    region        flops   srams  levels   earliest     median     latest     spread  insertion
    port2          4467       4       5      289.1      300.7      331.3       42.2  met
    port0          4202       4       4      288.1      298.7      338.7       50.6  met
    port1          4202       4       5      299.3      310.6      334.5       35.2  met
    port3          4202       4       6      309.6      320.3      342.5       32.8  met
    fetch          1850       0       6      314.0      327.0      345.3       31.4  met
    scoreboard      818       1       7      320.8      331.4      343.7       22.9  met
    free            129       0       9      327.6      334.4      339.6       12.0  met
    trunk            79       0   13-18      298.9      349.2      358.0       59.0  MISSED
    trunk spread (ps)                          14.0    <= 25.0  met
    insertion, flops and SRAMs (ps)           358.0   <= 350.0  MISSED
    skew, flops and SRAMs (ps)                 69.9    <= 80.0  met
    flops behind a gate (%, 19741 of 19949)      98.96    >= 90.0  met

This is the first extracted reading of the leaf trees of three planned levels
(r23). Every region's latest sink lands within 345.3 ps, and skew is within
its 80 ps. Insertion misses by 8 ps only on the 79 flops that the report
counts as clocked from the trunk itself, 13 to 18 levels deep. The trunk
report's own lines were not read for this record.

make then ran the hand-off read-back and ended with exit 2 after 8,313 s.
The GDS, the netlists and the block views (SPEF and SDC of both modes) read
back at every corner. The Liberty models failed at all three corners, as the
timing_model row of signoff/pending expects, worst on scan input hold (9.28
ps at SS, 2.57 ps at FF) and target input hold (7.05 ps at SS, 1.14 ps at
FF).

What r27 decides
----------------

- Apart from the slew stage, the repaired RTL meets every sign-off check
  but routing, lvs and electrical, and those three fail only on what the
  slew stage exists to mend: the hold route's two markers and the 16 SE
  pins of one scan-enable net. record fails because the figures moved and a
  trial does not renew them.
- Setup (+3.0 ps) has little margin. It was -68.5 ps at global route and was
  closed by the hold stage's sizing and its route.
- The leaf trees meet skew extracted (69.9 ps) and miss insertion by 8 ps,
  on the flops clocked from the trunk. signoff/pending carries both figures.
- The next step is the slew route's pin-access failure (signoff/pending,
  slew_route), then one clean make signoff with --record.
