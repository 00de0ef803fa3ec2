r13: slew after routing and the notch strip
===========================================

r12 (the release run) repeated r11 exactly, so its sign-off misses are r11's.
While it ran, its databases were read for the causes of two of them, the 498
pins over the slew limit and the four router markers at the notch corner, and
tried the fixes in a trial (r13). The trial copied r12's build through the
clock tree and ran timing repair, global and detailed routing and the hold
stage at 6 threads from a branch of commit 2af7901 with the changes in
runs/r13_trial.patch.

Slew
----

At the end of timing repair, on placement estimates, r12 has exactly one net
over the limit (dev script on 4_2_timing_repair.odb, SS, scan_en free):

::

    slew violations 10, cap violations 0
      -371.068 _114883_/B   slew 691.068 driver _114880_   INVx1   fanout 9 hpwl 229.6 um

_114880_ inverts scan_mode. The functional SDC holds scan_mode at 0, and
repair_design leaves a constant net alone, as it did scan_en in r07. In r13
scan_mode is freed for the slew repair like scan_en, and the repair then left
no violation on estimates (RSZ-0034 found 319 where r12 found 318). A second
slew repair after hold repair, also in r13, found nothing, so the hold buffers
are not a cause on estimates. The change is now in flow/timing_repair.tcl; it
has no routed or signed-off figure yet.

On r12's routed and extracted database before the hold stage, 587 pins are
over the limit at SS (the same script with the stage's extraction). 480 of
them are loads of BUFx2 cells from synthesis, each driving about ten loads
over about 76 um (median slew 339 ps, the worst of these 423 ps), 51 are
behind the long-wire buffers of repair_design and 34 are flop outputs. On
estimates every one of those nets met 0.32 ns with the 20% margin, so the
margin does not cover the gap to extraction for a weak driver with a long,
branched net.

repair_design runs on extracted parasitics if no placement estimate is loaded
in the session (EST-0027). A test on r12's route: 611 violations (scan_mode
free as well), 489 found by the repair, 569 buffers in 425 nets and 128
resized cells, then 7 left as the session holds the parasitics, and 22 with
the extraction read again over the changed nets. Setup at SS went from -44.2
to -57.4 ps with the new nets on wire-load estimates. r13's hold stage did the
same on its own route: 561 before, 4 after, 581 buffers and 129 resized cells,
and setup from -64.4 to -79.8 ps with the new nets on placement estimates.

r13's hold stage then ran out of memory in its detailed route (23.9 GB, killed
by the kernel) while r12's two sign-off runs ran beside it, so the slew repair
has no routed figure. It stays out of the committed flow until one exists: on
these figures it trades about 15 ps of setup, which also misses, for the slew.

Notch strip
-----------

The routing obstructions of the notch start 0.1 um inside its faces, so that
the row rails and pins along the faces stay clear of them. That strip is wide
enough for a wire on M2 or M3 (0.018 um wide with 0.018 um spacing), and r12's
first detailed route put 75 signal shapes past the faces (M2 34, M3 37, M4 3,
M5 1, dev script on 5_2_routed.odb), for example::

    _020218_ M3 (138.996 136.188)-(139.014 144.954)
    port_buffer_log_rdata_133__net2847 M2 (146.232 128.016)-(147.402 128.034)

Those shapes lie inside the controller's area, where the abstract shows
nothing. The hold stage's route put wires into the strip at the obstruction's
convex corner, and four of them broke spacing to it::

    violation type: Metal Spacing
        srcs: obstruction: ... net:log_araddr[7]
        bbox = (139.0320, 128.0800) - (139.0960, 128.1470) on Layer M5

The markers are therefore the flow's, not a fault of the sign-off command,
and the pending row no longer calls them one. r13 moved the obstructions to
0.036 um inside the faces before global routing. Its first detailed route
then left one marker, an M2 wire end at (139.019, 140.274) that crossed the
west face by 0.023 um and stood 0.013 um from the obstruction. A single inset
cannot serve every layer, because the M1 and M2 rails reach 0.009 um past the
south face and the M5 straps 0.023 um, while a wire end may cross a face by
up to the inset less the spacing. The next attempt is an inset of each face
on each layer: no more than the layer's spacing on the west face and on M3
and above, and the rail's overhang plus spacing on M1 and M2 along the south
face.

Figures
-------

==================================== =================== ===================
Figure                               r12                 r13 (trial)
==================================== =================== ===================
Slew violations after timing repair  10 (one net)        0
Setup at SS, timing repair           +9.0 ps             +9.6 ps
Setup at SS, global route            -16.2 ps            -2.1 ps
Markers after the first detailed     0                   1 (notch, M2)
route
Setup at SS, routed and extracted    -44.2 ps            -64.4 ps
Slew violations, routed, extracted   587                 561
Slew violations after the hold       not repaired        4 (session view)
stage's repair
Hold stage                           4 markers           killed (memory)
==================================== =================== ===================

Not done: a routed and signed-off figure of either fix. The trial ran at 6
threads against r12's 8, so its placement and routes differ, and its setup
at routing is not a comparison of the fixes.
