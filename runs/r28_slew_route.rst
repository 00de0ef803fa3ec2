r28: two trials of the routed slew stage's route session on r26's database
==========================================================================

r26 stopped in the route session of the slew stage (flow/eco_slew_route.tcl)
on DRT-1231: the router found no access point for
``u_port1.table_issued\[12\]$_SDFFE_PP0P_/SE`` and
``u_port2.rec_commit_ptr\[3\]$_SDFFE_PP0P_/SE``, on nets net2536 and
net2636, which the slew repair did not change; the split net (net13031) lies
at (3 to 5, 18) um, the two pins at (50.7, 135.0) and (154.4, 92.9) um
(runs/r26_rtl_repairs.rst). 'signoff help closing' (signoff 1.6d; asap7 at
20,000 cells and more) reports the same stop on nets that an ECO did not
touch, mended by taking those nets' wires off too and routing again.

Both trials read r26's 5_4_slew_eco.odb and 5_4_slew_eco_guides.txt (the slew
repair and its guides, from the make of 680024e) and ran the route session of
f3b3612 with one edit each, by hand, at 7 threads side by side. They are
trials, not part of a make.

What was read first
-------------------

In 5_4_slew_eco.odb, u_port1.table_issued[12] is an SDFHx1_ASAP7_75t_L (R0)
at (50.652, 135.000) um, placed, with its SE pin on net2536 (75 pins, wired).
In its row a flop abuts it on the right, and a gap of 0.432 um, where the
fillers stand, lies to its left; a leaf buffer of port 1's tree (clock_leaf_port1_40) sits two rows
below. Nothing there was found to explain the stop. The router's pin access
reported no pin without an access point in either trial
(``#stdCellPinNoAp = 0``), so the stop comes in the routing rounds, not in
pin access.

Trial a: the two pins' nets routed again
----------------------------------------

net2536 and net2636 lost their wires and were routed on their own guides with
the changed nets (6 nets to route). The first round passed where r26 had
stopped::

    Completing 100% with 60 violations.
    elapsed time = 00:06:49, memory = 19748.32 (MB).
    [INFO DRT-0199]   Number of violations = 128.

The trial was stopped in the second round, once the round in which r26 had
stopped was past, to free the cores for r29; it wrote no database.

Trial b: the fillers taken off before the route
-----------------------------------------------

The hold route ran without fillers, and the slew route runs with them, so
trial b took them off before the route (and would have placed them again
after it). It stopped in the first round on one of the two pins::

    Completing 80% with 41 violations.
    [ERROR DRT-1231] Pin u_port2.rec_commit_ptr\[3\]$_SDFFE_PP0P_/SE does not have access point

Trial c: the hold route's markers, in r29's first make
-------------------------------------------------------

The make of 490f05b in r26's build (r29's first try, runs/r29_signoff.rst)
routed the slew stage with the two pins' nets and the nets of the hold
route's two markers unwired. It ended after 32 rounds at one marker, the
hold route's own short of _069344_ to VDD on M3 at (98.727, 124.993) um;
the spacing violation of _069334_ was gone. _069344_ runs on M3 at x =
98.721 um across the VDD rail at y = 125.01 um, beside the rail's via stack
to the M5 strap (its M3 pad at x = 98.727 to 98.817 um), and the M3 tracks
west of it at 98.577, 98.613, 98.649 and 98.685 um are held there by kept
wires of net12993, _066809_, _069197_ and _069244_ (read from r26's
5_3_hold.odb).

Trial c ran the route session again by hand at 10 threads with every
signal net that has a pin on a cell within 1 um of a marker unwired too
(108 nets, 116 to route). The first round ended at 2,966 markers, and the
count fell only slowly (950, 681, 480, 396, 384, 306, 262, 219, 130, 105
after eleven rounds, about two minutes a round), so it was stopped.

Outcome
-------

The cause of DRT-1231 inside the router is not found. The route session now takes the
wires off the nets of pins that an earlier attempt named under DRT-1231, and
scripts/route_attempts.sh runs it up to three times (490f05b); a pin named a
second time ends the attempts with a failure. The same session takes the
wires off the signal nets of the hold route's last markers, which r27 showed
failing routing and lvs, and from 0f74e1e also off every signal net with a
wire within 0.2 um of a marker on its layer or the next (32 nets on r26's
database, from a session that ran only the selection). tests/check_scripts.sh runs route_attempts.sh on a
stand-in session that passes once its pins are listed, and on one that names
a pin again, which must fail.
