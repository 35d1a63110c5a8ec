.. ===========================================================================
.. runs.rst : table of flow runs and their results
.. ===========================================================================

=================
Saponite-LX runs
=================

1. Table of runs
================

Each run is listed in the following table with the stage it reached. Timing
is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the setup
uncertainty of the constraints. Before the clock tree, clocks are ideal.
Figures that rest on the typical-only SRAM views are estimates. Hold, overflow
and DRC are given from the stage that measures them on.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - core WNS (ps)
     - core TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - place-1
     - b7e5b09
     - ``port_west``
     - detailed placement
     - +35.0
     - 0
     - not timed
     - not routed
     - not routed
     - 14,096
     - 2,348.5
   * - place-1
     - b7e5b09
     - ``port_south``
     - detailed placement
     - +33.6
     - 0
     - not timed
     - not routed
     - not routed
     - 13,917
     - 2,280.4
   * - place-1
     - 7b62cb4
     - ``saponite``
     - detailed placement
     - -2.0 (functional paths), -1,871.7 (all paths)
     - -5.6 (functional), -131,900 (all)
     - not timed
     - not routed
     - not routed
     - 45,788
     - 7,502

   * - place-2
     - 3304785
     - ``saponite``
     - detailed placement, scan_en tree
     - -2.0 (all paths)
     - -5.6
     - not timed
     - not routed
     - not routed
     - 45,620
     - 7,347.4
   * - route-1
     - 2bd720c
     - ``port_west``
     - routed, filled, extracted
     - +22.8
     - 0
     - -0.7 (FF, 5 endpoints)
     - see record
     - see record
     - 15,699
     - 2,533.0
   * - route-1
     - 2bd720c
     - ``port_south``
     - clock tree and repair
     - +11.9
     - 0
     - +0.3 (FF)
     - not routed
     - not routed
     - see record
     - see record

   * - cts-1
     - 0523560
     - ``saponite``
     - clock trees, repair, global route
     - +9.8 after repair, -19.4 at global route (functional groups)
     - 0, -218.9
     - -0.2, -12.5 (FF)
     - 0
     - not routed
     - 54,575
     - 8,193.6

   * - route-a
     - 8d840cc
     - ``saponite``
     - detailed route (trial on the netlist of cts-1)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 54,943
     - 8,220.0
   * - route-3
     - 9462436
     - ``port_south``
     - routed, repaired, GDS, sign-off (signoff-2: PASS)
     - +2.5
     - 0
     - +2.6
     - 0
     - 0
     - 16,226
     - 2,517.8
   * - route-3
     - 9462436
     - ``port_west``
     - routed, repaired, GDS, sign-off (signoff-2: FAIL on slew at FF)
     - +29.6
     - 0
     - +3.5
     - 0
     - 0
     - 16,378
     - 2,583.9
   * - route-4
     - 9462436
     - ``saponite``
     - detailed route, extracted, final database without ECO, GDS
     - -44.5
     - -902.4
     - -10.4 (FF)
     - 0
     - 0
     - 58,775
     - 8,562.4
   * - route-5
     - 16fbe9c
     - ``port_west``
     - final database, GDS, views
     - +34.3
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 16,259
     - 2,577.0
   * - route-5
     - 16fbe9c
     - ``port_south``
     - final database, GDS, views
     - +25.5
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 16,198
     - 2,517.7
   * - route-5
     - 768bb55
     - ``saponite``
     - detailed route, extracted, final database without ECO, GDS
     - -92.1
     - -1,274.2
     - -12.6 (FF), -20.3 (SS)
     - 0
     - 0
     - 50,979
     - 7,988.5
   * - route-6
     - 279a8a2
     - ``port_west``
     - final database, GDS, views, signed off (signoff-7)
     - +34.4
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 16,259
     - 2,577.0
   * - route-6
     - 279a8a2
     - ``port_south``
     - final database, GDS, views, signed off (signoff-7)
     - +25.5
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 16,198
     - 2,517.7
   * - route-6
     - 279a8a2
     - ``saponite``
     - detailed route, extracted, final database without ECO, GDS, sign-off FAIL (signoff-7)
     - -116.2
     - -2,072.3
     - -16.3 (FF), -2.9 (SS)
     - 0
     - 0
     - 50,991
     - 7,989.2
   * - exp-a
     - fdb95c3 (work tree before it)
     - ``saponite``
     - detailed placement on the placed port views (scratch)
     - +16.2
     - 0
     - not timed
     - not routed
     - not routed
     - 48,788
     - 7,851.9
   * - route-7
     - fdb95c3
     - ``port_west``
     - final database, GDS, views, signed off (signoff-8)
     - +7.8
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 18,833
     - 2,935.2
   * - route-7
     - fdb95c3
     - ``port_south``
     - final database, GDS, views, sign-off FAIL (signoff-8)
     - -2.8
     - -11.1
     - +3.3 (FF)
     - 0
     - 0
     - 19,056
     - 3,015.1
   * - route-7
     - 3f93d66
     - ``saponite``
     - clock trees and repair (global route not finished)
     - -52.0
     - -3,993.6
     - +0.8 (FF), +4.1 (SS)
     - not routed
     - not routed
     - 56,854
     - 8,698.1
   * - exp-d
     - 3f93d66 and a second arbiter copy (not committed)
     - ``saponite``
     - detailed placement (scratch)
     - -117.5
     - -22,215.9
     - not timed
     - not routed
     - not routed
     - 49,952
     - 7,979.6
   * - route-8
     - 81fc7f1
     - ``saponite``
     - clock trees and repair (global route not finished)
     - +10.5
     - 0
     - +0.8 (FF), +10.1 (SS)
     - not routed
     - not routed
     - 53,889
     - 8,471.7
   * - route-9
     - 3d29897
     - ``port_west``
     - routed, filled, extracted, finish stage
     - +13.3
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 19,187
     - 2,965.5
   * - route-9
     - 3d29897
     - ``port_south``
     - routed, filled, extracted, finish stage
     - +19.5
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 19,298
     - 3,033.3
   * - route-9
     - 62116c7
     - ``saponite``
     - global route and repair (hold repair stopped)
     - +10.2 (after setup repair)
     - 0
     - -218.8 (FF)
     - 0 (31 iterations)
     - not routed
     - 54,526 before repair
     - not finished
   * - route-10
     - 4f65cdf
     - ``saponite``
     - global route and repair
     - -26.1
     - -137.6
     - -0.6 (FF), -2.0 (SS)
     - 0
     - not routed
     - 54,473
     - 8,484.6

