Static IR drop and the power grid
=================================

r08's sign-off run found a static drop of 3.50% on VDD and 3.13% on VSS,
against the specification's 2.5% on each rail, at the workload's 101.9 mW
(macros with their added 3.0 and 1.2 mW). Its ir check reported:

::

   Net              : VDD
   Total power      : 1.02e-01 W
   Worstcase IR drop: 2.45e-02 V
   Percentage drop  : 3.50 %

   Net              : VSS
   Worstcase IR drop: 2.19e-02 V
   Percentage drop  : 3.13 %

The worst VDD cell is a clock buffer of the fetch tree (clkbuf_4_14_0_clk_fetch
at 117.0, 226.0 um) in the pin channel between port 1's expected-data SRAM
and its side-entry SRAM. The worst VSS point is port 2's side-entry SRAM
(223.6, 21.8 um) at the south edge, about 30 um from the nearest VSS bump.
Every SRAM pin channel of the four groups is a hot spot on VDD.

Where the drop accrues
----------------------

OpenROAD's analyze_power_grid ran on a copy of r08's final database with
the instance powers of that sign-off run's power report, the specification's
macro powers added, the kit's resistances (0.4 ohm a square on M8 and M9, as
sign-off takes them) and the 72 VDD and 66 VSS feed points of the sign-off
configuration as the only sources on M9. It gave 3.50% and 3.13%, exactly
sign-off's figures, so the runs below are calibrated. To read the drop by
layer, the same run was repeated with the resistance of one part of the grid
cut to a thousandth.

==================================== =============== ===============
Parts made ideal                     VDD worst (mV)  VSS worst (mV)
==================================== =============== ===============
none (r08 as built)                  24.5            21.9
M9                                   11.7            not run
V6 to V8, M7 and M8                  11.9            not run
V6 to M9 (the mesh)                  5.4             6.4
M5, V5 and M6                        14.2            not run
M1 to V4 (rails and via stacks)      19.9            not run
M5 to M9                             3.8             5.3
==================================== =============== ===============

Taking the parts away from the top down splits each worst drop without a
remainder. On VDD the mesh gave 19.1 mV (2.73%), M5 and M6 1.6 mV (0.23%) and
the rails with their via stacks 3.8 mV (0.54%). On VSS the same parts gave
15.5 mV (2.21%), 1.2 mV (0.17%) and 5.3 mV (0.75%). The rails part peaks at
large clock buffers at row ends beside the macros (82.5, 150.1 um on VSS),
where the SRAM blocks the rails on one side.

M9 alone and the rest of the mesh each carried about half of the VDD drop.
The VDD bumps sit at y = 25.2 + 50.4 k um and the VDD M8 straps were centred
at 12.68 + 25.2 k um, so every bump lay midway between two M8 straps. Its
current ran about 12 um along a 1.6 um M9 strap (0.25 ohm/um) before the
first via down. Below M8, the M7 straps stood only under the M9 straps, so
M8 reached M6 only at those columns and M6 (1.3 ohm/um) spread the current
up to 12.6 um sideways.

The split and the grid
----------------------

The 2.5% is now shared as 0.8% for the rails and their vias, 0.3% for M5 and
M6 and 1.4% for the mesh (Power grid in samburu-rpe specification). The rails
part is fixed by the cells and the M5 pitch, and its share holds r08's 0.75%.
M5 and M6 keep their size, since they add little and M6 also carries the SRAM
pins out over the macros. The mesh had to come down from 2.7% to 1.4%. The
M9 straps keep their centres and pitch and are widened to the deck's 2 um,
M8 moves to a 12.6 um pitch with a strap of each rail under every bump pad,
and M7 straps stand every 12.6 um.

Two M7 pitches were tried on the same M8 and M9:

