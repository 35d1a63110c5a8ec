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

Three mutants of the draw survive. None of them changes an output in a
zero-delay simulation, so no test of the bench can catch them, and the
design is not changed to remove them.

======  =========================================  ==============================================
number  mutant                                     reason
======  =========================================  ==============================================
2       clock pin of a receive FIFO entry's clock  In zero-delay simulation the entry loads the
        gate inverted                              same data half a cycle early, and nothing
                                                   reads it in that half cycle.
8, 17   lost reset of ``transport_valid`` and      The two-flop reset synchroniser gives every
        ``head_valid`` (one draw each)             reset at least two edges, and the second edge
                                                   clears both flops through their other terms.
94      ring request held for one ring cycle only  A 10 ns request pulse is always sampled by a
        (control draw)                             domain clock faster than 10 ns, and a slower
                                                   clock counts as stopped.
======  =========================================  ==============================================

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