2. Records
==========

2.1 place-1, first placement of every level
-------------------------------------------

Both port variants and the top were synthesised at full size and placed with
the project's stages (make place-ports, make place-saponite). The per-level
reports are runs/port_west_place.txt, runs/port_south_place.txt and
runs/saponite_place.txt, and the pictures are the PNG files of the same
names.

Every clock of the ports meets setup at placement. The worst core paths run
from partition inputs (``txw_valid`` to the registered ``txw_ready``, 8
cells after the 450 ps input budget, and ``rxw_ready`` to the FIFO read
data). An earlier RTL snapshot missed the ``txw_valid`` path by 63.8 ps
through 11 gates, two of them majority cells.

At the top the functional core paths miss by 2.0 ps on four endpoints, in the
bank read-add-write loop (``u_bank5`` SRAM read data to write data), before
the latency groups give that loop its planned 90 ps. The report over all
paths is dominated by the flow-only bound on ``scan_en``, whose 11,000-flop
net ``repair_design`` buffered as a serial chain of about 60 buffers. This is
open and does not bind sign-off, which holds ``scan_en`` constant in each
mode.

Global placement density at the top was raised from 0.60 to 0.75, which took
the worst register-to-register core path from -127 ps to -43 ps on the same
netlist with placeholder partition views.

2.2 place-2, the scan_en tree of the top
----------------------------------------

The record is runs/saponite_scan_en.rst. Timing-driven global placement had
strung 831 buffers along the 11,150-load ``scan_en`` net, which missed its
flow-only bound by 1.87 ns. After the buffers were removed and a placed tree
built, the bound is met with 703 ps to spare, and the all-paths report of the
top shows the same -2.0 ps as its functional paths (runs/saponite_place.txt).

2.3 route-1, first clock tree and route of the ports
----------------------------------------------------

The ports' four clocks were built as trees and repaired at both corners
(runs/port_west_cts.txt, runs/port_south_cts.txt). The core clock arrives at
227 to 245 ps on average with 10 to 15 ps of skew, and its clock gates sit
about 100 ps ahead of their flops. ``port_west`` was then routed to M6,
filled and extracted. Its summary reads::

   corner   check         WNS        TNS  failing
   slow     setup        22.8        0.0        0
   fast     hold         -0.7       -1.9        5   u_rx_fifo.g_entry[10].entry[17] SI
   hold buffers       1223, 89.2 um2, 3.52 % of cell area

The five hold misses are scan inputs of receive FIFO entries after
extraction. A whole ``signoff`` run of the port had not been made when this
record was written, so DRC, LVS and the sign-off timing of the routed port are
not yet known.

2.4 cts-1, clock trees and latency groups of the top
----------------------------------------------------

The records are runs/saponite_offsets.rst (offsets re-derived at placement:
GW -47 ps and GR -189 ps, against -110 ps and -200 ps planned) and
runs/saponite_cts.rst (tree structure, the three failed balancing attempts,
the partition insertion that the placed views leave out, and the hold repair
that first spent 10,885 buffers on the PHY nets). The summaries are
runs/saponite_cts.txt and runs/saponite_grt.txt. The functional groups meet
setup and hold after repair, hold buffers are 5.69% of the cell area, and
global routing has no overflow. The scan-port paths between the top and the
partitions fail in the flow's free test-pin mode because the placed partition
views load their PHY clock pins with 249 fF; they need the routed views.

2.5 route-a, the top's detailed route in memory
-----------------------------------------------

The record is runs/saponite_route.rst. With the partitions' routed views and
no memory budget, the router converged from 19,860 violations to none in 1 h
15 min at 8 threads and 21.2 GB.

2.6 route-3 and signoff-2, the ports on the three-flag RTL
----------------------------------------------------------

