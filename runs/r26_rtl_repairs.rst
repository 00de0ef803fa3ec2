r26: the RTL repairs, one clean make, stopped in the slew stage
===============================================================

Running the top level against the interface found four faults of the RTL
after r22. They were repaired together in 680024e, and the repaired RTL
went through one new run, r26, since no routed database of r22 was left to
patch. r26 is ``make handoff bumps-check THREADS=12 FLOW_THREADS=12
CLOCK_THREADS=8 SCAN_THREADS=3`` of 680024e in a clean clone with an empty
build folder, started 07:38 UTC. It stopped in the routed slew stage
(below), so no sign-off of it ran.

r26 is the first routed run of the leaf trees of three planned levels (r23)
and of the spare cells (r25), both on main since r22.

Faults and repairs
------------------

================================ ================================================
Fault                            Repair
================================ ================================================
Divergence entries lost while    rpe_compare's src_ready is low unless the
the merge's clock is stopped     scoreboard gate's enable register
(idle engine, last response of   (rpe_clock_control.sb_running) is high, so a
a replay)                        lane or fetch holds its entry until the merge's
                                 busy has opened the gate.
A replay never ends after a      Fetch ends when fetch_count equals
LOG_WORDS write (busy_write)     replay_words, a copy of LOG_WORDS taken at
                                 replay_start.
An APB access held through a     The bridge's request, a new waiting flag and
pclk reset is carried out twice  the served result take only the core reset, so
                                 a raised request completes its handshake
                                 through the pclk reset and the held access
                                 completes once with its own result; a result
                                 whose access ended is dropped.
APB read data cleared by a core  rpe_regs writes reg_rdata and reg_error only
reset during the read            with reg_valid and does not reset them.
================================ ================================================

The bridge comment on the wait for a core reset now gives nine cycles.

Other signals into a gated region, read in samburu_rpe.v and the units for the
same fault (a handshake or pulse taken at an edge that the receiving gate may
not pass):

================================ ============ ====================================
Signal                           Into         Why its edge reaches the receiver
================================ ============ ====================================
err_valid, err_ready             clk_sb       wake_sb covers pending_error and
                                              err_valid, and src_ready is now
                                              gated as well
div_pop                          clk_sb       issued only after a DIV_LOW that
                                              found an entry, and the region
                                              runs while the merge holds one
replay_start                     every region the start sequence forces every
                                              enable around it
cmp_valid, lk_valid              clk_sb       only for allocated records, while
                                              sb_busy (base_seq != alloc_seq)
queue writes, rec_commit         clk_port     wake_port from fetch
alloc_seq                        clk_sb       wake_sb on take_record
log_base, log_words, pause       clk_fetch    levels, taken at replay_start
                                              (pause sampled throughout)
target B and R beats             clk_port     the port's busy register on
                                              clk_free includes bvalid, rvalid
================================ ============ ====================================

No other fault of this kind was found. This was a reading of the RTL, not a
proof.

Tests
-----

Each fault has its own part of the top-level testbench, written from the
interface and the specification. The sign-off command takes at most twelve
bench runs, so the four new parts run after a restart (both resets) inside
core_reset, pclk_reset and div_overflow, and busy_write is the twelfth run.

============================ ============================== ================== ========
Run                          New part                       fa8ad48 (before)   680024e
============================ ============================== ================== ========
core_reset, seed 6           LOG_BASE read cut by a core    FAIL, 14 errors    PASS
                             reset, 48 fall times
pclk_reset, seed 7           DIV_HIGH, STATUS and           FAIL, 97 errors    PASS
                             CTRL.start held through a pclk
                             reset
div_overflow, seed 8         beats to an idle engine, and   FAIL, 204 errors   PASS
                             a fault on the last response
busy_write, seed 12          (unchanged run)                FAIL, 2 errors     PASS
============================ ============================== ================== ========

From the runs on fa8ad48's RTL::

    ERROR LOG_BASE read, core reset 20.20 ns after setup: completed 1 PSLVERR 0 PRDATA 00000000, expected ab69c8c0 or PSLVERR with 0
    ERROR held DIV_HIGH read, pclk reset 0.25 ns after setup, returned 00000000 and removed entry ce4b0010_00000000
    ERROR DIV_STATUS 00000000 after B beat 0 on port 1 after reset, expected one entry held
    ERROR replay still busy after 50000 cycles: 300 of 300 records complete, 2843 of 2843 entries fetched

Every other run and every unit bench passes on both. The source groups of
sign-off on ab59439 (``--only lock,design,bench,mutants,coverage``) pass:
bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with the same four survivors
as before.

Weaknesses of the new parts, as their author listed them:

- The idle-engine beats are sent one at a time into an empty log. On the old
  RTL a beat that arrives while the log already holds an entry was stored,
  so only the one-at-a-time case shows the fault.
- A held DIV_HIGH read may either return the high half and remove the entry
  or leave the entry. The second outcome never happens on either RTL, so its
  branch of the check is not exercised.
- The odd trials of the held STATUS write assume that the write took effect
  during the pclk reset, as the specification's APB reset alone section
  says. A bridge that dropped the request and ran the write once after the
  release would also meet the interface and would fail this part.
- The core-reset read sweep lands every step at the same core_clk phase, so
  seeds change nothing.
- The pclk reset is low for about 4.2 to 10.5 pclk cycles rather than exactly
  4 to 10.

Flow
----

