First synthesis and the window depth
====================================

The full RTL was synthesized with ORFS at the slow corner (LVT first, RVT and
SLVT allowed, no adder map, DFFHQx4 not used) with the window planned at
1,024 entries. The design then counted 110,924 cells, far above the 50,000
that the plan estimated. The window depth only moves about 18 cells a slot, so
the whole allowed range spans about 18,000 cells and cannot bring the count
near 50,000. WINDOW_DEPTH was set to 512, the end of the range nearest 50,000,
and synthesized again.

============== ========= ============== ========= ========= ===================
WINDOW_DEPTH   Cells     Cell area um2  Flops     Buffers   Cells less buffers
============== ========= ============== ========= ========= ===================
1,024          110,924   14,644         19,774    11,156    99,768
512            101,459   13,569         19,262    9,397     92,062
============== ========= ============== ========= ========= ===================

Cell area leaves out the 17 macros (18,575 um2 by their Liberty views). The
flops include six asynchronous-reset flops of the reset synchronizers. SLVT
cells were 13.6% of the netlist at 512.

Cause of the excess. Flops, not the window, dominate. Each port holds its
record and write-data prefetch buffers, a 16-entry outstanding table, a
six-beat compare buffer, the AXI channel registers and the capture registers
of its four queue wrappers, about 4,100 flops in all. Fetch holds a four-entry
256-bit read buffer. ASAP7 has no enable flop, so each flop with an enable
costs a flop and a multiplexer, and its QN output often an inverter. The plan's
estimate counted about 16,000 flops and about three cells for each, while the
netlist has 19,262 flops and about five cells for each.

What was not done. No storage was removed to reach the estimate, because
every buffer serves the throughput or the ordering rules. The total of
101,459 is just over the 100,000 that the limits give as the planned size.
Sign-off's size check counts cells less buffers and ties (92,062) against 1.5
times that figure, so it is met, and the outline is sized from the real area.

Generator: ``make synth`` (flow/config.mk), reports in
build/flow/orfs/reports/asap7/samburu_rpe/base/synth_stat.txt.