Both ports were rebuilt from synthesis on the RTL of commit 9462436 (the RTL
of 22c1b60 gives the same netlists) and signed off at -j 8 with --record
(runs/port_south_signoff.txt, runs/port_south_checks.txt). ``port_south``
gives ``SIGNOFF PASS``. Its finish stage first repaired 57 slew violations of
a 100-load net (370 ps against 320 ps) and routed the port again.
``port_west`` failed only ``electrical``: after its hold repair and full
re-route, 22 loads of one 100-load net read up to 326.4 ps at FF, 6.4 ps over
the limit, where the repair had seen the net within its margin. The finish
stage now repairs against 290 ps. Rebuilt so from its detailed route (run
route-3b: 4 slew buffers, 124 hold buffers, setup +29.5 ps, hold +3.4 ps),
``port_west`` passed ``electrical`` and failed only ``clocks`` in run
signoff-3 (runs/port_west_signoff.txt): the full re-route had laid the clock
wires again, and nine clock pins read up to 60.99 ps of slew at TT against 60
ps. The finish stage now keeps the clock wires (the repair never changes the
tree), and ``port_west`` was rebuilt so from its detailed route (run
route-3c: setup +30.4 ps, hold +3.7 ps). The same nine pins then read 61.2 ps
(run signoff-4, ``SIGNOFF OPEN`` with the row in signoff/pending), so the
re-route was not the cause, and the port's clock tree needs leaves with more
drive or fewer sinks. ``port_south`` was not rebuilt with the last two changes
of the finish stage, and its signed-off database is that of route-3.

2.7 route-4, the top on the three-flag RTL
------------------------------------------

The top was rebuilt from synthesis on the RTL of commit 9462436 with the
partitions' routed views of run route-2. Their pins equal those of route-3,
and their clock insertion differs by a few ps (217.4 against 214.8 ps mean
at ``port_south``).
The eight copies of the forward select took the misses of cts-1 away at the
clock tree (setup +10.5 ps, hold -3.8 ps at SS after repair). At global route
the estimate read -58.7 ps on the SRAM write data, from a late G0 flop into a
GW write port, and the hold repair brought the hold buffers to 8.49% of the
cell area, over the 8% target. The detailed route ended with no violation in
about 2 h at 8 threads beside the port runs. On extracted parasitics, before
the ECO, the top reads (runs/saponite_route_timing.txt)::

   slow     setup       -44.5     -902.4       44   u_bank3.u_ram.u_sram/wdata_in[25]
   fast     hold        -10.4     -533.6      235   u_bank7.forward_value[24]$_DFF_P_/SI

with 77 slew violations. The finish stage then buffered 16 nets, resized 63
cells and added 473 hold buffers, and routed the 1,111 touched nets again.
After about 80 minutes at 4 threads its detailed route stopped with DRT-1231 (a
scan-enable pin lost its access point) at 874 violations and began again
without that net's wire. That second route could not end in the session, so
it was stopped, and the final database was written from the detailed route
without the ECO (``make ... TOP_ECO=0``). Its GDS was merged from the
partitions of route-3 (``port_south``) and route-3c (``port_west``) by the
commands of mk/top.mk, run by hand, because make would have rebuilt
``port_south`` for the finish-stage changes.

The own checks on the final top (runs/saponite_checks.txt, run flat-1) give
the latency groups within their limits on extracted parasitics (G0 skew 96.2
ps with the partitions' sinks, GW -49.3 ps against -47, GR -190.6 ps against
-189, no sink over 600 ps), hold buffers at 8.49% (fail), SLVT 3.4%, channels
of 3.98 to 4.03 um. Flat timing across the levels reads setup -44.5 ps (41
endpoints) at SS and hold -13.4 ps (383 endpoints) at FF, the hold misses on
paths from the partitions into the spines' receive entries. The partitions'
flops are clocked 394 to 441 ps, the top's 419 to 483 ps.

2.8 signoff-5, the first whole sign-off run of the top
------------------------------------------------------

``signoff run signoff/saponite.toml -j 8 --record`` ran on the final database
of route-4 (without its ECO), with ``port_west`` of route-3c and
``port_south`` of route-3 (runs/saponite_signoff.txt), in 43 minutes. Its
verdict was SIGNOFF FAIL, because the failing items were listed in
signoff/pending only after it began. Its results are listed in the following
table.

=====================  =======  ==================================================
check                  result   figures or cause
=====================  =======  ==================================================
electrical             fail     69 pins over the 320 ps slew limit at SS (up to
                                365.6 ps); 1,112 top ports wired to partition pins
                                without a buffer at the top
slack                  fail     setup -44.5 ps at SS on 45 endpoints; hold -10.4 ps
                                at FF on 278, -5.6 ps at TT on 7, -0.7 ps at SS on 1
macros                 fail     ``port_west``'s abstract differs from the one the
                                top was placed with, in the extent of its
                                obstructions only
power, ir              pass     165 mW in all, each partition with its own
                                run's power (``port_west`` 4.92 mW); 1.66% drop
drc                    pass     no violation beyond the stock blocks' rules
levels                 open     ``port_west`` is open
22 others              pass     lock, placement, size, grid, structure, design,
                                crossings, equivalence, parasitics, corners, bench,
                                LVS, routing, RTL, coverage, gate-level simulation,
                                clocks, constraints, exceptions, SDC, mutants, goals
=====================  =======  ==================================================

The setup and hold misses and the slew misses are those that the ECO of
route-4 repairs, and the unbuffered ports follow from the flow keeping the
straight nets to the partitions unbuffered; both are for the next run.

2.9 reorder-1, the top's scan chains along the clock leaves
-----------------------------------------------------------

On the clock tree of route-4, before repair, 4,582 endpoints missed hold at
FF. A probe of each miss found 3,896 shift paths between flops on two
different clock leaves, one shift path within a leaf, and 685 functional
paths. The chains had been stitched by location at global placement, before
the tree existed. flow/top/scan_reorder.tcl now walks each leaf's flops in
one run after the tree is built, and cts_repair.tcl repairs afterwards. Run
reorder-1 is that stage on route-4's tree (commit 3c38ce2, scratch build).

The stage summaries before and after the change are compared in the
following table.

