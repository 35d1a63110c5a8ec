.. ===========================================================================
.. saponite_scan_en.rst : scan_en tree of the placed top
.. ===========================================================================

======================================
saponite placement: the scan_en tree
======================================

1. Cause
========

In the flow, ``scan_en`` and ``test_mode`` are left free so that the shift
paths get hold repair, and a flow-only bound of 2.4 ns limits them. The
first placement of the top missed that bound by 1.87 ns, which made
``core_clk`` the worst group of the all-paths table, as the placement report
shows::

   core_clk           -1871.2   -131851.7       388
   ring_clk           -1498.4     -3196.1         4

The path report to ``u_port3/scan_en`` shows one serial chain of about 60
buffers, each driving 10 to 17 scan enables and the next buffer::

   11   15.0   70.8   52.5   55.4 v input6742/Y (BUFx2_ASAP7_75t_L)
    4    8.9   23.5   41.8   97.3 v load_slew1258/Y (BUFx6f_ASAP7_75t_L)
   14   19.2   25.4   45.1  142.4 v load_slew1257/Y (BUFx16f_ASAP7_75t_R)
   ...
   14   17.1   22.4   42.5 2861.8 v load_slew1110/Y (BUFx16f_ASAP7_75t_R)
                9.0    0.1 2863.3 v u_port3/scan_en (port_west)

The chain is not made by ``repair_design`` in ``place.tcl``. It is already in
``3_gplace.odb`` (831 ``load_slew`` buffers), because timing-driven global
placement keeps the buffers of its own repair, and that repair fixes slew on
an 11,150-load net by stringing buffers along it.

2. Fix
======

``flow/top/place.tcl`` removes every buffer in the fanout of ``scan_en`` and
``test_mode`` (878 of them) before the port buffers are inserted, and then
builds a placed tree on each net. Loads are grouped in square bins of 10,
40 and 160 um, one size a level, with at most 24, 12 and 8 loads a buffer,
and each group is driven by a buffer placed at the load nearest its
centroid, because the centroid of a group that spans both arms can lie in the
notch. ``repair_design`` then adds one buffer on the long root wires.

The constraint is kept. The 2.4 ns bound was met with 703 ps to spare, and
most of the required time goes to the partitions' own scan enable, whose
placed view has a setup arc of 1,381 ps against ``core_clk`` (1,424 ps
against ``phy3_tx_clk``).

3. Result
=========

The figures before and after the fix are listed in the following table
(slow corner, ideal clocks, ``runs/saponite_place.txt``).

==========================================  ===========  ==========
figure                                      before       after
==========================================  ===========  ==========
``scan_en`` arrival at ``u_port3/scan_en``  2,863 ps     289 ps
slack of that path                          -1,871 ps    +703 ps
``core_clk`` WNS, all paths                 -1,871.2 ps  -2.0 ps
``ring_clk`` WNS, all paths                 -1,498.4 ps  +1,076.0 ps
``path delay`` WNS                          107.6 ps     108.4 ps
cells                                       45,788       45,620
cell area                                   7,501.7 um2  7,347.4 um2
==========================================  ===========  ==========

The functional ``core_clk`` WNS of -2.0 ps (the bank read-add-write loop)
is unchanged, as expected before the latency groups.

4. Not checked
==============

The hold of the test pins is not timed in the flow after the clock tree
(``runs/saponite_cts.rst``), and sign-off holds both pins by case analysis.
The partitions' own ``scan_en`` distribution was not examined here.
