samburu-rpe interface
=====================

samburu-rpe reads a capture log over a 256-bit AXI4 read port, replays the
transactions it holds into four 128-bit AXI4 manager ports, and compares every
response with the log. Software sets it up and reads its results over APB.
This document gives everything that is visible at the ports and registers.
The block is described from the inside in the specification.

Ports
-----

All AXI4 ports follow the AMBA AXI4 protocol. Signals that the protocol makes
optional and that are not listed take their protocol defaults.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==================================================
Port           Dir   Width  Function
============== ===== ====== ==================================================
core_clk       in    1      Core clock, 800 MHz (scan_clk in shift mode)
core_rst_n     in    1      Core reset, active low, asynchronous assertion
pclk           in    1      APB clock, 100 MHz, asynchronous to core_clk
pclk_rst_n     in    1      APB reset, active low, asynchronous assertion
tick_en        in    1      Emulator tick enable, one tick per core_clk cycle
                            in which it is high
scan_en        in    1      Scan shift enable
scan_mode      in    1      Scan mode, holds the internal resets inactive
scan_in        in    9      Scan chain inputs, chains 0 to 7 on core_clk,
                            chain 8 on pclk
scan_out       out   9      Scan chain outputs
============== ===== ====== ==================================================

scan_en and scan_mode must be low in functional operation.

Log port (``log_``), core_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==================================================
Port           Dir   Width  Function
============== ===== ====== ==================================================
log_arvalid    out   1      Read address valid
log_arready    in    1      Read address ready
log_araddr     out   32     Byte address, a multiple of 32
log_arlen      out   8      Beats minus one (at most 15)
log_rvalid     in    1      Read data valid
log_rready     out   1      Read data ready
log_rdata      in    256    One log entry
log_rresp      in    2      Read response
log_rlast      in    1      Last beat of a burst
============== ===== ====== ==================================================

ARID is absent (zero), ARSIZE is absent (32 bytes), and ARBURST is absent
(INCR). Every burst ends at or before a 512-byte boundary, so no burst crosses
4 KB. Up to 8 bursts are outstanding, and data returns in request order.

Target ports (``tgt0_`` to ``tgt3_``), core_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each target port is an AXI4 manager with these signals (N is 0 to 3).

=============== ===== ====== =================================================
Port            Dir   Width  Function
=============== ===== ====== =================================================
tgtN_awvalid    out   1      Write address valid
tgtN_awready    in    1      Write address ready
tgtN_awid       out   4      Write ID
tgtN_awaddr     out   32     Write address
tgtN_awlen      out   8      Burst length minus one
tgtN_awsize     out   3      Beat size
tgtN_awburst    out   2      Burst type
tgtN_awlock     out   1      Exclusive access
tgtN_awcache    out   4      Memory type
tgtN_awprot     out   3      Protection type
tgtN_awqos      out   4      Quality of service
tgtN_wvalid     out   1      Write data valid
tgtN_wready     in    1      Write data ready
tgtN_wdata      out   128    Write data
tgtN_wstrb      out   16     Write strobes
tgtN_wlast      out   1      Last write beat
tgtN_bvalid     in    1      Write response valid
tgtN_bready     out   1      Write response ready
tgtN_bid        in    4      Write response ID
tgtN_bresp      in    2      Write response
tgtN_arvalid    out   1      Read address valid
tgtN_arready    in    1      Read address ready
tgtN_arid       out   4      Read ID
tgtN_araddr     out   32     Read address
tgtN_arlen      out   8      Burst length minus one
tgtN_arsize     out   3      Beat size
tgtN_arburst    out   2      Burst type
tgtN_arlock     out   1      Exclusive access
tgtN_arcache    out   4      Memory type
tgtN_arprot     out   3      Protection type
tgtN_arqos      out   4      Quality of service
tgtN_rvalid     in    1      Read data valid
tgtN_rready     out   1      Read data ready
tgtN_rid        in    4      Read ID
tgtN_rdata      in    128    Read data
tgtN_rresp      in    2      Read response
tgtN_rlast      in    1      Last read beat
=============== ===== ====== =================================================

The address and attribute fields are copied from the log record unchanged.
WDATA and WSTRB are copied from the log's write beats, and WLAST is high on
beat AWLEN. Each port keeps at most 16 transactions issued and not yet
retired. Transactions retire in issue order, each once its B beat or last R
beat has been taken and compared, so an unanswered transaction stops the port
after 15 younger ones.