==============================  ==============  ==============
figure after cts_repair         route-4         reorder-1
==============================  ==============  ==============
hops between leaves, core chain not counted     782
core chain wire                 26,784 um       25,806 um
hold misses at FF before repair 4,581           1,041
hold buffers                    7,945 (6.89%)   1,526 (1.40%)
cells                           56,660          50,240
setup WNS at SS after repair    +10.5 ps        +9.2 ps
hold WNS at SS / FF             -3.8 / -1.8 ps  +8.3 / +0.2 ps
==============================  ==============  ==============

The scan shift simulation (tools/scan_shift.py) passes on the re-ordered
netlist of reorder-1 with all 34 chains, the partitions' included.

2.10 holdcmp-1, partition views against flat timing
----------------------------------------------------

Flat timing of route-4 (flat-1) read hold at FF 13.4 ps short at
``g_spine[2]``'s receive entries, where the top read the same path met by
1.5 ps. Both sessions agree up to ``u_port2/core_clk`` (135.7 and 136.7 ps).
The view's arc to ``rxw_data[32]`` then reads 158.3 ps, with the
constraints' early derate applied, and the partition's netlist and SPEF give
146.5 ps from the pin to the output buffer. The cause inside the view was
not found. The top's session read the views of route-2 and flat timing the
netlists of route-3c, whose clock insertion differs by a few ps only. A
further early derate of
the views' arcs in the top's flow sessions only (0.86 in place of 0.95, commit
75c0bed) reads that path at -13.5 ps, so the flow's hold repair now sees what
flat timing sees. Sign-off reads the constraints without it.

2.11 route-5 and signoff-6, make signoff in a fresh clone
---------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone with an empty
build folder. Its first invocation began at commit daec2f0, and the clone
was moved forward to 16fbe9c, 3c38ce2 and 75c0bed while the ports were
built. Those commits change the top's flow, the own checks and
signoff/pending, not the ports' flow. The ports took 6,171 s to GDS. The
top's synthesis then failed after 7 s, because make's -j2 reached the flow's
two synthesis steps and they ran side by side (fixed in 768bb55). The ports'
sign-off runs of that invocation gave ``SIGNOFF PASS`` for ``port_south``,
and for ``port_west`` a failure only on its stale pending row: leaves of 24
sinks took its clock slew at TT within 60 ps.

The second invocation, at 768bb55 with ``TOP_ECO=0``, found the ports up to
date and signed both off (run signoff-6, 1,379 s, runs/port_west_signoff.txt
and runs/port_south_signoff.txt). The clone had no lock folder beside it, so
lock read N/A there; ``signoff run --only lock`` in the clone with the lock
in place passed for both ports.

The ports' sign-off figures are listed in the following table.

==================  ==============  ==============
figure              ``port_west``   ``port_south``
==================  ==============  ==============
verdict             SIGNOFF PASS    SIGNOFF PASS
setup WNS, SS       +34.4 ps        +25.5 ps
hold WNS, FF        +0.3 ps         +3.3 ps
power               4.98 mW         4.93 mW
IR drop             0.139%          0.145%
utilisation         62.2%           61.2%
hold buffers        4.81%           5.29%
==================  ==============  ==============

2.12 eco-1 and eco-2, the top's ECO on route-4
-----------------------------------------------

Both runs repaired the extracted route-4 database in scratch folders at 6
threads. eco-1 (commit daec2f0) added 473 hold buffers, 16 slew buffers and
63 resized cells, reached +5.0 ps of setup in the repair's own timing, and
dropped the wires of the 7,628 nets of the changed cells and their
neighbours. Its detailed route then laid the whole die again with every
kept wire fixed: 17,815 violations after the first pass, as many as a route
from scratch. In the third pass, after about 60 minutes, it stopped on
DRT-1231 at two flops' SI pins, and began again. It was stopped there.

eco-2 (commit 768bb55) drops every signal wire and keeps the guides, as the
ports' finish stage does, with 10 ps of setup and 4 ps of hold in hand. Its
repair changed 1,551 cells (1,451 hold buffers), and 15,382 nets were routed
again globally. It was stopped after its track assignment, to leave the
machine's memory to the top's detailed route of route-5, so its route and
timing are not known. make signoff therefore ran with ``TOP_ECO=0``.

2.13 route-5, the top in make signoff
-------------------------------------

The second invocation of make signoff (2.11) built the top from synthesis
on the new partition views, with the scan chains re-ordered along the clock
leaves (2.9) and the flow's extra early derate on the partition views
(2.10). The core chain has 781 hops between leaves (25,997 um of chain).
The stage summaries are runs/saponite_place.txt, runs/saponite_cts.txt and
runs/saponite_grt.txt, and the main figures are compared with route-4 in
the following table.

==============================  ==============  ==============
figure                          route-4         route-5
==============================  ==============  ==============
hold buffers after cts_repair   7,945 (6.89%)   1,577 (1.45%)
hold buffers at global route    9,970 (8.49%)   2,261 (2.06%)
cells at global route           58,775          50,979
setup WNS at global route, SS   -58.7 ps        -56.0 ps
failing setup endpoints, SS     25              28
hold WNS at global route, SS    -6.4 ps         -38.5 ps
hold WNS at global route, FF    -11.8 ps        -11.6 ps
global route overflow           0               0
==============================  ==============  ==============

