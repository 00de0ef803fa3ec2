samburu-rpe integration notes
=============================

samburu-rpe is a hard block (top module ``samburu_rpe``) in ASAP7 that sits
beside the DDR5 controller of its channel on the interconnect and debug die.
Its outline is an L that wraps the controller. The block reads the capture
log from the controller over a 256-bit AXI4 read port on the faces of the
notch, and replays it into four 128-bit AXI4 manager ports on its west edge,
which face the prototyping interconnect. Software reaches it over APB on the
south edge. The ports, registers and log format are given in samburu-rpe
interface, and the floorplan and budgets in samburu-rpe specification.

The block is not signed off. Release 1.0 is the release run r12, one
``make signoff`` of commit 2af7901 from a clean checkout. Its sign-off run
ended SIGNOFF OPEN, with setup, hold, slew, one clock pin's slew and four
router markers at the notch corner open, and ``signoff run --release`` on the
same build ended SIGNOFF FAIL on those four groups. The project's own clock
report misses insertion and skew. r12 used r11's flow and repeated r11's
figures exactly. Every measured figure below names its run.

Places and sizes that name no run follow from the committed floorplan, macro,
pin and grid scripts, and hold for r11 and r12 alike. Coordinates are in
micrometres, with the block unrotated and the origin at the south-west corner
of the die.

Placement beside the controller
-------------------------------

The die is the bounding box of the L, 278 x 320 um. The controller fills the
notch at the north-east corner, from (138.996, 127.980) to the corner of the
box at (278, 320). The notch is therefore 139.004 x 192.020 um, a little more
than the planned 139 x 192 um, because its faces sit on the site and row
grids.

A placement blockage covers the notch, so it holds no cell of the block. The
routing obstructions on every layer start 0.1 um inside its faces, which
keeps the row rails along the notch and the pins against it whole. Wires and
supply shapes of the block can therefore reach up to 0.1 um past the faces,
and they do: r12's route has signal wires on M2 to M5 in that strip, and four
of them at the inner corner (139.1, 128.1) break spacing to the obstruction,
on the nets of log_araddr[7] and of a log_rdata port buffer (run record r13). The controller must keep its own shapes out
of that 0.1 um strip along both faces and hold the spacing of each layer
beyond it.

The abstract obstructs every layer from M1 to M9 over the L, so the chip
routes nothing over the block, and it leaves the notch open. Its obstructions
end exactly on the faces and do not show the 0.1 um strip. r12 built the
abstract and read it back with no obstruction or pin in the notch.

Pins
----

Every signal pin is a shape 0.024 um wide and 0.192 um deep, lying inside the
L with one side on the edge or face. The target ports run north to south in
port order, and the log port fans out from the inner corner along both faces
of the notch.

================== ============ ====== ================================= ==================
Face               Line         Layer  Pins                              Span of centres
================== ============ ====== ================================= ==================
West edge          x = 0        M4     target ports and tick_en, 1,673   y 9.996 to 310.044
Notch, west face   x = 138.996  M4     core_clk and 151 log pins         y 128.988 to
                                                                         144.396
Notch, south face  y = 127.980  M5     core_rst_n and 152 log pins       x 139.980 to
                                                                         159.468
South edge         y = 0        M5     pclk, pclk_rst_n, APB, irq and    x 230.652 to
                                       the scan ports, 104               275.148
================== ============ ====== ================================= ==================

On the west edge the pins of a target port are 0.144 um apart, in name order
from the north (``tgtN_araddr[0]``) to the south (``tgtN_wvalid``).

============== ======= ====================
Pins           Count   Span of centres (y)
============== ======= ====================
``tgt0_``      418     249.996 to 310.044
``tgt1_``      418     169.980 to 230.028
tick_en        1       159.996
``tgt2_``      418     89.964 to 150.012
``tgt3_``      418     9.996 to 70.044
============== ======= ====================

The pins on the notch faces are listed below by the centres of their shapes.
Within a group the pins are 0.096 um apart (two tracks), in index order.