APB (``apb_``) and interrupt, pclk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==================================================
Port           Dir   Width  Function
============== ===== ====== ==================================================
apb_psel       in    1      Select
apb_penable    in    1      Enable
apb_pwrite     in    1      Write
apb_paddr      in    12     Byte address, bits 1:0 ignored
apb_pwdata     in    32     Write data
apb_prdata     out   32     Read data
apb_pready     out   1      Ready
apb_pslverr    out   1      Error
irq            out   1      Interrupt, active high, level
============== ===== ====== ==================================================

Every access takes at least two pclk cycles in the access phase, because the
register file is in the core_clk domain. PSLVERR is high for an address that
is not in the register map and for an access while the core is in reset. The
APB side learns of a core reset within three pclk cycles and of its release
four pclk cycles late, so an access that finds the core in reset waits up to
nine pclk cycles in its access phase. If the release arrives in that time the
access is served normally, so an access in the first cycle after core_rst_n
rises succeeds. Otherwise it ends with PSLVERR.

PRDATA is defined only in the cycle in which PREADY ends a read. In every
other cycle, the last cycle of a write included, it is free, as the AMBA APB
protocol allows, and nothing may rely on its value there.

Log format
----------

The log is a sequence of 256-bit entries in memory, one entry per 32-byte
word, at LOG_BASE. Bits 255:254 give the entry's kind and bits 253:252 its
port.

====== ======== ==============================================================
Kind   Name     Contents
====== ======== ==============================================================
0      null     Nothing. Skipped when it stands between records.
1      record   One transaction record in bits 127:0
2      beat     One data beat in bits 127:0 and its side entry in bits 159:128
3      reserved Skipped, and reported as a bad entry
====== ======== ==============================================================

A record entry is followed at once by its AxLEN + 1 beat entries, all for the
record's port. A write's beats carry its write data, and a read's beats carry
the expected read data. The engine takes exactly AxLEN + 1 entries after a
record as its beats. A log must not end inside a record. If LOG_WORDS ends
before a record's last beat entry, that record never issues and the replay
does not end until a core reset. A beat entry whose kind is not 2 or whose
port differs from the record's is used all the same, and is reported as a bad
entry. Bits 251:160 of every entry are ignored.

Record (bits 127:0 of a record entry)

======= ========= ============================================================
Bits    Field     Meaning
======= ========= ============================================================
31:0    addr      AxADDR
35:32   id        AxID
43:36   len       AxLEN
46:44   size      AxSIZE
48:47   burst     AxBURST
49      lock      AxLOCK
53:50   cache     AxCACHE
56:54   prot      AxPROT
60:57   qos       AxQOS
61      write     1 for a write, 0 for a read
62      dep_valid The record depends on record dep_seq
63      reserved  Ignored
79:64   delta     Tick delta
95:80   dep_seq   Sequence number of the record that this one waits for
127:96  reserved  Ignored
======= ========= ============================================================

Side entry (bits 159:128 of a beat entry)

======= ========= ============================================================
Bits    Field     Meaning
======= ========= ============================================================
15:0    strobe    WSTRB of a write beat, or the byte compare mask of a read
                  beat (bit i covers data bits 8i+7:8i)
17:16   resp      Expected RRESP of a read beat. For a write, the field of
                  the last beat gives the expected BRESP.
18      last      Expected RLAST of a read beat (ignored for writes)
31:19   reserved  Ignored
======= ========= ============================================================

Sequence numbers
~~~~~~~~~~~~~~~~

Records are numbered in log order from 0, modulo 65,536, from the start of a
replay. Null and reserved entries take no number. A record with dep_valid set
waits, before it issues, until record dep_seq has completed. The distance
``d = (seq - dep_seq) mod 65536`` decides how the dependency is taken:

============================ =================================================
Distance                     Outcome
============================ =================================================
d = 0 or d >= 32768          Bad dependency: reported, and taken as met
1 <= d < 32768               Waits until record dep_seq has completed, or is
                             met at once if that record lies before the start
                             of the log or is older than the completion window
============================ =================================================

A dependency may name a record on any port, the record's own port included.
The completion window (CONFIG.window_depth records, 512 to 1,536) bounds how
far ahead of the oldest incomplete record the log can be fetched, so any
dependency further back than the window is already complete.

Replay
------

Software writes LOG_BASE and LOG_WORDS and then writes CTRL.start. The engine
fetches LOG_WORDS entries from LOG_BASE in order. Each port issues its records
in log order, as follows.