The top's detailed route at 12 threads ended with no violation, and the
stage chain to GDS took 8,580 s from synthesis (final-saponite), with
``TOP_ECO=0``. On extracted parasitics the flow report (runs/saponite_final.txt)
reads setup -92.1 ps at SS on 107 endpoints, hold -12.6 ps at FF on 135 and
-20.3 ps at SS on 2, and 69 slew violations. The top's sign-off run and the
own checks of this make signoff had begun, but their results are not in
this record. Its hold miss at SS (-38.5 ps, 8 endpoints) is a path from
``u_delay3``'s SRAM, clocked in the GR group at 240 ps, straight into
``u_delay_control.node_data[193]``, whose flop sits behind the delay
control's clock gate at 498 ps. The SRAM's 196 ps clock-to-output does not
cover the 257 ps between the two clocks, and the repair at global route left
it. The setup miss (-56.0 ps) runs from ``g_queue[7].u_queue.head_valid``
into ``u_bank0.stage3_data[54]``. Both were read from a probe session on
5_grt.odb (global-route parasitics) and are work for the next run.

2.14 eco-3, the top's ECO on route-5
------------------------------------

eco-3 ran the finish stage (flow/top/finish.tcl, commit a3d5ad0, 12 threads,
10 ps of setup and 4 ps of hold in hand) in a scratch folder on route-5's
routed database and SPEF. Before the repair it read 107 failing setup
endpoints, 137 failing hold endpoints and 69 slew violations. The repair
put 24 buffers on 20 nets for slew, resized 107 cells, cloned 3 and added 1
buffer for setup (215 endpoints, +10.2 ps in its own timing), and added 456
hold buffers (477 endpoints, +4.0 ps). The hold repair stayed at -20.9 ps on
``u_delay_control.node_data[193]`` for about 470 iterations before it
cleared. Its detailed route of every signal wire was killed by the kernel
for lack of memory (25.8 GB resident), because the top's sign-off run and the
own checks of another run had been started beside it, so its routed timing
is not known. The finish stage now keeps 15 ps of setup and 8 ps of hold in
hand (commit 279a8a2), since the route from kept guides moves slack by a few
ps. That change has not been run.

2.15 model-4, the ring crossing at the new minimum reset lengths
----------------------------------------------------------------

Review item I4 (doc/design_review.rst) is closed by minimum lengths of the
core, receive and transmit resets that span four ``ring_clk`` cycles (46
``core_clk``, 32 receive or transmit cycles; interface specification,
section 2.2), with the RTL unchanged (commit 6b11bd2). The scratch runs of
models/ring.m gave the following results at 2 threads.

=======================  ========  ===========  =======  =========
resets span              pauses    states       time     result
=======================  ========  ===========  =======  =========
4 ring edges             yes       7,372,993    585 s    no error
4 ring edges             no        1,928,077    147 s    no error
3 ring edges             yes       2,618,179    195 s    invariant fails
=======================  ========  ===========  =======  =========

``make model-ring model-ring-short`` at commit 6b11bd2 gave the first row
again and failed the variant with three ring edges as it must (2,620,620
states, 220 s; a search that finds an error stops wherever its two threads
stand, so that count varies between runs). ``signoff run signoff/saponite.toml --only
lock,design,bench,coverage,mutants`` on the work tree of that commit passed:
bench 30 of 30 items (163 s), lines 99.87% and branches 99.71%, mutants 27
of 30 and 19 of 20 with the survivors of runs/function.rst.

2.16 route-6 and signoff-7, make signoff in a fresh clone
---------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record TOP_ECO=0`` ran once in a fresh clone
of commit 279a8a2 with an empty build folder, on a new machine, with the
lock beside it. Its summary (build/signoff_all/summary.txt) is listed in the
following table; the whole run took 16,267 s.

====================  ======  =========  ===============================================
step                  result  time (s)   what failed
====================  ======  =========  ===============================================
final-ports           PASS    6,118
signoff-ports         PASS    1,599      nothing: ``SIGNOFF PASS`` for both ports
final-saponite        PASS    7,367      nothing: routed with 0 router markers, GDS
signoff-saponite      FAIL    2,780      clocks; slack and electrical open
checks                FAIL    672        flat timing, ``port_west`` utilisation, IR split
dft                   PASS    353        nothing: scan shift at every level, four-state
====================  ======  =========  ===============================================

``port_west`` and ``port_south`` gave ``SIGNOFF PASS`` with 26 checks each
and the same figures as signoff-6 (runs/port_west_signoff.txt and
runs/port_south_signoff.txt). The top gave ``SIGNOFF FAIL`` with 26 checks
passing (runs/saponite_signoff.txt): clocks failed on the core_clk slew at
TT, 70.8 ps against 60 ps on 10 of 11,329 pins, the worst at
``u_bank7.stage3_epoch[12]``; slack was open at -116.2 ps of setup at SS on
115 endpoints (``g_queue[1].u_queue.head_valid`` into
``u_bank4.stage3_epoch[7]``) and -16.3 ps of hold at FF on 174 (into the scan
input of ``u_bank5.stage3_epoch[1]``); electrical was open on 25 to 53 slew
pins and the port_buffers ``tool:`` row. Power was 164.4 mW (132.1 mW in the
SRAMs, an estimate on typical-only views) and the static IR drop 1.06%. The
layout had no timing ECO (``TOP_ECO=0``).

The top's layout is not the layout of route-5, although the top's flow
scripts and thread counts were the same: the final report reads 50,991
cells and 2,274 hold buffers against 50,979 and 2,261, and setup -116.2 ps
on 115 endpoints against -92.1 ps on 107 (runs/saponite_final.txt). Where
the two runs first part was not traced.