=========================== ============ ====== ==================== ====================
Pins                        Face         Layer  First                Last
=========================== ============ ====== ==================== ====================
core_clk                    west         M4     (138.900, 128.988)
log_araddr[0] to [31]       west         M4     (138.900, 129.996)   (138.900, 132.972)
log_arlen[0] to [7]         west         M4     (138.900, 133.068)   (138.900, 133.740)
log_arready                 west         M4     (138.900, 133.836)
log_arvalid                 west         M4     (138.900, 133.932)
log_rdata[0] to [108]       west         M4     (138.900, 134.028)   (138.900, 144.396)
core_rst_n                  south        M5     (139.980, 127.884)
log_rdata[109] to [255]     south        M5     (140.988, 127.884)   (158.988, 127.884)
log_rlast                   south        M5     (159.084, 127.884)
log_rready                  south        M5     (159.180, 127.884)
log_rresp[0] and [1]        south        M5     (159.276, 127.884)   (159.372, 127.884)
log_rvalid                  south        M5     (159.468, 127.884)
=========================== ============ ====== ==================== ====================

On the south face the pins step over the M5 supply strap pairs, which leaves
gaps of about 1.1 um after log_rdata[113], [159], [205] and [251]. The
controller's log-read pins should face these two spans, which reach about
16 um up the west face and 20 um along the south face from the inner corner,
where core_clk enters. The abstract gives the exact shape of each pin.

The south-edge pins are 0.432 um apart. From west to east they are pclk,
pclk_rst_n, the ``apb_`` pins in name order, irq, scan_en, scan_mode,
scan_in[0] to [8] and scan_out[0] to [8]. They start 2 um east of the last
SRAM on the south edge, port 2's side queue, which ends at x = 227.816. Up to
r08 the divergence log stood east of that queue, and the same pins spanned
x 248.892 to 273.612 at 0.24 um.

Clocks
------

========= ========= =========================== ========= ====================
Clock     Port      Source                      Frequency Relation
========= ========= =========================== ========= ====================
core_clk  core_clk  DFI clock of the DDR5-6400  800 MHz   synchronous to the
                    controller at 1:4                     log port and the
                                                          target ports
pclk      pclk      configuration fabric        100 MHz   asynchronous to
                                                          core_clk
scan_clk  core_clk  tester, shift mode only     100 MHz
========= ========= =========================== ========= ====================

core_clk enters at the inner corner of the notch. A trunk of buffers carries
it along both legs of the L to six regional clock gates and a free-running
branch, and a leaf tree below each of them reaches the flops and SRAMs. The
interconnect must run its side of the four target ports on core_clk as well.
The crossings between core_clk and pclk are all inside the block.

The port budgets count from the mean clock arrival at the registers of the
block, measured from the core_clk pin. More exactly, the SDC takes the
register nearest that mean and counts from its late arrival on setup paths
and from its early arrival on hold paths. The hand-off SDC of each mode and
corner states the mean and those two arrivals in its header. The controller
and the interconnect should clock their port flops at the mean. A neighbour
whose flops are clocked earlier than the mean gains the difference on its
paths into the block and loses it on its paths out. For example, if the
controller clocks its log-port flops 50 ps before the mean, it may take
550 ps to drive log_rdata but must capture log_araddr within 450 ps.

A chip-level timing run that reads the Liberty model sees the insertion in
the clock-tree arcs of core_clk. write_timing_model leaves the derates out of
those arcs, so the model sets them to the block's derated latency, the
earliest early arrival and the latest late arrival at a flop or SRAM clock
pin. The arcs and the mean arrivals at each corner are in Figures.

The specification's insertion target is at most 350 ps, with at most 80 ps of
skew. r12 missed both (443.5 ps and 96.3 ps), so the neighbours should balance
to the mean of the release run rather than to 350 ps.

Timing model
------------

Each corner has a late view (6_final_slow.lib) and an early view
(6_final_slow_early.lib) of the same cell, and a chip run must read both,
the late one for setup and the early one for hold::

    read_liberty -max 6_final_slow.lib
    read_liberty -min 6_final_slow_early.lib

The setup and hold arcs of the inputs, the clock-to-output arcs and the
clock-tree arcs all carry the block's own OCV derates (5% on cells and nets,
10% on the SRAMs), so the chip must not derate the instance again::

    set_timing_derate -early 1.0 -cell_delay [get_cells -filter "ref_name == samburu_rpe" *]
    set_timing_derate -late 1.0 -cell_delay [get_cells -filter "ref_name == samburu_rpe" *]

