Clock trunk and leaf trees, second to sixth passes
==================================================

Five more passes of the clock stages (make clock-trunk clock-tree
clock-report) on the stitched r03 placement, each changing what the one
before it showed to cost the most. Figures are from scripts/clock_report.tcl
at SS with placement parasitics and the M5 wire estimate for clock nets. The
routed and extracted figures are in the run that routes the fifth pass.

===== ================================================ ============= ======== ========== =======
Pass  Change                                           Trunk (ps)    Spread   Insertion  Skew
===== ================================================ ============= ======== ========== =======
r04   first pass: LVT, gates at the median of their    161.2-165.0   3.8      660.5      290.0
      flops, SRAMs on the nearest leaf buffer
r05a  SLVT clock cells, ICGx3 gates, -balance_levels   141.9-149.1   7.2      545.1      227.3
r05b  as r05a, clusters of 30 within 40 um             141.9-149.1   7.2      573.0      261.8
r05c  gates at the middle of their flops' bounding     69.8-86.8     17.0     440.7      224.3
      box; each SRAM a buffer beside its pin
r05d  SRAM buffers fed by estimated arrival; regions   69.8-86.8     17.0     555.4      239.5
      padded to the latest region's median
r05e  as r05d, SRAM feeds within 80 um, the padding    69.8-86.8     17.0     461.6      177.6
      target held at the first latest median
r06   as r05e, gates back at the median of their       141.2-148.9   7.7      572.6      185.9
      flops (the tree that is routed)
===== ================================================ ============= ======== ========== =======

Targets: trunk at most 160 ps with a spread of at most 25 ps, insertion at
most 350 ps and skew at most 80 ps. The gated share is 98.96% in every pass.

Cause and fix
-------------

The SLVT clock cells took about 20 ps off the trunk and 100 ps off the leaf
trees, which met the trunk target. A trace of the latest pins of r05a then
showed two causes. Port 0's gate stood at the median of its flops at (42, 254)
um, and the tree builder puts its first buffer at the middle of the sinks'
bounding box, at (125, 183) um. The gate driver spent 66 ps on that wire. And
every region's latest pin was an SRAM clock pin, 100 ps after the flops of the
leaf buffer it hung on, because of the wire from the leaf to the macro's edge:

::

    clkbuf_leaf_228_u_clock_control.u_cg_port0.gated_clk/Y  out 441.9 ps  slew 50.0  fanout 17
    u_port0.u_eq.g_wide.u_sram.u_macro/clk                               545.1 ps

With the gates moved to the middle of their boxes (r05c) the port 2, port 3,
scoreboard and free-running regions met 350 ps at their latest pin, but the
medians of the regions lay 239 to 329 ps apart, and stepping a gate driver
down the drive ladder moved its region by only 3 to 6 ps. In r05d each
region got BUFx2 stages instead, but the target moved with every overshoot
and pushed every region up by 40 ps, while an SRAM buffer fed from a tree net
229 um away came 40 ps later than the linear wire estimate. r05e holds the
padding target and limits the SRAM feeds to 80 um. Its region medians lie
between 325 and 334 ps.

Gates back in their regions
---------------------------

Moving the gates to the middle of their boxes put all six within about 40 um
of the inner corner, so the trunk no longer ran along the legs and its
figures passed while the long runs moved into the leaf trees. A review of the
changed clock section (C1 in the design review) showed that this empties the
trunk targets of their meaning, so r06 keeps every other change of r05e and
puts the gates back at the median of their flops. The leaf trees come out the
same as in r05e, since the tree builder starts each one at the middle of its
sinks wherever the gate stands, and every region arrives about 110 ps later:
the trunk's 60 ps more, and the unbuffered wire from each gate driver to the
first buffer of its tree. r06 is the tree that the first full pass routes.

==========  =====  ======  ========  ========  ======
Region      Flops  SRAMs   Earliest  Latest    Spread
==========  =====  ======  ========  ========  ======
port0       4202   4       406.9     517.8     110.9
port1       4202   4       427.6     526.8     99.2
port2       4467   4       431.9     502.8     71.0
port3       4202   4       423.5     500.1     76.6
fetch       1818   0       423.1     572.6     149.6
scoreboard  818    1       440.0     521.1     81.1
free        208    0       386.7     454.4     67.7
==========  =====  ======  ========  ========  ======

(r06, SS, placement parasitics, ps; runs/r06_clock_report.txt has the whole
report.)

What is left
------------

The medians are balanced, but each region still spreads by 71 to 150 ps
between its earliest and latest flop, and the latest pins (fetch 461.6 ps,
port 1 410.5 ps, port 0 401.7 ps) are flops that the placer put far from the
rest of their region, such as the log-fetch write addresses beside port 0's
queues, which the H-tree reaches through long unbuffered branches. Insertion
and skew stay missed. The tree builder's clustering options (r05b) made it
worse. Not tried: fences that keep each region's flops together, which would
change the placement, and useful skew.

Not checked in these passes: the routed and extracted figures, hold, and the
trunk's M6 and M7 layers, which the routing stage sets.
