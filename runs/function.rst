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

The run aims its pauses with the measured delay of 51 ring cycles from the
start of a frame to port 3's domain request (``PORT3_REQUEST_CYCLES`` in the
testbench). If the ring node's latency moves by more than about 3 cycles,
the run still passes on a correct design but no longer catches mutant 94.
The port benches' own survivors were not addressed, and the port levels'
sign-off was not run on the new run in that clone.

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
