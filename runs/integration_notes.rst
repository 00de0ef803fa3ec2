Figures of the integration notes
================================

The integration notes take places and sizes from the committed scripts and
measured figures from the run records, each with its run. This revision of
the notes follows commit 2af7901 and its release run r12 (``make signoff``
in a clean checkout). r12 ran r11's flow and repeated r11's figures, so the
figures are named r12 and were read from r12's build as listed below.

Pin places
----------

flow/pins.tcl puts every pin at a computed coordinate with ``place_pin``, so
the places follow from its arithmetic, the port list of rtl/samburu_rpe.v,
the notch corner of flow/floorplan.tcl and the east end of the last SRAM on
the south edge from flow/macros.tcl. That arithmetic ran in plain tclsh, in
a one-off copy of the script's procedures that is not kept. With r08's macros
(the divergence log east of port 2's side queue, ending at x = 244.546) it
gives every coordinate that was read from r08's database. Since commit
387df1e the divergence log stands above port 3's record queue, so the last
south-edge macro is port 2's side queue (record queue at 138.996, then
170.856, 187.596 and 219.456 + 8.36 = 227.816), and the south-edge pins move.
The copy's summary lines:

::

    tgt0 418 pins, 0.144 apart, y 249.996 to 310.044
    tgt1 418 pins, 0.144 apart, y 169.980 to 230.028
    tick_en y 159.996
    tgt2 418 pins, 0.144 apart, y 89.964 to 150.012
    tgt3 418 pins, 0.144 apart, y 9.996 to 70.044
    core_clk (138.900, 128.988)
    core_rst_n (139.980, 127.884)
    log 303 pins, 151 on the west face
    gaps after log_rdata[113] 1.104, [159] 1.104, [205] 1.056, [251] 1.104
    south edge, last macro at 244.546: 104 pins, 0.240 apart, x 248.892 to 273.612
    south edge, last macro at 227.816: 104 pins, 0.432 apart, x 230.652 to 275.148

Grid and feed points
--------------------

The strap layers, widths and pitches are those of flow/pdn.tcl since commit
9a19ad7 (run record Static IR drop and the power grid). The M9 centres
(7.08 and 12.68 um plus 25.2 um steps) are those read from r08's database.
The new grid keeps them, since the bump generator run on it gives the
committed signoff/samburu_rpe.bumps.toml byte for byte. That file's header
gives 24 VDD bumps (72 feed points) and 22 VSS bumps (66). The M9
straps east of x = 137 end at y = 127.080 um in r12's abstract.

Measured figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Figure
     - Run
     - Where it was read
   * - Trunk spread, insertion, skew, gated share
     - r12
     - build/own_checks/clock_report.log
   * - Setup and hold with their worst paths, router markers at the notch
       corner
     - r12
     - the sign-off run's log, and signoff/pending
   * - Power, 102.6 mW
     - r12
     - build/signoff/report.json (power items)
   * - Scan chain lengths
     - r12
     - build/own_checks/scan_shift.log
   * - Model arcs without OCV derate, shift SDC blind behind the gates
     - r08
     - run record Hand-off views and trunk report of r08

Read from r12's build
---------------------

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Figure
     - File in r12's build
     - Written by
   * - Trunk latency to each regional gate
     - build/flow/reports/trunk_report_slow.txt
     - ``make trunk-report`` (scripts/clock_report.tcl)
   * - Mean, early and late arrival of core_clk, pclk and scan_clk at each
       corner
     - header of build/flow/6_final_func_slow.sdc, _typical, _fast and
       6_final_shift_slow.sdc
     - flow/handoff_sdc.tcl
   * - Liberty clock-tree arcs of core_clk, written and derated
     - build/flow/logs/6_timing_model_slow.log, _typical, _fast
     - flow/timing_model.tcl
   * - Hold from the target-port and log-port inputs at FF
     - build/flow/reports/handoff_block_func_fast.txt
     - scripts/handoff_block_check.tcl (``make handoff-check``)
   * - Model against the flat block, each port group
     - build/flow/reports/handoff_model_slow.log, _typical, _fast
     - scripts/handoff_model_check.tcl
   * - Port-register arrival from the mean, static drop on each rail
     - build/signoff/report.json (clocks items port_skew, ir items drop/VDD
       and drop/VSS)
     - the sign-off run of ``make signoff``
   * - Ends of the M9 straps
     - build/flow/6_final_abstract.lef (PIN VDD and PIN VSS)
     - flow/handoff_lef.tcl

The trunk report prints no mean arrival. The mean that the budgets count from
is the one that the hand-off SDC writes in. On r08 it equalled the mean of
sign-off's port skew items (run record Hand-off views and trunk report of
r08).

Dropped from the previous revision
----------------------------------

The r08 figures of the previous revision are gone, because the clock tree,
placement, grid or hold repair have changed since. They were the mean
arrivals (388.7, 304.0 and 260.9 ps at SS, TT and FF), the pclk arrivals, the
Liberty arcs, the trunk delays, skew and slack, the drops of 3.50% and 3.13%,
the model's optimism of up to 48.1 ps at SS, and an M5 strap end 0.023 um past
the notch's south face. In place of the last one the notes give the bound
that the code sets, the 0.1 um inset of the routing obstructions in
flow/floorplan.tcl.

Three statements went with them. r08's abstract closed the notch, which
flow/handoff_lef.tcl now cuts open. The M9 straps were 1.6 um wide with M8 at
the M9 pitch. The block's drop was said to leave out M8 and M9, which
sign-off counts with the kit's resistance. The DRC line "180 of 896 windows"
came from r07's sign-off run, not r08's, and no later record repeats it.
