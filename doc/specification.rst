samburu-rpe specification
=========================

samburu-rpe replays a captured bus log into four target ports of the
prototyping interconnect and checks the responses against the log. The
emulation system's interconnect and debug die carries eight of these engines,
each beside the DDR5 controller that holds its log. The engine reads the log
over a 256-bit AXI4 read port, issues each record on one of four 128-bit AXI4
manager ports once its tick delta and its dependency allow, and keeps the
mismatches in a divergence log that software reads over APB. What is visible at
the ports and registers is given in samburu-rpe interface and is not repeated
here.

The block is one flat level in ASAP7, closed at 800 MHz at the slow corner.
It holds 17 single-port SRAM macros and, at the first synthesis, about
101,000 standard cells in an L-shaped outline that wraps the controller. The
plan's 50,000 cells was an estimate, and Size and area explains the
difference.

===================== ====================== ===================================
Unit                  Module                 Job
===================== ====================== ===================================
Log fetch             ``rpe_log_fetch``      Log bursts, one entry a cycle into
                                             the queues, sequence numbers and
                                             window slots
Queues (16)           ``rpe_queue``          One single-port macro each, four
                                             per port
Port unit (4)         ``rpe_port``           Tick and dependency waits, AW, W
                                             and AR issue, B and R intake,
                                             outstanding table
Compare lane (4)      ``rpe_compare_lane``   Read data, RRESP, RLAST and BRESP
                                             against the log
Scoreboard            ``rpe_scoreboard``     Completion window and dependency
                                             lookups
Compare merge         ``rpe_compare``        Divergence log (256x64 macro)
Registers and bridge  ``rpe_regs``,          Register file on core_clk, APB
                      ``rpe_apb_bridge``     slave on pclk
Clock control         ``rpe_clock_control``  Enables of the six regional gates
===================== ====================== ===================================

Operation
---------

Fetch and the queues
~~~~~~~~~~~~~~~~~~~~

Software programs LOG_BASE and LOG_WORDS and sets CTRL.start. Fetch then reads
the log in bursts, keeping enough of them outstanding to cover the latency of
the controller, and takes one entry a cycle. Each entry belongs to one port. A
record goes to the port's record queue, and a beat goes to its write-data or
expected-data queue with its 32-bit side entry in the side queue.

=============== ============= ============= ============ ================
Log entry       Record queue  Write data    Side queue   Expected data
=============== ============= ============= ============ ================
Record          1
Write beat                    1             1
Read beat                                   1            1
Null, reserved
=============== ============= ============= ============ ================

A log word therefore writes at most two macros, both of one port. A fetch
write wins over a port read of the same macro and the read waits a cycle,
which keeps fetch from stalling on a macro. The port hides the lost read cycles
behind small prefetch buffers for records, write data and strobes, and the
compare lane buffers R beats while it waits for the side queue.

Fetch numbers the records in log order and gives each one a window slot from a
counter that wraps at WINDOW_DEPTH. It stores the record with two slots added,
the dependency's and the record's (see Units and their interfaces, Queue write
bus), and the port needs nothing else from fetch. A record becomes eligible to
issue only once all its beats are in the queues, which fetch signals with
``rec_commit`` a cycle after the last write. Without this rule a read could
issue before its expected data is stored. Its response would then stall the R
channel ahead of older reads, and fetch, waiting for queue space that those
older reads hold, would stop all four ports.

Issue
~~~~~

Each port issues its records in log order. The record at the head of the
prefetch buffer issues once all of these hold:

* it is eligible,
* the port's tick count has reached the record's delta,
* its dependency, if it has one, is met,
* the outstanding table holds fewer than 16 transactions,
* for a write, fewer than four issued writes still have beats to be read from
  the write-data queue,
* the address register is empty or completes its handshake in this cycle.

Each port keeps its tick count in a saturating 16-bit counter on clk_free. The
counter is cleared by the port's address handshake and counts the registered
tick_en from there, as the interface defines. Because it runs on the
free-running clock, ticks are counted while the port's gated clock is stopped.
A record that is fetched long after its predecessor issued can then go out as
soon as it is eligible, instead of waiting out its delta a second time. The
count runs two cycles behind tick_en and the handshake, so a record with a
non-zero delta may issue up to two cycles after the earliest cycle that the
interface allows, and never before it. A record with a delta of 0 never waits
for ticks.

The last condition makes log order on a port the order of address handshakes.
AW and AR are separate AXI channels, and a read could otherwise complete its
handshake while an earlier write is still held by AWREADY. The two channels
therefore share one field register, and AWVALID or ARVALID is loaded only when
neither is high or the one that is high completes its handshake in the same
cycle. Write beats follow in log order once their record's AWVALID has been
raised. The port reads a write's data and strobes in the same cycle, from the
write-data queue in order and from the side queue by index, and only for
writes that have issued.

As an example, take a 4-beat write on port 1 (sequence 37, delta 10) that
depends on a read on port 0 (sequence 35). Fetch writes the record and its four
beats into the queues of port 1 and commits it. Port 1 prefetches the record,
waits for ten ticks and presents slot 35 to the scoreboard each cycle. If port
0 accepts the last R beat of read 35 at edge 0 and the ten ticks have passed,
port 1 has AWVALID sampled high at edge 4 (see Release loop).

Completion, compare and freeing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outstanding table of a port holds its transactions in issue order. A B or
R beat belongs to the oldest outstanding transaction of its kind with its ID
whose address handshake has happened. The B beat of a write, or the last R
beat of a read, completes the transaction, and the port sends the
transaction's slot to the scoreboard. RREADY and BREADY are never high
together, and they take turns when both channels have a beat waiting. A port
still takes one response beat a cycle, completes at most one transaction a
cycle, and needs one completion slot to the scoreboard.

The compare lane checks each response beat against the log. It reads the
expected data and side entry of a read beat by index from the outstanding
table, because responses with different IDs return in any order and the queues
cannot be read as a stream. A write's expected BRESP is the resp field of the
side entry of its last beat. The lane holds up to six beats. A beat that finds
more than one fault gives one entry for each, in the order data, response,
last. Each beat of a response that matches no transaction gives its own
cause 4 entry.

A queue frees its entries in log order as the port retires its oldest
transaction. A transaction retires only once it has completed and all its
entries in the expected-data and side queues have been read. The scoreboard
still sees the completion at the response beat, and dependent records do not
wait for the compare. A slot is not freed at completion, because fetch could then
overwrite expected data that the lane has not read yet. This happens, for
example, when the queues are full and a one-beat read's R beat waits in the
lane behind earlier beats, and it gives a false mismatch or hides a real one.

Dependencies
~~~~~~~~~~~~

A record may wait for an earlier record on any port, including its own. The
scoreboard keeps one completion bit for each slot from base_seq (the oldest
incomplete record) up to WINDOW_DEPTH records ahead. A completion sets its
slot's bit, and base advances over set bits, up to eight a cycle. Fetch stalls
when the window is full. Dependencies only point back in log order, so the
oldest unissued record can always be released and the scoreboard cannot
deadlock. A dependency further back than the window is met at fetch. One that
does not point back is reported (cause 5) and treated as met, to avoid a bad
log hanging the engine.

In each cycle each port presents the dependencies of its next two records. A
lookup is met when the dependency is older than base, when its window bit is
set, or when one of the four completions of the same cycle names its slot. A
met result stays with the record, since a completed record cannot become
incomplete, and a port can issue dependent records back to back at one address
a cycle. The lookup rules are in Units and their interfaces, Scoreboard.

Slots come from a counter rather than from the sequence number modulo the
depth. A depth of 1,536 does not divide 65,536, and with the modulo the records
500 and 65,012 would share slot 500 across the sequence wrap.

Divergence log
~~~~~~~~~~~~~~

The lanes and fetch offer 64-bit entries to the merge, which takes one a cycle,
round robin, into the 256x64 macro. When the log holds 256 entries it keeps
them. The merge then still accepts each offer, drops it and counts it in
DIV_STATUS.lost, which also sets STATUS.div_overflow, and a lane does not wait
on a full log. The oldest entry sits in a head register for APB and leaves the
log only when software reads DIV_HIGH. An overwriting circular log was rejected
because a mismatch that arrived between the two reads replaced the entry being
read.

DIV_HIGH removes only the entry whose low half the preceding DIV_LOW returned.
``rpe_regs`` keeps a flag (div_low_read) that a DIV_LOW sets when the head
was valid and that DIV_HIGH clears. A DIV_HIGH without that flag reads 0 and
removes nothing. For example, software reads DIV_LOW of an empty log and gets
0, a mismatch arrives, and software then reads DIV_HIGH. The new entry stays
in the log, and the next DIV_LOW returns it. Without the flag that DIV_HIGH
would have removed an entry whose low half was never read.

Stored entries and the sticky STATUS bits survive CTRL.start, and only
DIV_STATUS.lost restarts from 0, counting an entry dropped at the edge of
replay_start itself. After a DIV_HIGH the head is refilled from
the macro within a few cycles, long before the next APB access can arrive.

Throughput
~~~~~~~~~~

With traffic spread evenly, each port takes a quarter of the log words. The
busiest macro of a port is its side queue, which takes one write from fetch and
one read from the port for each beat. The write-data and expected-data queues
take one write and one read for each beat of their kind. At one word a cycle
over four ports a side macro is busy in less than half of the cycles, which
leaves fetch free to take a word in each cycle. The workload run measures this
as ``log_words_per_cycle``.