* A record is eligible once all its beat entries are in the queues.
* It is held until its tick delta has elapsed: the port's tick count must be
  at least ``delta``. The tick count is the number of core_clk cycles with
  tick_en high since the address handshake of the port's previous record,
  or since the start of the replay for the port's first record. It saturates
  at 65,535. A tick_en high in the cycle of an address handshake is not
  counted for either record.
* It is held until its dependency has completed.
* Log order on a port is the order of address handshakes. A record's AWVALID
  or ARVALID is raised only when the port's other address channel is idle or
  completes its handshake in that cycle, so a read never overtakes an earlier
  write and a write never overtakes an earlier read.
* Write beats are sent in log order after their record's AWVALID has been
  raised. WVALID may stay high across bursts.

A record completes with its B beat (a write) or its last R beat (a read). Its
AXI ID and the order of issue identify it: a response belongs to the oldest
outstanding transaction of its kind with that ID. Responses with different IDs
may return in any order.

Release latency. When the next record of a port is held only by its
dependency, and that dependency completes with a response handshake at edge
0 on any port, the record's AWVALID or ARVALID is sampled high by the target
at edge 4 or earlier (five edges, 0 to 4).

Tick latency. When the next record of a port is held only by its delta, and
the tick that brings the port's count to the delta is sampled at edge 0, the
record's AWVALID or ARVALID is sampled high at edge 3 or earlier. A record
held by both waits for the later of the two, and neither wait adds to the
other. For example, when the last tick and the dependency's response handshake
are both sampled at edge 0, AWVALID or ARVALID is sampled high at edge 4 or
earlier.

Throughput. With traffic spread evenly over the four ports and targets that
keep up, the engine takes one log entry a cycle. A single port can issue one
address or write beat a cycle and accept one response beat a cycle.

Fetch stops when it has taken LOG_WORDS entries. The replay ends, and
STATUS.busy falls, once every fetched record has completed and every response
has been compared. STATUS.done is then set.

Comparison
----------

Every response beat is compared with the log. Mismatches are written to the
divergence log as entries of 64 bits.

* A read beat mismatches where ``(RDATA ^ expected) & mask`` is not zero, with
  the byte mask of its side entry. RRESP is compared with the side entry's
  resp, and RLAST with its last bit. A burst always completes on its
  AxLEN + 1-th beat.
* BRESP is compared with the resp field of the write's last beat.
* A response whose ID matches no outstanding transaction of its kind is
  accepted, dropped and reported.

Divergence entry

======= ========== ===========================================================
Bits    Field      Meaning
======= ========== ===========================================================
15:0    seq        Sequence number of the record
17:16   port       Port
20:18   cause      0 read data, 1 read response, 2 write response, 3 RLAST,
                   4 unexpected ID, 5 bad dependency, 6 bad entry,
                   7 log read error
28:21   beat       Beat index within the burst (0 for causes 2, 4, 5, 7, and
                   for a cause 6 entry between records)
31:29   reserved   0
47:32   detail     Cause 0: mismatching byte lanes. Causes 1, 2, 3:
                   expected value in 33:32 and received value in 35:34
                   (bit 32 and bit 34 for RLAST). Cause 4: the ID in 35:32.
                   Cause 6: the entry's kind in 33:32 and port in 35:34.
                   Cause 7: RRESP in 33:32. Otherwise 0.
55:48   got_byte   Cause 0: received byte of the lowest mismatching lane.
                   Otherwise 0.
63:56   exp_byte   Cause 0: expected byte of that lane. Otherwise 0.
======= ========== ===========================================================

