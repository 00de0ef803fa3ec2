r32: the RTL repairs of 946a742 and 23792a8 as one functional ECO of the routed layout, and its sign-off
=======================================================================================================

Fault
-----

After a replay that had lost a mismatch to a full divergence log, an entry
dropped at the edge of the next replay_start was the new replay's first loss,
but STATUS.div_overflow stayed clear. Since 946a742, rpe_compare restarts the
lost count from an entry dropped at the start edge and keeps div_overflow
high for it. rpe_regs sets the sticky bit when div_overflow rises against
div_overflow_seen, its value a cycle earlier, so a level that stayed high
across the start gave no rise.

Repair (23792a8): ``div_overflow_seen <= div_overflow & ~replay_start``, so
the level is judged against low after every start. log_error and fetch_error
were read for the same fault. rpe_log_fetch clears both at replay_start ahead
of any set, so each falls at every start, and they are unchanged.

Test
----

bf2eee5 adds a part to the busy_write run: a full log, a replay that loses
one mismatch, STATUS cleared without reading the log, then replays of two
records with a stray B or R beat offered 0 to 47 edges after the CTRL.start
setup edge. A drop in the new count must leave STATUS 0x32 and one before the
start 0x22, and each channel must have a drop at the start edge itself.

================== ================================ ===============
Run                RTL of b4a8032 (before)          23792a8
================== ================================ ===============
busy_write, 12     FAIL, 2 errors                   PASS
whole bench        11 of 12                         12 of 12
================== ================================ ===============

From the run on the RTL before the mend::

    ERROR STATUS 00000022 after a B beat with ID 0 on port 0, offered at edge 4 after the CTRL.start setup edge and taken at edge 9 into a full log with one loss before, 1 lost in the new replay, expected 00000032

The bench counts edges from the pclk setup edge of the CTRL write, so the
failing beats are taken 8 edges before the first log request. Its author
also ran seeds 1 to 3 and 12 to 60 of busy_write (each failing with 2 or 3
errors before the mend, passing after). ``make signoff-ci`` (lock, design,
bench 16 of 16, mutants, coverage) passed on 24ea992.

A weakness its author found: the bench's check at every replay's end,
check_replay_end_steps, requires STATUS.div_overflow to equal (lost != 0).
A first loss dropped just before a start sets the bit while the new
replay's lost count is 0, so that check would flag a correct design in a
case that no run reaches now.

Layout
------

r32 takes the repairs of 946a742 (issue 32) and 23792a8 into the routed slew
stage of 1d081c8, whose RTL is 680024e's with the repairs of issue 26, in one
functional ECO (runs/r31_function_eco.rst, The layout as an ECO).
flow/eco_function_edits.py now also lets the register of the last
div_overflow level gain replay_start, and flow/eco_function.tcl puts an
AND2x2 (eco_seen_d) before its D pin, fed by its old D net and the
replay_start inverse net nearest to it. The group buffers of the clear pins
are fed through BUFx4 hubs (1684309): at most six groups within 60 um share
a hub, and each hub is fed from the reset net with a pin nearest to it, at
most two hubs a reset net.