The own checks ran beside the top's sign-off, so the IR split found no top
report and failed. ``make ir-split`` in the same clone after the sign-off
passed: 0.14% and 0.15% in the ports, 1.06% at the top, 1.20% stacked
(runs/saponite_checks.txt). make signoff now runs the IR split after the
top's sign-off (mk/signoff.mk, commit after this run; not yet run as part of
a whole make signoff). The other own checks gave: flat timing failing with
the sign-off's misses, ``port_west`` utilisation 62.2% against 58% within 4
points, hold buffers 4.81%, 5.29% and 2.07%, SLVT 2.42%, 2.43% and 3.86%,
channels 3.98 to 4.03 um, latency groups within their skew and offset
bounds with no sink over 600 ps, and the port buffers standing in for the
``tool:`` row passing.

With the interface specification's new minimum reset lengths (commit
6b11bd2, section 2.15), ``signoff run --only bench,gatesim,power`` on the
ports' netlists of this run passed for both ports (bench 16 of 16, gatesim
20 of 20, power 6 of 6; 4.98 and 4.94 mW), and CI passed at commit 333b462
in 900 s.

2.17 exp-a, the select stage and the new top flow on placed views
------------------------------------------------------------------

Scratch run exp-a placed the top of commits 13edceb and fdb95c3 (before the
last fixes) with the partitions' placed views (3_place). At detailed
placement core_clk read +16.2 ps at SS with ideal clocks, the worst path
being the queues' pop (``g_queue[7].u_queue.head_valid`` through the
arbiters into ``g_queue[4].u_queue.write_pointer[0]``). The same placement
with the routed views (route-7, below) read -152.6 ps on that class, so the
placed views do not predict it, and the +16.2 ps of the commit message of
13edceb is not a measure of the select stage.

Its repair after the tree stopped on DPL-0036 after 11,231 hold buffers.
The hold repair began at -351.7 ps on the partitions' ``phy_rx_data`` pins,
whose top buffers were new: with the placed views each PHY clock pin carries
all its partition's flops, so that slack means nothing (as report.tcl
notes), but the repair acted on it. The PHY buffers and their nets are now
``dont_touch`` with the straight PHY clocks (commit fdb95c3).

Three orders of the scan chains were compared on exp-a's tree before any
repair (probe sessions on 4_tree.odb, placement parasitics), as listed in
the following table.

===============================  ===========  ===========  ==========
chain order                      SI misses    SI misses    core chain
                                 at SS        at FF        wire
===============================  ===========  ===========  ==========
leaves as first met (before)     295          445          28,918 um
leaves by falling arrival        236          372          30,074 um
depth-first walk of the tree     3            26           36,883 um
===============================  ===========  ===========  ==========

The functional hold misses (583 at SS, 1,049 at FF) were the same under all
three. The depth-first order is in commit fdb95c3.

2.18 repeat-1, two builds of one commit
----------------------------------------

The top of commit fdb95c3 was built twice from the same partition views: in
the main build folder and in scratch run exp-b, a copy of the work tree at
another path, both at 4 threads and side by side. Synthesis gave the same
netlist once the ``src`` attributes, which hold the path, are stripped (two
further scratch syntheses agreed too). The databases 2_floorplan, 2_grid,
2_scan and 3_gplace were byte-identical. 3_place differed only in the
orientation of two cells (``_66370_`` FS against S, and one receive-input
flop), which optimize_mirroring sets after legalisation, and nothing else in
the DEF. optimize_mirroring was taken out of placement and of the repair
after the tree (commit 3f93d66), and both builds ran again from placement:
3_place, 4_tree and 4_cts are then byte-identical.

2.19 route-7 and signoff-8, the ports at 24 FIFO entries
---------------------------------------------------------

``make final-ports`` built both ports from the port RTL and flow of commit
fdb95c3 (outline 141.696 x 38.88 um) in 6,353 s at 6 threads each, and
``make signoff-port_west`` and ``signoff-port_south`` with
``SIGNOFF_FLAGS=--record`` signed them off in the main build folder (run
signoff-8, 694 s and 747 s). The figures are listed in the following table
(runs/port_west_final.txt, runs/port_south_final.txt and the sign-off
excerpts).

====================  ==============  ===============================================
figure                ``port_west``   ``port_south``
====================  ==============  ===============================================
verdict               SIGNOFF PASS    SIGNOFF FAIL: electrical (67 slew pins), slack
setup WNS, SS         +7.8 ps         -2.8 ps on 9 endpoints
hold WNS, FF          +3.2 ps         +3.3 ps
utilisation, routed   57.6%           59.7%
hold buffers          5.72%           5.60%
cells, routed         18,833          19,056
power                 5.43 mW         5.42 mW
IR drop               0.122%          0.166%
die area              5,509.1 um2     5,509.1 um2
====================  ==============  ===============================================

Both ports' finish stages found a few hold misses on extracted parasitics
(2 and 3), repaired them and laid every signal wire again. At
``port_south`` the new wires left 67 pins over the 320 ps slew limit, the
loads of one net (``net1123``, 116 pins behind a BUFx10, worst 343 ps), and
-2.8 ps of setup from the ``rxw_ready`` input through the 24-entry read
multiplexer into ``rxw_data``, a path that had 8.6 ps at placement. The
finish stage repairs slew with a 10% margin and does not repair setup; both
are for the next run, as is the ports' margin on that path.

2.20 route-7, the top on the select-stage RTL
---------------------------------------------