For causes 5, 6 and 7 the seq and port fields give the record being fetched
(for cause 7, the record that the failing beat belongs to, or, between
records, the next record number and the entry's own port). For cause 4, seq is
0.

The divergence log holds 256 entries. When it is full, new mismatches are
dropped and counted in DIV_STATUS.lost, and STATUS.div_overflow is set; the
stored entries are kept. Mismatches from the four ports and from fetch that
arise in one cycle are all logged, in an order that the ports do not fix. The
entries of one port are logged in the order of its response beats, and those
of fetch in log order.

Registers
---------

All registers are 32 bits wide. Reserved bits read 0 and ignore writes. Writes
to read-only registers are ignored without an error.

======= =============== ====== ===============================================
Offset  Name            Access Function
======= =============== ====== ===============================================
0x000   CONFIG          RO     [15:0] window_depth, [20:16] outstanding per
                               port (16)
0x004   CTRL            RW     [0] start (write 1 to start, reads 0),
                               [1] pause, [2] clock_force
0x008   STATUS          RO/W1C [0] busy (RO), [1] done, [2] log_error,
                               [3] fetch_error, [4] div_overflow,
                               [5] mismatch
0x00C   IRQ_ENABLE      RW     [5:1] enable for STATUS[5:1]
0x010   LOG_BASE        RW     Byte address of the log, [4:0] read 0
0x014   LOG_WORDS       RW     Number of log entries to replay
0x018   FETCH_COUNT     RO     Log entries that fetch has taken into the
                               queues so far in this replay, up to four
                               fewer than the log port's R beats while it
                               runs
0x01C   SEQUENCE        RO     [15:0] oldest incomplete record,
                               [31:16] next sequence number to be fetched
0x020   DIV_STATUS      RO     [8:0] entries held (0 to 256),
                               [31:16] lost mismatches (saturating)
0x024   DIV_LOW         RO     Bits 31:0 of the oldest entry (0 if empty)
0x028   DIV_HIGH        RO     Bits 63:32 of the entry that the last
                               DIV_LOW read returned, which it removes.
                               0 if DIV_LOW has not been read since, or
                               found the log empty.
0x030   PORT_ISSUED0    RO     Records issued by port 0 in this replay
0x034   PORT_ISSUED1    RO     Port 1
0x038   PORT_ISSUED2    RO     Port 2
0x03C   PORT_ISSUED3    RO     Port 3
0x040   PORT_DONE0      RO     Records completed by port 0 in this replay
0x044   PORT_DONE1      RO     Port 1
0x048   PORT_DONE2      RO     Port 2
0x04C   PORT_DONE3      RO     Port 3
======= =============== ====== ===============================================

Every other offset up to 0xFFC answers with PSLVERR, reads 0 and ignores
writes. All registers except CONFIG reset to 0.

CTRL.start starts a replay when STATUS.busy is 0: sequence numbers, tick
counts, FETCH_COUNT, PORT_ISSUED, PORT_DONE and DIV_STATUS.lost restart from
0, and STATUS.busy rises. A start while busy is ignored, and the same write
still sets pause and clock_force. CTRL.pause stops fetch from requesting
further log bursts; records already fetched go on. A replay with LOG_WORDS of
0 ends at once. CTRL.clock_force holds every regional clock gate open and has
no other effect at the ports.

LOG_BASE and LOG_WORDS can be written at any time. A write while STATUS.busy
is 1 reads back at once and takes effect at the next CTRL.start, and the
replay in progress keeps the values it started with. A write of 1 that clears
a STATUS bit in the cycle in which its event sets the bit again leaves it set,
so no event is lost between reading STATUS and clearing it.

An entry is read by reading DIV_LOW and then DIV_HIGH, and it leaves the log
only when DIV_HIGH is read, so a mismatch that arrives between the two reads
cannot replace it. DIV_HIGH removes only the entry whose low half DIV_LOW
returned, so an entry that arrives between a DIV_LOW of an empty log and the
next DIV_HIGH stays in the log. irq is high while ``STATUS[5:1] & IRQ_ENABLE[5:1]`` is not
zero.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, and what checks it. Runs are those of the top-level testbench
(samburu-rpe specification, Verification), and a file name is a unit
testbench. The reference model checks every port transfer of every run
against the log, so "every run" names the model's own checks.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Outcome
     - Checked by
   * - Fetch and a port on one queue entry
     - Fetch writes an entry again only after the transaction that used it
       has retired, and a port reads an entry only after its record is
       eligible, so every transfer carries its own logged fields and data.
       A write and a read of one macro in the same cycle are ordered inside
       the engine and are not visible at the ports.
     - every run, one_port (full queues, responses newest first), wrap
       (every queue wraps)
   * - A completion and a lookup of the same record in one cycle
     - The lookup sees the completion, so the release latency holds.
     - dependency (each record held by its dependency alone),
       rpe_scoreboard_tb.sv
   * - The last tick that a record needs and its dependency's response
       handshake, sampled at one edge
     - Neither wait adds to the other. AWVALID or ARVALID is sampled high at
       edge 4 or earlier, and a record held by the tick alone at edge 3 or
       earlier.
     - dependency (24 rounds on port 1, each beside a record on port 2 held
       by the same tick alone)
   * - tick_en high in the cycle of an address handshake
     - Counted for neither record.
     - every run with tick deltas
   * - A write and a later read of one port, both ready to issue
     - The write's address handshake comes first.
     - every run, dependency (AWREADY held low for 20 cycles)
   * - Two ports write one address
     - The engine orders ports by dependencies only, never by address. A
       write that depends on another port's write raises AWVALID only after
       that write's B handshake. Whether the first write is then visible
       through the second target is up to the targets and the interconnect.
       Without a dependency the order between ports is free.
     - every run, dependency (16 writes to one address from all four ports
       in a chain of dependencies, then 16 with none)
   * - Responses with the same ID on one port
     - In issue order, as AXI4 requires. Each is taken by the oldest
       outstanding transaction of its kind with that ID.
     - every run
   * - Mismatches from several ports and from fetch in one cycle
     - All are logged, in an order that the ports do not fix.
     - div_overflow (a storm from two ports), random
   * - APB reads the divergence log while the compare unit writes it
     - Each entry is read whole and exactly once. An entry written in the
       same cycle as a DIV_HIGH read is kept.
     - div_overflow (pairs read whether or not the log holds entries),
       pclk_reset (a DIV_HIGH read cut by the reset),
       rpe_apb_bridge_tb.sv
   * - The divergence log is full while software reads it
     - A DIV_HIGH read frees its entry's place before the read completes on
       APB, and the next mismatch to arrive takes it. A mismatch that meets
       a full log is counted in DIV_STATUS.lost. Every mismatch is either
       stored or counted, once. Which of the mismatches that arrive during
       the read takes the freed place is free.
     - div_overflow (entries held and lost against the mismatches after
       every replay, and one read of a full log followed by a mismatch that
       is stored and one that is lost)
   * - A response beat to a port with nothing outstanding, in the cycles
       around CTRL.start
     - The beat is taken and gives one cause 4 entry, which sets
       STATUS.mismatch. With the log full it is counted in DIV_STATUS.lost:
       in the count of the replay before when it is dropped before the
       start, which CTRL.start then restarts, and in the new count when it
       is dropped at the start edge or later. It sets STATUS.div_overflow
       if it is the first loss of that count.
     - div_overflow (a B or R beat offered at each of 48 edges after the
       CTRL.start setup edge), busy_write (the same into a full log, 16
       edges)
   * - APB write to LOG_BASE or LOG_WORDS while a replay runs
     - Reads back at once and takes effect at the next CTRL.start. The
       replay in progress keeps its own values.
     - ready (LOG_BASE), busy_write (LOG_WORDS)
   * - APB write to CTRL while a replay runs
     - pause stops further log requests once the write has completed, and
       a request already raised keeps ARVALID high until its handshake.
       clock_force has no effect at the ports.
     - ready
   * - APB write to CTRL.start while busy
     - Ignored.
     - rpe_apb_bridge_tb.sv
   * - APB write of 1 to a STATUS bit in the cycle in which it is set
     - The bit stays set.
     - rpe_apb_bridge_tb.sv
   * - APB access while the core is in reset
     - PSLVERR after nine pclk cycles, read data 0, no effect. Served
       normally if the reset ends in that time.
     - core_reset, rpe_apb_bridge_tb.sv
   * - APB access set up in the first pclk cycle after core_rst_n rises
     - PREADY stays low until the APB side sees the release, at the fifth
       or sixth pclk edge after the rise, and the access is then served
       normally.
     - core_reset (three resets in mid-burst), rpe_apb_bridge_tb.sv
   * - APB access set up in the first pclk cycle after pclk_rst_n rises
     - PREADY stays low until the bridge leaves reset, at the fourth or
       fifth pclk edge after the rise, and the access is then served
       normally.
     - pclk_reset (four releases, each after a cut access),
       rpe_apb_bridge_tb.sv

Resets
------

core_rst_n resets the whole engine and the register file. It is asserted
asynchronously and released on core_clk. While it is low, every valid and
ready output of the log and target ports is low, from the first instant of
reset, so no port accepts or offers a transfer. AXI4 has no abort, so
core_rst_n must also reset the AXI peers on the log port and the target ports.
After the release the engine is idle, every register of the map except CONFIG
reads 0 and every valid, ready and last output is 0. Data and attribute
outputs are defined only while their valid is high. The first cycle after the
release is an ordinary idle cycle. APB accesses during a core reset complete
with PSLVERR.

pclk_rst_n resets only the APB bridge. The engine keeps replaying, and
registers keep their values. An APB access cut by the reset has no effect
unless its request had already reached the core, in which case it takes
effect exactly once. While pclk_rst_n is low, PREADY and PSLVERR are low and
irq is low. The first access after the release is served normally (see
Where requests meet).