A log that sends all its bursts to one port is limited by the macros of that
port. A 16-beat burst is 17 log words and costs its side macro 32 accesses,
which bounds a single port at 17/32, about 0.53 words a cycle. The bench run of
16-beat bursts to one port must reach 0.45 words a cycle. While fetch is
writing other ports, a port still peaks at one address or write beat and one
response beat a cycle. The measured rates are in Verification.

Units and their interfaces
--------------------------

The top module ``samburu_rpe`` holds one instance of each unit below. Every
name here is the RTL's. Widths use ``S = 11`` for slot numbers (enough for a
window of 1,536). Signals between units come from registers unless the table
says otherwise. Per-port signals are packed into one vector in the top, port
p in the bits ``[W*p + W-1 : W*p]`` for a field of width W. For example
``cmp_slot[43:0]`` carries port 2's slot in bits 32:22, and ``rq_tail[35:0]``
port 1's tail in bits 17:9.

Clock regions
~~~~~~~~~~~~~

============== ================================= ============================
Clock          Gate instance                     Units
============== ================================= ============================
clk_free       none (free-running branch)        rpe_clock_control, rpe_regs,
                                                 core side of rpe_apb_bridge,
                                                 reset synchronizers, tick
                                                 counters and busy registers
                                                 in rpe_port
clk_fetch      u_clock_control.u_cg_fetch        rpe_log_fetch
clk_sb         u_clock_control.u_cg_scoreboard   rpe_scoreboard, rpe_compare
clk_port[p]    u_clock_control.u_cg_port0 .. 3   rpe_port p, its four queues
                                                 and its compare lane
============== ================================= ============================

In the RTL clk_free is core_clk itself. The gated clocks come from
``rpe_clock_gate`` instances (ICGx1 with SE tied to scan_en), each enabled by
one register in ``rpe_clock_control`` clocked by clk_free. The enable
registers reset to 1, so the gated flops see the synchronous reset.

Enable rule. A unit's ``busy`` output, seen in cycle t, keeps its region's
clock running at edges t+2 and later: the enable register samples it at edge
t+1, and the gate passes edge t+2. A unit that drives a signal into another
region's registers at edge E must raise that region's ``wake`` line in cycles
E-2 and E-1. Every pulse output from a gated region must be covered by that
region's busy until the pulse has been seen, so that a stopped clock never
freezes a pulse high. Every enable register is forced to 1 while the core
reset is asserted, while CTRL.clock_force is set, and during the start
sequence. The scoreboard region also runs while the merge holds entries, so
``div_pop`` from ``rpe_regs`` needs no wake line.

The ports raise no wake line for the merge. Instead the merge's src_ready is
low unless the scoreboard gate's enable register (sb_running from
rpe_clock_control) is high, so a handshake completes only at an edge that
reaches the merge. An entry that a lane or fetch offers while clk_sb is
stopped waits, and the merge's busy, which includes every offered entry, opens
the gate two edges later. This covers a response to an idle engine and a
mismatch on the last response of a replay, when nothing else keeps the
scoreboard region running.

Start sequence. A write of CTRL.start while idle makes ``rpe_regs`` force all
enables for five cycles and raise ``replay_start`` for one clk_free cycle in
the third. Every unit sees that pulse at the same edge, with its clock
running, and clears its replay state.

Resets
~~~~~~

``rpe_reset_sync`` has an input reset, a clock and scan_mode, and two
outputs: ``rst_async_n``, asserted asynchronously and released after two
flops, and ``rst_sync_n``, the same passed through two further plain flops,
so that it both asserts and releases on the clock. All synchronous-reset
logic uses rst_sync_n. rst_async_n only gates the valid and ready outputs of
the AXI and APB ports in the top module. scan_mode holds both outputs high.

=========================== ========= ========================================
Instance                    Clock     Reset input
=========================== ========= ========================================
u_core_reset_sync           core_clk  core_rst_n
u_pclk_reset_sync           pclk      pclk_rst_n
u_core_reset_in_pclk        pclk      core_rst_n (tells the APB side that the
                                      core is in reset)
=========================== ========= ========================================

Queue write bus (rpe_log_fetch to rpe_port)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fetch owns the write pointers of all sixteen queues and drives one shared,
registered data bus. In any cycle it writes at most two queues, both of one
port.

=================== ===== ===== ==============================================
Signal              Dir   Width Function
=================== ===== ===== ==============================================
wr_data             out   128   Record or beat data for every queue
wr_side             out   32    Side entry for the side queue
rq_we               out   4     Write the record queue of port p (bit p)
wq_we               out   4     Write the write-data queue
sq_we               out   4     Write the side queue
eq_we               out   4     Write the expected-read-data queue
rq_waddr ..         out   32    Write address of each queue, 8 bits a port
eq_waddr
rec_commit          out   4     Pulse: one more record of port p has all its
                                entries written (one cycle after the last
                                write)
rq_tail ..          in    36    From each port, 9 bits a port: the oldest
eq_tail                         entry still in use in each queue, with a
                                wrap bit
=================== ===== ===== ==============================================

Fetch takes an entry for a queue only while the queue has room by the tail it
registered a cycle earlier, counting a write it made at the last edge. Fetch
and the ports restart their pointers at 0 on replay_start.

The record queue entry that fetch writes is the log record with these
changes, so that the port needs nothing else from fetch.

======== ========= ===========================================================
Bits     Field     Meaning
======== ========= ===========================================================
61:0     as log    addr, id, len, size, burst, lock, cache, prot, qos, write
62       dep_wait  The dependency must be looked up (dep_valid, not bad, not
                   met at fetch)
63       zero
79:64    delta     Tick delta
95:80    dep_seq   Sequence number of the dependency
106:96   dep_slot  Its window slot
117:107  own_slot  The record's own window slot
127:118  zero
======== ========= ===========================================================

Beats are written to the write-data queue (writes) or the expected-data
queue (reads), and every beat's side entry to the side queue, so the side
queue holds one entry for each beat of either kind, in log order.

Scoreboard (rpe_scoreboard, parameter WINDOW_DEPTH)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ==============================================
Signal              Dir   Width Function
=================== ===== ===== ==============================================
clk, rst_n          in    1     clk_sb, synchronous reset
replay_start        in    1     Clears the window, base_seq and base_slot
alloc_seq           in    16    From fetch: next sequence number to allocate
base_seq            out   16    Oldest incomplete record
base_slot           out   S     Its slot
busy                out   1     Registered: base_seq differed from alloc_seq
cmp_valid           in    4     From port p (bit p): a completion, registered
                                at edge 1 of the release loop
cmp_slot            in    44    Its slot, bits 11p+10:11p
lk_valid            in    8     Bit i = 2p + k: lookahead record k of port p
                                (0 is the next to issue) has a dependency to
                                look up
lk_dep_seq          in    128   Its dependency's sequence number, bits
                                16i+15:16i
lk_dep_slot         in    88    Its dependency's slot, bits 11i+10:11i
lk_met              out   8     Registered: the dependency presented in the
                                previous cycle is met (0 for an invalid
                                lookup)
=================== ===== ===== ==============================================

A lookup is met when ``(base_seq - dep_seq) mod 65536`` lies in 1 to 32,767
(older than base), when the window bit of dep_slot is set, or when one of the
four completions of the same cycle names dep_slot. A completion sets its slot's
bit. Base advances over set bits, up to eight a cycle, and the slot counter
wraps at WINDOW_DEPTH. WINDOW_DEPTH is a multiple of 8 from 512 to 1,536, and
it is 512 in this design (see Size and area). Because both counters start at
0 and wrap at multiples of 8, base_seq[2:0] always equals base_slot[2:0].

Base never passes the alloc_seq presented in the same cycle. The bits that
base passes are cleared one cycle later, which keeps the clear out of the
advance loop. This is safe because fetch allocates against the base_seq of the
previous cycle, so no new record can take a slot before its old bit is
clear. lk_met changes only while clk_sb runs, and the scoreboard is busy
whenever a record is in flight.

Fetch allocates a record's sequence number and slot as it takes the record
entry. It takes a record only while fewer than WINDOW_DEPTH records lie
between the base_seq it registered a cycle earlier and its own next sequence
number. alloc_seq trails that number by one cycle, so that wake_sb covers
it. Fetch converts the dependency with ``d = (seq - dep_seq) mod 65536``: d of
0 or at least 32,768 is a bad dependency (reported, dep_wait 0), d of
WINDOW_DEPTH or more is met at fetch (dep_wait 0), and otherwise
``dep_slot = (own_slot - d) mod WINDOW_DEPTH``.

Port unit (rpe_port, parameters PORT_INDEX, PREFETCH_DEPTH, WINDOW_DEPTH)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port holds its four queues (``u_rq``, ``u_wq``, ``u_sq``, ``u_eq``, each
an ``rpe_queue``) and its compare lane ``u_lane`` (``rpe_compare_lane``).
Besides the queue write bus and the scoreboard signals above, it has:

=================== ===== ===== ==============================================
Signal              Dir   Width Function
=================== ===== ===== ==============================================
clk                 in    1     clk_port[p]
clk_free, rst_n     in    1     Free-running clock (tick counter), reset
replay_start        in    1     Clears the port, except the response
                                capture and the compare lane, which keep a
                                beat already taken
tick_en             in    1     The top-level tick_en, registered in the port
                                on clk_free
base_seq, base_slot in    16, S From the scoreboard, registered in the port,
                                to turn own_slot back into a sequence number
                                one cycle after allocation:
                                ``seq = base_seq + ((own_slot - base_slot)
                                mod WINDOW_DEPTH)``
AXI manager         both        The tgtN signals of the interface, with
                                valid and ready outputs straight from
                                registers (the top gates them with reset)
