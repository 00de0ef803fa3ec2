r31: the RTL repairs as a functional ECO of the routed layout, and its sign-off
=============================================================================

Fault
-----

A response beat that a port took in the cycles before the engine started a
replay was never reported. rpe_port cleared its response capture (r_seen,
b_seen, the waiting flags, prefer_read and the readies) and rpe_compare_lane
cleared its whole state with ``clear = !rst_n || replay_start``. A beat whose
handshake had completed but whose entry the merge had not yet taken was
thrown away at replay_start, together with the lane's beat buffer, its
pointers and its pending entries. The same cause, read in the merge: an entry
dropped by a full log at the edge of replay_start was counted in a lost count
that the same edge cleared, so it was counted nowhere.

Repair (946a742): the response capture and the lane take the core reset
alone, and at replay_start the lost count restarts from the entry dropped at
that edge (``div_lost <= {15'd0, accept & ~keep}``, div_overflow likewise).
The other state that replay_start clears was read for a taken beat or an
offered entry: the scoreboard's window, the ports' table, queue pointers and
counters, fetch's pipeline and error entries. None can hold one at a start,
because a start is taken only while STATUS.busy is 0, and fetch's pending
error entries keep its busy up. This was a reading, not a proof.

Tests
-----

=========================== ================================== ================ ================ ========
Run                         New part                           before the mend  lane mend only   946a742
=========================== ================================== ================ ================ ========
div_overflow, seed 8        a B or R beat offered at each of   FAIL, 60 errors  PASS             PASS
                            48 edges after CTRL.start, log
                            empty (c15ccbe)
busy_write, seed 12         the same into a full log, 16       FAIL, 8 errors   FAIL, 1 error    PASS
                            edges (9c46882)
=========================== ================================== ================ ================ ========

"Lane mend only" is 946a742's RTL with the merge of its parent. From the runs::

    ERROR DIV_STATUS 00000000 after a B beat with ID 8 on port 1, offered at edge 5 after the CTRL.start setup edge and taken at edge 10, expected one entry held and none lost
    ERROR STATUS 00000022 after a R beat with ID 1 on port 3, offered at edge 3 after the CTRL.start setup edge and taken at edge 9 into a full log, expected done, div_overflow and mismatch

Every other run and unit testbench passes on 946a742's RTL (tb/run.sh 12 of
12, tests/unit/run.sh 10 of 10), and ``make signoff-ci`` (lock, design,
bench, mutants, coverage) passed on 9c46882.

Weaknesses of the new parts, as their author listed them: each port sees only
12 of the 48 offsets of each channel; one stray single beat per replay, on a
port with nothing outstanding, at a fixed pclk phase; the start is judged
from the first log request; in the full-log part only port 3 is swept, and
the hit of the start edge itself is inferred from two trials one edge apart.

The layout as an ECO
--------------------

No routed database of the repaired RTL of issue 26 existed (r29 and r30
failed sign-off's routing), and a new run from synthesis takes about six
hours to the hand-off views (r26: 13,284 s to the slew stage). So both
repairs go into the routed slew stage of 1d081c8, whose RTL is 680024e's and
whose stages are r26's with r30's slew stage, as a functional ECO
(mk/route.mk, flow/eco_function.tcl, flow/eco_function_edits.py). make builds
that base in a worktree of 1d081c8 by the base's own make; in r31 it was
r26's build (a clone at 1d081c8, where make found every stage done).

flow/eco_function_edits.py compares the synthesized netlists of the two
RTLs. A register changes when its D pin depends on replay_start in the old
netlist and not in the new one. 152 registers do: the 120 named ones are
exactly the lanes' and the capture's (30 a port), and 32 more carry no name
from Yosys (8 a port), matched by clock and the named registers that their D
pin reads. In the layout, 121 gate pins are where the old clear enters their
logic, 99 of them get the core reset and 22 its inverse, and no gate behind
them reaches a register that keeps replay_start. The lost count takes an OR3,
a NOR3 and two OR2 gates before the D pins of div_lost[0] and div_overflow.
13 buffers of the old clear trees are left without loads and removed.

Tries
-----

r31 is ``make signoff THREADS=12 FLOW_THREADS=12 CLOCK_THREADS=8
SCAN_THREADS=3 LAYOUT_BASE_TREE=<r26's clone> SIGNOFF_RECORD=--record`` in a
clean clone of main (tries 5 and 6 in a second clean clone), where
LAYOUT_BASE_TREE names r26's clone, checked out at 1d081c8 with r26's and
r30's stages in its build. It was restarted after each fix below; make redid
only the ECO stage and what follows it.

========= ========== ================================================= ===================================
Try       Commit     ECO route                                         Then
========= ========== ================================================= ===================================
1         01268b8    three attempts, each stopped on DRT-1231 at the   stage failed
                     SI pin of the next flop up one column of
                     u_port0.table_sq_start at x 48.4 um (y 227.3 to
                     228.4 um), on nets that the ECO never touched
2         9ecd11c    attempt 2 took every net of cells within 3 um,    stage failed
                     including an SRAM's output nets, which have no
                     guide
3         03f4600    attempt 2 routed 372 nets to 0 markers; 23 pins   stopped by hand in the flavour
                     over the slew limit, 9 after the flavour stage,   stage
                     most behind eco_reset_n_9 (a BUFx2, eight pins
                     at any distance)
4         ebe0f94    attempt 1 routed 169 nets to 0 markers; 7 pins    stopped by hand in the hand-off
                     over the slew limit, 2 after the flavour stage,   views; on its final netlist,
                     both on net3656 (behind wire3657), which fed the  sign-off's equiv, rtl, structure
                     inverse-reset groups across 100 um                and gatesim all passed
5         51fec6f    attempt 1 routed to 0 markers; 25 pins over the   stopped by hand in the final
                     slew limit, 20 after the flavour stage, 11        stage
                     behind one BUFx2 (_114373_) that fed seven
                     group buffers
6         ab04a40    attempt 1 stopped on DRT-1231 (u_port2.done_      the whole sign-off (below)
                     count[5]/SI); attempt 2 routed 476 nets to 0
                     markers; 45 pins over the slew limit, 23 after
                     the flavour stage
========= ========== ================================================= ===================================

Markers after each round of the routes that finished::

    try 3  2769 219 154 80 78 78 18 14 14 5 5 1 0
    try 4  2336 180 123 72 50 38 38 5 5 2 1 1 1 1 1 1 1 1 1 0
    try 6  2909 222 157 46 45 45 9 9 2 2 2 0

r30's last marker, the M3 spacing violation of _069345_ to VDD at (98.8,
125.0) um, is routed again with the 42 nets that have a wire within 0.2 um of
it, and every finished try cleared it. The 18 or 19 trunk nets with a
non-default rule beside the changed nets are routed again on their own
guides, and the flavour stage found the trunk spread at 13.8 ps in try 4.

DRT-1231. The first attempt stops at the same pin in every try with the same
ECO, so the router's choice is repeatable. It names a kept net's pin after
its second round, which fits a worker that rips up kept wires beside its
markers and then has no access point for their pins. This is a reading of
the logs, not of the router. Routing again every net of the standard cells
within 3 um of the named pin let the second attempt finish in tries 3 and 6.

Slew. The pins over the limit after tries 3 to 6 are on the reset nets that
feed the ECO's group buffers, not on the groups' own nets. Each such net is
unwired and routed again whole, and its new branch can reach far: in try 6,
_099886_ (behind _156464_, a BUFx2) fed a group at (82.8, 98.8) um and one at
(75.3, 275.1) um, and 13 of its pins ended over the limit. Three feeds were
tried: groups within 20 um behind a BUFx4 (try 4), an INVx4 from the nearest
reset net for the inverse (try 5), and at most two new cells a reset net
(try 6). The miss is in signoff/pending. 1684309 puts BUFx4 hubs between
the reset nets and the groups (at most six groups within 60 um a hub), so
that each reset net gains at most two loads near its own pins; only the ECO's
first session of it has run (7 hubs, 40 new cells, 131 changed nets), not its
route.

Timing on the extracted route of try 6: setup -13.3 ps at SS before the
flavour stage and +13.0 ps after its 15 setup swaps; hold +0.8 ps at FF.

Try 4's final netlist through sign-off's logic checks, ``signoff run
signoff/samburu_rpe.toml -j 3 --only equiv,rtl,structure,gatesim --out
build/signoff_eco_check``::

    PASS  structure    7 of 7 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 532 s
    PASS  gatesim      24 of 24 items passed, 758 s
    PASS  rtl          6 of 6 items passed, 874 s

Tries 5 and 6 change only the feeds of the group buffers, from the same
reset function, so their registers and clears are those of try 4.

Sign-off of try 6
-----------------

Try 6 went on through the flavour stage (15 setup swaps, one hold swap; trunk
spread 13.8 ps), the final stage and the hand-off views, and ``signoff run
signoff/samburu_rpe.toml -j 12 --record --out build/signoff``::

    OPEN  electrical   7 of 13 items passed, 1821 s
            fail slew/func/SS: 23 pins over; worst eco_reset_2/A 0.6218 ns (at most 0.32), eco_reset_n_13/A 0.596 ns (at most 0.32) [open: ...]
            fail slew/func/FF: 9 pins over; worst eco_reset_2/A 0.5651 ns (at most 0.32), eco_reset_3/A 0.5081 ns (at most 0.32) [open: ...]
    PASS  routing      5 of 5 items passed, 4390 s
    figures: ... cell_area_um2=17855 wire_length_um=1.097e+06 power_mw=99.518 period_ns=1.25 setup_slack_ns=0.013521 hold_slack_ns=0.006271 ...
    SIGNOFF OPEN samburu_rpe (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

Every other group passed: bench 16 of 16, gatesim 24 of 24, mutants,
coverage, equiv 6 of 6, rtl 6 of 6, structure, crossings, drc 3 of 3, lvs 7
of 7, routing 5 of 5 (0 opens, 0 shorts, 0 rule violations), slack 42 of 42,
clocks 16 of 16, ir, power and the rest. From report.json: setup +13.5 ps at
SS, hold +6.3 ps at FF, IR drop 1.59% (VDD) and 1.77% (VSS), port skew 44.1
ps at SS, clock slew 56.8 ps at TT, power 99.5 mW, cell area 17,855 um2. The
slew items fail only on the pins of signoff/pending's row, all on the reset
nets that feed the ECO's group buffers, so the verdict is OPEN, not signed
off. The runs/signoff.csv that the run wrote was not committed.

Own checks (scripts/own_checks.sh): floorplan, SLVT share and the reset
check met. The clock report at SS misses insertion only::

    trunk            79       0   13-18      298.5      349.1      357.8       59.3  MISSED
    trunk spread (ps)                          13.9    <= 25.0  met
    insertion, flops and SRAMs (ps)           357.8   <= 350.0  MISSED
    skew, flops and SRAMs (ps)                 70.4    <= 80.0  met

The scan shift missed because the check looked for build/scan/scan_chains.rpt,
which the ECO's tree does not build (the chains are the base's); adf637d
passes the base's chain report.
The same check run by hand on try 6's final netlist with the base's chain
report (``scripts/scan_shift.sh build/flow/6_final.v`` and r26's
build/scan/scan_chains.rpt)::

    chain 8  pclk      117 flops, returns its input inverted after 117 cycles: ok
    SCAN SHIFT PASS: 9 chains, 5242 shift cycles
The hand-off read-back fails on the Liberty model alone, as before (up to
9.27 ps optimistic at SS on the scan inputs' hold).

The picture is runs/r31_routed.png.
