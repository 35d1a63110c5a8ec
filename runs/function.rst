.. ===========================================================================
.. function.rst : testbench, coverage, mutants and models (function-2)
.. ===========================================================================

=====================================
Function checks at commit 22c1b60
=====================================

1. Sign-off on the sources
==========================

The CI function step ran ``signoff run signoff/saponite.toml --only
lock,design,bench,coverage,mutants`` on a clean clone of commit 22c1b60. Its
results are listed in the following table.

==========  =======  =============================================================
check       result   figures
==========  =======  =============================================================
design      pass     14 of 14 items
bench       pass     10 runs, 30 of 30 items, ``accumulations_per_epoch`` 36
coverage    pass     99.87% of lines (789 of 790), 99.71% of branches (346 of 347)
mutants     pass     27 of 30 over all modules (90%, bar 85%), 19 of 20 in control
                     logic (95%, bar 70%)
==========  =======  =============================================================

The line and branch left uncovered are the default arm of the ring node's
state machine (``rtl/lib/ring_node.sv`` line 287), which no reachable state
takes.

2. Mutants that survive
=======================

Four mutants of the draw survived the bench of commit 0faf8e3. The
testbench run ``pauses`` was added for them: it writes three registers of
port 3 while one of the port's domain clocks (receive, transmit, core) stops
for 8 ring cycles around the ring cycle in which the node raises its domain
request, inside the ring's clock timeout, and expects each write to complete
without error; it stops port 7's receive clock for 4 cycles in its low phase
at a later beat of each of 10 packets; and it resets the core three times
with the aligned links' last words queued at the corner. On a copy of the
RTL with mutant 94 switched in, the run fails in each of the three domains
(``ring write to port 3 ... no reply``); on the RTL it passes. ``signoff run
signoff/saponite.toml --only lock,design,bench,coverage,mutants`` on a
clone of the work tree with the new run (1,495 s at 2 threads, without the
lock compared) gave bench 32 of 32, lines 99.88% (835 of 836), branches
99.73% (367 of 368), mutants 27 of 30 over all modules and 20 of 20 in
control logic, with mutant 94 caught by ``test=pauses``.

Three mutants still survive, and the run is the strongest test found for
them. On copies with each switched in, ``pauses``, ``aligned`` and
``resets_alone`` pass. None of them changes an output in a zero-delay
simulation, and the design is not changed to remove them.

======  =========================================  ==============================================
number  mutant                                     reason
======  =========================================  ==============================================
2       clock pin of a receive FIFO entry's clock  The entry loads the same data half a cycle
        gate inverted                              early, or before the rising edge when the clock
                                                   stops low. Only free entries are written, each
                                                   committed packet rewrites all its entries, and
                                                   the core reads committed entries only.
8, 17   lost reset of ``transport_valid`` and      The reset synchroniser holds the internal reset
        ``head_valid`` (one draw each)             for at least two edges. At the second edge the
                                                   skid pair, reset at the first, stops the word
                                                   take, and a head still valid is granted and
                                                   popped. Probes show the flops differ on one or
                                                   two edges inside each reset only. A power-up
                                                   state that would show it cannot be set from
                                                   the ports.
======  =========================================  ==============================================

A lockstep run on commit 51557b6 compared each of the three mutants with
the unchanged RTL. Both copies ran side by side in one Verilator model from
the same stimulus, and every top-level output was compared at every edge of
every clock, in all 12 runs of ``designs/saponite.json``. No output differed
in any run (155,000 to 926,000 samples a run), while probes showed that the
mutated registers did act: entry 8 of ``u_port7`` was written on the falling
edge 1 to 229 times a run, and the unreset ``transport_valid`` and
``head_valid`` were high after a reset edge in ``aligned``, ``resets_alone``,
``pauses`` and ``resets_together``, never at the reset's release. The same
comparison with ``time_epoch`` offset by one in the second copy reported
186,880 mismatches. The lockstep sources were scratch files outside the
repository and are not kept. On the reasoning in the table above and this
run, the three mutants are treated as equivalent at the ports; no formal
proof of that was run. Mutant 2 differs
only with ``test_mode`` high outside shift mode, and mutant 17 only from a
power-up state of queue 5 that no reset or zero start produces. No bench
run is added for them.