mis_valid           out   1     A divergence entry is offered
mis_entry           out   64    The entry
mis_ready           in    1     The merge takes it
issued_count        out   32    PORT_ISSUED, address handshakes
done_count          out   32    PORT_DONE, completions
busy                out   1     Register on clk_free: any entry in use, any
                                transaction outstanding, any beat in the
                                lane, any output valid, or a rec_commit,
                                RVALID or BVALID in the last cycle
=================== ===== ===== ==============================================

Port 2 stands furthest from its queue group, so it is built with one more
prefetch entry (PREFETCH_DEPTH 3 against 2), and its queues' read data is
registered beside the macros in every port.

Prefetch is speculative. The port reads records, and the data and strobes of
issued writes, ahead into small buffers. A read whose data returns to a full
buffer is dropped, and the read pointer goes back to the first entry not yet
taken. The entries stay in the macro until their transaction retires, so
nothing is lost. The lane uses the same scheme for beats whose divergence
entries cannot be offered yet. A FIFO of four write records limits the issued
writes whose beats are still to be read from the queues. With the W beat
buffer and the W register, up to seven issued writes (eight on port 2) can
have W beats not yet sent.

Each ready input drives only the load enables of its channel's output
registers and one flag register, because placed timing showed every failing
setup path starting at tgtN_arready or tgtN_awready when the readies reached
deeper. The bookkeeping behind a handshake therefore runs a cycle later.

* An issued record stays in entry 0 of the record store until the next edge,
  when the flag ``rec_loaded`` pops it. Meanwhile entry 1 is the head, so a
  port can still issue one record a cycle with its lookups two records ahead.
  The store holds PREFETCH_DEPTH + 1 records for this reason.
* The outstanding table allocates an issued record two edges after the issue
  decision and marks it issued one edge after its address handshake, which is
  still in time for the earliest R or B beat. The checks for a full table and
  a full write FIFO count the pending allocation and a retire at the same
  edge.
* The W channel pops its beat buffer the same way (``w_loaded``).
* lk_dep_seq and lk_dep_slot leave registers, and issued_count and done_count
  count registered events one cycle late.

Because busy also follows rec_commit, RVALID and BVALID, fetch or a target
can wake a stopped port. RREADY and BREADY are raised only while busy is high,
because a ready frozen high by a stopped clock would take beats that are then
lost.

Queue (rpe_queue, parameter WIDTH)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One single-port macro behind its wrapper (128 bits: ``rpe_sram_256x128``;
32 bits: ``rpe_sram_256x32``). A write from fetch always goes first.

=================== ===== ===== ==============================================
Signal              Dir   Width Function
=================== ===== ===== ==============================================
clk                 in    1     clk_port[p]
wr_en, wr_addr,     in          From fetch
wr_data
rd_req, rd_addr     in    1, 8  From the port
rd_grant            out   1     Combinational: ``rd_req & ~wr_en``
rd_valid            out   1     The granted read's data is in rd_data, two
                                cycles after the request
rd_data             out   WIDTH Captured by the wrapper in the cycle after
                                the read
=================== ===== ===== ==============================================

The wrappers ``rpe_sram_256x128``, ``rpe_sram_256x32`` and
``rpe_sram_256x64`` instantiate the kit macro as ``u_macro`` and capture
``rd_out`` into a register in the cycle after each read, because the macro's
output is only valid then.

Compare (rpe_compare_lane and rpe_compare)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port's lane compares its R and B beats with the expected data and side
entries and offers divergence entries on mis_valid, mis_entry and mis_ready.
A queue entry of a read is freed only after the lane has read it.
``rpe_compare`` (clk_sb) takes entries from the four lanes and from fetch
round robin, writes them to the divergence log (``u_log``, an
``rpe_sram_256x64``), and keeps the oldest entry in a head register for APB.

=================== ===== ===== ==============================================
Signal              Dir   Width Function
=================== ===== ===== ==============================================
src_valid           in    5     Sources 0 to 3 are the ports, 4 is fetch
src_entry           in    320   64 bits a source
src_ready           out   5     Combinational, low while sb_running is low
div_pop             in    1     From rpe_regs (clk_free): a DIV_HIGH read
                                after a DIV_LOW that found an entry
div_head            out   64    The oldest entry, valid with div_head_valid
div_head_valid      out   1     div_head holds an entry
div_count           out   9     Entries held
div_lost            out   16    Mismatches dropped since replay_start,
                                from its own edge on
                                (saturating)
div_overflow        out   1     Level: div_lost is not zero
port_mismatch       out   1     Pulse: an entry from a port was taken, which
                                sets STATUS.mismatch
busy                out   1     Any entry offered or held
=================== ===== ===== ==============================================

When the log is full the merge still accepts every offered entry, drops it
and counts it, so a lane never waits on a full log. Entries from fetch (causes
5 to 7) do not raise port_mismatch. They set only STATUS.log_error or
STATUS.fetch_error through fetch's own levels.

Log fetch (rpe_log_fetch)
~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the log port and the queue write bus, fetch has these signals.

=================== ===== ===== ==============================================
Signal              Dir   Width Function
=================== ===== ===== ==============================================
clk, rst_n          in    1     clk_fetch, reset
replay_start        in    1     Starts a replay
log_base, log_words in    32    From the registers, stable during a replay
pause               in    1     CTRL.pause
alloc_seq           out   16    Next sequence number
base_seq            in    16    From the scoreboard
err_valid           out   1     Fetch divergence entry (causes 5, 6, 7)
err_entry           out   64
err_ready           in    1     From the merge
fetch_count         out   32    FETCH_COUNT
fetch_done          out   1     Level: as many entries taken and written
                                as LOG_WORDS held at replay_start, two
                                cycles after the last rec_commit
log_error           out   1     Level: a bad dependency or bad entry was seen
                                in this replay
fetch_error         out   1     Level: an error RRESP was seen in this replay
busy                out   1     Replay running and not fetch_done, or any
                                burst outstanding, or any entry in flight
wake_port[p]        out   1     Per the enable rule, for queue writes and
                                rec_commit
wake_sb             out   1     Per the enable rule, for err_valid and
                                allocation
=================== ===== ===== ==============================================