A chip that derates the instance anyway reads the block about 5% more
pessimistic, never less. The arcs count from the block's pins with the slew
that the SDC's driving cell (BUFx4) gives them, and the clock-to-output
tables are exact at the SDC's 4 fF load. The late view holds each output's
latest arrival and the early view its earliest, because one table cannot
serve both. An input arc is the worst over the registers behind the pin, so
a port whose own path is shorter reads pessimistic by the difference.

The model read-back sets the model under a small top beside the flat block
with its SPEF, both with the hand-off SDC, and fails if the model's worst
slack on any port group is above the block's. r24 measured the models of r22's
database that way.

The table gives the model's worst slack less the block's, in ps, so a
positive figure is optimistic. The model is not yet free of optimism. What is
left comes from the SDC's BUFx4 driving each model pin as one lumped
capacitance at the top, which makes it slower than the same cell driving the
block's RC wire. On core_clk that is 1.3 ps at SS, and on the longest target
port wire it is 9.1 ps of hold. A neighbour must allow for these figures
until the model counts that difference, or time the boundary flat with the
netlist and SPEF. The inputs' setup arcs and the outputs' early tables are
the worst over a group, so a single port can read more pessimistic than its
group's figure here.

==================== ==== ==== ====
Port group, check    SS   TT   FF  
==================== ==== ==== ====
log input, setup     +1.2 +0.8 +0.6
log input, hold      +0.4 +0.1 +0.1
log output, setup    -0.2 -0.2 -0.2
log output, hold     +1.3 +0.8 +0.6
target input, setup  +1.2 +0.8 +0.6
target input, hold   +9.1 +5.4 +1.4
target output, setup -0.2 -0.2 -0.2
target output, hold  +1.3 +0.8 +0.6
tick input, setup    +1.2 +0.8 +0.6
tick input, hold     +0.4 +0.1 +0.1
scan input, setup    -6.7 -5.3 -3.8
scan input, hold     +2.1 +1.7 +1.4
scan output, setup   -0.2 -0.2 -0.2
scan output, hold    +1.3 +0.8 +0.6
apb input, setup     +1.4 +1.0 +0.8
apb input, hold      -0.2 -0.3 -0.4
apb output, setup    -0.7 -0.6 -0.6
apb output, hold     +1.5 +1.0 +0.8
irq output, setup    -0.7 -0.6 -0.6
irq output, hold     +1.5 +1.0 +0.8
==================== ==== ==== ====

Port budgets
------------

Each budget is the share of its clock period that the path outside the block
may use, for inputs and outputs alike. It is the input and output delay of
the SDC, counted from the reference register's arrival as described under
Clocks. The rest of the period, less 35 ps of setup uncertainty, is left
inside.

.. list-table::
   :header-rows: 1
   :widths: 40 15 13 16 16

   * - Ports
     - Clock
     - Period
     - Outside the block
     - Inside the block
   * - ``log_``
     - core_clk
     - 1,250 ps
     - 500 ps
     - 715 ps
   * - ``tgt0_`` to ``tgt3_``, tick_en
     - core_clk
     - 1,250 ps
     - 625 ps
     - 590 ps
   * - scan_in and scan_out 0 to 7 (func)
     - core_clk
     - 1,250 ps
     - 625 ps
     - 590 ps
   * - ``apb_``, irq, scan_in[8], scan_out[8] (both modes)
     - pclk
     - 10 ns
     - 4.0 ns
     - 5,965 ps
   * - ``log_``, ``tgt0_`` to ``tgt3_``, tick_en, scan_in and scan_out 0 to 7
       (shift)
     - scan_clk
     - 10 ns
     - 4.0 ns
     - 5,965 ps

The minimum input and output delays are 0, so the block must meet hold with
inputs that change right at the reference register's early arrival and must
hold its outputs until then. Each neighbour meets hold on its side of the
pins. The SDC drives every input from a BUFx4_ASAP7_75t_R and loads every output with
4 fF, for neighbouring logic a few tens of microns beyond the edge.

