samburu-rpe design review
=========================

Before design work started, the plan was reviewed from the requirements and
the plan alone, apart from its writing. The review worked concrete cases
through it step by step (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the design), recomputed its budgets and kept only faults that a
failing case could show. The plan was then fixed. Rows R1 to R12 come from
that review. Rows S1 to S5 come from a second pass over the fixed plan, which
worked its queue freeing, resets, tick counting, issue order and divergence
log through further cases. Rows F1 to F4 are faults that the testbenches and
the first placement found in the RTL. A later change to the architecture gets
the same review. Rows C1 to C5 come from a review of the clock structure after
the clock passes of r05, made from the requirements and the changed clock
section alone. Rows P1 to P6 are faults of the physical plan and flow that the
whole sign-off run of the routed design (r07) found. Rows V1 to V7 come from a
review of the floorplan and clock revision (clock regions, the clock budget
and the grid split), and rows N1 to N9 from a reading of what had landed
after r08, before the closure runs r09 to r11. Rows L1 to L13 come from a
review of the revised clock section (leaf trees of planned depth), made from
the requirements and that section alone after the trials of r23 and before
the change landed. Row N21 is the lack of spare cells for a metal-only fix, N22 the
optimism of the Liberty model, N23 the slew stage's route on the repaired RTL, N24 the beats taken
around replay_start, and N25 the STATUS.div_overflow edge across a start.

