r24: timing model with the block's derates, on r22's database
=============================================================

r24 rewrote the Liberty model of the block from r22's routed database
(6_final.odb with its SPEF, copied from r22's build with its stamps, so make
rebuilt only the models) and read it back against the flat block at SS, TT
and FF with ``make handoff-check FLOW_THREADS=4``. The models were written
with ``make build/flow/6_final_CORNER.lib FLOW_THREADS=4``, one corner a
session, three sessions side by side (726, 713 and 732 s). Nothing before
the model was run again.

Cause
-----

Before the change r22's models were read back, with the read-back's port groups
widened by the tick enable, the scan ports and irq. The model's slack less
the flat block's (positive is optimistic) was at most 51.3 ps at SS, 36.7 ps
at TT and 29.4 ps at FF on the old groups, and 75.7, 53.0 and 39.8 ps on
irq's hold. It was split by timing the flat block twice more, without the
SDC's derates, and without its driving cells (build/diag/flat_CORNER_*.log):

* Derates. write_timing_model sets the SDC's derates, port delays and loads
  aside while it writes, so every arc it writes is nominal. The read-back's
  top derates the clock-to-output arcs as it derates any cell, but not the
  setup and hold arcs. The inputs' optimism is the derate almost alone: the
  flat block's nominal slack less its derated slack is within 3 ps of it on
  every input group (the derates column below).
* One table for setup and hold. The model has a single clock-to-output table
  an output, the latest arrival, and a hold check at the top reads that too.
  That is all of the outputs' hold optimism (12 to 76 ps). Setup on the
  outputs was within 0.8 ps, apart from the scan outputs (3.3 ps at SS).
* The clock edge at the pin and the driving cell. r22's models were written
  with the driving cells taken out of the SDC, so every pin had an ideal
  edge. The trunk's first buffer then switched early: the insertion arcs
  read 289.9 ps (earliest) at SS where the block, with BUFx4's 22 ps slew at
  core_clk, has 294.3 ps. This is the few ps that is left over on the inputs
  after the derates.
* Output load. The clock-to-output tables add the driver's own load slope to
  the arrival at the pin's wire load, but the far end of a long wire loads
  the driver less than that slope says. At the SDC's 4 fF the late arcs
  changed by -15.2 to +39.9 ps at SS once measured there with the derates.
  The derate alone only adds, so the arcs that came down were pessimistic
  by this effect, and the early tables optimistic by as much.

Fix
---

flow/timing_model.tcl reads the functional SDC as it is, reads the slew that
the driving cell gives each input, takes the driving cells off
(set_drive_cell_cmd with no cell) and sets those slews as input transitions,
so the arcs count from the pins with the block's own first-stage delays. It
then writes the model and measures every port arc again in the same session,
as write_timing_model counts it: an input's delay to a register less the
capture clock's latency plus the library check (the worst over the
registers), and an output's arrival after the clock edge. It does so once
with the derates and once without, at the SDC's load and at no load. The
nominal figures must equal the written ones within 0.05 ps, and did within
0.001 ps on 1,619 setup, 1,616 hold and 2,330 clock-to-output arcs at every
corner. The check arcs then take the derated value, and each clock-to-output
table is shifted to the derated arrival at the SDC's load, the late arrival
in 6_final_CORNER.lib and the early one in a new 6_final_CORNER_early.lib.
pclk's clock-tree arcs are derated too (they were left nominal before). From
the model log at SS::

    nominal arcs measured within 0.001 ps of the written ones
    arcs rewritten: hold_rising 1616 setup_rising 1619 rising_edge 2330 min_clock_tree_path 4 max_clock_tree_path 4
    hold_rising             1616 arcs, changed by 7.9 to 41.5 ps
    setup_rising            1619 arcs, changed by 3.4 to 50.2 ps
    clock_to_output_late    2330 arcs, changed by -15.2 to 39.9 ps
    clock_to_output_early   2330 arcs, changed by -406.7 to -26.9 ps

scripts/handoff_model_check.tcl reads the late view with ``-max`` and the
early one with ``-min``, sets the cell derate of the model instance to 1.0
(its arcs carry the derates already), and fails when the model's worst slack
on any port group, setup or hold, is above the flat block's. The script test
holds it to that on r22's model arcs of one port a group at SS
(tests/cases/handoff_model_*), where it fails on all 20 checks.

Before and after
----------------