r12's worst hold path at FF (-10.5 ps) lies inside the block, from port 0's
write-data queue tail into fetch. The hold slack from the port inputs at FF
is 4.3 ps from the target-port inputs and -10.3 ps from the log-port
inputs, and the target-port outputs hold by -2.1 ps (r12, read-back of the
block at FF). Where it is negative, the
neighbour's outputs must not change earlier than that shortfall after the
early arrival at FF.

core_rst_n and pclk_rst_n have no budget. Every path from a reset pin is held
within one core_clk period (1,250 ps, clock latency ignored), which keeps the
skew between the first synchronizer stages small, and has no hold check.
scan_en and scan_mode are constant in each mode and are not timed.

Resets
------

Both resets are asserted asynchronously and released inside the block on the
clock they reset, through two flops for the port gating and two more for the
logic. The chip does not need to synchronize them. Each must be held low over
at least four rising edges of its clock, with the clock running.

=========== ========= ==================================================
Reset       Clock     Resets
=========== ========= ==================================================
core_rst_n  core_clk  The whole engine, its queues and the register file,
                      and also the AXI peers on the log port (the
                      controller's log-read slave) and on the four target
                      ports (the interconnect)
pclk_rst_n  pclk      The APB side of the bridge alone
=========== ========= ==================================================

core_rst_n must reset the AXI peers too, because AXI4 has no abort. The block
drops every valid and ready output of the log and target ports at the first
instant of reset and forgets its transactions. A peer that was not reset
would wait for beats of a cut burst that never come, and its stale responses
would later match reused IDs. After the release the engine is idle with every
register at 0, and it can raise a valid from the fifth core_clk edge after
core_rst_n rises.

A core reset alone leaves the APB side running. The APB side sees the core in
reset from the third pclk edge after core_rst_n falls until the fourth or
fifth after it rises. An access that finds the core in reset waits up to
nine pclk cycles with PREADY low. It is served normally if the reset ends in
that time, so an access in the first pclk cycle after core_rst_n rises
succeeds. Otherwise it ends with PSLVERR, reads 0 and has no effect. irq falls
once the cleared interrupt has crossed into pclk.

A pclk reset alone leaves the engine replaying and the registers as they
were. PREADY, PSLVERR and irq are low from the first instant of reset. An
access cut by the reset takes effect once if its request had already reached
the core, and otherwise not at all. An APB master that is reset by the same
signal and drops PSEL at once causes no effect. An access that a master
holds through the reset completes once after the release, with the result of
its one service. The first access after the release is served normally.

The two resets can be asserted and released in any order. In shift mode
scan_mode holds both internal resets inactive, and the reset pins have no
effect.

Modes and scan
--------------

The block has two modes, and the SDC of each holds scan_en and scan_mode
constant.

====== ========= =========== ==============================================
Mode   scan_en   scan_mode   Clocks
====== ========= =========== ==============================================
func   0         0           core_clk at 800 MHz, pclk at 100 MHz
shift  1         1           scan_clk at 100 MHz on the core_clk port, pclk
                             at 100 MHz
====== ========= =========== ==============================================

To enter shift, stop core_clk and pclk, raise scan_mode and scan_en, and
switch the core_clk port to the tester's scan_clk. scan_mode holds the
internal resets inactive, so shifting never resets the block. scan_en selects
the scan input of every scan flop and opens all six regional clock gates.
Then run scan_clk and pclk. No transition of scan_en or scan_mode is timed in
either mode, so they must change only while both clocks are stopped. A
capture cycle is not timed either, and shift is the only test mode that the
constraints cover.

========= ========== ==========================================================
Chain     Clock      Contents
========= ========== ==========================================================
0 to 7    scan_clk   core_clk flops, filled region by region (port 0 to port
                     3, scoreboard, fetch, free-running), 2,488 or 2,489 each
                     (r12)
8         pclk       APB side of the bridge, 82 flops (r12)
========= ========== ==========================================================

r12's shift simulation passed through all nine chains. The chains are made of SDFHx1 flops,
which have only a QN output, so each stage inverts and a chain of odd length
returns its input inverted. The flops of the synchronizers stay off the
chains. At 100 MHz a load of the longest chain takes about 25 us. The shift
simulation drives scan_in and samples scan_out on the falling edge of the
shift clock.

Supplies and IR drop
--------------------

The supplies are VDD and VSS, at 0.70 V typical and 0.63 V at the slow
corner. Rails on M1 and M2 follow the rows over the L, straps on M5 and M6
cover it, and a mesh of M7, M8 and M9 straps brings the current down from the
M9 straps, which are the supply pins of the block.

===== ============ ========== =========== =====================================
Layer Direction    Width (um) Pitch (um)  Position
===== ============ ========== =========== =====================================
M1    horizontal   0.018      0.54        on the cell rails
M2    horizontal   0.018      0.54        on the cell rails
M5    vertical     0.12       5.4         a VDD and VSS pair 0.072 um apart
M6    horizontal   0.288      5.4         a VDD and VSS pair 0.096 um apart
M7    vertical     0.544      12.6        VDD and VSS 6.3 um apart
M8    horizontal   2.0        12.6        VDD 2.8 um above and VSS 2.8 um
                                          below each multiple of 12.6 um
M9    vertical     2.0        25.2        VSS at x = 7.08 + 25.2 k and VDD
                                          at x = 12.68 + 25.2 k, k = 0 to 10
===== ============ ========== =========== =====================================

Each rail has 11 M9 straps, and a VSS strap stands 5.6 um west of each VDD
strap (3.6 um between their edges). The straps west of x = 137 run the height
of the L, and those from x = 137 east stop short of the notch's south face
(r12 abstract: the western straps span y = 1.071 to 318.879 um, the eastern
ones y = 1.071 to 127.080 um). The notch holds no strap.

The IR-drop run feeds the straps at the points where the die's bumps are
expected to land (signoff/samburu_rpe.bumps.toml). The bumps of each rail sit
on a 50.4 um grid over every second M9 strap of that rail, VDD at
y = 25.2 + 50.4 k and VSS at y = 50.4 k, and each 16 um pad feeds its strap at
its centre and 7.2 um either side. A pad that would not lie wholly on a strap
is left out, which gives 24 VDD bumps (72 points) and 22 VSS bumps (66
points). An M8 strap of the same rail passes under every pad. The chip's grid
must reach the straps at least at those places, or the figure of this level
no longer holds.

Static drops add across the hierarchy, so the chip's budget is shared between
the levels. The block's limit of 2.5% of the supply on each rail (17.5 mV at
0.70 V, 15.75 mV at 0.63 V) is this level's share, from the feed points on its
M9 straps down to the cell rails. Sign-off takes the kit's resistance on M8
and M9, so the block's figure includes its own M8 and M9 straps. The chip must
hold the package, the bumps and its own grid down to those points within its
total limit less this share, on each rail. r12's drop was 1.59% on VDD and
1.70% on VSS, within 2.5%, so the chip can budget this level at 2.5%. The drop was judged at the
typical corner with the workload's activity (Figures). Only the static drop
was analysed.