Registers (rpe_regs) and APB bridge (rpe_apb_bridge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge's pclk side runs the APB protocol and raises a request level. Its
core side synchronizes the request (``u_request_sync``), presents one access
to ``rpe_regs``, holds the read data and error, and raises an acknowledge
level that the pclk side synchronizes back (``u_acknowledge_sync``). This is a
four-phase handshake, with address, data and read data held while the other
side's synchronized level is seen. The pclk side starts a request only after
it has seen the acknowledge low, which also covers the first access after
either reset.

While ``u_core_reset_in_pclk`` reports the core in reset, the pclk side drops
its request, and an access in its access phase waits. If the report ends
within nine pclk cycles the access is then served. Otherwise it ends with
PSLVERR, read data 0 and no effect. After a core reset the core side takes no
request until ``u_pclk_side_sync`` (an ``rpe_sync`` with RESET_VALUE 1) has
shown that the pclk side reported this reset and then its release. Without
that wait a short core reset could end before the pclk side noticed it, the
core could carry out a request, and the pclk side could still end the access
with PSLVERR, which would report an error for a write that took effect.

rpe_regs writes reg_rdata and reg_error only with reg_valid and does not reset
them, so the read data and error stay as served until the pclk side has taken
them, even through a core reset.

rpe_regs holds the register file on clk_free, the sticky STATUS bits, the
start sequence and STATUS.busy. A sticky bit is set when its unit's level
rises (log_error, fetch_error, div_overflow), by a port_mismatch pulse
(mismatch), or when STATUS.busy falls (done). The level that each rise is
judged against is taken as low at replay_start for div_overflow, because an
entry dropped at the start edge keeps that level high from the replay before,
and its first loss must still set the bit. STATUS.busy falls when
fetch_done is set and the busy outputs of fetch, the scoreboard and the ports
are all low. It ignores the merge's busy, which stays high while the log holds
entries for software. irq_core, a clk_free register, is synchronized into pclk
by ``u_irq_sync`` and leaves from that pclk flop.

Targets
-------

Timing is at the slow corner (SS, 0.63 V, 100 C), and hold is checked at the
fast corner as well. Sign-off applies 5% derates, and 10% on the SRAMs, whose
views are typical only. The clock and power figures come from the routed,
extracted database.

======================================== ================ ====================
Target                                   Value            Measured by
======================================== ================ ====================
core_clk period                          1,250 ps         sign-off
Setup and hold uncertainty, all clocks   35 ps and 10 ps  sign-off
Log port budget, in and out              500 ps           sign-off
Target ports and tick_en budget          625 ps           sign-off
APB and irq budget                       4.0 ns           sign-off
Insertion delay from the core_clk port   at most 350 ps   project script
Skew over all flop and SRAM clock pins   at most 80 ps    project script
Trunk delay to each regional gate        at most 160 ps   project script
Spread of the trunk delays               at most 25 ps    project script
core_clk flops behind a regional gate    at least 90%     project script
SLVT cells                               at most 32%      project script
Static IR drop on each rail              at most 2.5%     sign-off
Utilization of the L, at the start       53%              project script
Synthesized cells                        100,000 (locked) sign-off
Log words per cycle, workload run        at least 0.99    testbench
======================================== ================ ====================

Size and area
-------------

The size of the block follows from the first synthesis of the full design
(run r01, First synthesis and the window depth). The cell counts are those of
the synthesized netlist, which sign-off counts as logic cells. The area
leaves out the 17 macros.

============== ========= ================== ================ ========
WINDOW_DEPTH   Cells     Cells less buffers Cell area (um2)  Flops
============== ========= ================== ================ ========
1,024          110,924   99,768             14,644           19,774
512            101,459   92,062             13,569           19,262
============== ========= ================== ================ ========

The plan estimated about 50,000 cells, and the netlist has about twice that.
The estimate took about 16,000 flops at about three cells each. The netlist
has 19,262 flops at about five cells each, because ASAP7 has no flop with an
enable, so every flop with a load enable costs a flop and a multiplexer, and
often an inverter on its QN output. A port alone holds about 4,100 flops in its
record and write-data prefetch buffers, its 16-entry outstanding table, the
six-beat lane buffer, the channel registers and the capture registers of its
four queue wrappers. Fetch adds a four-entry read buffer for log words.

The plan was to set WINDOW_DEPTH, inside 512 to 1,536, to come nearest 50,000
cells. The window costs only about 18 cells a slot, so the whole range spans
about 18,000 cells and no depth comes near the estimate. WINDOW_DEPTH is
set to 512, the end of the range nearest it. No storage was removed to reach the
estimate, because each buffer serves the throughput or an ordering rule. The
101,459 cells lie just above the locked figure of 100,000. Sign-off's size
check counts cells less buffers and ties (92,062), and it has not yet been run
on this netlist.

Hold buffers, the clock tree and scan come on top of the netlist and are
reported apart. The SRAMs alone have 1,898 inputs (138 on each 256x128, 42 on
each 256x32 and 74 on the 256x64). Each needs about five hold buffers, which
adds some 9,500 cells that the synthesis does not show.

About 220 flops run on clk_free, counted from the RTL (the register file, the
core side of the bridge, the clock control, and the tick counters and busy
registers of the ports). That puts about 99% of the core_clk flops behind a
regional gate, which the project script measures on the routed database.

The outline is sized so that the macros and the synthesized netlist fill 53%
of the L inside the core margin at the start of placement. The notch stays at
30% of the box.

================================= ======================== ==================
Item                              Arithmetic               Area (um2)
================================= ======================== ==================
256x128 macros                    12 x 16.72 x 84          16,854
256x32 macros                     4 x 8.36 x 42            1,404
256x64 macro                      16.72 x 42               702
All macros                                                 18,960
Synthesized netlist               run r01, depth 512       13,569
Macros and netlist                                         32,529
L needed at 53%                   32,529 / 0.53            61,375
Box and notch                     278 x 320 - 139 x 192    62,272
L inside the 1.08 um core margin                           61,330
Scan flops (SDFHx1 for DFFHQNx1)  19,262 x 0.073           about 1,410
Hold buffers                      9,500 x 0.06             about 570
Clock tree and taps                                        about 300
Spare cells                       46 groups, run r25       62.5
================================= ======================== ==================

The first sketch was a 260 x 300 um box with a 130 x 180 um notch, sized for
a netlist of about 7,900 um2. The outline in use scales it by about 7% in
each direction. Scan, hold buffers and the tree then add about 2,300 um2 and
bring the utilization of the L to about 57%. The west leg is 139 um wide,
against at least 124 um for the 35 um port strip and an 88.5 um queue group,
and the south leg is 128 um tall, against at least 120 um for an 84 um group
and the logic band above it.

Floorplan
---------

The die is the bounding box, 278 x 320 um. The notch, 139 x 192 um at the
north-east, holds the DDR5 controller and is covered by a placement blockage
and by routing blockages on all layers, with no power straps.

::

   y=320 +--------+-----------------------+
         | P0     | Q0 group              |
         | logic  |                       |     notch, DDR5 controller
   y=218 +--------+- - - - - - - - - - - -+     (139 x 192 um)
         | P1     | Q1 group              |
         | logic  |                       |
   y=131 +--------+-----------------------+
         | P3     | DL | scoreboard,      *  fetch along the notch face
    y=89 | logic  |    | compare merge    |--------------------------------+
         |        | Q3 group              | Q2 group, P2 logic  | regs     |
     y=0 +--------+-----------------------+---------------------+----------+
        x=0      ~48                     139                  ~259       278

   Pn logic   port n's logic, next to its pins on the west edge
   Qn group   three 256x128 and one 256x32 macro of port n
   DL         the divergence log's 256x64 macro
   *          inner corner: core_clk, core_rst_n and the log_ pins

Each queue group stands next to its port. Ports 0 and 1 have theirs in the
west leg, and ports 3 and 2 along the south edge, nearest port first. The
group of port 2 therefore stands 124 to 212 um from its port's pins. Its read
data is registered beside the macros (as in the other ports), port 2 has one
more prefetch entry, and its channel registers stand at the west end of its
region. The scoreboard, with the compare merge and the divergence log on its
gate, takes the band above port 3's group at the inner corner, where the
completion and release wires to all four ports are shortest. Log fetch runs
along the notch's south face, next to its pins and between the queue write
buses of the south groups and the west leg. The registers and the core side of
the APB bridge sit in the south-east corner (x from 262 um). The APB,
interrupt, pclk and scan pins run along the south edge from the last macro to
that corner (x from 230.7 to 275.1 um), so their west half lies under port
2's region.

Placement regions
~~~~~~~~~~~~~~~~~

Global placement holds each regional gate's cells in a fence (flow/regions.tcl).
A region's group is its units' hierarchy plus the cells that serve it from
elsewhere: its gate and the gate's enable register in ``rpe_clock_control``.
Flat synthesis keeps the hierarchy only in register names, so the registers
and macros seed the groups and every other cell joins the group of the nearest
seed through its nets, skipping nets of more than 24 pins. The first run
labelled 86,482 cells this way and left 48 in no group.

=========== ======================================== ============== ==========
Region      Boxes (um, x1 y1 x2 y2)                  Rows and       Cells at
                                                     channels (um2) placement
=========== ======================================== ============== ==========
port0       1.08 218 48 318.87, 48 234.6 139 318.87  7,837          3,679 um2
port1       1.08 131 48 215, 48 131 139 232          8,709          3,457 um2
port3       1.08 1.08 46 124, 46 1.08 139 87         8,924          3,415 um2
scoreboard  48 89 137 126                            2,674          1,463 um2
port2       139 1.08 259 102                         7,546          3,641 um2
fetch       141 105 276.9 126                        2,854          1,419 um2
registers   262 1.08 276.9 60                        878            161 um2
=========== ======================================== ============== ==========

Each region is sized for its cells as placed at 40 to 55% of its free rows,
which leaves room for the scan, tree and hold cells that come later and
about 10% of the L outside every fence. The gaps of 2 to 5 um between the
fences carry the trunk and the repeaters of nets that cross. The fences hold
only the first pass of global placement. Their hard edges stretch every net
between units, and the fenced placement alone left global routing 350,083
tracks over, in the west leg's queue column and the scoreboard band, where M6
and M7 over the macros ran full (r10). A second pass therefore starts from the
fenced places without fences, routability-driven: each unit stays where its
fence put it, and the cells at its edges move towards their nets. On the same
probe that left 3 tracks over. Cells that later stages add join no region, so
the fences are removed before the second pass and legalization.

Two faults of the placer shaped the script. It subtracts every placement
blockage from each region's free area wherever the blockage lies, so the
notch's blockage is taken off for global placement and put back before
legalization. It also treats a region as its bounding box, so each region's
macros are put in its group as fixed cells (on a first try without them, a
third of the cells landed over the SRAMs).

All macro pins are on the long west edge of the macro (M4). Within a group the
macros stand in two pairs, and the two macros of a pair face each other across
a shared pin channel of 15 um. The group is 3 x 16.72 + 8.36 + 2 x 15 = 88.5 um
wide and 84 um tall. A macro side without pins abuts another macro or the core
edge, and no row segment shorter than 14 um is left beside a macro, because
such rows get no tap cells.

============ ====================== ============ ============== ==============
Channel      Macros facing          Signal pins  Inputs         Hold buffers
============ ====================== ============ ============== ==============
A            two 256x128            532          276            about 1,380
B            256x128 and 256x32     340          180            about 900
============ ====================== ============ ============== ==============

A 256x128 macro has 266 signal pins besides its clock, and an 84 um channel
therefore carries up to 532 pins. They use 30% of the 1,750 M4 tracks along
the channel, and leave on M5 along the channel (312 tracks in 15 um) and on M6
over the macros (1,312 tracks in 84 um). The buffers and the 256 capture flops
of channel A take about 160 um2 of its 1,260 um2. The channel width is set by
routing, not by cells.

================ ============= ================================ ==========
Edge             Length (um)   Pins                             Count
================ ============= ================================ ==========
West             320           tgt0 (north) to tgt3 (south),    1,673
                               tick_en between tgt1 and tgt2
Notch faces      192 and 139   log port, core_clk, core_rst_n,  305
                               centred on the inner corner
South            278           APB, irq, pclk, pclk_rst_n,      104
                               scan
================ ============= ================================ ==========

A target port has 418 pins in its 80 um of the west edge, about one pin for
each 0.19 um, and the horizontal pin layers M4 and M6 have room for them many
times over. The notch faces lie inside
the bounding box, where a pin placer that works on the die boundary cannot
reach. Their pins are placed at coordinates with ``place_pin``. The placement
and pin scripts find macros and ports by query, and a rule check in CI holds
the placed design to this section (utilization over the L, keep-outs, pin
sides and order, macro orientation, channel widths, routing layers and the
spare groups).

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a functional fix found after tape-out
can be made in the metal layers alone. The first such fix is likely to be the
rule on LOG_WORDS that the RTL misses (samburu-rpe interface, Where requests
meet). Fetch ends a replay when its count of taken words equals the live
LOG_WORDS register, so a write during the replay keeps it busy for ever. The
fix compares fetch's own count of words still to request (loaded at
CTRL.start) with zero instead. On the r25 placement every bit of LOG_WORDS
drives an XNOR2, and so do 31 of the 32 bits of fetch's count, which is how
synthesis built the compare. The fix moves each LOG_WORDS input of the compare
to the matching bit of the count of words still to request, and the input from
fetch's count to a high level, which a spare inverter on its group's tie net
gives. Where a bit of the count went into other logic, a few spare gates
beside fetch's control registers rebuild it. The patch itself has not been
made. Fixes of this kind need small gates of every polarity, a tie level, an
XNOR for a compare, a mux and now and then a flop, close to the control logic
that they mend. Wide data paths are not mended by spares.