Slack of the flat block with its SPEF and the hand-off SDC, and the model's
slack less the block's (ps): r22's model as r22's read-back timed it, the
part of that which the derates explain, and r24's model. A negative figure
is pessimistic.

SS
~~

==================== ====== ========= ======= =========
Port group           Block  r22 model derates r24 model
==================== ====== ========= ======= =========
log input, setup     40.3   51.3      50.1    1.2      
log input, hold      60.4   27.3      27.0    0.4      
log output, setup    250.4  0.0       0.0     -0.2     
log output, hold     100.6  32.0      0.0     1.3      
target input, setup  24.0   40.3      40.5    1.2      
target input, hold   38.5   21.5      22.8    9.1      
target output, setup -29.0  0.1       0.0     -0.2     
target output, hold  15.1   24.7      0.0     1.3      
tick input, setup    208.2  37.9      37.9    1.2      
tick input, hold     183.8  37.4      36.8    0.4      
scan input, setup    228.7  34.1      31.3    -6.7     
scan input, hold     41.6   24.9      27.3    2.1      
scan output, setup   64.7   3.3       0.0     -0.2     
scan output, hold    107.3  20.9      0.0     1.3      
apb input, setup     5648.6 14.6      16.2    1.4      
apb input, hold      79.7   9.8       8.7     -0.2     
apb output, setup    5690.4 0.8       0.0     -0.7     
apb output, hold     103.2  25.3      0.0     1.5      
irq output, setup    5722.9 0.5       0.0     -0.7     
irq output, hold     110.0  75.7      0.0     1.5      
==================== ====== ========= ======= =========

TT
~~

==================== ====== ========= ======= =========
Port group           Block  r22 model derates r24 model
==================== ====== ========= ======= =========
log input, setup     237.3  36.7      36.9    0.8      
log input, hold      37.7   19.9      20.0    0.1      
log output, setup    363.1  -0.5      0.0     -0.2     
log output, hold     64.5   22.0      0.0     0.8      
target input, setup  173.8  30.8      30.8    0.8      
target input, hold   29.1   19.5      17.6    5.4      
target output, setup 105.9  -0.6      0.0     -0.2     
target output, hold  6.0    17.4      0.0     0.8      
tick input, setup    342.6  27.5      27.2    0.8      
tick input, hold     107.1  26.8      26.7    0.1      
scan input, setup    304.3  24.3      24.4    -5.3     
scan input, hold     36.8   19.1      20.8    1.7      
scan output, setup   180.6  1.7       0.0     -0.2     
scan output, hold    79.4   14.0      0.0     0.8      
apb input, setup     5739.2 10.9      11.8    1.0      
apb input, hold      53.8   6.6       6.3     -0.3     
apb output, setup    5777.1 -0.3      0.0     -0.6     
apb output, hold     69.8   16.5      0.0     1.0      
irq output, setup    5801.1 -0.5      0.0     -0.6     
irq output, hold     73.4   53.0      0.0     1.0      
==================== ====== ========= ======= =========

FF
~~

==================== ====== ========= ======= =========
Port group           Block  r22 model derates r24 model
==================== ====== ========= ======= =========
log input, setup     342.8  29.3      29.6    0.6      
log input, hold      21.9   16.6      16.6    0.1      
log output, setup    428.3  -0.6      0.0     -0.2     
log output, hold     43.9   16.1      0.0     0.6      
target input, setup  259.4  25.1      25.3    0.6      
target input, hold   13.4   14.4      16.5    1.4      
target output, setup 179.1  -0.6      0.0     -0.2     
target output, hold  -3.5   13.9      0.0     0.6      
tick input, setup    413.6  21.5      21.4    0.6      
tick input, hold     63.4   21.9      21.6    0.1      
scan input, setup    348.7  19.1      20.4    -3.8     
scan input, hold     29.4   11.9      12.7    1.4      
scan output, setup   250.4  1.0       0.0     -0.2     
scan output, hold    62.3   11.3      0.0     0.6      
apb input, setup     5787.0 9.0       9.4     0.8      
apb input, hold      36.7   4.8       5.0     -0.4     
apb output, setup    5825.6 -0.8      0.0     -0.6     
apb output, hold     49.2   12.2      0.0     0.8      
irq output, setup    5841.8 -0.8      0.0     -0.6     
irq output, hold     50.0   39.8      0.0     0.8      
==================== ====== ========= ======= =========