Figures
-------

Figures are at SS with extracted parasitics unless the row says otherwise.
Trunk delays, insertion and skew are late arrivals with the 5% late derate
of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 42 16 12

   * - Figure
     - Value
     - Target
     - Run
   * - Trunk delay, core_clk pin to each gate
     - 130.7 to 147.7 ps over the six gates, 135.5 ps to the free-running
       branch
     - at most 160 ps
     - r12
   * - Spread of the trunk delays
     - 17.1 ps
     - at most 25 ps
     - r12
   * - Insertion, latest flop or SRAM clock pin
     - 443.5 ps
     - at most 350 ps
     - r12
   * - Skew over flop and SRAM clock pins
     - 96.3 ps (86.3 ps within port 1's tree)
     - at most 80 ps
     - r12
   * - core_clk flops behind a regional gate
     - 98.96%
     - at least 90%
     - r12
   * - core_clk mean, early and late arrival of the reference register, SS
     - mean 352.3 ps, reference register early 324.6 ps, late 380.0 ps
     -
     - r12
   * - The same at TT
     - mean 269.9 ps, early 249.6 ps, late 290.3 ps
     -
     - r12
   * - The same at FF
     - mean 226.6 ps, early 210.4 ps, late 242.9 ps
     -
     - r12
   * - pclk mean arrival at its registers, SS and FF
     - SS mean 64.1 ps (58.4 to 69.7 ps), FF mean 40.5 ps (37.3 to 43.8 ps)
     -
     - r12
   * - scan_clk mean arrival, shift mode, SS
     - mean 368.5 ps, early 341.9 ps, late 395.0 ps
     -
     - r12
   * - Port-register arrival from the mean
     - 55.8 ps at SS, 45.4 ps at TT, 44.9 ps at FF, no port register over
     - at most 62.5 ps
     - r12
   * - Liberty clock-tree arcs of core_clk, SS, TT and FF
     - SS 288.5 to 431.3 ps rising, 297.3 to 453.5 ps falling; TT 219.4 to
       339.0 and 226.3 to 358.6 ps; FF 181.7 to 290.7 and 187.2 to 308.1 ps
     -
     - r12
   * - Setup slack, func, SS
     - -33.6 ps (23 endpoints), worst from u_port0.table_tail to rec_loaded
     - not negative
     - r12
   * - Hold slack, FF
     - -10.5 ps (33 endpoints), worst from port 0's wq_tail into fetch's
       tail_seen
     - not negative
     - r12
   * - Power, typical corner, workload activity
     - 102.6 mW, 146.5 mA a rail at 0.70 V
     -
     - r12
   * - Static drop, VDD and VSS
     - 1.59% (11.1 mV) on VDD, 1.70% (11.9 mV) on VSS
     - at most 2.5%
     - r12
   * - Scan chains 0 to 7, chain 8
     - 2,488 or 2,489 flops each, 82 flops
     -
     - r12

Estimates and gaps
------------------

These figures rest on models that are not final, and count as estimates.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Reason
   * - Every timing path through an SRAM, and the Liberty model's arcs
       through them
     - The SRAM macros have typical views only, so sign-off derates them by
       10% (5% for the cells) at every corner.
   * - Power and static drop
     - The SRAM power is the stated 3.0 mW per 256x128 macro and 1.2 mW per
       smaller macro on top of their Liberty power, and the activity comes
       from a run without cell delays, which leaves out glitch power.
   * - SPEF at each corner
     - The kit has one set of extraction rules, so the three SPEF files are
       one extraction and the corners differ only by their libraries.
   * - LVS
     - Sign-off's lvs extracts no devices on ASAP7. It holds each cell's
       layout to the library's and traces the GDS's metal and vias to every
       pin, with the SRAMs as black boxes whose pins are compared.

Not measured: dynamic IR drop, current density in the grid, and the trunk
report at TT. The Liberty models are of the func mode only. In the shift
SDC, scan_clk's arrivals cover only the registers outside the regional
gates, because OpenSTA passes no clock edge through a gate whose SE is high
(seen on r08's views). Sign-off times the gated registers its own way.

Hand-off views
--------------

The Makefile builds these from a clean checkout after the route
(``make handoff``), and ``make handoff-check`` reads each one back in a fresh
session. r12 built and read back every view.

=================== ============================ ==================================
View                File                         Contents
=================== ============================ ==================================
GDS                 6_final.gds                  Layout of the block, with the SRAM
                                                 macros as instances
LEF                 6_final_abstract.lef         Abstract with the bounding-box
                                                 size, the pins, the M9 supply
                                                 pins and obstructions over the L
                                                 only
Liberty             6_final_slow.lib,            Timing model of the func mode at
                    _typical.lib, _fast.lib,     SS, TT and FF, a late and an
                    6_final_slow_early.lib,      early view at each, with the
                    _typical_early.lib,          block's derates in every arc
                    _fast_early.lib
Verilog netlist     6_final_pg.v,                Final netlist with the scan chains
                    6_final_logic_pg.v           and VDD and VSS, with and without
                                                 the fillers and taps
SPEF                6_final_slow.spef,           Parasitics extracted from the
                    _typical.spef, _fast.spef    routed block
SDC                 6_final_func_slow.sdc and    Stand-alone constraints, a mode
                    the other five               and a corner each, with the clock
                                                 arrivals written in as numbers
=================== ============================ ==================================

The hand-off SDC sources nothing from the sign-off command. It counts each
budget from the clock edge plus the reference register's arrival, and adds
``set_propagated_clock``, so a chip run reads it with the netlist and SPEF
alone.