Bench runs are named by their +test name (Verification, Testbench runs, in
samburu-rpe specification), unit testbenches and Murphi models by file name,
and flow runs by their name in runs. The status is that of the RTL with
WINDOW_DEPTH 512.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 25 22 13

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - serious
     - With two 128-bit items to a log word and four side entries packed into
       one item, a 16-beat write to one port needs two writes a cycle on its
       write-data macro and four on its side macro. Fetch reaches about 0.34
       words a cycle against 0.99.
     - One log entry to a 256-bit word (a record, or one beat with its side
       entry). A word then writes at most two macros, both of one port.
     - workload (log_words_per_cycle), one_port (rate of 16-beat bursts to
       each port)
     - Passes: 1.000 words a cycle, and 0.525 to 0.527 on one port
   * - R2
     - serious
     - Side entries and expected data read as a stream in log order. Read A
       (ID 1) issues before read B (ID 2), the target returns B first, the
       lane needs B's entries while the stream points at A's, holds RREADY
       low, and the port hangs.
     - Expected data and side entries are read by index from the outstanding
       table and freed in log order.
     - one_port (the later of two 16-beat reads returns first),
       rpe_port_tb.sv (reorder)
     - Passes
   * - R3
     - serious
     - A registered ready input. ARVALID and ARREADY are high at edge 0, the
       port sees the handshake a cycle late and presents the same read again,
       and the target takes it twice. W beats and log bursts fail the same
       way.
     - Ready inputs drive the load enable of their channel's output register
       directly. Valid, data and ready outputs leave registers.
     - ready (readies held high, then random), and the transfer check of
       every run
     - Passes
   * - R4
     - serious
     - Back-to-back records whose dependencies were met long ago each wait for
       a lookup, and a port issues one every three cycles instead of
       one a cycle.
     - The scoreboard looks up the next two records of each port in each cycle,
       a met result is kept, and base is broadcast to the ports.
     - dependency (port_address_per_cycle), peak, rpe_port_tb.sv (peak
       addresses)
     - Passes the bench limit of 0.9: 0.916 a cycle with met dependencies,
       0.954 to 0.969 with dependencies in the window
   * - R5
     - serious
     - Slots taken as the sequence number modulo a WINDOW_DEPTH of 1,536.
       Records 500 and 65,012 share slot 500 across the 16-bit wrap, a record
       waiting on 65,012 is released when 500 completes, and base stalls
       later.
     - Slots come from a counter that wraps at the depth, and a dependency
       slot from its distance. A dependency further back than the window is
       met at fetch, and lookups compare with base.
     - wrap (66,136 records past the wrap at depth 512), scoreboard.m (a copy
       with slots modulo the depth fails), rpe_scoreboard_tb.sv (depths
       1,000 and 1,536)
     - Passes
   * - R6
     - serious
     - The kit's fakeram models OR each write into the old word. The first
       record read from an X array is X wherever it holds 0, and record 257
       reads as the OR of records 1 and 257.
     - The project's model of each macro, with the kit's ports, overwrite on write and
       X on rd_out after a cycle without ce_in, used by all simulations and
       named for sign-off.
     - wrap (every queue and the divergence log past 256 entries),
       rpe_compare_tb.sv
     - Passes
   * - R7
     - serious
     - Core reset alone in mid-traffic. RREADY, a synchronous-reset register,
       still completes a beat at the first edge in reset. A 16-beat write cut
       after 6 beats leaves the interconnect waiting for 10 more, and stale B
       and R beats later match reused IDs.
     - Valid and ready outputs are gated by the asynchronously asserted
       reset. core_rst_n also resets the AXI peers of the log and target
       ports, as the integration notes state.
     - core_reset (three resets between edges in mid-burst, with the AXI
       models reset too), rpe_port_tb.sv (after reset)
     - Passes
   * - R8
     - serious
     - Reads A1 to A16 fill the expected-data queue of port 1. Fetch holds the
       record of A17 but not its data, A17 issues and returns first, the lane
       has no expected data and stalls R, A1 never returns, and fetch stops
       all ports.
     - A record is eligible to issue only once all its entries are in the
       queues. The message model gets queue capacity.
     - replay.m (a copy that lets a record issue before its beats fails),
       one_port (sixteen 16-beat reads fill the expected-data queue of port
       2, newest returned first)
     - Passes
   * - R9
     - serious
     - The release table counted edges 0 to 4 as four cycles with one spare,
       but an AWVALID set at edge 4 is first sampled at edge 5, and any travel
       register breaks the five-cycle limit.
     - The registered lookup result sets the AWVALID or ARVALID register
       directly, and the target samples it at edge 4.
     - The release check of every bench run (227 releases in dependency),
       scoreboard.m (release within five edges), placed timing of both hops
     - Simulation passes. Hop timing not yet checked on a clean placement.
   * - R10
     - minor
     - The queue group of port 2 cannot stand beside its port and is 90 to
       180 um away, which gives it the longest read paths and leaf tree.
     - Stated in the floorplan. Read data is registered beside the macros,
       port 2 gets one more prefetch entry, and its leaf tree is checked
       first against the insertion target.
     - Trunk and insertion report after the clock tree
     - Not yet run
   * - R11
     - minor
     - The plan put the macro pins on a short edge. They are on the long west
       edge (84 um, up to 532 pins in a shared channel).
     - Plan corrected, with group width and channel loading derived from it.
     - Floorplan rule check in CI (check_floorplan.tcl)
     - Passes after detailed placement: 17 of 17 macros face open rows,
       narrowest shared channel 15.14 um
   * - R12
     - minor
     - About 1,900 SRAM inputs may take five hold buffers each, about 9,500
       cells that the first synthesis, on which the depth is set, does not
       contain.
     - The cell count is that of the synthesized netlist. Hold, tree and
       scan cells are reported apart.
     - r01 (first synthesis), and the routed cell report
     - r01 counted 101,459 cells. Routed count not yet run.
   * - S1
     - serious
     - Port 0 has full expected-data and side queues, its oldest transaction
       is a one-beat read whose R beat waits in the lane behind earlier beats,
       and fetch waits to write. Freed at the response beat, the entries are
       overwritten before the lane reads them, which gives a false mismatch
       or hides a real one.
     - Expected-data and side entries are freed when the transaction
       retires, after the lane has read them. The RTL did this from its
       first version. The scoreboard completion stays at the response beat.
     - rpe_port_tb.sv and replay.m (a copy that frees at completion fails
       each), one_port (full queues, the one-beat read answered last), wrap
     - Passes
   * - S2
     - serious
     - pclk_rst_n falls just before the pclk edge that raises the request of
       an APB write. Used directly as a synchronous reset, the asynchronously
       asserted reset reaches some flops of the bridge before that edge and
       others after it, and the request can rise with its address or data
       already cleared, writing a wrong value.
     - Each reset synchronizer adds two plain flops, so rst_sync_n asserts
       and releases on the clock, and the synchronous logic takes the reset
       from it. The asynchronous output only gates the port outputs.
     - rpe_apb_bridge_tb.sv (core and pclk resets at random points of an
       access), pclk_reset (resets just before the setup and access edges of
       a write)
     - Passes. The structure fixes the race, which zero-delay simulation
       cannot show.
   * - S3
     - serious
     - A port goes idle and its gate closes. Its next record, with a delta of
       100, arrives after more than 100 ticks. A tick counter in the gated
       clock, or one started when the record arrives, holds it for another
       100 ticks.
     - A saturating 16-bit tick counter per port on clk_free counts from the
       address handshake of the previous record of the port.
     - dependency (idle port, late record with delta 100), rpe_port_tb.sv
       built with GATED 1 (port clock stopped for 7,392 edges)
     - Passes
   * - S4
     - serious
     - A write record and then a read record on one port are both eligible
       while AWREADY is low for 20 cycles. With separate AW and AR channels
       the read completes its handshake first, which breaks log order.
     - Log order on a port is the order of address handshakes. AW and AR
       share one address register, which is loaded only when it is free or
       completes its handshake in that cycle.
     - dependency (a write then a read with AWREADY low for 20 cycles)
     - Passes
   * - S5
     - serious
     - More than 256 mismatches while software reads the divergence log. A
       circular log overwrites its oldest entry, and a mismatch that arrives
       between the DIV_LOW and DIV_HIGH reads tears the entry.
     - The log keeps its stored entries when full, counts lost mismatches
       with a sticky overflow flag, and frees an entry only when DIV_HIGH has
       been read.
     - div_overflow (304 mismatches into 256 entries, reads while a storm
       arrives), rpe_apb_bridge_tb.sv, rpe_compare_tb.sv
     - Passes with the fix of F2
   * - F1
     - serious
     - An APB access set up in the first pclk cycle after core_rst_n rises
       ends with PSLVERR, because the pclk side learns of the release four
       pclk cycles late. The requirements ask for an access in the first
       cycle after each reset to be served.
     - An access that finds the core in reset waits up to nine pclk cycles
       in its access phase and is served if the release arrives in that
       time. The interface states it.
     - core_reset (found there), rpe_apb_bridge_tb.sv
     - Fixed, passes
   * - F2
     - serious
     - Software reads DIV_LOW of an empty log and gets 0. A mismatch arrives,
       and the following DIV_HIGH returns the high half of the new entry and
       removes it, so the entry is lost and the pair read is torn.
     - DIV_HIGH returns and removes only the entry whose low half the
       preceding DIV_LOW returned (div_low_read in rpe_regs,
       div_head_valid from rpe_compare). The interface states it.
     - div_overflow (found there, DIV_LOW and DIV_HIGH read in pairs whether
       or not the log holds entries), rpe_apb_bridge_tb.sv
     - Fixed, passes
   * - F3
     - serious
     - A core reset short enough to end before the pclk side reports it. The
       restarted core side serves a pending write request, and the pclk side
       then sees the reset and ends the access with PSLVERR, so a write takes
       effect while reporting an error.
     - After a core reset the core side takes no request until
       u_pclk_side_sync shows that the pclk side has reported this reset and
       its release.
     - rpe_apb_bridge_tb.sv (found there, core reset pulses of any length at
       any point of an access)
     - Fixed, passes
   * - F4
     - serious
     - After the first detailed placement, the failing setup paths started
       at tgtN_arready or tgtN_awready, because each ready reached through
       the issue logic into the port's bookkeeping and its counters.
     - Each ready input drives only its channel's output registers and one
       flag. The record store holds PREFETCH_DEPTH + 1 records, and the
       bookkeeping behind a handshake runs a cycle later.
     - Placement timing run, and every bench run and rpe_port_tb.sv on the
       changed port
     - Fixed in the RTL, simulation passes. Placed timing of the fixed RTL
       not yet recorded.
   * - C1
     - serious
     - Proposed change after r05c: each gate at the middle of its flops'
       bounding box. Every box is centred within about 40 um of the inner
       corner, so the trunk branches shrink to 15 to 76 um and the long runs
       move into the leaf trees, which have no latency target and no M6/M7
       rule. The trunk figures then pass (70 to 87 ps) while insertion fails.
     - Change withdrawn: the gates stay at the median of their flops, in
       their regions, and the trunk runs both legs. Its figures are kept in
       the run record.
     - r05 (pass r05e), r06
     - Withdrawn
   * - C2
     - serious
     - The placer spreads each port's flops from its strip past its queue
       group into the band, so every leaf tree spans most of the L. With 331
       um from the inner corner to the far corner, a leaf of 4,500 flops
       cannot stay within 160 ps, and the trees spread by 71 to 150 ps
       inside themselves, which the skew budget does not allow for.
     - Not fixed in the first full pass. Keeping each region's flops
       together (placement fences) before the tree is built is the fix to
       try next.
     - clock reports of r05 to r08
     - Open: insertion and skew missed
   * - C3
     - serious
     - With 178 ps of skew, a short path between neighbouring flops of two
       regions needs about 210 ps of data delay at SS to hold, and a loop
       inside one cycle loses about 250 ps.
     - Hold repair at both corners after the tree, with scan_en free so that
       shift paths are repaired too.
     - Timing repair stage, and sign-off timing of r07 and r08
     - Open: hold -68.7 ps at FF in the sign-off run of r08
   * - C4
     - moderate
     - An SRAM's clock is balanced to its region's median arrival, while the
       flops that drive its inputs may be clocked up to 130 ps later, which
       the SRAM's setup pays.
     - Not fixed. Balancing each SRAM to the mean arrival of the flops
       joined to its pins is the fix to try.
     - Sign-off timing of r06 (SRAM setup and hold)
     - Open
   * - C5
     - minor
     - The clock table still gave ICGx1 and padding of near gates, and the
       gate enable section an offset of 190 ps, against the measured ICGx3,
       branch sizing and offsets of 197 to 392 ps.
     - Text corrected from the measured figures.
     - r05, r06
     - Fixed
   * - P1
     - moderate
     - The plan routes the trunk on M6 and M7 at double width. The kit's
       deck forbids a width that is an even multiple of the minimum on those
       layers (M6.W.3, M7.W.3), which every jog of a double-width wire breaks:
       10 markers in the 180 windows that the r07 run read.
     - The trunk keeps double spacing and takes three times the minimum
       width, an odd multiple and more than the plan's double width; the ECO
       stage reroutes its nets.
     - drc of the whole sign-off run, r07 and r08
     - Fixed: drc passes in r08
   * - P2
     - moderate
     - The clock stages build trees under core_clk only. pclk's port drives
       its 94 registers on one net: 306 ps of slew at TT against 60, and the
       tree check fails.
     - The ECO stage builds a pclk tree of the leaf buffer; the clock stage
       is where it belongs in the next full pass.
     - clocks and electrical of the whole sign-off run, r07 and r08
     - Fixed by the ECO stage: the tree check passes in r08; the clock stage still builds none
   * - P3
     - moderate
     - scan_en is held constant in the functional mode, so no repair sized
       its net, and it reaches the clock gates' and flops' SE pins with 0.51
       ns of slew against 0.32.
     - The ECO stage repairs slew and capacitance with scan_en free.
     - electrical of the whole sign-off run, r07 and r08
     - Open: the repair was judged on placement estimates, and the fetch gate's SE pins read 0.38 ns in r08
   * - P4
     - minor
     - 57 port groups meet logic with no buffer between (ready and valid
       gating, the log data's first gates).
     - The ECO stage puts a BUFx4f at each port that meets anything other
       than a buffer, an inverter or a register.
     - electrical of the whole sign-off run, r07 and r08
     - Fixed but for pclk_rst_n, which the stage's test passed over (r08)
   * - P5
     - minor
     - The APB, irq and chain 8 budgets counted from the pclk edge, not from
       the mean arrival at the pclk registers, 114 ps short of the budget.
     - Both SDCs count them from the mean arrival, as core_clk's.
     - sdc of the whole sign-off run, r07 and r08
     - Fixed: sdc passes in r08
   * - P6
     - serious
     - Hold repair put HB4 cells on segments that a setup-critical path
       shares with a short one; each costs 95 to 146 ps at SS, and extracted
       setup came out at -114.3 ps where placement estimates gave +5.9 ps.
       Target-port inputs captured by late leaf buffers stayed up to 114 ps
       short of hold with over 400 ps of setup slack.
     - The ECO stage repairs setup first on the extracted parasitics, then
       hold, then puts delay chains where the repair stopped and setup slack
       allows. The cause, the skew of C2, stays.
     - slack of the whole sign-off run, r07 and r08
     - Open: setup -54.7 ps and hold -68.7 ps at FF in r08; repair_timing failed on the extracted routed database in four tries (r08)
   * - V1
     - serious
     - The placed netlist fills about 58% of the L. Regions sized for 60%
       would take nearly all of it and leave no room for the trunk, the
       free-running branch and the repeaters of crossing nets.
     - Regions sized for their cells as placed at 40 to 55% of their rows,
       with unfenced channels of 2 to 5 um between them (Placement regions,
       samburu-rpe specification). Global routing of the fenced placement
       still overflowed (350,083 on the r10 probe), from nets stretched
       between the fences over the macros, so a second, unfenced placement
       pass starts from the fenced places.
     - Floorplan rules and utilization in the own checks, global-route
       overflow (r10 probe, r11 stage log)
     - Fixed: 0 overflow in r11's global route, floorplan rules hold
   * - V2
     - serious
     - A region limits a tree's reach, not its sink count, so fences alone
       may not bring 506 ps to 350.
     - The latest path broken down into trunk, gate, pads, tree levels and
       the SRAM buffer (r10). Each port gate split into two clones on its
       one enable register: no gain (insertion 439.7 against 436.2 ps at
       placement), since the tree's depth and not the region's span sets the
       leaf latency; not kept.
     - Clock report by region at placement (r10, the clone trial) and
       extracted (r11 trunk report)
     - Open: insertion and skew missed (signoff/pending)
   * - V3
     - serious
     - A fence on a unit's hierarchy leaves out its gate and enable register
       in rpe_clock_control.
     - Each region's group holds its gate and enable register, and the free-
       running tap stands beside the gate.
     - Gate distance from its region's centroid in the trunk stage's log:
       4.5 to 34.8 um (r10), 25.7 to 91.2 um after the unfenced second pass
       (r11)
     - Fixed in the groups; the second pass moves the gates with their flops
   * - V4
     - minor
     - One free-running buffer clocked enable registers all over the L.
     - A free-running tap beside each gate, the registers on the branch
       buffer in the south-east, all balanced with the leaf trees.
     - Free-running rows of the clock report (r10, r11)
     - Fixed
   * - V5
     - minor
     - The wrapper holds an ICGx1 while the budget assumed an SLVT ICGx3.
     - The clock stage resizes every gate to ICGx3 in SLVT.
     - Gate cells in the clock report (r10, r11)
     - Fixed
   * - V6
     - minor
     - M6 and M8 run the same way, so without M7 straps an M8 strap meets M6
       only where it lies over one.
     - M7 straps every 12.6 um under the M8 straps (Power grid, samburu-rpe
       specification).
     - Static IR by layer (runs/ir_grid.rst), ir of the sign-off run and
       M7 usage in global routing (r11: 4.6% of M7, no overflow)
     - Fixed in the grid; the drop itself is judged by ir
   * - V7
     - minor
     - The floorplan text and sketch still showed port 2's logic in a west
       strip and fetch and the scoreboard swapped.
     - Floorplan text and sketch rewritten to the regions.
     - Floorplan rules, layout pictures of r10 and r11
     - Fixed
   * - N1
     - serious
     - No clock regions: the placer spread each port's flops over most of
       the L, the cause of the insertion, skew and most of the hold misses.
     - Fences for each gate's group in the first placement pass (r09, r10),
       then an unfenced second pass for routing (r11). Insertion at
       placement 543.6 (r07) to 436.2 (r10) and 475.8 ps (r11).
     - Clock report at placement (r10, r11) and the trunk report on the
       final database (r11)
     - Open: insertion and skew still missed
   * - N2
     - moderate
     - The trunk was balanced on double-width estimates and routed at three
       times the width (spread 29.1 ps extracted).
     - Balanced on the extracted resistance and capacitance of the trunk's
       rule (14 to 16 ohm and 0.11 fF a micron).
     - Trunk report on the extracted final database (r11)
     - See the trunk report of r11
   * - N3
     - serious
     - 11,185 hold buffers before routing, a setup path through two HB4
       cells, 623 hold endpoints left at FF.
     - Hold repair without setup violations at the last stage before
       routing (7,679 buffers in r11), then the scripted hold stage on the
       routed, extracted database inside make route (292 delay chains).
     - Hold at FF extracted before and after the hold stage (r11: -21.5
       and -23.1 ps, the stage routing the whole design again), and the
       sign-off run of r11. r14 tried keeping the first route's guides
       three ways, and none of them routed; its full route then read -34.0
       ps (runs/r14_routed_eco.rst). r15 (one make signoff of fa57925)
       routes every net again on the first route's guides: -8.5 ps at FF
       in sign-off, 13 endpoints, all unchained ones near 0 ps at the
       selection; trial r16 with a margin of +10 ps read -1.9 ps on its own
       extraction (runs/r15_clean_eco.rst). r17 (one make signoff of
       4cb232a) chains every endpoint below +10 ps, with HB1 cells where HB4
       would break setup: -2.7 ps at FF in sign-off on one endpoint, a
       target-port input through three RVT buffers that had no chain
       (runs/r17_clean_eco.rst)
     - Open: hold -2.7 ps at FF on one port endpoint (r17)
   * - N4
     - serious
     - Setup after the other fixes was not read class by class.
     - The unfenced second pass shortened the nets between units: setup
       after timing repair +9.0 ps at SS on placement estimates (r11),
       against -93.0 ps (r10).
     - Setup of the routed, extracted database (-33.6 ps in r11's hold
       stage) and the sign-off run of r11. r17's ECO sized to 25 ps of
       margin: -0.9 ps at SS in sign-off on 6 endpoints. The flavour stage
       of efb3dc7 (flow/eco_flavour.tcl) swaps the cells of those paths to
       faster flavours without moving a cell or a wire: +12.5 ps on r17's
       extraction, and setup met in the sign-off run of the seeded trial
       r18 (runs/r17_clean_eco.rst)
     - Met in trial r18; open until a clean make signoff of efb3dc7
   * - N5
     - moderate
     - scan_en and the resets were patched at the ECO on estimates, and
       pclk_rst_n had no port buffer.
     - Buffer trees for scan_en and the resets in the repair before
       routing, and a port buffer on every input, pclk_rst_n included.
     - electrical of the sign-off run of r11
     - See r11's electrical
   * - N6
     - moderate
     - Static drop 3.50% on VDD and 3.13% on VSS against 2.5%.
     - The 2.5% split between rails, M5 and M6, and the M7 to M9 mesh, and
       the mesh resized to it with the feed points unchanged (runs/ir_grid.rst:
       1.54% and 1.96% on r08's placement).
     - ir of the sign-off run of r11
     - See r11's ir
   * - N7
     - moderate
     - The ECO and final stages of r08 were run by hand, and make signoff had
       never run end to end.
     - Every stage in make route, and the release run r11 is one make
       signoff from a clean checkout with an empty build folder.
     - r11; r15, r17 and r20 (one make signoff of a1b800a in a clean clone,
       no restart, runs/r20_clean_make.rst). r19 needed a restart (N18).
       The flow of 82a3d8e has had no clean run yet (r21 is a trial).
     - Fixed
   * - N8
     - minor
     - CI took 33 minutes, 28 of them in global placement.
     - Global placement without the routability and timing-driven modes
       in its fenced pass (88 s at 8 threads in r10, against 28 minutes);
       the unfenced second pass adds about four minutes. The sign-off
       command's mutant check, then the longest branch, in a branch of its
       own at three cores.
     - CI runs in clean clones with an empty HOME (24 minutes at commit
       8a8cc67, the mutant check alone 20.6 minutes). From 0b50c03 the mutant
       check runs in a branch of its own, with the unit benches, the reset
       check and the script tests beside it: 23.3 minutes (1,395 s), the
       mutant check taking 1,392 s of it while the r14 flow ran beside it on
       8 threads. From fa57925 the check runs at three cores: CI of that commit
       took 826 s (13.8 minutes) in a clean clone with an empty HOME, the
       mutant check 525 s of it, with the r15 flow running beside it on 8
       threads
     - Fixed: CI under the 20-minute aim (the check has not stopped on its
       proof file at three cores in three runs)
   * - N9
     - minor
     - Three mutants survived: a clock gate held open and two on PRDATA.
     - The unit benches check that each gated clock stops while its region
       is idle, which catches the gate mutants in make unit. PRDATA outside
       the end of a read is left free in samburu-rpe interface, so the
       PRDATA mutants stay listed as survivors with that reason.
     - make unit, mutants of the sign-off run
     - Gate mutants caught by the unit benches only; sign-off still counts
       them as survivors (the netlist flattens the wrapper)
   * - N10
     - moderate
     - scan_mode is held constant in the functional SDC, so repair_design
       left its inverter driving nine loads over 230 um. It was the only
       slew violation after timing repair on estimates and the worst pin of
       sign-off's electrical check (0.54 ns).
     - scan_mode freed for the slew repair, as scan_en already was.
     - Timing repair of r13 (no violation left on estimates); the same
       release on the extracted parasitics in r14's ECO stage
       (runs/r14_routed_eco.rst)
     - Fixed: released in the ECO stage on the extraction; r15's sign-off
       has no slew miss on the scan_mode net
   * - N11
     - moderate
     - Slew met on placement estimates misses after routing: 587 pins on
       r12's extracted route, 480 of them behind BUFx2 cells from synthesis
       with about ten loads over about 76 um.
     - repair_design on the extracted parasitics in the hold stage (611 to
       7 in a test on r12's route, 561 to 4 in r13), at about 15 ps of setup
       on estimates.
     - runs/r13_slew_and_notch.rst; r14's ECO stage on r12's route (611 to
       7 on the extraction, 569 buffers; 52 after the full route that
       followed)
       In the flow from de66e68: r15's sign-off reads 24 pins at SS (498
       in r12), all scan_en SE pins of port 2's registers, the worst on one
       net of 80 loads. From 4cb232a, drivers of pins still over the limit
       after the ECO route go to SLVT: r17's route left 4 pins, both
       drivers were swapped, and sign-off's electrical group has no miss
       (runs/r17_clean_eco.rst)
     - Fixed (r17)
   * - N12
     - moderate
     - The notch's routing obstructions start 0.1 um inside its faces, which
       leaves a strip that M2 and M3 wires can use. r12's route has 75
       signal shapes past the faces, and the four markers of r11 and r12 lie
       in that strip at the obstruction's corner.
     - Obstructions closer to the faces. One inset of 0.036 um on every
       layer left one marker (r13); an inset for each face and layer is the
       next attempt. Not tried again: r15's ECO route left no marker at
       the notch, and trial r16's left three there.
     - runs/r13_slew_and_notch.rst, runs/r15_clean_eco.rst
     - Open for the notch's strip; r15's one marker lies elsewhere, and
       r17's ECO route ended at 0 markers after 22 rounds
   * - N13
     - minor
     - The worst clock-gating check of each regional gate had no record.
     - scripts/gate_checks.tcl (make gate-checks) reports the enable and
       scan_en checks of all six gates in both modes at SS and FF.
     - runs/r12_gate_checks.txt: worst setup +644.2 ps, worst hold +167.1 ps
       at FF, SE untimed in both modes
     - Fixed
   * - N14
     - moderate
     - The ECO read its SDC before its SPEF, so at_mean_arrival chose the
       port budgets' reference register without wire parasitics, and the
       stage judged port paths against other budgets than sign-off's
       (setup -1.3 ps in the stage, -11.2 ps in sign-off, r15).
     - SPEF read before the SDC in the ECO's sessions (runs/r16_trial.patch).
     - Scratch reading of r15's database in sign-off's order (-11.1 ps, hold
       TNS -25.4 ps, sign-off's figures); trial r16 (setup +0.9 ps); r17,
       whose stage figures (setup -0.9 ps, hold -2.3 ps) lie within 0.4 ps
       of its sign-off run's
     - Fixed (r17)
   * - N15
     - serious
     - A database written after an extraction has lost shapes:
       extract_parasitics encodes every wire again in path order. r17's ECO
       route wrote 5_3_hold.odb a second time after its extraction, and its
       GDS missed 20 wires and held 47,066 V1 vias with M2 only as their
       pads (drc, lvs and routing failed). The first session of the ECO
       also writes 5_3_eco.odb after an extraction; the kept wires that
       broke 18,729 nets in r15's first try may have the same cause (not
       traced).
     - Nothing is written after an extraction; the swaps that need it are a
       stage of their own that reads the SPEF (flow/eco_flavour.tcl).
     - r17's sign-off run; a DEF of r17's routed database written before
       and after an extraction (151.8 and 75.2 MB); drc with the same
       sign-off version on r15's GDS (passed); trial r18
     - Fixed in efb3dc7: trial r18 passes drc, lvs and the routing rules
   * - N16
     - moderate
     - Port paths lose hold in the ECO route as a group. A port budget
       counts from the register nearest the mean clock arrival, so a route
       that moves that register's clock, or the mean, moves every port path
       at once. r17's one routed hold miss, tgt2_rdata[67] to
       u_port2.r_data_seen[67] (-2.7 ps at FF), stood above the ECO's 10 ps
       chain margin and lost over 12.7 ps in the route.
     - Endpoints whose worst hold path starts at an input port are chained
       to a margin of 25 ps in the ECO (flow/eco_hold.tcl, from 4aba193).
     - r17's sign-off run and ECO log (runs/r17_clean_eco.rst); r19: 638
       chains, 529 of them on port paths; hold +1.5 ps at FF after the ECO
       route, +7.3 ps after the flavour stage, and +7.3 ps in r19's sign-off
       run (runs/r19_clean_eco.rst)
     - Fixed (r19)
   * - N17
     - moderate
     - The ECO's clock-sink buffer moved u_port2.tick_seen 65.1 ps from the
       mean clock arrival at SS, against 62.5 for a port register; 13 of
       2242 port registers missed in r17. The buffer had cured that
       register's clock slew (106.6 ps at TT in r12), since its leaf buffer
       stands 129.7 um away.
     - Before the far-sink buffers, a register clock pin more than 100 um
       from its leaf buffer, or a port register more than 50 ps from the
       mean, moves to a leaf net of the same branch within 80 um whose
       nearest clock pin arrives closest to the mean (flow/eco_hold.tcl,
       from 4aba193; names matched without the netlist's escapes from
       26da4b3). No cell moves. A sink still far gets its buffer at a
       quarter, half or three quarters of the way, in one of three sizes,
       chosen by the arrival and slew that each gives on placement
       estimates (from the commit after 26da4b3).
     - A scratch clock tree (a small ORFS design through its tree, with
       the step's limits lowered): 35 of 35 port registers found after the
       name fix, 0 before it; the buffer choice on the same tree (a
       crash there on a master that tree's database lacks, the SLVT
       buffer, is no case of samburu-rpe, whose tree is built of it); r19:
       11 sinks moved, u_port2.tick_seen given a BUFx12f half way (its
       leaf tree hangs from the trunk, which the step's walk leaves out),
       and sign-off's port-register arrival 58.4 ps against 62.5. The
       step's offsets are late arrivals, about 5% above the middle of early
       and late that sign-off takes (runs/r19_clean_eco.rst)
     - Fixed (r19)
   * - N18
     - serious
     - The flavour stage read paths after a swap had invalidated them. In
       r19 its hold round found one endpoint under its 2 ps margin, swapped
       a cell on that path, and crashed (signal 11 in sta::Path::vertex)
       on the next path object, which make then stopped on.
     - Each path's pins are taken before any swap (flow/eco_flavour.tcl,
       fa86791); the setup round, which r18 passed with 31 swaps, had the
       same fault.
     - r19's first make (crash) and its resumed make (1 hold swap, hold
       +7.3 ps at FF in the stage)
     - Fixed (r19)
   * - N19
     - moderate
     - The ECO's slew repair runs on the first route's extraction, and the
       ECO route that follows routes every net again. r19's route left 44
       pins over the slew limit (r17's, 4), all behind two drivers,
       load_slew14699 (BUFx24, on log-fetch registers' SE pins) and
       _116556_ (BUFx3). Swapping both drivers to SLVT left 38. A scratch
       reading of r19's SPEF found the cause of the first: the route strings
       the net's 79 loads, which lie within 9.3 x 15.0 um, on one path of
       2.5 kOhm in 89 segments, an Elmore delay of 83 ps; the driver's output
       slew is 13 ps and its loads' 0.36 ns at FF. A larger or faster driver
       cannot shorten that path.
     - A routed slew stage after the ECO route (flow/eco_slew.tcl,
       flow/eco_guides.tcl, flow/eco_slew_route.tcl, from dfd2b2a): on the
       ECO route's own extraction, each net with a load over the limit is
       split between its driver and clones of it, by runs of at most 40
       loads along the longer side of their box, and only the changed nets
       are routed again, beside the kept wires. Nets with a non-default
       rule whose guides come within 2 um of a changed net's on M6 or M7
       are routed again with them (82a3d8e): the router did not keep the
       rule's spacing beside their kept wires.
     - Trial r21 on r19's ECO database (runs/r21_slew_trunk_trial.rst),
       first part (dfd2b2a): 2 clones, 6 nets routed to 0 markers, 0 pins
       over the limit on the stage's extraction and at every corner in the
       trial's sign-off run, whose routing rules found two M6 spacing
       violations beside the trunk's root net; second part (82a3d8e): the
       root net and fetch's leg routed again, 0 markers, 0 slew misses on
       the stage's extraction; its sign-off reading is in the record.
       r22, one clean make signoff of ac28ffa (runs/r22_clean_make.rst):
       the same 2 clones and 12 nets, electrical 13 of 13, routing 5 of 5
     - Fixed (r22)
   * - N20
     - moderate
     - The ECO route routes the trunk's wires again, and with them its
       balance: the spread of the trunk's arrivals at the six gates went
       from 19.7 ps (r17) to 26.4 ps (r19) against 25, with the same cells.
       Fetch's leg arrived at 129.2 ps and port 0's at 155.7 ps.
     - The flavour stage balances the trunk on the last extraction: a leg
       that arrives more than 20 ps before the latest gate has its own
       buffers swapped one flavour slower, which moves no cell and no wire,
       step by step, and a step that takes the worst port register past
       58 ps from the mean clock arrival (as the sign-off helper measures
       it) is undone (flow/eco_flavour.tcl, from dfd2b2a).
     - Trial r21, first part: two fetch buffers SLVT to LVT, spread 19.0 ps
       (scripts/clock_report.tcl), port-register arrival 57.8 ps in the
       trial's sign-off run, setup +13.0 ps at SS there (+20.4 ps before);
       second part, with the root net routed again: 24.9 ps before the
       balance, one swap, 20.2 ps after it in the stage (the second swap
       refused by the port-register guard). r22, one clean make signoff of
       ac28ffa: the same swap, 20.2 ps in the clock report, port-register
       arrival 58.3 ps in sign-off
     - Fixed (r22)
   * - L1
     - serious
     - The revised budget lands a group near its gate at about 304 ps and one
       120 um away at about 355 ps, and 237 of port 0's flops lie more than
       120 um from its gate, beside the scoreboard. At placement port 0's
       latest sink came at 380.1 ps on the M5 reading and 343.4 ps on the
       trunk's own wire, and the balance brings every other region up to it.
     - None in this release. A second port 0 gate on the trunk near the
       scoreboard, or a gate placed to shorten its longest reach, changes
       the six-gate clock plan and the trunk, and is left for a later
       revision. Insertion stays in signoff/pending.
     - r23 (runs/r23_leaf_trees.rst), at placement; the release run,
       extracted
     - Open
   * - L2
     - serious
     - The balance between regions ran on the M5 reading of the trunk, which
       put port 0's gate at 172.4 ps against 135.8 ps on the trunk's own wire
       and 154.3 ps extracted (r22). Regions behind the near gates were
       padded up to a port 0 that comes earlier once extracted, so the skew
       can pass 80 ps after extraction.
     - The tree stage balances each region on its arrivals less its root's
       difference between the M5 reading and the trunk's own resistance and
       capacitance (flow/clock_tree.tcl, from 87ddb8e).
     - r23: sinks 279.3 to 354.6 ps on the trunk's wire; the release run's
       extracted clock report
     - Fixed at placement, extracted figure open
   * - L3
     - moderate
     - The unfenced placement left the gates 25.7 to 91.2 um from their
       regions' centroids (r11), and the plan has no step that moves them
       back.
     - No change. The trunk stage places each gate at the mean of its sinks
       on the final placement (flow/clock_trunk.tcl). The distance it prints
       is to the fence's centroid, which the unfenced pass no longer holds.
     - r22's trunk stage log
     - No fault in the flow
   * - L4
     - moderate
     - The balance allows 10 ps of overshoot past the target, puts no bound
       on the earliest sink, and the section said that port 0's sinks were
       the latest while its table showed later ones in other regions.
       Legalizing the pads after the balance made some regions later again.
     - The text now gives both readings and the effect of legalizing the
       pads (up to 7 ps). The skew is judged by the clock report on all
       sinks. Legalizing the pads inside the balance is not done.
     - r23, stage log (before and after legalizing)
     - Text fixed, legalization open
   * - L5
     - moderate
     - Pads between a root and its drivers drive the long net to up to four
       BUFx24 drivers, where an ICGx3 took 50 to 66 ps, with a slow edge into
       the drivers.
     - Every root drives its drivers through a BUFx24 beside it, and the pads
       go between the root and that buffer, so a pad drives one load
       (flow/clock_tree.tcl, from 87ddb8e).
     - r23
     - Fixed
   * - L6
     - moderate
     - Pads are almost all cell delay, and the leaf trees' far paths are
       partly wire. At FF cell delay shrinks more than wire, so padded
       regions come early against port 0 and paths from free-running flops
       into gated regions lose hold.
     - No change to the balance. Hold is repaired at SS and FF in the timing
       repair and hold stages, and the trunk report reads the tree at FF.
     - the release run: hold at FF in sign-off, trunk report at FF
     - Open until the release run
   * - L7
     - moderate
     - In shift mode the six gates would stop scan_clk unless their SE pins
       are driven by scan enable.
     - No change. The gates' SE pins are on scan_en (specification, Scan),
       which the section under review did not include.
     - scan shift through all nine chains, own checks (r22: 9 of 9)
     - No fault in the design
   * - L8
     - moderate
     - A group's reach is checked before legalization; a buffer whose centre
       falls on a macro moves. A lone outlying sink gets a lightly loaded
       chain and comes early. The driver level has no reach.
     - The driver level is left without a reach on purpose, since each driver
       stands halfway to its own branch buffers. The moves after
       legalization are not reported.
     - r23 (the stage's legalization summary), no per-buffer report
     - Open
   * - L9
     - minor
     - 28 sinks in a 50 um box need about 100 um of wire, 17 fF rather than
       the 10 fF stated.
     - Text fixed.
     - --
     - Fixed
   * - L10
     - minor
     - Gate enables said that the enable register is clocked by the
       free-running branch, the trunk section by the tap beside the gate.
     - Text fixed: the tap beside the gate (as the trunk stage builds it).
     - r22 trunk stage log (the taps' flops)
     - Fixed
   * - L11
     - minor
     - Balancing on latest sinks moves the mean clock arrival of each
       interface, which the port budgets count from.
     - No change. The sign-off command's port-register check measures it.
     - the release run's sign-off (r22: 58.3 ps against 62.5)
     - Open until the release run
   * - L12
     - minor
     - The trunk's 154 ps lies 3.9% under 160 ps, inside the 5% OCV.
     - The figures are read with the SDC's 5% late derate; the text says so.
     - --
     - No fault
   * - L13
     - minor
     - The section plans no tree for the pclk flops.
     - Text added: the timing repair stage builds it with
       clock_tree_synthesis.
     - --
     - Fixed
   * - N21
     - moderate
     - The block had no spare cells, so the next functional fix after
       release 1.1 (a replay in which LOG_WORDS is written while STATUS.busy
       is 1 never ends, run busy_write) would need new base layers.
     - Stage 3_1_spares after global placement puts 46 groups on the L, 27
       on a 40 um grid and 19 beside the control registers of fetch, the
       scoreboard and the ports (flow/spares.tcl, flow/spare_cells.tcl).
       Each group has INV, BUF, NAND2, NOR2, NAND3, AOI21, OAI21, an AO22
       mux and an XNOR2, and the control groups add a flop. Inputs go to the
       group's tie cell, outputs are open, the gates are dont_touch and the
       flops free. The floorplan rule check counts every group and cell.
     - r25 (runs/r25_spares.rst), placement to detailed route against r22;
       make check-floorplan; script test check_floorplan with one grid
       group left out
     - Fixed at placement and routing; not yet seen by sign-off on a final
       database
   * - N22
     - serious
     - The Liberty model read optimistic against the flat block: r22's model
       by up to 51.3 ps on the log inputs' setup at SS and 75.7 ps on irq's
       hold, since write_timing_model writes nominal arcs and one
       clock-to-output table for setup and hold. A neighbour could pass a
       path that fails on the flat chip.
     - Arcs measured again with the SDC's derates and from the pins with the
       driving cell's slew, and an early view beside the late one; the
       read-back fails on any optimistic port group. Left: 0.1 to 2.1 ps,
       and 9.1 ps on the target inputs' hold at SS, from the chip's driving
       cell seeing a model pin as one lumped capacitance; two corrections
       of that were tried and not kept.
     - Script test handoff_model_check (an optimistic model); r24
       (runs/r24_timing_model.rst)
     - Open
   * - N23
     - serious
     - The routed slew stage could not finish on the repaired RTL. In r26
       its route stopped on DRT-1231 (no access point) for two SE pins on
       nets that the stage had not changed, far from the split net, and the
       stage kept the hold route's own last markers, a short of _069344_ to
       VDD's via stack on M3 and a spacing violation to VSS, which failed
       sign-off's routing and lvs in trial r27.
     - The route session takes the wires off the nets of pins that an
       earlier attempt named under DRT-1231, and scripts/route_attempts.sh
       runs it up to three times (490f05b). It also takes the wires off the
       signal nets of the hold route's markers and of every signal net with
       a wire within 0.2 um of one, on its layer or the next (0f74e1e), and
       routes them on their own guides. Nets with a non-default rule beside
       any of them are chosen last (e7b86bb), since r29's sign-off found two
       such neighbours on M6 beside a trunk net's kept wires. The cause of
       DRT-1231 inside the router is not known.
     - Trials r28 (runs/r28_slew_route.rst); r29 and r30, the make
       signoffs of 0f74e1e and e7b86bb in r26's build
       (runs/r29_signoff.rst, runs/r30_signoff.rst); script test
       route_attempts
     - Fixed in the layout of r32, whose ECO route ran beside the slew
       stage's wires, cleared r30's last marker and finished its first
       attempt without DRT-1231; sign-off routing 5 of 5, SIGNOFF PASS
       (runs/r32_function_eco.rst)
   * - N24
     - serious
     - A response beat that a port took in the cycles up to replay_start
       gave no entry and no lost count: the port's response capture and the
       compare lane took replay_start in their clear, and dropped a taken
       beat or a pending entry with it. An entry dropped by a full log at
       the edge of replay_start was counted in a count that the same edge
       cleared.
     - The response capture and the lane take the core reset alone, and the
       lost count restarts from the entry dropped at the start edge
       (946a742). The layout takes the change as a functional ECO of the
       routed slew stage of 1d081c8 (flow/eco_function.tcl).
     - div_overflow (a stray beat offered at each of 48 edges after
       CTRL.start), busy_write (the same into a full log); r31 and r32
       (runs/r31_function_eco.rst, runs/r32_function_eco.rst)
     - Fixed in the RTL, the bench and the layout: r32, SIGNOFF PASS
   * - N25
     - moderate
     - After a replay that lost a mismatch, an entry dropped by a full log
       at the edge of the next replay_start is that replay's first loss but
       did not set STATUS.div_overflow. The merge keeps div_overflow high
       across such a start, so rpe_regs saw no rise of the level.
     - div_overflow_seen takes div_overflow & ~replay_start, so the level is
       judged against low after every start (23792a8). log_error and
       fetch_error fall at every start and needed no change.
     - busy_write (a stray beat offered at each of 48 edges after CTRL.start
       into a full log after a replay with one loss); r32
       (runs/r32_function_eco.rst)
     - Fixed in the RTL, the bench and the layout: r32, SIGNOFF PASS

The review also checked these without finding a fault: the 30% notch and the
macro area, pin counts against edge lengths, the enable hop to the regional
gates, the port budgets against insertion, the scan plan, and the APB crossing
under a pclk reset.
The review of the revised clock section found no fault in its budget
arithmetic, its buffer counts, the trunk spread, the gated share, the enable
hop and the wake timing, the port budgets or the SRAM clocking.

The plan's estimate of 50,000 cells was not a fault that a case could show,
and the first synthesis found twice that (r01). The cause and the choice of
WINDOW_DEPTH 512 are in Size and area of samburu-rpe specification.