=============== ============ ========== =====================================
Cell            Master       Per group  Typical use
=============== ============ ========== =====================================
Inverter        INVx1, RVT   2          polarity, mux select
Buffer          BUFx2, RVT   1          a long new wire
NAND2, NOR2     x1, RVT      2 each     decode, enable
NAND3           x1, RVT      1          a wider decode
AOI21, OAI21    x1, RVT      1 each     an and-or term in one cell
2:1 mux         AO22x1, RVT  1          with one inverter on its select
XNOR2           x2, RVT      1          a bit of a compare
Flop            DFFHQNx1,    1          a new state bit (control groups
                LVT                     only)
Tie low         TIELOx1, LVT 1          every input of the group
=============== ============ ========== =====================================

A group is these cells side by side in one row, 1.24 um2 with its tie cell,
or 1.53 um2 with the flop. The groups are placed in two ways.

* A grid of 40 um tiles from the lower-left corner of the core covers both
  legs of the L. A tile gets one group when at least half of it is free rows,
  outside the notch and more than 1 um from any macro, and the group stands
  at the free point nearest the middle of that free area. 27 tiles qualify.
* Clusters beside the control logic. The registers of each region (its units
  as flow/regions.tcl names them) that stand for at most 16 bits are taken as
  control, which leaves out the records, write data, lane buffers and the
  window. They are cut into slices along the longer side of their spread, and
  one group goes to the median register of each slice: four for fetch, three
  for the scoreboard and three for each port, 19 in all.

============================== ============================================
Item                           Count (r25)
============================== ============================================
Groups                         46 (27 on the grid, 19 beside control logic)
Gates                          552
Flops                          19
Tie cells                      46
Area                           62.5 um2, 0.10% of the L's 61,330 um2
Utilization of the L, placed   57.9%, against 57.8% without spares (r22)
============================== ============================================

The stage runs after global placement (flow/spare_cells.tcl, 3_1_spares), so
the spares take free room among placed cells and detailed placement only
makes them legal. Every input of a group is on the net of its tie cell
(``spare_GROUP_low``) and every output is open. The gates and tie cells are
dont_touch. The flops are not, because ``clock_tree_synthesis``, which
still builds the pclk tree, stops on a dont_touch flop (ODB-0370). Each cell is named ``spare_GROUP_CELL``, where
GROUP is ``grid_COLUMN_ROW`` or ``REGION_INDEX`` (``spare_fetch_2_xnor2``,
``spare_grid_3_1_tie``), so a fix finds them by pattern.

The later stages leave the spares alone. The scan stitch takes only SDFH
cells, so the plain spare flops stay off the chains. A spare flop has its
clock pin tied low, so it is on no clock net, the trees never reach it, and
the clock report and the gated-flop share do not count it. The timing repair,
the hold and slew stages and the flavour stage change no dont_touch cell, and
a spare has no timed path (constant inputs, open outputs), so none of them
finds one to mend. Note that a spare's threshold flavour is fixed at tape-out,
because a swap changes the base layers. The floorplan rule check counts every
group and every cell in it, and fails on a missing one. A spare that a fix
has taken from its tie net still counts, so the check also holds on a
mended database.

Release loop
------------

A completion must release a waiting record on any port within five cycles of
the response beat. The interface fixes the release at edge 4, which the loop
meets as below.

====== ================================================= ===================
Edge   Stage                                             Where
====== ================================================= ===================
0      Response beat captured in the input register      port, west edge
1      Outstanding table matches the ID, completion      port
       slot registered (cmp_valid, cmp_slot)
2      Window lookup with the four completions           scoreboard
       bypassed, result registered (lk_met)
3      AWVALID or ARVALID output register set            port, west edge
4      Target samples AWVALID or ARVALID high            pins
====== ================================================= ===================

Two stages cross the outline, from the port to the scoreboard (edge 1 to 2)
and back (edge 2 to 3). Each hop is about 200 um in the sketch, and port 0,
the furthest, is about 230 um away. A buffered wire crosses 200 um in roughly
100 ps at the slow corner. After 35 ps of uncertainty, up to 80 ps of skew,
about 80 ps of clock-to-output and setup and up to 120 ps of wire, each of
these cycles keeps about 930 ps for logic. The lookup selects one window bit
out of 512, in parallel with the compare against base and the four
bypass compares, and fits in that with a wide margin.

The requirement's five cycles would allow the sample at edge 5, but the
interface promises edge 4 and no cycle is spare. If placed timing ever needs a
travel register on one of the hops, the interface changes, and that is an
architecture change that goes through review. The same long wires carry
base_seq and base_slot to the four ports and to fetch, the completions from
the four ports, and the eight lookups. All of them leave registers.

Clocks
------

=========== =========== ======== ============ ==============================
Clock       Source port Period   Modes        Relation
=========== =========== ======== ============ ==============================
core_clk    core_clk    1.25 ns  func         DFI clock of the controller at
                                              1:4, synchronous to the log
                                              port and the target ports
pclk        pclk        10 ns    func, shift  asynchronous to core_clk
scan_clk    core_clk    10 ns    shift        shift only
=========== =========== ======== ============ ==============================

Trunk and regional gates
~~~~~~~~~~~~~~~~~~~~~~~~

core_clk enters at the inner corner, far from the west ports, and the trunk
has to run along both legs of the L. It is a chain of placed buffers that
feeds the six regional gates (``u_cg_fetch``, ``u_cg_scoreboard`` and
``u_cg_port0`` to ``u_cg_port3``) and one free-running branch buffer in the
south-east, which clocks the register file, the core side of the APB bridge
and the reset synchronizers.

Each gate stands at the centroid of its flops and SRAM clock pins. With the
fenced placement alone that lay within 35 um of its region's centroid (4.5 to
34.8 um in r09). The unfenced second placement pass lets the flops spread, and
on r11's placement the gates stood 25.7 to 91.2 um from their regions'
centroids. The enable register follows the gate. Beside each gate, a
free-running tap on the trunk net that clocks the gate drives the region's
own free-running flops (its enable register and the tick counter and busy
registers of a port). With one free-running buffer for the whole L, that tree
spanned about 215 um to the enable registers and arrived 50 ps after the
latest region (r09, first clock build).

Every clock cell (trunk, gates, their drivers, the taps and the leaf trees) is
SLVT, and the gates are resized from the netlist's ICGx1 to ICGx3, with the
same function and pins. These are about 1,200 of the design's cells.

The trunk nets are routed on M6 and M7 with double spacing and three times
the minimum width, a non-default rule that the trunk stage assigns. Twice the
minimum width is an even multiple, which the kit's deck forbids on those
layers (M6.W.3 and M7.W.3). The spacing isolates the trunk from signal
coupling without shield wires. The comparison in Clock Tree Routing and
Coupling Avoidance (Summary of the Methods) rates isolation good for coupling
and moderate for routability, and shields poor for routability. On a trunk of
a few nets the routing cost is small. The trunk is balanced on the resistance
and capacitance of that rule: r08's extraction gave its longer nets 14 to 16
ohm and 0.11 fF a micron, vias included, against 19.3 ohm and 0.17 fF for the
M5 wire that estimates the other clock nets. Balanced on M5 at double width,
the trunk spread 6.9 ps at placement and 29.1 ps extracted (r07, r08).

Below each gate, below the branch buffer and below each tap, the leaf tree
has three buffer levels that the clock tree stage plans and places itself
(Leaf trees below). The SRAM clock pins are sinks of the leaf tree of their
region (the divergence log's SRAM is behind the scoreboard gate, like the
compare unit), because a separate macro tree would clock the SRAMs well
before or after their flops and cost many hold buffers.

Clock budget
~~~~~~~~~~~~

The latest clock pin must see the edge within 350 ps of the core_clk port,
and every clock pin within 80 ps of every other. The trunk takes 134 to 154
ps of that at SS with extracted parasitics and the SDC's 5% late derate, and
the gate (ICGx3) about 20 ps (r22), which leaves about 175 ps from the gate output to the latest sink of
a region. Because the trunk spreads by up to 25 ps, a region may spread by
about 55 ps inside itself and still leave room for the balance between
regions.

The stage delays below were read at SS with placement parasitics, on r22's
placed tree. The clock pin of a scan flop (SDFHx1) loads its net with 0.47
fF, an SRAM clock pin with 25 fF and the input of a BUFx12f, BUFx16f or
BUFx24 with 2.34 fF. A clock wire is estimated as M5 (19.3 ohm and 0.17 fF a
micron), so a net that spans 60 um adds about 6 ps to its far load and one
that spans 120 um about 25 ps, plus the wire's resistance into the load.