The run aims its pauses with the measured delay from the start of a frame
to a node's domain request, 11 ring cycles plus 10 for each hop (51 at port
3, ``REQUEST_CYCLES`` and ``NODE_CYCLES`` in the testbench). If the ring
node's latency moves by more than about 3 cycles, the run still passes on a
correct design but no longer catches mutant 94. The port benches' own
survivors were not addressed in that clone. Section 2.1 covers them.

2.1 Survivors of the port benches
---------------------------------

The mutant draws of ``signoff/port_west.toml`` and ``signoff/port_south.toml``
switch each mutant into ``dut.u_port0`` or ``dut.u_port4`` of the top
testbench. Six mutants survived on both ports. The mutants are made in the
synthesised netlist, after the multiplexer that a reset branch becomes. So
mutant 91 forces bit 0 of the transmit agent's ``activity_count`` on every
edge, not only in reset, and its activity flag toggles every 8 cycles instead
of 16. Mutant 99 likewise inverts the core activity synchroniser's output on
every edge and sets it during the clear.

The runs ``pauses``, ``link_down`` and ``resets_alone`` were strengthened.
``pauses`` now writes ports 0, 3 and 4, each with its receive, transmit and
core clock paused for 8 ring cycles around the domain request, and checks
the counters of ports 0, 3, 4 and 7 at the end. ``link_down`` runs the
transmit clocks of ports 0 and 4 at 19 ns beside ``core_clk`` and requires
each port's transmit bit of ``READY`` to read 0 at least once in six reads.
It then stops each of those transmit clocks four times, 264 cycles apart
(8 cycles past a whole number of 32-cycle activity periods, so the stops fall
a quarter period apart), and requires ``READY`` bit 2 clear and an error at
once on ``TX_PACKETS`` at every stop. ``resets_alone`` resets the receive
side of ports 0 and 4 at 0 to 11 cycles after a CRC beat, with the link
quiet from that beat until 82 ns after the reset ends, so the first packet
afterwards lies outside every uncertainty window of the model and must reach
the banks whole. The outcome for each survivor is listed in the following
table.

======  ========================================  ============  ==================================================
number  mutant                                    now           run and failing check
======  ========================================  ============  ==================================================
3       receive domain request cleared while      caught        ``pauses``: ``ring write to port 0 address 12: no
        ready, so it lasts one ring cycle                       reply`` (port 4 in the south bench)
91      transmit activity flag every 8 cycles     caught        ``link_down``: ``port 0 kept its transmit side
                                                                ready in six READY reads with its transmit clock
                                                                at 19 ns``
99      core activity synchroniser inverted       not caught    equivalent at the ports, see below
100     transmit ``activity_last`` stuck at 0     caught        ``link_down``: ``port 0 READY reads 0000000e with
                                                                its transmit clock stopped, expected bit 2 clear``
                                                                (two of the four stops)
101     ring frame takes the domain result        not caught    equivalent, see below
        outside ``REQUEST``
107     ``word_index`` kept when the receive      caught        ``resets_alone``: ``node_data epoch 760 node pair
        session drops                                           0: words from sources 000000001 are missing``
======  ========================================  ============  ==================================================

Mutant 3 turns the domain request into a pulse of one ring cycle. With the
receive clock paused across that cycle the agent never sees it, no
acknowledge comes, and the ring stalls. The run now ends after the writes
of the first port that fails, because every later access would wait out its
timeout.

Mutant 99 changes only the first cycles after a ring reset. The ring then
takes the clock as running at once, where the design waits for the flag to
change or finds it already high. That can raise ``READY`` a few ring cycles
earlier, but only after the session handshake has completed, which needs the
domain clock, and it cannot hold ``READY`` high on a stopped clock. The same
early ``READY`` occurs in the design whenever the flag reads 1 at the end of
the ring reset, and the flag's phase cannot be seen or set at the ports, so
no check written from the specification can tell the two apart.

