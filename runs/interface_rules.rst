Interface rules for contending requests
=======================================

samburu-rpe interface now gives, in its section Where requests meet, the
outcome of every case where two requests can meet on one address or
resource, and names the run or testbench that checks it. Each outcome was
taken from the specification and then confirmed on the RTL in simulation.
This record keeps the new checks, the one rule that the RTL misses, the two
kinds of surviving mutant, and the runs that were made. The runs are of
commit 864b3f4 (bench, unit testbenches and interface) unless a row says
otherwise.

New checks
----------

Most cases were already covered by the reference model, which checks every
port transfer of every run against the log. These cases had no check of
their own, and now have one.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Rule
     - Check
     - Result
   * - The last tick and the dependency's response sampled at one edge:
       AxVALID sampled at edge 4 or earlier, and at edge 3 or earlier for a
       record held by the tick alone
     - dependency run, 24 rounds. The only ticks are the cycles of port 0's
       R handshakes, port 1 waits for a tick and that read, port 2 for the
       tick alone.
     - edge 4 and edge 3 in every round
   * - Two ports write one address: a write that depends on another port's
       write raises AWVALID only after that write's B handshake, and without
       a dependency the order is free
     - dependency run, 16 writes to 0x8F000400 from all four ports in a
       chain, then 16 with no dependency
     - pass
   * - A DIV_HIGH read of a full log frees its place before it completes,
       the next mismatch is stored and the one after it is lost
     - div_overflow run: 272 mismatches, one entry read, then two one-beat
       replays with one mismatch each
     - DIV_STATUS 0x00100100, 0x001000FF, 0x00000100, 0x00010100 as the
       rule gives
   * - LOG_BASE written during a replay reads back and leaves the replay
       alone. CTRL.clock_force has no effect at the ports.
     - ready run, during the random replay
     - pass
   * - CTRL.pause: no new log request once the write has completed
     - the model's pause check, which allowed eight cycles after the write
       and now allows none
     - pass in every run
   * - A STATUS clear that meets the setting of the same bit leaves it set
     - rpe_apb_bridge_tb.sv, a mismatch pulse in the cycle in which the
       write reaches the register file
     - pass
   * - LOG_WORDS written during a replay reads back and leaves the replay
       alone
     - busy_write run (seed 12), larger and then smaller than the replay's
       own value
     - fails, see below
   * - Every regional gate passes edge t+2 exactly when its region's busy
       or wake line, the force or the reset was high in cycle t, and no gate
       passes an edge while the engine is idle
     - samburu_rpe_tb.sv, every edge of the run, then 200 idle cycles, 100
       with CTRL.clock_force and 200 more after it
     - pass

The first access after each reset, the APB access during a core reset and
CTRL.start while busy were already checked (core_reset and pclk_reset runs,
rpe_apb_bridge_tb.sv), and the interface now names those checks.

LOG_WORDS written during a replay
---------------------------------

The specification gives the fetch unit's log_base and log_words as stable
during a replay, and the interface now says that a write while STATUS.busy
is 1 takes effect at the next CTRL.start. The register file accepts the
write at any time, and fetch takes LOG_WORDS at replay_start for its
requests but compares FETCH_COUNT with the live register to finish. A new
value, larger or smaller, is never equal to the count when the pipe is
empty, so fetch_done never rises:

::

    [63239.137 ns] ERROR replay still busy after 50000 cycles: 300 of 300 records complete, 2843 of 2843 entries fetched
    LOG_WORDS 2907 written during a replay of 2843 entries: the replay did not end
    [126309.137 ns] ERROR replay still busy after 50000 cycles: 300 of 300 records complete, 2804 of 2804 entries fetched
    LOG_WORDS 1402 written during a replay of 2804 entries: the replay did not end

The RTL was frozen, so it was not changed. The run stays in tb/run.sh as a
listed miss, outside design.json, because sign-off's mutant check needs
every run to pass with no mutant. tb/run.sh prints it as MISS and fails if it
ever passes. The interface tells software not to write LOG_WORDS while
STATUS.busy is 1 until the RTL compares with the value it took at the start.

Regional clock gates
--------------------

