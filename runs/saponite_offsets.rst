.. ===========================================================================
.. saponite_offsets.rst : latency-group offsets derived at placement
.. ===========================================================================

================================================
saponite placement: latency-group offsets
================================================

1. Method
=========

The offsets of the planned groups (GW -110 ps, GR -200 ps) were derived
again from the placed database, as the design specification, section 4.4,
requires. ``flow/top/offsets.tcl`` reads ``3_place.odb`` with both corners
loaded and ideal clocks. Every flop and partition stays in G0 at zero
latency, so only the 20 SRAM clock pins move. For each pin it takes the worst
setup slack at SS and the worst hold slack at FF of the paths into its data
pins and out of its data pins, split by the other end (G0 or another SRAM
pin). Each slack bounds the pin's latency, as in the timing constraint graph
of "A Practical Method for Multi-Domain Clock Skew Optimization", section II.
Hold bounds are scaled from FF to SS by 1 / 0.55, the ratio of the tree's
cell delays.

The latencies are first spread to the middle of each pin's slack interval
(section III.B of the same paper), then the pins are merged greedily, the
pair of neighbours with the largest merge gain (overlap less the
non-overlapping range) first, and the intervals are computed again only when
a merge leaves a negative overlap (sections IV.A and IV.B). G0 keeps its zero
latency. The clustering stops at three groups, and each offset is placed at
the middle of the merged interval of its members. ``make offsets-saponite``
writes the full table to ``runs/saponite_offsets.txt``.

2. Slack intervals
==================

The intervals that decide the groups are listed in the following table
(ps, SS, placed, ideal clocks).

=============================  ==========  ==========  ==========  ====================
pin                            setup in    setup out   hold in     interval
=============================  ==========  ==========  ==========  ====================
``u_bank2`` ``wclk``           24.2        none        5.0         -24.2 to 9.1
``u_bank5`` ``wclk``           38.3        none        1.2         -38.3 to 2.1
other ``wclk`` (6 pins)        73.2 to     none        -11.3 to    -73.2 to -20.5,
                               104.4                   -0.9        merged
``rclk`` (8 pins)              474.3 to    23.4 to     -8.2 to     -351.7 to -25.8,
                               630.1       95.1        15.5        merged
delay-line ``clk`` (4 pins)    587.4 to    394.6 to    -14.2 to    -499.0 to -23.0
                               673.7       462.0       -12.7       (``u_delay0``)
=============================  ==========  ==========  ==========  ====================

Three things differ from the plan. The hold slack into the SRAMs at FF is
-14 to +15 ps with the flops' own clock, so the SRAMs need only about 25 ps
of early clock at SS for hold, not the four buffers per input of the plan. The
write port of banks 2 and 5 is bounded by setup from G0 at 24 and 38 ps: the
same-slot forward select (``stage4_forward``, one ``SDFHx1`` driving 62
loads through two buffers, 134 ps clock to output) reaches ``wdata_in``
through the adder. And the delay lines share a wide interval with the read
clocks, not with the write clocks.

3. Groups
=========

The merges join the four delay lines and the eight read clocks first, then
six write clocks, and last the write clocks of banks 2 and 5 with G0, whose
intervals contain zero. The result is listed in the following table.

=====  ===============================================  ===========  ==================  ============
group  sinks                                            planned      merged interval     derived
=====  ===============================================  ===========  ==================  ============
G0     every core flop and partition, ``wclk`` of       0            0                   0
       banks 2 and 5
GW     ``wclk`` of banks 0, 1, 3, 4, 6 and 7            -110 ps      -73.2 to -20.5 ps   -46.9 ps
GR     ``rclk`` of all banks, ``clk`` of the delay      -200 ps      -351.7 to -25.8 ps  -188.8 ps
       lines
=====  ===============================================  ===========  ==================  ============

The tree is built to -47 ps and -189 ps (``flow/top/groups.tcl``). GR stays
within 11 ps of the plan. GW is 63 ps less early than planned, because the
forward select paths allow no more, and the read-add-write loop gains 142 ps
in the six GW banks and 189 ps in banks 2 and 5, against 90 ps planned. At
the planned -110 ps the forward select of bank 2 would have missed setup by
86 ps before any repair.

4. Not checked
==============

The intervals rest on placed parasitics and on the typical-only SRAM views,
so the offsets are estimates. They were derived once, from the placement
before any timing repair with propagated clocks, which changes the forward
select paths that bound GW.
