.. ===========================================================================
.. saponite_cts.rst : clock trees and latency groups of the top
.. ===========================================================================

=================================================
saponite clock trees: register tree and groups
=================================================

1. Structure
============

``flow/top/cts.tcl`` builds the trees at the slow corner and writes
``4_tree.odb``. The clock pins of the SRAMs and partitions are disconnected
first, so that the tree builder sees only flops and clock gates, and builds
one register tree for ``core_clk`` and one for ``ring_clk`` (LVT
``BUFx12f``, clusters of 30 sinks within 40 um). A ``BUFx16f`` trunk buffer
at each clock pin by the inner corner then drives the register tree and the
heads of the macro subtrees:

- one stem to the middle of the 20 SRAM clock pins, then one head per group
  (G0, GW, GR) and one leaf buffer per pair of facing pins, so each bank's
  ``rclk`` and ``wclk`` share the trunk and the stem and split at the heads;
- for each clock, one buffer per arm and one ``BUFx24`` beside each
  partition pin, because the placed views load the pin with all the
  partition's flops (185 fF on ``core_clk``).

Delay cells (``BUFx2``) then set every offset: ahead of the group heads,
ahead of the partition leaves, and ahead of early register branches. Each
round adds or removes cells by the shortfall over one cell's measured delay,
legalises them and estimates the wires again. ``flow/top/cts_repair.tcl``
reads the SDC again with the tree marked as built, repairs setup and hold
with both corners loaded, legalises, and writes ``4_cts.odb``.

2. Runs that decided the structure
==================================

The register tree alone placed the flops of ``core_clk`` at 317 to 411 ps,
94 ps of skew before any macro was added. The leaves were tight (at most
8 ps inside a leaf) and the spread lay between branches: the 74 gated FIFO
entries are balanced against the free branches only coarsely, as in::

   clknet_3_0__leaf_g_spine[6]...g_entry[1].entry_clock n   7 mean  317.4
   clknet_3_7__leaf_g_queue[1]...g_entry[2].entry_clock n  13 mean  410.7

Every gate and every leaf buffer that drives flops alone is therefore a
branch, and each branch more than 10 ps early gets delay cells at its input
(714 cells on 238 of 245 branches). One flop that the builder hung beside
buffers gets a leaf buffer of its own first.

Three attempts at that balancing failed before the rounds above. With one
cell count computed from a fixed step, 60 flops ended at 589 ps, because a
delay cell loads the parent net less than the leaf buffer that it replaces,
and the siblings' speed-up was read as a small cell delay. With the trunk
inserted after the balancing, every flop moved 30 ps later than measured.
With the delay cells legalised only at the end, the SRAM groups moved 23 ps
later. The final order is: register trees, trunks, macro subtrees, register
balancing, offsets, with legalisation in every round.

The partitions' placed views were written with ideal clocks. Their
``max_clock_tree_path`` of ``core_clk`` is 201.7 ps, but the fastest of
their 85 clock-to-output arcs from ``core_clk`` is 97.8 ps, so the arcs
leave the tree out. Delivered
201.7 ps early, every path across the boundary was timed 200 ps apart from
the flops behind it, and before repair 1,024 ``rxw_data`` endpoints missed
hold by up to 85 ps at FF and 148 ps at SS. ``partition_insertion`` in
``flow/top/groups.tcl`` therefore takes the insertion that a view's arcs
include: 0 ps for these views, the clock tree path for views written from a
built tree.

The first hold repair also spent 10,885 buffers on the straight PHY nets,
whose partition clock pins carry 249 fF in the placed views and are driven by
the SDC's ``BUFx2``, and stopped at the buffer limit (RSZ-0060). The
straight nets are now ``dont_touch`` in every repair. A hold margin of 5 ps
then cost 7,652 buffers (6.8% of the cell area), so the margin is 3 ps.

3. Result
=========

The groups at ``4_cts.odb`` are listed in the following table
(``make latency-groups-saponite``, SS, placement parasitics).

=====  =====  ============  ========  ========  ================  =======
group  sinks  insertion     mean      skew      offset (planned)  result
=====  =====  ============  ========  ========  ================  =======
G0     11157  394.2-421.3   408.0 ps  27.1 ps   0 (0)             pass
GW     6      349.9-365.5   359.9 ps  15.6 ps   -48.0 (-47)       pass
GR     12     197.3-221.2   211.4 ps  23.9 ps   -196.6 (-189)     pass
=====  =====  ============  ========  ========  ================  =======

The 74 clock gates are listed apart by the check. The ``ring_clk`` flops
arrive at 204.6 to 245.7 ps and its partition pins at 215 to 223 ps.

The timing before and after repair is listed in the following table, for the
path groups of the top's own clocks (``core_clk``, ``ring_clk``, ``path
delay``, ``asynchronous``), in ps.

==========  ================  ================  ===============
corner      check             before repair     after repair
==========  ================  ================  ===============
SS          setup WNS / TNS   -47.3 / -3,201    +9.8 / 0
SS          hold WNS / TNS    -32.0 / -13,900   +6.0 / 0
FF          setup WNS         +241.1            +241.4
FF          hold WNS / TNS    -30.7 / -28,574   -0.2 / -0.2
==========  ================  ================  ===============

The hold buffers are 6,352 cells, 463.1 um2, 5.69% of the 8,136.2 um2 of
standard cells, against the limit of 8%. There are 53,827 cells, the SLVT
share is 5.7% and the utilisation 66.5%.

4. Failing or not checked
=========================

The PHY path groups still fail: setup -431.1 ps at SS on 8 scan outputs of
the receive and transmit chains, and hold -292.7 ps at SS on 533 partition
inputs such as ``u_port4/scan_in[1]``. Both come from the placed views'
PHY clock pins (249 fF), which the straight nets drive with a 1.9 ns slew,
and need the routed views. One FF hold endpoint is left at -0.2 ps. The
clock slew at the partition pins is not within sign-off's 60 ps for the same
reason. The offsets rest on placement parasitics and on the typical-only
SRAM views, so they are estimates until they are measured on the routed
database.