Mutants 8 (SE of u_cg_port1 inverted) and 14 (clock_force stuck at 1 in
port 1's enable) hold port 1's gate open. Both survived sign-off, because an
open gate changes no output of the block: an idle region holds its state
with or without edges. The sign-off bench sees only the ports, and the rules
of the sign-off command do not let it reach inside the design.
rpe_clock_control_tb.sv already failed on both, but it tests the clock
control alone, and no testbench checked in the whole design that each region
really goes idle. samburu_rpe_tb.sv now does.

Local copies of the RTL were made, each with one gate held open (the enable
register loaded with 1, or for port 1 also SE inverted), and the unit
testbench of the top and the sign-off bench ran on them:

=================== ============================ ============================
Copy                Top-level bench, 11 runs     samburu_rpe_tb.sv
=================== ============================ ============================
design as is        pass                         pass
fetch gate open     not run                      fail
scoreboard open     not run                      fail
port 0 open         not run                      fail
port 1 open         pass (11 of 11)              fail
port 2 open         not run                      fail
port 3 open         not run                      fail
port 1 SE inverted  not run                      fail
=================== ============================ ============================

Each copy fails at the first idle edge after the core reset, for example:

::

    ERROR at 57000: port 1 clock passed an edge with its region idle two edges earlier
    ERROR at 1759000: port 1 clock ran 201 edges of 200 with the engine idle

Counting the new check in sign-off was also tried, by running the mutant check
with samburu_rpe_tb.sv as an extra bench in a trial configuration kept
outside the repository. It cannot work: the mutants are simulated on the
command's own flattened netlist, in which the top's internal nets do not
exist, and the bench did not build
(``Can't find definition of 'port_busy' in dotted variable/method:
'dut.port_busy'``). The two mutants therefore stay survivors of the sign-off
check, with this reason, and the unit testbenches catch them.

APB read data
-------------

Mutant 3 clears PRDATA bit 7 while an access waits for its acknowledge, and
PREADY then loads the real read data. Under the AMBA APB protocol, PRDATA
has a meaning only in the cycle in which PREADY ends a read, and the
specification promises nothing more. The interface now says that PRDATA is
free in every other cycle, so it has no check there, and mutant 3 and any
other mutant that changes PRDATA only outside the end of a read stay
survivors for that reason. PRDATA is not defined as held, because that
would promise integration a value that nothing uses.

Checks seen to fail
-------------------

Each new check was run once on a bad input, in a copy outside the
repository:

======================================= =====================================
Bad input                               Failing check
======================================= =====================================
RELEASE_EDGE 3 and TICK_EDGE 2          dependency run, 24 rounds of each
in the bench package                    latency check
DIV_HIGH removes nothing while the log  div_overflow run: DIV_STATUS after
is full (rpe_compare)                   one read of a full log reads
                                        0x01100100
STATUS clear wins over a set in the     rpe_apb_bridge_tb.sv: STATUS after a
same cycle (rpe_regs)                   clear that met a mismatch reads 0
One gate held open                      samburu_rpe_tb.sv, as above
======================================= =====================================

These cases are not in tests/check_scripts.sh.

Runs
----

=============================================== =============================
Run                                             Result
=============================================== =============================
tb/run.sh (make sim), 11 runs and busy_write    11 pass, busy_write MISS,
                                                10.07 s of simulation
tests/unit/run.sh (make unit), 10 runs          10 pass
signoff --only bench, -j 2, commit 9a19ad7      PASS, 15 of 15 items, 102 s
signoff --only design                           PASS, 14 of 14 items, 44 s
signoff --only mutants, -j 2                    PASS, 27 of 30 and 18 of 20
                                                caught, 816 s
signoff --only coverage, -j 2                   PASS, 99.22% of lines, 98.10%
                                                of branches (as before)
=============================================== =============================

The mutant check gave the same survivors as the r08 sign-off run (3, 8 and 14
over all modules, 94 and 109 in control logic), so the new bench cases
killed none of them. 94 and 109 (reset terms of fetch registers that
replay_start also clears) were not part of this work. Both tool runs wrote
into this work's own build folder, and make sim and make unit were run by their
scripts with an output folder there.

Not run: gate-level simulation of the bench, the whole CI target, and the
listed miss on a fixed RTL.
