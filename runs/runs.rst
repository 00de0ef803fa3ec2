Runs
====

One row for each run that decided something. Setup figures are at SS in the
``func`` mode with ideal clocks, 5% OCV (10% on the SRAMs) and 35 ps of
uncertainty; hold is before any hold repair. Overflow is from a first global
route with a 25% layer derate and two rip-up rounds. Area is the standard-cell
area without the 17 macros: of the netlist for synthesis runs, and of the
placed cells (taps, scan flops and repair buffers included) for placement
runs.

===== ==================================== ================ ========= ========== ========= ========== ===== ===========
Run   Design                               Stage reached    WNS (ps)  TNS (ns)   Hold (ps) Overflow   DRC   Area (um2)
===== ==================================== ================ ========= ========== ========= ========== ===== ===========
r01a  window 1,024                         synthesis        --        --         --        --         --    14,644
r01b  window 512                           synthesis        --        --         --        --         --    13,569
r02a  first RTL                            detailed place   -282.0    -215.0     -9.3      not run    --    not kept
r02b  counters a cycle late                detailed place   -152.1    -261.0     -9.3      275        --    15,323
r03   ready inputs to load enables only    detailed place   +26.0     0.0        -9.3      87         --    15,668
r04   r03 with scan chains and clock tree  clock tree       -319.6    -19.4      -279.9    not run    --    not kept
r05   clock passes a to e                  clock tree       --        --         --        not run    --    not kept
r06   gates in their regions, full pass    see r06 record   -84.3     -3.5       -144.4    0          see   see r06
r07   r06 rebuilt, pins off the straps,    GDS, sign-off    -114.3    -4.8       -72.2     0          3     17,195
      HB delay cells for hold
r08   r07 with the ECO stage               GDS, sign-off    -54.7     -3.0       -68.7     0          0     17,279
r10   clock regions (fences), clean make   global route,    -93.0     -2.2       +8.4      350,083    --    --
      signoff of 7c1a393                   stopped                                         (probe)
r11   fenced then unfenced placement,      GDS, sign-off    -33.6     -0.19      -10.5     0          4     18,079
      SRAM buffers beside their pins
r12   release run of 2af7901 (release      GDS, sign-off,   -33.6     -0.19      -10.5     0          4     18,079
      1.0), r11's flow                     --release
r13   trial on r12's tree: scan_mode in    hold stage,      -64.4     -0.65      -22.2     0          1     --
      slew repair, notch inset 0.036 um    killed           (routed)             (routed)
r14   routed ECO on r12's route: slew      ECO stage,       -36.8     -2.43      -34.0     0          64    --
      and setup sizing on extraction,      not kept         (routed)             (routed)
      clock buffer, full route again
r15   clean make signoff of fa57925: ECO   GDS, sign-off    -11.2     -0.01      -8.5      0          1     18,148
      on the first route's guides
r16   trial on r15's route: SPEF before    ECO stage, not   +0.9      0.0        -1.9      0          16    --
      SDC, setup and hold margins          kept             (routed)             (routed)
r17   clean make signoff of 4cb232a: ECO   GDS, sign-off    -0.9      -0.003     -2.7      0          0     18,137
      with margins, HB1 chains, 32 rounds
r18   trial on r17's build: flavour stage  GDS, sign-off    +11.1     0.0        -2.7      0          0     18,137
      of efb3dc7 (seeded, make -o)
r19   make signoff of bd13b99, resumed at  GDS, sign-off    +20.4     0.0        +7.3      0          0     18,181
      fa86791: port hold margin, clock
      sink moves, measured sink buffer