The run stopped in the routed slew stage, after 13,284 s, with exit 2. From
the logs::

    stage 3_1_global_place: 229 s
    stage 4_2_timing_repair: 409 s
    [INFO RSZ-0046] Found 8423 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1541 hold buffers.
    global route                     slow  setup WNS    -68.5 TNS    -3039.3  hold WNS     21.0 TNS        0.0 ps
    global route                     fast  setup WNS    214.5 TNS        0.0  hold WNS    -14.9 TNS     -263.3 ps
    stage 5_2_detail_route: 2507 s
    [INFO DRT-0199]   Number of violations = 1.
    routed, extracted                slow  setup WNS    -93.0 TNS    -4367.5  hold WNS     17.3 TNS        0.0 ps
    after slew repair                slow  setup WNS    -18.5 TNS      -89.9  hold WNS     17.3 TNS        0.0 ps
    after setup sizing               slow  setup WNS     25.2 TNS        0.0  hold WNS     17.3 TNS        0.0 ps
    eco: core_clk mean arrival 286.7 ps at SS, 777 leaf nets, 2232 port registers of 2331, worst 53.8 ps from the mean
    eco: 12646 short endpoints, 537 delay chains of 537 cells (2 of HB1 cells, 435 on port paths), 0 left for want of setup slack
    stage 5_3_hold_eco: 1435 s
    [INFO DRT-0199]   Number of violations = 2.
    hold ECO routed, extracted       slow  setup WNS      3.0 TNS        0.0  hold WNS     25.8 TNS        0.0 ps
    hold ECO routed, extracted       fast  setup WNS    234.4 TNS        0.0  hold WNS      0.8 TNS        0.0 ps
    stage 5_3_hold: 6421 s
    slew: 21 pins over the slew limit, routed, extracted, scan_en and scan_mode free
    slew: net net13031, 82 loads within 10.4 x 8.2 um behind load_slew13032 (BUFx24_ASAP7_75t_R), 16 pins over the limit: 3 runs
    slew: net _000610_ (5 pins over the limit) driven by SDFHx1_ASAP7_75t_L, not a buffer or an inverter, left
    slew route: 4 nets to route; every other net keeps its wires
    [ERROR DRT-1231] Pin u_port1.table_issued\[12\]$_SDFFE_PP0P_/SE does not have access point
    [ERROR DRT-1231] Pin u_port2.rec_commit_ptr\[3\]$_SDFFE_PP0P_/SE does not have access point
    Error: eco_slew_route.tcl, 111 DRT-1231
    stage 5_4_slew: 710 s

What the logs show:

- Setup at global route is -68.5 ps, 52 ps worse than r22's (-16.2 ps) and
  34 ps worse than r23's trial of the same trees on r22's placement (-34.7
  ps). The worst path runs inside port 0, into
  u_port0.u_lane.held_got_resp[0], through six BUFx2 in a row within 25 um,
  with 38 ps of clock skew against it. The hold ECO's slew repair and setup
  sizing then reached +25.2 ps, and its route +3.0 ps at SS (r22: +20.4 ps)
  with hold +0.8 ps at FF (r22: +1.5 ps).
- The hold ECO's route ended with two markers (r22: none): a short and a
  spacing violation on M3 between two signal nets and VDD and VSS at about
  (98.7, 125.0) um (reports/5_3_hold_drc.rpt). The first route ended with one.
- The slew stage split the scan-enable net net13031 (82 SE loads in a box of
  10.4 x 8.2 um at the west edge, x 1.9 to 13.4 um, y 14.5 to 22.7 um) into
  three, and its route, with every other wire kept, found no access point
  for two SE pins in that box. The router stops on DRT-1231, so the stage
  failed. In r22 the same split of the matching net routed cleanly.
- Five pins of net _000610_ stay over the slew limit, because its driver is
  a flop (u_regs.reg_rdata[10]), whose output now runs about 75 um to two
  NAND2 loads of the bridge's pclk side beside the APB pins. The slew stage
  leaves such a driver to the flavour stage, which did not run.

A second attempt on the same build (runs/r26_slew_trial.patch, applied to
flow/eco_slew.tcl at 50be15f) also unwired every signal net with a pin within
2 um of the split loads and the two nets of the hold route's markers, 1,033
nets in all, so that the router could move them off the SE pins. make redid
only the slew stage. Its route stopped on the same two pins::

    slew: 1033 nets beside the split loads or on the hold route's 2 markers lose their wires too
    [ERROR DRT-1231] Pin u_port1.table_issued\[12\]$_SDFFE_PP0P_/SE does not have access point
    [ERROR DRT-1231] Pin u_port2.rec_commit_ptr\[3\]$_SDFFE_PP0P_/SE does not have access point
    stage 5_4_slew: 611 s

A look at the slew stage's database then showed that the two flops are not
near the split net at all. They sit at (50.7, 135.0) um and (154.4, 92.9) um,
and their SE pins are on net2536 and net2636, which no stage after the hold
route changed. So the wires beside the split loads are not the cause, and
the patch is not kept. Why the router finds no access point for two pins
whose own wires it kept, after the full route had reached them, is not yet
known. The spare cells (r25) and the leaf trees (r23) are the parts of this
flow that no earlier slew route has seen.

Neither the flavour stage, the final database, the hand-off views nor the
sign-off run of the repaired RTL ran in r26, so the repaired RTL is not
signed off.
