r30: make signoff of e7b86bb in r26's build, from the slew stage
================================================================

r29 failed sign-off's routing on 4 M6 spacing violations beside the kept
wires of a trunk net (runs/r29_signoff.rst). e7b86bb chooses the nets with a
non-default rule after every other net to route. r30 is ``make signoff
THREADS=12 FLOW_THREADS=12 CLOCK_THREADS=8 SCAN_THREADS=3
SIGNOFF_RECORD=--record`` of e7b86bb in the same build. As in r29, make kept
r26's stages through 5_3_hold and redid the slew stage and everything after
it.

Slew stage
----------

Repair 155 s, guides 81 s, route 2,288 s:

- Attempt 1 (42 nets) stopped on DRT-1231 at the same two SE pins.
- Attempt 2 routed 44 nets: the 4 changed ones, the two nets of the hold
  route's markers, 30 nets with a wire within 0.2 um of a marker, the two
  pins' nets and six trunk nets with a non-default rule
  (clock_trunk_root_net, clock_trunk_scoreboard_1_net to _5_net). The
  markers after each round::

      1136 327 243 92 48 27 22 16 16 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1

  The route ended with one marker, a spacing violation of _069345_ to VDD
  on M3 at (98.817, 124.993) um, on the east side of the same VDD via stack
  whose west side had held the hold route's short (r29's route ended at 0
  only in its last round).

Flavour stage (200 s): 0 slew violations; trunk at SS fetch 129.2,
scoreboard 134.8, port0 143.0, port1 142.8, port2 131.8, port3 136.7 ps,
spread 13.7 ps, no balance swap; one hold swap; setup +3.0 ps at SS, hold
+6.4 ps at FF.

Sign-off run
------------

``signoff run signoff/samburu_rpe.toml -j 12 --record --out build/signoff``::

    FAIL  routing      4 of 5 items passed, 4624 s
            fail rules/Metal_Spacing/M3: 1 in build/signoff/routing/violations.txt: VDD and _069345_ at 98.819 125.010 um
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=17855 wire_length_um=1.098e+06 power_mw=99.519 period_ns=1.25 setup_slack_ns=0.003033 hold_slack_ns=0.006399 ...
    SIGNOFF FAIL samburu_rpe (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

The four M6 spacing violations of r29 are gone: the trunk nets routed with
their neighbours hold their spacing. Routing fails only on the router's own
last marker, the M3 spacing violation of _069345_ to VDD's via stack.
Every other group passed as in r29 (lvs 7 of 7, drc 3 of 3, electrical 13 of
13, slack 42 of 42, clocks, ir, bench 16 of 16, gatesim). From report.json:
setup +3.0 ps at SS, hold +6.4 ps at FF, IR drop 1.77%, clock skew 66.8 ps,
port skew 44.2 ps, clock slew 56.8 ps, power 99.5 mW, cell area 17,855 um2.
The runs/signoff.csv that the run wrote was not committed: the run failed.
Own checks (``scripts/own_checks.sh``): floorplan, SLVT share, scan shift
and the reset check met; the clock report at SS missed on insertion only::

    trunk            79       0   13-18      298.7      348.9      357.6       58.9  MISSED
    trunk spread (ps)                          13.7    <= 25.0  met
    insertion, flops and SRAMs (ps)           357.6   <= 350.0  MISSED
    skew, flops and SRAMs (ps)                 69.9    <= 80.0  met

The hand-off read-back had read back the netlist and the GDS when the make
was stopped by hand, so that CI could run alone; its model views were not
read back in r30 (r29's were, with the result in runs/r29_signoff.rst).

Picture: runs/r30_routed.png.

Cause and next step. The column under each pair of M5 straps holds a VSS
and a VDD via stack at every rail, whose M3 pads leave only two M3 tracks
free across each rail there (runs/r28_slew_route.rst). At (98.7, 125.0) um
the cells' pins sit in that column: r26's hold route and r30's slew route
ended with a marker on one of the two pads there, and r29's slew route
reached 0 only in its last round. The next step is a marker pass on the
routed slew database that takes the marker's own nets and neighbours off
again until no marker is left, or a placement change that keeps those pins
out of the column.

A second marker pass, by hand
-----------------------------

While the sign-off ran, a trial read r30's routed slew database and ran the
route session again with r30's own last marker as the marker (its nets and
the nets within 0.2 um, 7 trunk nets with them) at 3 threads. It fell from
561 markers after the first round to 128 and 94, and was stopped after
three rounds, 45 minutes in, because it held 21 GB beside the sign-off run
and left 4 GB free. It decided nothing.