The top of commit 3f93d66 was built on route-7's port views to the clock
tree's repair (runs/saponite_place.txt, runs/saponite_cts.txt). The die is
340.74 um square (116,104 um2 of bounding box) with the notch at 168.48 um.
At detailed placement core_clk read -152.6 ps at SS (ideal clocks) on 553
endpoints. Before the repair after the tree it read -273.9 ps on 945
endpoints and hold -93.0 ps at FF on 2,567 (the new ``issue_data`` and
``issue_epoch`` registers, loaded straight from the queue heads), and after
it -52.0 ps on 272 endpoints, hold +0.8 ps at FF, with 4,311 hold buffers
(3.61%) and 56,854 cells. No crossbar path remains among the failing
endpoints. Of the 272 failing endpoints after the repair, 203 are the
queues' pop, from a queue's ``head_valid`` through the bank arbiters and
the OR of the eight grants into another queue's head registers
(``g_queue[5]`` into ``g_queue[8]`` 78 times), 68 lie inside the banks
(``u_bank6``, ``u_bank4``, ``u_bank1`` and ``u_bank3``), and one is a
convolver input. A probe of the worst path on 4_cts.odb placed the
launching head flop at (131, 124) um, the arbiter's cells by bank 0 and
bank 4 at about (40 to 48, 93 to 99) um and the captured head register at
(159, 155) um, about 200 um of wire in one cycle. runs/saponite_cts.png
shows the banks' logic spread west of the bank rows, across the corner
region, where route-6 kept it by the inner corner.

Two attempts at the pop class were made in scratch runs. A region holding
the arbiters' and select flops with the queue heads by the inner corner
(exp-c, 48 x 54 um and then 78 x 78 um) stopped global placement twice on
GPL-0307 (divergence). A second copy of each bank's arbiter with its own
state, the first driving the pops and the second the registered grant
(exp-d, not committed), placed at -117.5 ps against -152.6 ps, with the
same path class and a long wire left into the head registers' input
multiplexer.

The top's global route of route-7 did not converge. After 80 minutes at 4
threads it had run through more than 90 congestion iterations, restarting
them each time it took the non-default rule off another partition clock net
(``core_clk_u_port0_n11534`` and the like, GRT-0273), and it was stopped
before its repair. A probe on 4_cts.odb with the stage's layer settings and
10 congestion iterations (``-allow_congestion``) left 461 overflowing edges
(M6 160, M3 113, M4 71, M2 56), and 73 of its 81 congestion boxes lie within
40 um of the inner corner at (168.5, 168.5) um, where both spines end and
the source queues, the new issue registers and the arbiters' pop wiring
meet. The same build of the scratch copy (exp-b) ran in step with it (equal
memory and elapsed time) and was stopped with it, so 5_grt was not
compared.

2.21 route-8, the top with the west of the corner region blocked
-----------------------------------------------------------------

The picture of route-7's placement showed the banks' logic spread over the
empty west part of the corner region, beyond the bank rows. Scratch run
exp-e blocked that part (from the core's west edge to 8.64 um short of the
westmost SRAM, up to the notch) while the global placer ran, and removed the
blockage before legalisation, because the taps in it stay. On the same
inputs it placed the top at +27.5 ps at SS (ideal clocks, 0 failing
core_clk endpoints), the worst path being bank 7's read-add-write loop,
against -152.6 ps on 553 endpoints in route-7. The blockage is in commit
81fc7f1, and the main build (route-8) ran again from global placement. The
stage figures are compared in the following table.

==============================  ==============  ==============
figure                          route-7         route-8
==============================  ==============  ==============
core_clk WNS placed, SS         -152.6 ps       +27.5 ps
failing endpoints placed        553             0
setup WNS after the tree, SS    -52.0 ps        +10.5 ps
failing endpoints, SS           272             0
hold WNS after the tree, FF     +0.8 ps         +0.8 ps
hold WNS after the tree, SS     +4.1 ps         +10.1 ps
hold buffers                    4,311 (3.61%)   2,127 (1.83%)
cells after the tree            56,854          53,889
core_clk flops, SS              470.2 to 558.8  414.0 to 485.3
core_clk skew at the flops      88.7 ps         71.3 ps
==============================  ==============  ==============

After the tree the worst core path is ``g_spine[3]``'s transmit stream, as
in route-6 (runs/saponite_cts.txt, runs/saponite_cts.png). The second build
of the same commit (exp-e, another path) gave byte-identical 3_gplace,
3_place and 4_cts databases. The global route of route-8 again ran its
congestion iterations slowly and had not finished when this record was
written; its result and the detailed route are for the next run. The +15 ps
of setup after the tree that the plan of this work aims at is not yet
reached (+10.5 ps).

2.22 route-9, the ports with a fanout limit and the top's global route
-----------------------------------------------------------------------

``port_south`` of route-7 failed sign-off on the 116 loads of one buffer
(``net1123``, a select of the 24-entry read multiplexer). Its slew at
``_18257_/A`` was 206.6 ps on the routed parasitics before the finish stage
and 330.8 ps after it (343.1 ps in sign-off), with the same wire capacitance
(16.2 and 15.8 fF): the finish stage lays every signal wire again, and the
new route of so large a net moved its slew by 60%. Placement and every later
repair now split nets of more than 32 loads (``set_max_fanout 32``, commit
3d29897). The port finish stage also repairs setup to 10 ps on extracted
parasitics, and ``optimize_mirroring`` left the port flow as it had left the
top's. ``make final-ports`` rebuilt both ports from placement in a scratch
copy of commit 3d29897 at 6 threads each (about 1 h 55 min beside the top's
runs), and the results were copied into the main build folder.