r32 is ``make handoff bumps-check THREADS=12 FLOW_THREADS=12
CLOCK_THREADS=8 SCAN_THREADS=3 LAYOUT_BASE_TREE=<r26's clone>`` in a clean
clone of 23792a8, then, in the same clone fast-forwarded to 86d3b99 (the
test, documents and the pending list, none of them a stage's input), ``make
signoff`` with the same settings and ``SIGNOFF_RECORD=--record``, where make
found every stage done. LAYOUT_BASE_TREE names r26's clone, checked out at
1d081c8 with r26's and r30's stages in its build.

From the ECO's logs::

    eco edits: 152 registers lose replay_start from their clear, 32 of them unnamed
    eco edits: 99 gate pins move to the reset, 22 to its inverse
    eco: u_regs.div_overflow_seen$_SDFF_PN0_ takes replay_start's inverse through eco_seen_d
    eco: 13 cells left without loads removed
    eco: 41 cells new; 133 nets new or changed, unwired
    slew route: 173 nets to route; every other net keeps its wires
    slew route: the route before pass 1 left 0 markers
    stage 5_4_function: 1792 s

The first attempt of the ECO route finished, without DRT-1231, and its
rounds left 2081 181 88 43 35 34 34 1 ... 1 0 markers. Its slew check found 5
pins over the limit, all on _000610_, the QN net of u_regs.reg_rdata[10]
(an SDFHx1 whose net spans 75 um), which r31's sixth try also listed before
its flavour stage. None was on a reset net or a hub. The flavour stage
swapped that flop to SLVT and then read 0 slew and 0 capacitance
violations, with 5 setup swaps and 1 hold swap, and a trunk spread of
14.0 ps.

========================= ================= ================
After the flavour stage   r31, try 6        r32
========================= ================= ================
ECO cells new             33                41
Nets routed               476 (attempt 2)   173 (attempt 1)
Router markers            0                 0
Pins over the slew limit  23                0
Setup at SS               +13.0 ps          +13.8 ps
Hold at FF                +6.3 ps           +6.7 ps
========================= ================= ================

Sign-off
--------

``signoff run signoff/samburu_rpe.toml -j 12 --record --out build/signoff``,
from make signoff::

    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  equiv        6 of 6 items passed, 652 s
    PASS  lvs          7 of 7 items passed, 918 s
    PASS  drc          3 of 3 items passed, 1019 s
    PASS  rtl          6 of 6 items passed, 1024 s
    PASS  electrical   13 of 13 items passed, 1944 s
    PASS  slack        42 of 42 items passed, 1948 s
    PASS  clocks       16 of 16 items passed, 3883 s
    PASS  ir           2 of 2 items passed, 4161 s
    PASS  routing      5 of 5 items passed, 4495 s
    figures: ... cell_area_um2=17855 wire_length_um=1.096e+06 power_mw=99.519 period_ns=1.25 setup_slack_ns=0.014495 hold_slack_ns=0.006651 ...
    SIGNOFF PASS samburu_rpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every group passed, bench 16 of 16, mutants and coverage among them. From
report.json: setup +14.5 ps at SS, hold +6.7 ps at FF, worst slew 0.306 ns
at FF against 0.32 ns (u_scoreboard.completed[225]/SE), IR drop 1.59% (VDD)
and 1.77% (VSS), port skew 43.9 ps, clock slew 56.8 ps at TT, power 99.5
mW, cell area 17,855 um2, 0 opens, shorts and rule violations over 123,232
signal nets. runs/signoff.csv is this run's.

=========================== ===================== =====================
Sign-off                    r31, try 6            r32
=========================== ===================== =====================
Verdict                     OPEN (electrical)     PASS, 29 groups
Pins over the slew limit    23 SS, 11 TT, 9 FF    0
Setup at SS                 +13.5 ps              +14.5 ps
Hold at FF                  +6.3 ps               +6.7 ps
IR drop, worst rail         1.77%                 1.77%
Port skew                   44.1 ps               43.9 ps
Power                       99.5 mW               99.5 mW
=========================== ===================== =====================

Own checks (scripts/own_checks.sh, with the base's scan chain report):
floorplan rules hold (utilization 60.5%), SLVT share 12.5%, the reset check
passed, and the scan shift passed (9 chains, 5242 shift cycles). The clock
report at SS misses insertion only::

    trunk            79       0   13-18      299.1      349.4      357.8       58.7  MISSED
    trunk spread (ps)                          14.0    <= 25.0  met
    insertion, flops and SRAMs (ps)           357.8   <= 350.0  MISSED
    skew, flops and SRAMs (ps)                 70.3    <= 80.0  met
    flops behind a gate (%, 19741 of 19949)      98.96    >= 90.0  met

make trunk-report, the same clock report on the hand-off database, fails
on the same insertion miss at SS (at FF, for information, insertion 237.7
ps and skew 52.1 ps). The hand-off read-back fails on the Liberty model
alone, as before (up to 9.27 ps optimistic at SS on the scan inputs' hold,
7.77 ps on the target inputs' hold). So make signoff ended with exit 2 after
the sign-off's pass, on the two own targets that stay in signoff/pending.
The release bars (signoff run --release) were not run.

The picture is runs/r32_routed.png.