Mutant 101 lets the frame take the domain's error and read data whenever
the acknowledge of the frame's domain is seen and no earlier branch applies.
Apart from ``REQUEST`` that happens only in ``RELEASE``, where the agent
still holds the same result, so the frame is rewritten with equal values.
In ``RECEIVE`` and ``EXECUTE`` the acknowledge copy is always low, because
``SEND`` shifts the held frame to domain 0, a ring reset or clock timeout
clears the copy, and the agent clears a left-over acknowledge at its first
edge before the session can release the copy.

The mutants were applied by hand to the RTL of a copy of the work tree,
each behind a plusarg for the chosen port instance (``+mutant=N
+mutant_port=u_port0``). The copy was built with the flags of
``mk/bench.mk`` at 2 threads (``verilator --binary --timing ... -j 2
--top-module saponite_tb``) and each run was started as the sign-off bench
starts it.

.. code-block:: sh

   bench +verilator+seed+1 +verilator+rand+reset+1 +test=link_down \
         +period_ns=0.8889 +mutant=100 +mutant_port=u_port4

With the previous testbench every caught mutant passed its run on both
ports, as in the sign-off draw. With the new testbench each fails it on both
ports, also with ``+seed=2`` and ``+seed=3``. Mutants 99 and 101 pass all 12
runs on both ports. On the unchanged RTL all 12 runs and ``registers`` pass,
and the three changed runs also pass with ``+seed=2`` to ``+seed=5``. The
simulated time and the CPU time of the changed runs, on the unchanged RTL and
for the slowest mutant run, are listed in the following table.

================  ==================  ==================  =================
run               before              after               mutant, worst
================  ==================  ==================  =================
``pauses``        32 us, 2.1 s        56 us, 4.3 s        28 us, 5.0 s
``link_down``     66 us, 5.7 s        109 us, 6.5 s       109 us, 7.8 s
``resets_alone``  43 us, 5.1 s        49 us, 6.9 s        49 us, 6.2 s
================  ==================  ==================  =================

``signoff run signoff/port_west.toml --only design,bench,coverage,mutants
-j 4`` on a clone of commit db926ba then ran the sign-off draw on the
mutated netlists: bench 18 of 18 items, mutants 30 of 30 over all modules
and 18 of 20 in control logic, with 99 and 101 the only survivors. The
release run's draw on the previous testbench (commit c5067b1) had caught 15
of 20 in control logic. The draw of ``port_south`` was not repeated.
The ``link_down`` check of mutant 91 relies on the design dropping ``READY``
for a clock at 19 ns, whose flag gap of 304 ns is about twice the timeout.
The ``resets_alone`` sweep hit the word reads in 5 of 12 resets on each
port, so a change of the receive latency by several cycles can move the
hits but not remove them all.

3. Gate-level simulation and power
==================================

The testbench drives every reset high and then low before the first clock
edge, so the asynchronous clears act on a random start. ``signoff run
--only gatesim`` passed 20 of 20 items (10 runs on the synthesised and the
final netlist, from three random starts and from all ones) on ``port_west``
and ``port_south``. The workload at the signed-off periods gave 4.897 mW
(``port_west``) and 4.872 mW (``port_south``). These runs were made on the
work tree before commit 22c1b60 with the previous layouts of the ports, and
are repeated in the sign-off runs of ``runs/signoff.rst``.

4. Models
=========

``make model`` results, on the RTL of commit 9462436, are listed in the
following table.

==============  =======  =================================================
model           result   figures
==============  =======  =================================================
``link.m``      pass     2,378,509 states, 15,009,189 rules, 41 s
``bank.m``      pass     2,563,693 states, 43,379,391 rules, 203 s
==============  =======  =================================================

The bank model with the select stage (commit 0faf8e3) gave 2,474,313 states
in 197 s at 2 threads with no error, and its variant with the window
pointer one cycle early (``make model-bank-early``) failed as it must, at
55,447 states. The survivors of section 2 are the same on the RTL of commit
0faf8e3 (27 of 30 and 19 of 20 caught).

The two-flag session of the previous RTL fails ``link.m`` (1,757,647 states,
29 s, a trace of 22 rules that breaks "core sees no more packets in the FIFO
than it holds"), and the three-flag session fails it with resets of one edge
of the other clock.