=============================  ==============  ==============  ==============  ==============
figure                         west, route-7   west, route-9   south, route-7  south, route-9
=============================  ==============  ==============  ==============  ==============
core_clk WNS placed, SS        +8.6 ps         -252.5 ps       +15.5 ps        -106.2 ps
setup WNS after the tree, SS   +33.7 ps        +12.3 ps        +27.0 ps        +11.6 ps
setup WNS routed, SS           +7.8 ps         +13.3 ps        -2.8 ps         +19.5 ps
hold WNS routed, FF            +3.2 ps         +3.1 ps         +3.3 ps         +2.8 ps
slew pins over 320 ps          0               0               67              0
finish stage: hold, slew       2, 0            3, 2            3, 0            1, 0
cells, routed                  18,833          19,187          19,056          19,298
utilisation, routed            57.6%           58.2%           59.7%           60.0%
hold buffers                   5.72%           5.68%           5.60%           5.65%
=============================  ==============  ==============  ==============  ==============

The fanout trees cost placement slack, which the repair after the tree
restores with its 10 ps margin. On extracted parasitics the finish stage of
``port_south`` found no setup path under 10 ps, so its new setup repair did
not act; the -2.8 ps path of route-7 is gone with the fanout trees.
``port_west`` signed off with 27 checks (signoff-9). ``port_south``'s first
sign-off on route-9 passed every item but the two pending rows of its
route-7 misses, which signoff asks to remove, and the rows were removed.

The top of route-9 (commit 62116c7, on route-7's port views in a scratch
copy) ran from placement with the fanout limit and a clock tree built
without non-default rules. With the builder's default rules (double
spacing on 285 clock nets), a probe of the global route on route-8's tree
left 174 overflowing edges after 5 congestion iterations (M6 107, M4 36),
all within 30 um of the inner corner, and the stage then took the rules off
one net at a time (GRT-0273), running its iterations again each time, so
route-7 and route-8 never finished it. Without the rules the same tree
routed with no overflow in 30 iterations (5.4 minutes), and route-9's stage
in 31. After the tree's repair route-9 read +10.5 ps of setup at SS and
+1.5 ps of hold at FF (54,283 cells).

The stage's repair then stopped on DPL-0036: repair_design had laid 243
buffers, 92 of them over the partitions or in the 4 um channels between
them, and 30 in the die-edge bands, where legalisation could not reach a
row. The global router had taken nets from the spines to the corner region
round through the channels and the die-edge bands. A leaf of the ring clock
tree, driven from (148, 75) um into six flops at (177 to 189, 164 to 167)
um, ran down to the south die edge, east to the channel between ``u_port4``
and ``u_port5``, and up it: its capacitance went from 26 to 57 fF, its slew
at the flops to 874 ps, and hold at FF into ``ring_out_data[2]`` from
+80.5 ps on placement parasitics to -202.3 ps. With a longer legalisation
reach (commit 62116c7) the stage repaired setup to +10.2 ps at SS, and its
hold repair then ran over 880 iterations against that endpoint and was
stopped. The cause is the width of the spines, which record 2.23 takes up.

2.23 route-10, the top with 1.08 um channels and 29.5 um spines
----------------------------------------------------------------

The spine width had been set from 390 wires at each corner end: the
received word streams, scan chains and ring. Route-9's placement of commit
62116c7 put 854 nets across the west corner end of the spine (a line at
y = 168.5 um, x from 146 to 168.5 um) and 721 across the south one,
against about 1,000 usable tracks of one direction in a 19.2 um spine.
Every partition pin that is not a PHY pin has its net along the arm, 800
per arm. The floorplan now counts them all (commit 4f65cdf). The channels
between partitions, which hold no row and which the router had used as a
bypass, shrink from 4 to 1.08 um, and the spines take the width that the
die-area goal leaves: 29.48 um, with the notch at 178.74 um and an outline
341.82 um square (116,841 um2 of bounding box, goal 118,000 um2). The
banks and delay lines keep their places relative to the inner corner.

Route-10 ran from the floorplan in the main build folder on route-9's port
views, at 4 threads.

==================================  ==================  ==================
figure                              route-9             route-10
==================================  ==================  ==================
spine width                         19.22 um            29.48 um
channels between partitions         4.00 um             1.08 um
outline                             340.74 um square    341.82 um square
core_clk WNS placed, SS             -84.6 ps            -132.5 ps
setup WNS after the tree, SS        +10.5 ps            +8.1 ps
hold WNS after the tree, FF         +1.5 ps            -0.9 ps on 2
global route                        31 iterations,      no overflow,
                                    10 min              41 s
repair_design buffers               243 (10 unplaced)   32
setup WNS at global route, SS       -109.6 ps before    -57.7 ps before
                                    repair              repair, -26.1 ps
                                                        on 13 after
hold WNS at global route, FF        -218.8 ps, not      -0.6 ps on 4
                                    repaired
hold buffers after global route     not finished        2,665 (2.29%)
cells after global route            not finished        54,473
==================================  ==================  ==================

The setup repair at global route reached -0.2 ps on 5 endpoints (bank 3's
SRAM write data), and the hold repair that follows it added about 900
buffers, after which the read-add-write loop of bank 1 (``u_bank1``'s
``stage4_write``) read -26.1 ps on 13 endpoints. The detailed route was
started on that state, with the finish stage's repair to come on extracted
parasitics.
