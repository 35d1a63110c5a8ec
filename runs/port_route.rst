.. ===========================================================================
.. port_route.rst : ports from placement to GDS and sign-off (route-2)
.. ===========================================================================

=========================================
Ports from placement to GDS (route-2)
=========================================

1. Flow
=======

Both port variants were taken from their placed databases to GDS by
``make -j2 final-ports`` and signed off by ``make signoff-port_west`` and
``make signoff-port_south``. The stages and their wall times are listed in the
following table. The two ports ran side by side at 4 threads each, on a
machine that other runs kept at a load of 12 to 16 on 15 cores.

==========================================  ==============  ==============
stage (script)                              database        wall time
==========================================  ==============  ==============
clock trees and repair (cts)                4_cts.odb       1 min
global route and repair (global_route)      5_grt.odb       4 min
fill and detailed route (route)             5_route.odb     56 to 62 min
extraction (extract)                        5_route.spef    under 1 min
hold repair and re-route (finish)           6_final.odb     44 to 48 min
extraction and summary (final_report)       6_final.spef    under 1 min
GDS, LEF, Liberty at three corners          6_final.gds     2 min
``signoff run`` of one port, -j 8                           7.5 min
==========================================  ==============  ==============

The summaries are runs/port_west_cts.txt, runs/port_south_cts.txt,
runs/port_west_final.txt and runs/port_south_final.txt.

2. Clock trees
==============

Each clock is built with LVT ``BUFx12f`` and ``BUFx12`` on the M5 wire
estimate, in clusters of 30 sinks within 40 um. The 32 FIFO clock gates get
subtrees of their own, and the builder delays the free branches to match
them. The arrivals at flop clock pins of the routed and extracted ports at
SS, without derates, are listed in the following table (ps).

===========  ==========  =====  =====  =====  ====  =================
level        clock       min    mean   max    skew  clock gate pins
===========  ==========  =====  =====  =====  ====  =================
port_west    core_clk    219.1  226.1  234.1  15.0  129.6 to 130.0
port_west    phy_rx_clk  207.0  223.7  236.2  29.2  129.6 to 130.8
port_west    phy_tx_clk   96.5  108.2  116.4  19.9
port_west    ring_clk    114.5  117.1  123.4   8.9
port_south   core_clk    211.5  217.4  223.3  11.7  121.5 to 122.5
port_south   phy_rx_clk  207.2  224.2  236.3  29.1  128.3 to 129.1
port_south   phy_tx_clk  105.2  113.0  119.3  14.1
port_south   ring_clk    109.0  112.2  115.6   6.6
===========  ==========  =====  =====  =====  ====  =================

Sign-off reads the same mean ``core_clk`` arrival (226.1 and 217.4 ps), a
largest clock skew of 29 ps, registers on port paths within 16.7 ps of
their clock's mean, and a clock-pin slew of 40.4 ps at TT against 60 ps.

With dummy loads the tree had 639 cells against 380 without, for about 5 ps
less skew, so the flow builds it without them.

3. Hold repair
==============

Most scan paths run from a flop's ``QN`` straight to the next ``SI`` and sit
at 0 to 6 ps of hold slack at FF, about 2,000 of them below 6 ps. The first
repair after the tree, with a hold margin of 15 ps, stopped with::

   [INFO RSZ-0032] Inserted 3057 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The margin was then set to 3 ps after the tree and 5 ps at global route.
The first routed ``port_west`` still failed on extracted parasitics, because
scan paths read up to 4.9 ps less slack there than at global route (0.5 ps
less on average over 1,068 endpoints)::

   fast     hold         -0.7       -1.9        5   u_link_port.u_rx_fifo.g_entry[10].entry[17]$_DFF_P_/SI

``finish.tcl`` therefore reads the extracted parasitics of the routed port
and, where hold fails, inserts buffers with a 4 ps margin and routes again.
The first version kept the untouched wires and routed only the changed nets.
The router then laid every net again beside the kept wires and stopped
converging, and a new buffer took a neighbour's pin access::

   [INFO DRT-0199]   Number of violations = 235.
   Metal Spacing       66    162
   [ERROR DRT-1231] Pin u_link_port.u_tx_fifo.g_entry\[3\].entry\[48\]$_DFF_P_/SI does not have access point

The repair now legalises only the new buffers, one site clear of their
neighbours, destroys every signal wire and keeps the guides, and the
detailed route then ends with no marker. The hold figures at FF through
these steps are listed in the following table.

======================================  ============  ==========  =========  =======
step                                    level         WNS (ps)    buffers    share
======================================  ============  ==========  =========  =======
after the tree, margin 15 ps            port_west     stopped     3,057      none
after the tree, margin 3 ps             port_west     +0.5        981        2.84%
global route, margin 3 ps, extracted    port_west     -0.7        1,223      3.52%
global route, margin 5 ps, extracted    port_west     -0.67       1,680      4.77%
global route, margin 5 ps, extracted    port_south    -0.05       1,619      4.75%
repair of 109 buffers, routed again     port_west     +2.7        1,789      5.07%
repair of 142 buffers, routed again     port_south    +2.6        1,761      5.14%
======================================  ============  ==========  =========  =======

Shares are of the standard-cell area without taps and fill, against the
specification's limit of 8%.

4. Sign-off
===========

Both ports give ``SIGNOFF OPEN`` (work tree of commit 1f3abbc with the
``finish.tcl`` of the next commit): 20 checks pass, and every failing item
stands in signoff/pending. The main figures are listed in the following
table and were recorded in runs/signoff.csv.

==============================  ============  ============
figure                          port_west     port_south
==============================  ============  ============
setup WNS, func, SS             +32.1 ps      +10.8 ps
hold WNS, func and shift, FF    +2.7 ps       +2.6 ps
setup WNS, shift, SS            +1,900 ps     +1,879 ps
global route overflow           0             0
router markers                  0             0
DRC, beyond stock blocks        0             0
LVS                             pass          pass
cells (placed)                  16,265        16,058
cell area                       2,574.2 um2   2,500.9 um2
utilisation with taps           62.1%         60.8%
SLVT share of cells             5.2%          5.2%
wire length, M2 to M6           78,713 um     76,456 um
==============================  ============  ============

The checks that fail are the same at both levels, and none is the layout's:

- bench, run ``test=link_errors``: ``BENCH FAIL at 49155.0 ns: port 3
  register 13 reads 1 (00000001), expected 2 (00000002)``. Coverage and
  mutants stop on the same run. The run read a testbench change that was
  never committed, which expected a sequence gap to be counted after a
  repeated packet, against section 4.4 of the interface specification. The
  committed testbench passes all ten runs, so these three items are not
  pending.
- gatesim, all 20 runs: ``skid_pair.sv:85: Assertion failed in
  saponite_tb.dut.g_spine[1].u_spine.u_receive_input`` at 0 ns, from seeds 1
  and 3 and all ones, on the synthesised and the final netlist alike. The
  bench leaves ``core_rst_n`` uninitialised, so a random start can hold it
  high while the top's skid pair starts with a count of 3.
- power and ir: the workload runs ``phy_rx_clk`` at 6.15 to 6.35 ns and
  ``core_clk`` at 5 ns, against the signed-off 1.28 and 0.8889 ns, so no
  power and no IR drop are computed.

5. Not checked
==============

The static IR drop of the routed ports is not known until the workload runs
at the signed-off periods. The routed Liberty views have not yet been read
by the top. Hold at FF is 2.6 ps in the block, which is less than the 4 to 6
ps that flat timing across the levels can take away, so the ports' scan
paths must be watched in the flat timing script.