Result and what is left
-----------------------

The derates and the one-table hold are gone: the 51.3 ps at SS is now
1.2 ps. The model is still optimistic, though, and the read-back fails at
every corner, on 13 of the 20 checks by 0.1 to 2.1 ps and on the target
inputs' hold by 9.1 ps at SS (5.4 at TT, 1.4 at FF). From
reports/handoff_model_slow.log::

    model insertion at SS: 294.3 to 448.6 ps in the Liberty file, 300.6 to 455.5 ps in the top
    trunk report at SS: 299.3 to 455.3 ps (with the SDC's driving cell on core_clk)
    target_input_hold           47.62      38.50      -9.12  OPTIMISTIC

The rest is the driving cell once more. At the top the SDC's BUFx4 drives
the model pin as one lumped capacitance, the whole wire's with the gates',
while in the flat block it drives the RC wire, whose far end it sees only in
part. The top's driver is therefore slower. On core_clk it puts the earliest
register clock 1.3 ps later than the flat block does (300.6 against 299.3
ps), which is the 1.2 to 1.5 ps on every input setup and output hold check
at SS. On tgt2_rdata[81] the top's driver takes 25.5 ps, and that port's
hold reads 9.1 ps optimistic. The fix is to add each pin's difference to its
arcs: the clock pin's to the setup arcs and the early clock-to-output tables,
a data pin's to its hold arcs. It needs the driver's delay into the lumped
pin, which the model session does not time, so r24 does not have it.

``make handoff-check FLOW_THREADS=4`` read back the netlists, the GDS and the
block in both modes at every corner, and ended with exit 2 on the three
model read-backs (reports/handoff_model_slow.log, _typical.log, _fast.log),
whose tables are the r24 columns above. ``make script-tests`` passed all
eight cases, the new one included.

Trial of the lumped-pin correction
----------------------------------

A correction along these lines was tried after r24 and is not in the flow.
An earlier attempt had stopped on STA-0101 ("object 'NULL' not found") on
every port. The net of a top-level port pin is the one outside the block,
which is NULL, and the load pins were looked up on it. The trial took the
port's own net from the pin's terminal instead, and found loads on 814
inputs.

In a session of its own, the trial loaded each input net with its total
capacitance alone (sta::set_net_wire_cap with the pin capacitance
subtracted, since a wire load on a net overrides its SPEF) and timed the
first loads with the SDC's BUFx4 and with the model's input transition. The
lumped capacitance equals the model pin's at every corner, and the driver
delays are those of the read-back's small top:

============== ======= ============= ============ =============
Input          SS cap  SS rise early SS rise late SS fall early
============== ======= ============= ============ =============
core_clk       3.198   6.25          6.91         5.86
pclk           6.132   11.90         13.15        11.10
tgt2_rdata[81] 16.571  29.02         32.08        25.45
============== ======= ============= ============ =============

(fF and ps, build/diag/lumped/drivers_slow.log.) The model session then
measured every port arc a third time with the SDC's driving cells back on
the RC wire, and raised each arc that would be optimistic at the chip to
that arc plus the chip's own driver delays. A read-back of the models that
this gives, written outside make from the same measurements
(build/diag/lumped/preview/model_CORNER.log), was exact on the output
hold groups (0.00 ps) but still failed:

* The input setup groups were now pessimistic, by 6.7 ps at SS (12.5 ps on apb), 4.3 ps at TT and 3.3 ps at FF. The
  output setup groups were unchanged (0.2 to 0.7 ps pessimistic).
* The input hold groups stayed optimistic, by 0.39, 4.98, 0.39 and 2.07 ps
  (log, target, tick and scan) at SS, 0.15 to 3.26 ps at TT and 0.08 to
  1.40 ps at FF.

Both fit a capture latency in the arcs with the driving cells that leaves
out core_clk's own driver, about 5 ps at SS (the flat block's earliest clock
of 299.3 ps less the model's 294.3 ps). A second trial took that latency
from the capture clock path's arrival instead of PathEnd's
target_clk_delay, and gave the same figures to 0.01 ps at every corner
(build/diag/latency/check_CORNER.log), so the cause is not yet found. The
trial's changes are not in the flow, and the models and read-back figures
above are r24's.

Not run: sign-off, the own checks and the trunk report (the database is
r22's). There is no model of the shift mode.