r20   clean make signoff of a1b800a        GDS, sign-off    +20.4     0.0        +7.3      0          0     18,181
      (r19's flow, one make, no restart)
r21   trial on r19's ECO database: slew    GDS, sign-off    +14.1     0.0        +2.2      0          0     --
      stage and trunk balance (dfd2b2a),   with --only
      rule nets routed again (82a3d8e)
r22   clean make signoff of ac28ffa        GDS, sign-off    +14.1     0.0        +2.2      0          0     18,182
      (slew stage, trunk balance):
      SIGNOFF PASS
r23   trial on r22's placement: leaf       global route     -34.7     -0.69      -17.5     0          --    --
      trees of three planned levels        (trial)                               (FF)
      (87ddb8e)
r24   timing model of r22's database       hand-off         --        --         --        --         --    --
      with derates and an early view       read-back fails
                                           (0.1 to 9.1 ps)
r25   spare cells (46 groups), flow of     detailed route   -117.6    -0.64      -9.3      0          0     16,525
      ac28ffa, build seeded from r22       (trial)                                                          (placed)
r26   clean make of 680024e (RTL           slew route,      +3.0      0.0        +0.8      0          2     --
      repairs, leaf trees, spares)         failed           (routed)             (FF)
                                           (DRT-1231)
r27   trial on r26's hold database,        GDS, sign-off:   +3.0      0.0        +6.5      0          2     17,854
      slew stage left out (make -o)        FAIL (routing,
                                           lvs, electrical,
                                           record)
r28   two trials of the slew route on      first round      --        --         --        --         128   --
      r26's database: (a) the nets of      of the route
      the two pins unwired, (b) fillers    (a: passed,
      off                                  b: DRT-1231)
r29   make signoff of 0f74e1e in r26's     GDS, sign-off:   +3.0      0.0        +6.5      0          0     17,855
      build, resumed from the slew stage   FAIL (routing:
                                           4 M6 spacing)
r30   make signoff of e7b86bb, same build  GDS, sign-off:   +3.0      0.0        +6.4      0          1     17,855
      and stages as r29                    FAIL (routing:
                                           1 M3 spacing)
r31   RTL of 946a742 as a functional ECO   GDS, sign-off:   +13.5     0.0        +6.3      0          0     17,855
      of 1d081c8's routed slew stage       OPEN (slew on
      (try 6, ab04a40)                     the ECO's reset
                                           feeds)
r32   RTL of 23792a8 (issues 26, 32, 35)   GDS, sign-off:   +14.5     0.0        +6.7      0          0     17,855
      as one functional ECO of the same    PASS
      stage, hub feed (86d3b99)
===== ==================================== ================ ========= ========== ========= ========== ===== ===========

Records: r01_first_synthesis.rst, r02_placement_ready_paths.rst,
r03_placement_closed.rst, r04_clock_first_pass.rst, r05_clock_passes.rst (with
r06's clock tree and runs/r06_clock_report.txt), r06_first_full_pass.rst,
r07_routed_pass.rst (with r07_clock_report.txt), r08_eco.rst,
r10_congestion_and_clock.rst, r11_release.rst, r12_release.rst,
r13_slew_and_notch.rst, r14_routed_eco.rst, r15_clean_eco.rst (with r16) and
r17_clean_eco.rst (with r18), r19_clean_eco.rst, r20_clean_make.rst,
r21_slew_trunk_trial.rst, r22_clean_make.rst, r23_leaf_trees.rst, r24_timing_model.rst, r25_spares.rst, r26_rtl_repairs.rst, r27_trial_without_slew.rst, r28_slew_route.rst, r29_signoff.rst, r30_signoff.rst, r31_function_eco.rst and
r32_function_eco.rst. r13's figures are the hold stage's own, on its
routed and extracted input, before it was killed; r14's and r16's are their ECO stage's own after
the route, extracted. r21's are its second part's, from a sign-off run with --only
(routing, drc, lvs, electrical, slack, clocks, parasitics, ir), so without a cell area. r10's figures are from
placement estimates after timing repair, r23's from its global route, and r25's from
detailed placement (setup and hold with ideal clocks) and its detailed route (overflow, markers). r26's are the hold ECO's after its route, extracted, with the route's markers; r28's marker count is trial a's after the route's first round.
From r06 on, setup and hold are with the built tree (propagated clocks): the
r06 row gives setup at SS at global route and hold at FF after repair, and
its overflow is that of the global route that the stage keeps. From r07 on,
setup and hold are the sign-off run's on the extracted database (hold at FF),
DRC is the detailed router's marker count, and area is sign-off's cell area.