========= =================== ============= ============= ==============
Grid      M7 straps           VDD           VSS           M7 tracks
========= =================== ============= ============= ==============
r08       0.544 um, 25.2 um   3.50%         3.13%         5.2%
trial     0.544 um, 6.3 um    1.39%         1.54%         20.2%
new       0.544 um, 12.6 um   1.54%         1.96%         10.0%
========= =================== ============= ============= ==============

The 12.6 um pitch meets each share with half the M7 cost of the 6.3 um one,
and flow/pdn.tcl now builds it. The feed points are unchanged, because the
bump generator run on the new grid gives the committed bump file byte for
byte.

Test on r08's placement
-----------------------

The test database is r08's final database with its supply wiring and supply
pins removed and flow/pdn.tcl run again (signal wires overlap the new straps
here, which does not matter for the drop). The analysis of it reported:

::

   Net              : VDD
   Worstcase IR drop: 1.08e-02 V
   Percentage drop  : 1.54 %

   Net              : VSS
   Worstcase IR drop: 1.37e-02 V
   Percentage drop  : 1.96 %

Sign-off's ir check on the test database (``-D stage`` pointed at it, only
ir run) gave the same figures, with the ir check itself passing:

::

   Worstcase IR drop: 1.08e-02 V
   Percentage drop  : 1.54 %
   Worstcase IR drop: 1.37e-02 V
   Percentage drop  : 1.96 %
   FAIL  ir           2 of 3 items passed, 931 s
           fail pending/*: nothing fails under the pending row samburu_rpe:ir: remove the row

The failing item is the pending row for ir, which stays until a full run
meets the limit. Built the same way with the old grid script, the test
database gives r08's 3.50% and 3.13% again. With M5 to M9 made ideal the two
grids are the same network, so the rails figure of the new grid is r08's. The
parts of the drop and the global route compare as follows.

============================== =================== ===================
Figure                         r08 grid            new grid
============================== =================== ===================
VDD drop (own analysis)        3.50%, 24.5 mV      1.54%, 10.8 mV
VSS drop (own analysis)        3.13%, 21.9 mV      1.96%, 13.7 mV
VDD drop (sign-off ir)         3.50% (r08 run)     1.54%, 10.8 mV
VSS drop (sign-off ir)         3.13% (r08 run)     1.96%, 13.7 mV
Rails and vias, worst rail     0.75%               0.75%
M5 and M6, worst rail          0.23%               0.08%
Mesh, worst rail               2.73%               1.13%
M5 tracks taken by straps      6.3%                6.3%
M6 tracks taken by straps      14.2%               14.2%
M7 tracks taken by straps      5.2%                10.0%
M7 global-route resources      1,620,229           1,542,300
M7 global-route usage          2.47%               2.70%
Global-route overflow          0                   0
============================== =================== ===================

The track share counts the length of each routing track in the L that lies
on a strap or within one wire and one spacing of it. The global route was
run on the test databases with the signal wiring removed, at the flow's
adjustments (0.25 on M2 to M5, 0.0 on M6 and M7). On the r08 grid it gave
the same resources as r08's own global route. The worst VDD cell of the new
grid is a placement buffer at 116.7, 207.6 um in the same channel, and the
worst VSS point is still port 2's side-entry SRAM.

What was not checked
--------------------

The new grid has not been through detailed routing or a full DRC run. Its
supply wiring on M6 to M9 alone, streamed from the test database, was run
through the kit's deck. It found only V6.M7.AUX.2 (28) and V7.M8.AUX.2 (182),
the classes that r08's supply wiring gives in the same run (28 and 147) and
that r08's sign-off drc already counts in thousands. M8 and M9 stand exactly
at the deck's largest width, which that run passed, so the next full run's
drc check is the first one with cells and signal wires. Current density
(the kit gives no limit) and dynamic drop were not analysed. The figures hold
for r08's placement and workload, so a new placement, with the clock buffers
placed differently, needs its own run. The integration notes (Supplies and IR drop) still give the M9 straps
as 1.6 um wide and M8 at the M9 pitch, and say that the block's figure leaves
out M8 and M9, which sign-off does count.