==================================== ============= ======================
Stage (SS, placement estimates)      Cell delay    Wire to the far load
==================================== ============= ======================
ICGx3 gate, one buffer as load       18 to 21 ps
BUFx12f, two buffers as load         about 20 ps   about 5 ps
BUFx12f, 14 buffers over a 62 um box about 30 ps   about 15 ps
BUFx12f, about 20 flops              25 to 27 ps   1 to 2 ps
==================================== ============= ======================

Up to r22 the trees were built by ``clock_tree_synthesis`` with BUFx12f as
its only cell. It made a root buffer, four or five H-tree levels of fanout
two and a leaf level, six or seven stages below the gate driver, and each
fanout-two level cost its cell's own 20 ps while it only halved the span. In
r22 port 0 took 186 ps from its gate driver's output to its median sink. The
stock tree therefore missed the 175 ps even where every leaf sat near its
branch point, and its balance pads came on top of that.

Leaf trees
~~~~~~~~~~

The tree has three levels below the root, and each level gets as many loads as a
strong buffer drives within a stage delay of about 30 ps. A leaf buffer
(BUFx12f) takes 28 sinks whose box is at most 50 um in width plus height,
which is 13 fF of clock pins and about 17 fF of wire (a Steiner tree of
about twice the box's half-perimeter). A branch buffer
(BUFx16f) takes 12 leaf buffers (28 fF of inputs) within 100 um. A driver
(BUFx24) takes up to four branch buffers and stands halfway between the root
and the centre of its branch buffers, so that the long wire of a far group
is split between the root's net and the driver's. A root drives its
drivers through one more BUFx24 beside it (see below). Driving the long nets
to the drivers itself, an ICGx3 took 50 to 66 ps in a trial on r22's placement (run
r23), against about 20 ps with one buffer as its load. A port region of about
4,200 sinks needs about 150 leaf buffers, 13 branch buffers and four drivers
on this arithmetic, and more where the 50 um reach splits a group of
outlying sinks. An SRAM gets a leaf buffer (BUFx16f) of its own beside its
clock pin, just outside the macro's pin edge, which then joins the branch
level like any other leaf, so that the SRAM and the flops are clocked
through the same number of stages.

With the gate and the buffer beside it at about 20 ps each, a driver at
about 25 ps and its wire at about 10 ps, a branch buffer at about 33 ps and
its wire at about 10 ps, and a leaf at about 30 ps, a group near its gate
should see the clock about 150 ps after the gate's input, 304 ps from the
port at a trunk of 154 ps. A group 120 um from its gate adds about 50 ps of
wire on the driver and branch nets, which brings it to about 355 ps, so a
region with flops that far from its gate misses the insertion target on
this plan.

Every root, the free-running branch buffer and the taps included, drives
its drivers through a BUFx24 beside it, so that a balance pad placed between
the root and that buffer drives one load.

Each group is found by bisection. The sinks of a root, or the buffers of the
level below, are cut across the longer side of their box into two sets whose
sizes are in proportion to the groups that each will hold, until every group
has at most the level's size and lies within its reach. A buffer stands at
the centre of its group, and detailed placement then legalizes it.

The regions are balanced on their latest sinks, which set the insertion. A
region whose latest sink lies more than 10 ps before the latest region's
gets BUFx2 pads between its root and the BUFx24 beside it, and a pad that overshoots
that target by more than 10 ps is stepped up in drive. In an earlier trial
of run r23, with a fourth level of buffers, stepping the late regions'
branch buffers and that level up one size did not make their latest sinks
earlier, because those wait on wire, not on drive, so the balance only adds
pads.

The table compares r22's tree with the planned one, both at SS with
placement parasitics on r22's placed and stitched database, read by the
clock report. Levels count the buffers between the region's root and a sink,
pads included.

=========== ====== ========== ========== ========== ========== ========== ==========
Region      Sinks  Levels     Median     Latest     Levels     Median     Latest
                   (r22)      (r22, ps)  (r22, ps)  (r23)      (r23, ps)  (r23, ps)
=========== ====== ========== ========== ========== ========== ========== ==========
port2       4,471  8          400.9      448.7      5          312.3      351.3
port0       4,206  7 to 8     402.4      445.9      4          329.5      380.1
port1       4,206  8 to 9     397.2      475.8      6          344.5      365.1
port3       4,206  8 to 9     393.0      443.3      6          346.3      377.6
fetch       1,818  9          408.1      428.9      6          320.2      344.0
scoreboard  819    11         401.0      414.8      8          346.9      357.4
free        129    13         402.9      409.0      10         353.2      356.1
=========== ====== ========== ========== ========== ========== ========== ==========

The clock wire estimate reads the trunk's wide M6 and M7 wires as M5. At the
roots it puts port 0's gate at 172.4 ps, where the trunk's own resistance and
capacitance give 135.8 ps and r22's extraction, after routing and the
flavour stage, gave 154.3 ps. The balance between regions therefore works on
each region's arrivals less its root's difference between those two
estimates, which is nearer to the extracted pattern of the trunk (a spread of
10.1 ps on the trunk's wire and 20.2 ps extracted, against 42.2 ps on M5).
Read that way, the sinks span 279.3 to 354.6 ps after the balance (75.3 ps).
The clock report reads the trunk on M5 as well, and over all sinks it gives
an insertion of 388.3 ps (the flops on port 0's free-running tap) and a skew
of 89.9 ps, against 475.8 and 105.4 ps for r22's tree read the same way. The
extracted figures come from the release run.

The insertion still misses on either reading, for two reasons that the tree
cannot remove. The trunk and the gate of port 0 come to about 155 ps on the
trunk's wire and about 175 ps extracted. And 237 of port 0's flops lie more
than 120 um from its gate, most of them beside the scoreboard (its
dependency lookup, its issue and completion counts and part of its record
store), about 240 um away, where the release loop wants them. Their leaves
are port 0's latest sinks, about 50 ps after its median, and the balance
brings every other region up to them. Legalizing the pads after the balance
moves them off their root's site and makes some regions up to 7 ps later
again.

The pclk flops (the APB side of the bridge) get a tree of their own from
``clock_tree_synthesis`` in the timing repair stage. pclk is asynchronous to
core_clk and has no insertion target.

Gate enables
~~~~~~~~~~~~

A gate sees the clock 200 to 400 ps before its flops do (r05 and r06), and
an enable path that ends at a gate loses that much of its cycle. This loss is kept off the
long paths. The enable of each gate comes from a register placed beside the
gate and clocked by the free-running tap beside the gate, at leaf timing. The path from the
idle logic of a region across the L to that register keeps a full cycle, and
only the short hop from the register to the gate loses the trunk-to-leaf
offset. Even with the whole insertion of the first full pass (about 500 ps)
taken as the offset, with 35 ps of uncertainty and about 80 ps of
clock-to-output and setup, the hop keeps about 635 ps for a few microns of
wire. The enable register switches
after the rising edge at the gate, while the latch of the gate is closed, and
cannot glitch the gated clock.

A region wakes two edges after it is asked to, by the enable rule in Units and
their interfaces. As an example, when fetch writes the record queue of port 2
at edge E, it raises ``wake_port[2]`` in cycles E-2 and E-1. A region whose
``busy`` falls in cycle t loses its clock from edge t+2.

Port timing
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The timing
model states the insertion delay of the core_clk port, and the controller and
the interconnect balance their clocks to it. The insertion therefore does not
come off the budgets. A port register whose clock arrives later than the mean
gains that much on its input paths and loses it on its output paths, so
port registers are kept near the mean.

An input on a target port arrives 625 ps after the edge and must be captured at
the next one, which leaves 1,250 - 625 - 35 = 590 ps at the slow corner. Data
and valid inputs only need a register beside the pin. A ready input instead
drives the load enable of the output register of its channel, because a
registered ready would repeat a transfer on the cycle after the handshake. It
reaches nothing else but one flag register (Units and their interfaces, Port
unit). On the W channel the enable reaches 147 flops (data, strobes, last,
valid and w_loaded), and on the address channels 68 (the shared field
register, its table index, both valids and rec_loaded). The estimate is about
200 ps for a buffer tree of four levels, the multiplexer and setup, which
leaves about 390 ps. The log port leaves 715 ps on the same arithmetic.
Outputs leave registers placed near their pins through the AND gate that
applies the reset, about 100 ps against the same 590 ps.

Power grid
----------

The rails run on M1 and M2 over the L only. Straps on M5 and M6 cover the L,
and macro grids join the M4 supply pins of the SRAMs to M5. A mesh of M7, M8
and M9 straps brings the current down from the M9 straps, which are the
block's supply pins and where the chip's grid lands. Signals stay on M2 to M7,
and the notch has no supply shapes.

===== ============ ========== =========== =====================================
Layer Direction    Width (um) Pitch (um)  Position
===== ============ ========== =========== =====================================
M1    horizontal   0.018      0.54        on the cell rails
M2    horizontal   0.018      0.54        on the cell rails
M5    vertical     0.12       5.4         a VDD and VSS pair, 0.072 um apart
M6    horizontal   0.288      5.4         a VDD and VSS pair, 0.096 um apart
M7    vertical     0.544      12.6        VDD and VSS evenly interleaved
M8    horizontal   2.0        12.6        VDD 2.8 um above and VSS 2.8 um
                                          below each multiple of 12.6 um
M9    vertical     2.0        25.2        centred at x = 7.08 (VSS) and
                                          12.68 um (VDD) plus 25.2 k
===== ============ ========== =========== =====================================

The die's bumps of each rail sit on a 50.4 um grid over every second M9 strap
of that rail, at multiples of 25.2 um in y, and each pad covers 16 um of its
strap. The M8 positions put a strap of the same rail under every pad, so a
bump's current goes down to M8 within 3 um. M8 and M9 carry no signals and
are at the deck's largest width of 2 um. The straps take 6% of the M5, 14% of
the M6 and 10% of the M7 tracks in the L.

The static drop must stay within 2.5% of the supply on each of VDD and VSS,
which is 15.75 mV at 0.63 V (slow corner) or 17.5 mV at 0.70 V (typical).
The dynamic current falls with the supply voltage, and the drop as a share of
the supply is about the same at either corner. Sign-off judges it at the
typical corner with the activity of the workload run.

The workload run of r08 gives the load below. Sign-off adds 3.0 mW to each
256x128 macro and 1.2 mW to each smaller one, on top of the macro's own
Liberty power.

=============================== ================ ======================
Load (r08 workload run)         Power            Current at 0.70 V
=============================== ================ ======================
Macros, own Liberty power       27.2 mW          39 mA
Added to the macros             42.0 mW          60 mA
Logic, clock tree included      32.8 mW          47 mA
Total                           101.9 mW         146 mA
=============================== ================ ======================

Sign-off takes the kit's 0.4 ohm a square on M8 and M9 as well, so the
block's figure runs from the feed points on its M9 straps down to the cell
rails. The chip's own share covers the package, the bumps and its grid above
those points. At 146 mA, 17.5 mV allows about 0.12 ohm between the feed
points and the worst cell on each rail. The block's 2.5% is shared between
three parts of its grid as below. The shares follow r08's drop map, in which
each part was made ideal in turn (run record Static IR drop and the power
grid).

============================================ ======= ============
Part                                         Share   At 0.70 V
============================================ ======= ============
Rails and their vias (M1 to M5, SRAM pins)   0.8%    5.6 mV
M5 and M6 straps                             0.3%    2.1 mV
M7 to M9 mesh, V6 to V8 included             1.4%    9.8 mV
Total                                        2.5%    17.5 mV
============================================ ======= ============

The rails and their vias are set by the cells and by the M5 pitch. Their drop
peaks at large clock buffers at row ends beside the macros (0.75% on VSS at
r08), and their share keeps that with a little room. The M5 and M6 straps
added at most 0.23% at r08 and keep their size, because M6 also carries the
SRAM pins out over the macros. The mesh takes the rest. At r08 it gave 2.7% of
the 3.5% on VDD, because the bumps sat midway between the M8 straps. A bump's
current ran about 12 um along a 1.6 um M9 strap before its first via down,
and M8 reached M6 only through the M7 straps under the M9 straps. On r08's
placement the present mesh gives 0.94% on VDD and 1.13% on VSS, and the whole
drop is 1.54% and 1.96%.

Reset of each domain
--------------------

ASAP7 has no scan flop with an asynchronous reset, and all flops outside the
synchronizers take a synchronous reset. Each reset input passes through
``rpe_reset_sync`` in its domain (see Units and their interfaces, Resets). Its
first output, ``rst_async_n``, asserts at once and releases after two flops.
It only gates the valid and ready outputs of the ports (PREADY, PSLVERR and irq
on the pclk side). Its second output, ``rst_sync_n``, passes through two more
flops and asserts and releases on the clock, and the synchronous-reset flops
all use it. An asynchronously asserted reset used as a synchronous one would
reach some flops before an edge and others after it, and part of a register
could take the reset one edge early.

Core reset alone
~~~~~~~~~~~~~~~~

The table counts rising edges of core_clk after core_rst_n falls or rises.

====================================================== ======================
Event                                                  Edge
====================================================== ======================
Valid and ready outputs of the log and target ports    at once
forced low
clk_free logic and the enable registers take the reset third after the fall
Gated regions take the reset (their enables are forced fourth after the fall
on)
Output gating ends                                     after the second
                                                       after the rise
Last edge in reset                                     fourth after the rise
====================================================== ======================

When core_rst_n changes close to an edge, these counts can grow by one.
core_rst_n must stay low over at least four rising edges of core_clk with the
clock running. A shorter pulse, or one with the clock stopped, can end the
output gating before the output registers have been cleared, and a stale valid
or ready could then reach a peer that has just left reset.

The reset restarts all units, the register file and the queue pointers, and
the enable registers are forced to 1 to let the gated flops see it. The AXI
peers are reset by the same signal, because AXI4 has no abort, and the engine
restarts idle with no transaction left on either side. Valid and ready outputs
stay low after the gating ends, since their registers are already clear, and
the engine can raise them from the fifth edge after the rise.

The pclk side learns of a core reset through ``u_core_reset_in_pclk``, whose
``rst_sync_n`` output the bridge reads. It shows the core in reset from the
third pclk edge after core_rst_n falls until the fourth or fifth after it
rises, even for a pulse shorter than a pclk cycle. While it does, the pclk
side drops its request, and an access in its access phase waits for up to nine
pclk cycles. An access in the first pclk cycle after core_rst_n rises
therefore waits until the bridge sees the release at the fifth or sixth pclk
edge after the rise, and is then served. An access that still finds the core
in reset after nine cycles ends with PSLVERR, read data 0 and no effect.

The core side leaves reset about 5 ns after the rise, long before the pclk
side. It then waits, through ``u_pclk_side_sync``, until the pclk side has
reported this reset and its release, so a request that was raised before the
reset is never carried out by the restarted core. An access that the core had
already carried out when the reset came is served again after the release, on
the reset register file. irq falls once the cleared ``irq_core`` has passed
its synchronizer.

APB reset alone
~~~~~~~~~~~~~~~

pclk_rst_n resets the APB outputs of the bridge and nothing in the core, which
goes on replaying. PREADY, PSLVERR and irq are forced low at once, and the
flops of the bridge take the reset from the third pclk edge after the fall.
Until then the bridge works on, and an access that it samples in the first two
edges can still raise its request. No request is raised after that until the
release.

The handshake flops of the pclk side (the request level, a waiting flag and
the served result) take only the core reset, so a request that was raised
completes its four-phase handshake while the bridge is in reset, and the core
carries it out once. The waiting flag is set when the request is raised and
cleared at the first edge that sees PSEL or PENABLE low. If the access is
still waiting when the acknowledge returns, the result is kept, and after the
release the access completes with it and raises no second request. If the
access has ended, the result is dropped. For example, a DIV_HIGH read held
through a pclk reset returns the high half of the entry that it removed, and a
held write of 1 to a STATUS bit clears it once. An APB master that is reset by
the same signal and drops PSEL at once has no effect unless its request was
already raised, in which case it takes effect once. The held address and data
registers of the bridge take no reset, so a request that the core sees during
the reset is carried out with the address and data of its access.

After the release the pclk side starts a request only once it sees the
acknowledge low, so a handshake left open by the reset cannot be taken for a
new one. The last edge that the bridge spends in reset is the fourth or fifth
pclk edge after the rise. An access that begins before then waits with PREADY
low and is then served, because the bridge takes an access from PSEL and
PENABLE both high even when it has missed the setup phase.

Log errors
----------

A dependency that does not point back in log order is reported by fetch
(cause 5) and stored with ``dep_wait`` clear, and the record does not wait. A
log beat with any non-zero RRESP sets STATUS.fetch_error and is reported
(cause 7), ahead of any cause 5 or 6 entry from the same log entry. The entry
is used as it arrived, the replay runs to its end, and software decides what
the results are worth.

A beat entry that stands between records is skipped and reported as a bad
entry (cause 6), like a reserved entry. Its seq field gives the next record
number and its port field the entry's own port. The parser stops while an
error entry waits for the merge, with room for two pending entries.

Scan
----

============ =========== =====================================================
Chains       Clock       Flops
============ =========== =====================================================
0 to 7       scan_clk    core_clk flops, stitched by region, about 2,400 each
8            pclk        pclk side of the bridge (82 flops)
============ =========== =====================================================

The flops are swapped to SDFHx1 by an odb script after the floorplan and
stitched after global placement in placement order. The chains are filled
region by region (port 0 to port 3, scoreboard, fetch, free-running) and cut
to equal length. The flops of a region then stand on at most three
neighbouring chains (port 1 spans chains 1 to 3 and port 2 chains 3 to 5). A chain that stays in one region is clocked by one leaf
tree, which keeps the skew between neighbouring stages small and the stitching
wires short. SDFHx1 has only a QN output, and each stage inverts. A chain of
odd length returns its input inverted, and the shift simulation expects that.
In the stitched placement of r08 the chains on core_clk hold 2,488 or 2,489
flops, and at 100 MHz a load takes about 25 us. Within a
region the order is a serpentine through bands of rows, and each region
starts at the corner nearest the end of the one before. scan_out is driven
from the last flop's QN through the port buffer.

The clock gates take ``scan_en`` on their SE pin and pass the shift clock to
all regions. The flops of ``rpe_sync`` and ``rpe_reset_sync`` are not swapped
and stay off the chains, which keeps any chain from ending on the first stage
of a synchronizer. ``scan_mode`` holds both outputs of the reset synchronizers
high, and shifting does not reset the block.

Verification
------------

The reference model (``rpe_model``) follows this document and the interface.
From the log and the responses it observes, it predicts each AW, W and AR
transfer of each port, the divergence entries (with the order between sources
free) and the register values. The self-checking testbench
(``tb_samburu_rpe``) is written from the two documents, not from the RTL. It
checks each port transfer against the model as it happens, the ordering rules
(log order, tick deltas, dependencies, the outstanding limit), the release at
edge 4 of every record held by its dependency alone, and that no transfer
happens on a port while its domain is in reset.

Testbench runs
~~~~~~~~~~~~~~

``tb/run.sh`` builds the bench once with Verilator and runs each entry of the
bench plusargs in design.json. Every run below ended with BENCH PASS on the
RTL described here, with WINDOW_DEPTH 512. The figures are those the runs
print.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Cases
     - Figures
   * - workload, seed 1
     - 2,400 records spread evenly over the ports, 30% with dependencies,
       targets that keep up. Also gives the activity for power.
     - log_words_per_cycle 1.000 over the middle 80% of the log (target
       0.99)
   * - one_port, seed 2
     - 160 16-beat bursts to each port in turn. Port 3 at its limit of 16
       outstanding. The later of two 16-beat reads returned first. Sixteen
       16-beat reads filling the expected-data queue of port 2, newest
       returned first. Full expected-data and side queues on port 0 with
       the oldest, a one-beat read, answered last.
     - port_words_per_cycle 0.525 on port 0, and 0.527, 0.526 and 0.525 on
       ports 1 to 3 (bound 0.53, must reach 0.45)
   * - ready, seed 3
     - Every ready held high with zero-latency responses, then random ready
       and valid on all ports and the log port with response errors,
       CTRL.pause, unmapped offsets and read-only registers.
     - each transfer checked exactly once
   * - dependency, seed 4
     - One-beat reads back to back with long-met dependencies, and with
       completed dependencies still inside the window. Chains of records
       held only by a dependency, across ports and on their own port. An
       idle port receiving a late record with delta 100. A window filled
       behind a slow read, and base then passing it. A write and a read on
       one port with AWREADY low for 20 cycles.
     - port_address_per_cycle 0.916 with dependencies, 0.980 without, 0.954
       to 0.969 with dependencies in the window. 227 releases checked.
   * - wrap, seed 5
     - 66,136 records in 132,288 entries, past the sequence wrap at depth
       512, with dependencies about a window back around the wrap. Every
       queue and the divergence log wrap many times.
     - 396 read mismatches logged and drained
   * - core_reset, seed 6
     - Three core resets asserted between edges in mid-burst (W beats, log
       R beats, R beats) with the AXI peers reset too. APB accesses during
       the reset, and one set up in the first pclk cycle after it. Then a
       new replay. After a restart, a LOG_BASE read with a core reset
       falling 0 to 60 ns after the setup edge, in 1.25 ns steps.
     - PSLVERR during the reset, the first access after it served, every
       cut read ended with the value or with PSLVERR and 0
   * - pclk_reset, seed 7
     - APB reset while replaying: a write and a DIV_HIGH read cut in their
       access phase, and resets just before the setup and access edges of a
       write. The first access after each release.
       After a restart, DIV_HIGH reads, writes of 1 to STATUS.mismatch and
       CTRL.start writes held by a master that is not reset, through a pclk
       reset that falls 0 to 20 ns after the setup edge.
     - each cut access took effect once or not at all, each held access
       exactly once
   * - div_overflow, seed 8
     - 304 mismatches into the 256-entry log, pairs of DIV_LOW and DIV_HIGH
       read whether or not the log holds entries, a storm from two ports
       while software drains, and RRESP mismatches beside data mismatches.
       After a restart, three B and three R beats with random IDs on every
       port, one at a time, with the engine idle after reset and after a
       replay, each giving one cause 4 entry. Then 96 replays of two
       records, each with one stray B or R beat on a port without a record,
       offered 0 to 47 edges after the CTRL.start setup edge, each giving
       exactly one cause 4 entry and STATUS.mismatch. After another, twelve
       replays of 2 to 8 records whose last B or R beat is held until 100
       cycles after every other record and then sent with a wrong BRESP or
       one wrong byte, each giving exactly one entry.
     - 48 mismatches lost in the first case, 215 in the storm
   * - random, seeds 9 and 10
     - Random peers, errors, log faults, ticks and dependencies, including
       dependencies before the start of the log. Two replays each.
     - none
   * - peak, seed 11
     - Two-beat writes back to back on all ports, then 16-beat writes while
       the targets send read beats with unknown IDs.
     - 1.000 W beats a cycle on two-beat writes, 0.989 to 1.017 among
       stray beats
   * - busy_write, seed 12
     - LOG_WORDS written with half and then twice its value while a replay
       of 200 records runs. The replay must end with the value it started
       with. After a restart, the log filled with 256 entries and 16
       replays, each with one stray beat offered 0 to 15 edges after the
       CTRL.start setup edge, whose entry meets the full log. Each drop sets
       STATUS.div_overflow and is counted once, in the replay before the
       start or in the new one from the start edge on. Then 96 or more
       replays of two records after a replay that lost one mismatch, with
       STATUS cleared and a stray B or R beat offered 0 to 47 edges after
       the setup edge. A drop in the new count sets STATUS.div_overflow and
       one before the start does not, and each channel must have a drop at
       the start edge itself.
     - stray beats taken from 9 edges before to 2 after the first log
       request

Dependent reads reach 0.916 address handshakes a cycle rather than one. The
bench requires 0.9, and the lost cycles have not been traced yet.

Unit testbenches
~~~~~~~~~~~~~~~~

The unit testbenches in tests/unit are run by ``make unit``. Each checks its
unit against models of its neighbours, and each ended with UNIT PASS.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Testbench
     - Cases
   * - rpe_scoreboard_tb.sv
     - Cycle by cycle against a model at depths 1,000 and 1,536, 70,000
       records, a sequence wrap and 76 slot wraps at depth 1,000. Eight
       broken copies of
       the scoreboard (bypass removed, no clear, clear before set, base
       compare including base, no group wrap, advance limited to seven, no
       alloc guard, busy stuck) all fail it.
   * - rpe_port_tb.sv
     - One port with models of fetch, the scoreboard and a target: release
       latency, peak rates with full queues, reads returned out of order,
       random traffic and a reset in mid-traffic. ``make unit`` builds it
       with the default parameters. Builds with PREFETCH 3, and with the
       port clock behind a gate driven by busy and wake (GATED 1), are run
       by hand and pass.
   * - rpe_log_fetch_tb.sv
     - Every queue write, commit, request and error entry of a generated
       log, a 70,000-record run past the wrap at 0.9998 entries a cycle, an
       empty log and a restart after reset.
   * - rpe_compare_tb.sv
     - Five sources at random with random pops, through wrap, full and
       empty, against a queue model.
   * - rpe_apb_bridge_tb.sv
     - The bridge with rpe_regs and the reset synchronizers: every
       register, PSLVERR cases, the start sequence, the DIV_LOW and
       DIV_HIGH rule, core and pclk resets at random points of an access.
   * - rpe_clock_control_tb.sv
     - Each gated clock passes edge t+2 exactly when its busy, wake or
       force input was high in cycle t, always in reset and with scan_en.
   * - samburu_rpe_tb.sv
     - A short replay through the top with one planted mismatch.

Murphi models
~~~~~~~~~~~~~

Two Murphi models, run by ``make model`` outside CI, check the replay
protocol and the scoreboard pipeline. Both end with "No error found".

.. list-table::
   :header-rows: 1
   :widths: 16 42 28 14

   * - Model
     - Checks
     - Leaves out
     - States
   * - replay.m
     - Message level, two ports, a window of three, queues of two entries,
       bursts of one or two beats, two IDs. Queue entries are never
       overwritten, read after freeing or freed by another transaction.
       Each response meets its own transaction and entries. Records issue
       in log order, only once all their entries are in and their
       dependency has completed. Every fetched record issues and the window
       drains.
     - Slots and the sequence wrap (numbers count from base), pointer wrap
       (queues are kept rotated), ticks, CTRL.pause, response codes
     - 620,952, about 20 s
   * - scoreboard.m
     - Cycle by cycle, two ports with two-record lookahead, a window of
       three and sequence numbers modulo 8. Lookups agree with the
       completions and land on the right record after the buffer shifts.
       Slots follow the sequence numbers, which are rebuilt right at issue.
       Every release is sampled within five edges, base never passes an
       incomplete record, and the window drains.
     - Queues (fetch hands a record to its port at the allocating edge),
       target stalls, ticks. Base may pass the whole window in a cycle.
     - 38,448, about 5 s

Writing the models fixed these rules, which the RTL follows. A record counts
as complete for lookups once its completion is registered at edge 1, and a
port completes at most one transaction a cycle. Base advances over the bits
registered before the edge. Dependency distances follow Units and their
interfaces, Scoreboard. Queue tails move only when a transaction retires,
never at its completion.

Broken copies of the models show what each check catches, and each
counterexample is a case of the bench or of a unit testbench.

================================== ============== ==========================
Broken copy                        Model          Covered in RTL by
================================== ============== ==========================
Bypass removed                     scoreboard.m   rpe_scoreboard_tb.sv,
                                                  dependency
Lookahead result not realigned     scoreboard.m   rpe_port_tb.sv, dependency
after a buffer shift
Slot taken as sequence number      scoreboard.m   wrap
modulo the depth
Read retired before the lane       replay.m       rpe_port_tb.sv, one_port,
compared it                                       wrap
Record eligible before its beats   replay.m       one_port
Base compare dropped               replay.m       random,
                                                  rpe_scoreboard_tb.sv
================================== ============== ==========================

Project scripts cover what sign-off does not measure. They are a shift
simulation through all chains, a short four-state simulation in Icarus in
which no control output is unknown after reset, the floorplan rule check, and
a report of trunk delay and spread, insertion, skew, gated-flop share and SLVT
share from the routed database.
