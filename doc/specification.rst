.. ===========================================================================
.. specification.rst : sizes, clocking and floorplan of Saponite-LX
.. ===========================================================================

==================================
Saponite-LX design specification
==================================

1. Design and levels
====================

1.1 Levels
----------

Saponite-LX is hardened as three levels. The link port logic is one RTL body,
``link_port``. ASAP7 cells keep one poly direction, so a hardened partition can
be mirrored but never rotated by 90 degrees. The two arms of the L therefore
need two physical variants whose PHY pins face different die edges. Each
variant is a thin module around ``link_port`` with its own floorplan and pin
plan. The top, ``saponite``, holds the stream taggers, the crossbar, the eight
accumulator banks, the playout sequencer, the four delay lines and its own
ring node.

The levels are listed in the following table. Cell counts are estimates made
before the first synthesis, and the top's count leaves out the partitions.

==============  ===========================  ==========  =================  ====================================
level           instances                    PHY edge    cells (planned)    SRAMs
==============  ===========================  ==========  =================  ====================================
``port_west``   ``u_port0`` to ``u_port3``   west        23,000 each        none
``port_south``  ``u_port4`` to ``u_port7``   south       23,000 each        none
``saponite``    one                                      18,000 own         8 accumulator banks, 4 delay lines
==============  ===========================  ==========  =================  ====================================

The block as planned is about 8 x 23,000 + 18,000 = 202,000 cells and 12 SRAMs.

The first synthesis corrected these estimates, and the synthesis of the
current RTL (sections 3.3 and 4.6) gives the current counts. Both are listed in the following table (ORFS synthesis at
the slow corner, before scan and repair).

==============  ==================  ==================  ===================================
level           first synthesis     current synthesis   change
==============  ==================  ==================  ===================================
``port_west``   14,148              16,282              ``RX_FIFO_DEPTH`` 16 to 24
``port_south``  14,148              16,282              same RTL
``saponite``    44,845 own          46,239 own          grant and select stage (4.6)
==============  ==================  ==================  ===================================

The ports came out at 61% of the estimate at 16 entries and 71% at 24, and
no function was left out of them, so the planned port size is corrected to
about 16,300 cells and the port outline to 141.7 x 38.9 um (section 6.2).
The top's own logic came out at more than twice its estimate. Most of the
excess is the corner source queues, which hold a whole packet for each
source (section 3.4), and the spine registers. The block as synthesised is
about 8 x 16,300 + 46,200 = 176,600 cells and 12 SRAMs. Scan, the clock
trees and repair added 14% from synthesis to routing in run route-6, which
gives about 201,000 cells routed.

1.2 SRAMs
---------

The SRAMs are the kit's generated macros, reached only through the wrappers
``accumulator_ram`` and ``delay_line_ram``. Their figures are listed in the
following table.

======================  ================  ================  ==============  =====================  ===================
macro                   use               organisation      size (um)       clock to output        setup and hold
======================  ================  ================  ==============  =====================  ===================
``fakeregfile_128x64``  accumulator bank  128 x 64, 1R1W    8.36 x 33.6     218 ps (240 derated)   50 ps (55 derated)
``fakeram_256x64``      delay line        256 x 64, 1RW     16.72 x 42.0    218 ps (240 derated)   50 ps (55 derated)
======================  ================  ================  ==============  =====================  ===================

Both macros have typical-only timing views, so they are timed with a 10%
derate in place of the 5% OCV derate, and the derated values are used
throughout this document. Every figure that rests on these views is an
estimate. The accumulator bank has separate read and write clocks (``rclk``,
``wclk``). Its write mask is tied high, so every write is a whole word and the
mask pins need no timing.

2. Clocks, modes and resets
===========================

The clocks, resets, crossing sessions and scan modes as seen at the ports are
specified in the Saponite-LX interface specification, sections 2.1 to 2.4.
The sources and timing margins of the clocks are listed in the following
table.

==================  ======================================  ===========================  ===========  ==================
clock               source                                  enters the block             func period  setup uncertainty
==================  ======================================  ===========================  ===========  ==================
``core_clk``        chip clock generator, in the notch      inner corner of the L        888.9 ps     26.7 ps
``phyN_rx_clk``     recovered by PHY N                      outer edge, at port N        1280 ps      38.4 ps
``phyN_tx_clk``     PHY N                                   outer edge, at port N        1280 ps      38.4 ps
``ring_clk``        board, 100 MHz                          notch edge, near the corner  10 ns        300 ps
==================  ======================================  ===========================  ===========  ==================

Setup uncertainty is 3% of each period. In ``shift`` every clock runs at
4.0 ns with 120 ps of setup uncertainty. Hold uncertainty is 10 ps in both
modes. Setup and hold are signed off at SS (0.63 V, 100 C) and at FF, each
with 5% OCV derates on cells and nets, early and late.

Each reset is asserted asynchronously and reaches only the reset
synchronisers of its domain. Its path is bounded by one period of its own
clock, so the release spreads over the domain within one cycle and the
minimum reset lengths of the interface specification hold as cycle counts.

3. Sizes
========

3.1 Link load
-------------

Epochs arrive at 122.88 MS/s, one every 8.138 ns, which is 9.155 cycles of
the core clock. A packet carries two epochs, so each link sends one packet
every 16.276 ns, or 12.72 cycles of the 1.28 ns PHY clock. With ten beats in
that slot the link is 10 / 12.72 = 79% busy, and 2.72 cycles of each slot are
idle. The PHY may place the idle cycles anywhere in the slot, before the CRC
beat as well.

Each port delivers the eight words of a packet onto ``rxw_`` in 18.31 core
cycles, so the ``rxw_`` interface is 44% busy.

3.2 Bank load
-------------

Every epoch brings 32 words from the links and 4 from the local stream, which
are 36 accumulations, and needs 4 playout clears, one row in each of its four
banks. The eight banks offer 8 x 9.155 = 73.2 slots per epoch, so they are
40 / 73.2 = 55% busy. All words of an epoch fall in the four banks of its
parity (bank 4 x e[0] + p), so each bank serves every second epoch with 9
words and one clear, which is the same 10 operations in 18.3 cycles.

3.3 Receive FIFO depth
----------------------

Words leave the receive FIFO only after their packet's CRC beat has been
judged and the commit has crossed to the core. A packet's eight entries are
therefore held from its first data beat until the core's read count has come
back to the receive domain. The time for which they are held is built up in
the following table, from the packet's ``sop`` with its beats back to back.

=================================================  ====================  =========  ==========
step                                               cycles                time (ns)  total (ns)
=================================================  ====================  =========  ==========
ten beats, ``sop`` to CRC beat                     10 receive            12.80      12.80
judgement and step of the committed count          1 receive             1.28       14.08
committed count through the core synchroniser      3 core                2.67       16.75
eight reads onto ``rxw_``                          8 core                7.11       23.86
read count step and receive synchroniser           1 core, 2 receive     3.45       27.31
=================================================  ====================  =========  ==========

The next packet starts 16.28 ns after the first, while the first still holds
its eight entries. The rule of the interface specification, section 4.4,
drops a packet whose ``sop`` finds fewer than eight free entries, so the depth
must be at least 8 + 8 = 16. At 8 to 15 entries the second packet is dropped
whole, and the third, at 32.55 ns, finds the first one's entries free again
and is accepted. Every second packet is then lost, and the accumulations per
epoch fall from 36 to 4 + 32 / 2 = 20.

The depth is a multiple of 8. Only a count of committed packets crosses to the
core, because a word pointer would move by eight at a commit and change two
Gray bits at once, so a packet always takes a slot of eight entries. Each side
keeps its own slot index and uses the two packet counts only as a difference.
The counts need more states than the FIFO has slots, which a 2-bit Gray count
gives for 16 entries (2 slots) and for 24 entries (3 slots).

At 16 entries the third packet needs the first one's slot back 32.55 ns after
the first ``sop``, which leaves 32.55 - 27.31 = 5.24 ns. Idle PHY cycles placed
before the CRC beat can take 2.72 x 1.28 = 3.48 ns of it. The core could
therefore hold back the reads of a packet by at most 1.76 ns, two core cycles.
At 24 entries the fourth packet needs the first one's slot, at 48.83 ns, and
the margin grows by a whole packet slot to 1.76 + 16.28 = 18.04 ns, about 20
core cycles.

``RX_FIFO_DEPTH`` is 24. The sizing rule sets the depth after trial synthesis,
within 8 to 24, to come nearest the planned size, and at 16 the block placed
about 159,000 cells against the 202,000 planned. At 24 the port synthesises
to 16,282 cells and 2,355 um2 (2,036 um2 at 16), of which the third slot's
8 x 82 = 656 storage flops and their read multiplexer are most. The third
slot also lets the core hold back a packet's reads for up to about 20 cycles
during a burst, where 16 entries allowed two. The ``holdback`` run of the
testbench (section 10.2) stops ``core_clk`` for 12 cycles six times during a
burst on all eight links, which holds back the reads of every port FIFO, and
checks that no packet is dropped. ``make bench-fifo16`` runs it on a copy of
the RTL with 16 entries, where it must drop packets. The table above is
conservative. In scratch runs of the RTL a stop of up to 7 cycles passed at
16 entries and up to 24 cycles at 24 entries.

The transmit FIFO holds 16 words, two groups of eight. One group fills over
an epoch pair (16.28 ns) while the other leaves as a 10-beat packet in
12.80 ns, so two groups keep the link fed.

3.4 Source queues
-----------------

When all eight links fall into step, eight sources request the same bank in
the same cycle, and round-robin arbitration holds the last of them for up to
about eight cycles. Once granted in turn, the sources stay staggered across
the banks, so the wait comes when the links fall into step and not with every
packet. While a source waits, its port's FIFO reads continue into the skid
pair (2 words), the spine transport register (1 word) and the source queue at
the corner. The reads are held back only by the part of the wait that this
room does not absorb.

At 16 entries section 3.3 allowed two cycles, so the room had to be at least
8 - 2 = 6 words and ``SOURCE_QUEUE_DEPTH`` at least 3 by this estimate. A unit
bench of the top with all links aligned measured up to 16 cycles (12.5 on
average) to accept a packet's eight words with 4 entries, because the waits
of successive words add up. With 6 entries and the skid pair a whole packet is
absorbed in 9 cycles, so ``SOURCE_QUEUE_DEPTH`` is 6. The ``aligned`` run of
the testbench confirms it with no dropped packet. At 24 entries the port
FIFO absorbs the wait by itself. ``SOURCE_QUEUE_DEPTH`` stays at 6, so that
the aligned wait is absorbed at the corner without relying on the FIFO's
third slot, which leaves that slot to the core's read hold-back.

4. Bank pipeline timing
=======================

4.1 Read-add-write loop
-----------------------

The saturating add and the same-slot forward take one cycle, from the SRAM's
read data (``rdata_out``) to its write data (``wdata_in``). The loop holds
only the forward multiplexer and the saturating adder, and every select is
computed a cycle earlier from flops. Its budget at SS is built up in the
following table.

=====================================================  ========
term                                                   ps
=====================================================  ========
core period                                            888.9
setup uncertainty                                      -26.7
SRAM clock to output, derated                          -240.0
SRAM write data setup, derated                         -55.0
left with both SRAM clocks at one arrival              567.2
read clock 90 ps ahead of the write clock (GR to GW)   +90.0
left before OCV                                        657.2
=====================================================  ========

OCV acts on the loop's logic and wire, and on the branches of ``rclk`` and
``wclk`` that the two clocks do not share, with the launch late and the
capture early. With the planned insertions (GR about 150 ps, GW about 240 ps)
and 100 ps of trunk shared by a bank's two clocks, the unshared branches are
50 ps and 140 ps, which cost 0.05 x 190 = 9.5 ps. A loop delay x therefore
meets setup when 1.05 x + 9.5 <= 657.2, that is x <= 617 ps. The budget for
wire and logic is about 610 ps. With both SRAM clocks at the flops' arrival
the same arithmetic leaves 567.2 / 1.05 = 540 ps.

Until the clock tree is built, the SRAM clocks are ideal, so synthesis and
placement time the loop against 567 ps, which is tighter than its budget.

4.2 Latency groups
------------------

Clocked with the flops, the SRAMs would fail twice. Every SRAM input driven
from a flop would need about four hold buffers at FF, far beyond the hold
budget, and the loop would keep only 540 ps. The SRAM clocks are therefore
delivered early, in discrete latency groups rather than as per-sink offsets,
because on-chip variation erodes fine offsets. The groups are listed in the
following table.

=====  ===========================================  ====================  =====================  ==============
group  sinks                                        offset at SS          insertion at SS        offset at FF
                                                    (planned)             (planned)              (about)
=====  ===========================================  ====================  =====================  ==============
G0     every core flop of the top and of the ports  0, the reference      350 ps                 0
GW     accumulator ``wclk``, delay-line ``clk``     -110 ps               240 ps                 -60 ps
GR     accumulator ``rclk``                         -200 ps               150 ps                 -110 ps
=====  ===========================================  ====================  =====================  ==============

The offsets are made of cell delays, so they shrink to about 55% at FF. The
90 ps between GR and GW is the gain of section 4.1. The GW offset is set by
hold at FF, as derived in section 4.3. An SRAM input that a G0 flop drives
changes only after the SRAM's earlier edge has captured it, which is how the
groups remove the hold buffers.

4.3 Hold at FF
--------------

A G0 flop that drives an SRAM input in group X meets hold when its clock to
output and wire delay d satisfies the following condition::

   d >= t_hold + u_hold + o_X + e_0 + e_X

Here t_hold is 55 ps, u_hold is 10 ps, o_X is the group's offset at FF
(negative), e_0 is how early the launching flop sits in G0, and e_X is how
late the sink sits against its planned offset. The required d is listed in
the following table.

==================================================================  ==============  ==============
alignment at FF                                                     GW pin          GR pin
==================================================================  ==============  ==============
flop and sink at their planned arrival                              4.5 ps          -45 ps
flop 27.5 ps early (half of G0's skew at FF), sink 13.75 ps late    45.75 ps        -3.75 ps
(its 25 ps tolerance at FF)
==================================================================  ==============  ==============

An LVT ``DFFHQNx1`` has 26 to 35 ps of clock to output at FF with light
loads, about 25 to 33 ps after the early derate. Every GR pin therefore meets
hold in any alignment, and every GW pin does at the planned arrivals. In the
worst alignment a GW pin fed straight from a flop can miss by up to about
20 ps and take one or two hold buffers. Those pins are the banks' write
address and enable (8 per bank, 64 in all) and the delay lines' inputs (74
per line, 296 in all). The banks' write data passes through the adder and
has delay of its own. Two ``BUFx2`` cells (0.073 um2 each) on every one of the
360 pins would take 53 um2, about 2% of the top's estimated 2,450 um2 of
standard cells (section 6.2), well inside the hold budget of section 8.

The GW offset cannot be much smaller. At -60 ps (about -33 ps at FF) a GW pin
fed from a flop needs 32 ps at the planned arrivals and about 73 ps in the
worst alignment, which means two or more buffers on every pin.

4.4 Offsets derived at placement
--------------------------------

The offsets above are planned. After placement of the top they are derived
again from the measured slack intervals of the bank registers and SRAM clock
pins, at SS for setup and at FF for hold, following "A Practical Method for
Multi-Domain Clock Skew Optimization". Every timing arc between two sinks
bounds the difference of their latencies, as in its section II (the timing
constraint graph with its setup and hold constraints). The slack interval of
a sink is the range of latency that it can take without violating any of
them, as in section III.B. The sinks are then merged greedily, the pair with
the largest merge gain (overlap of slack intervals) first, until three groups
remain, and the intervals are computed again only when a merge leaves a
negative overlap, as in section IV.A (upper bound computation) and IV.B
(finding the best register to merge).

Every flop stays in G0 with its latency fixed at zero, so only the SRAM clock
pins move. Hold bounds measured at FF are scaled to SS by the ratio of the
tree's cell delays (about 1 / 0.55) before they are combined with the setup
bounds. Each group's offset is placed inside the merged interval of its
members and written into the clock tree script.

4.5 Clock tree
--------------

Every latency group is its own subtree from the core trunk. Its offset is set
by its tap point on the trunk and by delay cells at the head of the subtree,
never by per-sink latency. Each bank's ``rclk`` and ``wclk`` branches split
late, so the unshared part that OCV acts on stays short.

Groups are measured at flop and SRAM clock pins only. Clock-gate pins sit
ahead of their flops and are not group members. A gate over one 82-flop FIFO
entry drives its flops through a buffer, so its clock pin is about 100 ps
ahead of them, and its enable path is timed to that earlier edge.

The ports' core flops belong to G0. The top's tree delivers ``core_clk`` to
each partition pin early by that partition's own insertion, which is read
from the partition's routed database, so the ports' flops land at the G0
arrival. Sign-off's clock check also holds the registers on port paths near
their clock's mean arrival, which the boundary registers of G0 must meet
inside the group's skew.

The clock tree targets are listed in the following table.

=====================================================  ====================
target                                                 limit
=====================================================  ====================
insertion at any flop or SRAM clock pin, SS            at most 600 ps
latency groups                                         at most three
skew within a group, SS                                at most 100 ps
group arrival against its planned offset, SS           within 25 ps
G0 insertion                                           about 350 ps, planned
=====================================================  ====================

4.6 Grant and select
--------------------

Each bank grants one of the nine source queues in cycle 2 and registers the
grant, and the queues' heads of that cycle are held in one issue register
per source. In cycle 3 the registered grant selects the word from the issue
registers into the bank input register. Before commit 13edceb the grant and
the select shared cycle 2, and that path missed setup at SS in every run of
the top: from ``g_queue[k].u_queue.head_valid`` through the request decode,
the round-robin arbiter, the grant's fanout to 80 select gates and the 9:1
select into ``u_bankN.stage3_epoch`` and ``stage3_data``, with the far banks
60 to 100 um from the queues. The worst slack at global route was -56.0 ps
(run route-5), and -92.1 and -116.2 ps routed and extracted (runs route-5
and route-6). The extra stage leaves cycle 2 with the arbiter, the pop and
the grant register beside the bank, and cycle 3 with the wire from the issue
registers and the select.

A word thus takes six cycles from the partition boundary to its SRAM write,
within the seven-cycle budget. A source can still pop in every cycle. A
playout clear passes the same stage, and the window pointer takes one more
register, so that it still changes as the clear enters stage 3. The issue
registers add 9 x 80 = 720 flops, the select stages 8 x 17 = 136, the window
pointer 16 and the delay-line control 2, 874 in all.

5. Timing budgets at the boundaries
===================================

The port budgets are those of the interface specification, sections 3 and
4.1. What each leaves inside the block at SS in ``func`` is listed in the
following table. Budgets at the pin count from the clock's input pin, so the
clock's insertion counts against an output path and in favour of an input
path.

================================  ================  ============  ==========================================
interface                         budget            counted from  left inside the block
================================  ================  ============  ==========================================
``phyN_rx_`` inputs               560 ps input      clock pin     1280 - 38.4 - 560 = 681.6 ps, plus the
                                                                  receive insertion
``phyN_tx_`` outputs              520 ps output     clock pin     1280 - 38.4 - 520 = 721.6 ps, including
                                                                  the transmit insertion
``convN_``, ``time_`` inputs      400 ps input      mean arrival  888.9 - 26.7 - 400 = 462.2 ps
``convN_ready``                   400 ps output     mean arrival  462.2 ps
``node_`` outputs                 360 ps output     mean arrival  888.9 - 26.7 - 360 = 502.2 ps
``ring_`` inputs and outputs      4 ns each         mean arrival  10 - 0.3 - 4 = 5.7 ns
``rxw_`` outputs, ``txw_ready``   450 ps output     mean arrival  888.9 - 26.7 - 450 = 412.2 ps in the port
``txw_`` inputs, ``rxw_ready``    450 ps input      mean arrival  412.2 ps in the port
================================  ================  ============  ==========================================

A PHY input changes 560 ps after the clock pin, so for hold the receive
insertion inside the port and the top must stay below 560 ps less the flop's
hold time and 10 ps. A tree of a few hundred picoseconds meets this with
margin.

The core period splits across the partition boundary as follows. The ports'
core flops and the top's input registers are both at the G0 arrival. A word
on ``rxw_`` leaves a port flop and reaches the partition pin within 412.2 ps,
and the top has the remaining 450 ps from the pin to its input skid pair
beside the port (cycle 0 of the bank pipeline), setup included. In the other
direction the top's ``txw_`` register reaches the pin within 450 ps and the
port has 412.2 ps to its first flop. Both ready signals leave flops
(``rxw_ready`` from the top's skid pair, ``txw_ready`` from the port), so
every signal that crosses the boundary leaves a flop.

The ring passes from partition to partition through the top. Its outputs are
driven by flops and its inputs go straight to flops, so each side uses a small
part of its 5.7 ns, and the longest hop, about 200 um from port 3 to port 4,
has several nanoseconds for wire.

6. Floorplan
============

6.1 Outline and partitions
--------------------------

The outline is an L in a 330 um square bounding box. The notch, 165 by 165 um
at the north-east, belongs to the chip's timebase and clock generator, and no
wire of the block enters it. The ports line the two outer edges, four on each
arm, each facing its PHY. The accumulator banks, crossbar, playout and delay
lines sit in the corner region next to the inner corner, where ``core_clk``
enters. The regions are listed in the following table, with the origin at the
south-west corner. All figures are planned. As built (run route-10), the
box is 341.8 um square and the notch starts at 178.7 um.

=================  ============  ============  =====================================================
region             x (um)        y (um)        contents
=================  ============  ============  =====================================================
west arm ports     0 to 145      165 to 330    ports 0 to 3, port 0 nearest the corner
west spine         145 to 165    165 to 330    input and transport registers, taggers of streams 0
                                               to 3
south arm ports    165 to 330    0 to 145      ports 4 to 7, port 4 nearest the corner
south spine        165 to 330    145 to 165    as the west spine, for ports and streams 4 to 7
corner region      0 to 165      0 to 165      banks, crossbar, playout, delay lines, local stream
notch              165 to 330    165 to 330    outside the block
=================  ============  ============  =====================================================

The partition placements are listed in the following table. The top's
floorplan script derives the exact positions from the partitions' abstracts,
the edge margins and the spine width.

=============  ==============  ====================  ===========
instance       level           lower left (um)       orientation
=============  ==============  ====================  ===========
``u_port0``    ``port_west``   (0, 165)              R0
``u_port1``    ``port_west``   (0, 207)              R0
``u_port2``    ``port_west``   (0, 249)              R0
``u_port3``    ``port_west``   (0, 291)              R0
``u_port4``    ``port_south``  (165, 0)              R0
``u_port5``    ``port_south``  (207, 0)              R0
``u_port6``    ``port_south``  (249, 0)              R0
``u_port7``    ``port_south``  (291, 0)              R0
=============  ==============  ====================  ===========

A copy may be mirrored along its PHY edge (MX for ``port_west``, MY for
``port_south``), which keeps its pin sides, and is never rotated.

6.2 Port partitions
-------------------

Each port is about 38 by 145 um, with the long side perpendicular to its PHY
edge (145 x 38 um for ``port_west``, 38 x 145 um for ``port_south``). Four
ports and three 4 um channels fill an arm of 165 um, which gives
(165 - 3 x 4) / 4 = 38 um. The long side is the arm's width less the spine,
165 - 20 = 145 um. The outline of 5,510 um2 holds the planned area estimate of
5,400 um2 at 58% utilisation, which is about 3,130 um2 of standard cells, or
0.136 um2 per cell for 23,000 cells. At the same average the top's own cells
take 18,000 x 0.136 = 2,450 um2.

These sizes are planned. The outline is derived from the routed area of the
previous layout, scaled by the synthesised area of the current RTL, so that
the routed utilisation, with the clock tree and hold buffers in, comes to
58% within 2 points. Run signoff-7 routed 2,595 um2 (``port_west``) and
2,548 um2 (``port_south``) from 2,036 um2 synthesised at 16 entries. At 24
entries 2,355 um2 are synthesised, which gives about 3,000 and 2,950 um2
routed, and a core of 139.5 x 36.7 um (5,124 um2, 58.6% and 57.5%). The
outline is 141.7 x 38.9 um, 5,509 um2. The arm holds 4 x 38.9 + 3 x 1.08 =
158.8 um of ports and channels. The channels between ports are plain and
1.08 um wide (at most 12 um). They hold no row, so a repeater cannot stand
in them, and every micrometre of channel is taken from the spines. At the
planned 4 um the top's global router took spine nets round through them
(run route-9).

6.3 Spines and corner region
----------------------------

A spine of top logic runs in each arm between the ports and the notch edge.
It holds each port's input skid pair and spine transport register, and the
tagger of stream N beside port N, so that the convolver stream only crosses
the spine. The width follows from the wires at the spine's corner end. The
first plan counted the received word streams, scan chains and ring (386
wires) and left them a third of the tracks of one direction (M3, M5 and M7,
or M2, M4 and M6, 64 tracks per um), which gave 19.2 um. In run route-9's
placement 854 nets crossed the west corner end and 721 the south one, and
the router took about a hundred of them round through the channels and the
die-edge bands. Every partition pin that is not a PHY pin is now counted,
800 nets for the four ports of an arm. With 1.08 um channels, the die-area
goal (118,000 um2 of bounding box) leaves each spine 29.5 um, which gives
those wires 43% of the arm's tracks. The ports block M1 to M6, so the top
reaches M7 over a port only in the spine's own columns and carries its words
in the spines.

The corner region is 165 x 165 = 27,225 um2 as planned (178.7 x 178.7 um as
built), larger than the top needs, because the quarter notch fixes it. The eight banks take 8 x 281 = 2,247 um2
and the four delay lines 4 x 702 = 2,809 um2. The spare area goes to
decoupling and wide macro halos. The delay lines sit unrotated in the corner
region beside the inner corner, because a 42 um macro that cannot be rotated
does not fit a 30 um spine. The node output registers sit at the corner ends
of the notch edges, beside their pins.

6.4 Pins
--------

The pin plan of the top is listed in the following table.

=======================================================  =====================  ============================
pins                                                     edge                   position
=======================================================  =====================  ============================
``phyN_`` (N = 0 to 3)                                   west                   at port N's PHY pins
``phyN_`` (N = 4 to 7)                                   south                  at port N's PHY pins
``convN_`` (N = 0 to 3)                                  west notch edge        beside port N
``convN_`` (N = 4 to 7)                                  south notch edge       beside port N
``node_``                                                both notch edges       corner ends
``conv8_``, ``time_``, ``ring_``, ``scan_``,             notch edges            near the inner corner
``test_mode``, ``core_rst_n``
``core_clk``                                             inner corner           at the clock generator
=======================================================  =====================  ============================

Each outer arm edge carries 4 x 136 = 544 PHY pins along 164 um, and each
notch edge carries 4 x 83 convolver pins, about half of the 273 node pins and
the pins near the corner along 165 um. On a layer of 48 nm pitch, every third
track gives about 1,140 pin slots on such an edge, so both fit on one layer.

Each port has its PHY pins on its PHY edge and every other pin on the
opposite edge, facing the spine. Pins on vertical edges use horizontal layers
and pins on horizontal edges use vertical layers (M4 and M5 in the ports),
within reach of the top.

6.5 Routing layers
------------------

The routing layers of each level are listed in the following table.

======================  ============  ==============================================
level                   layers        use
======================  ============  ==============================================
``port_west``,          M1 to M6      signals, and M6 power straps that the top's M7
``port_south``                        joins
``saponite``            M1 to M7      signals, M7 also over the west arm's ports
``saponite``            M8, M9        power mesh
======================  ============  ==============================================

7. Power and IR drop
====================

The top's power mesh on M8 and M9 feeds every level. It joins each port's M6
straps through M7 and reaches the SRAMs' power pins through the lower straps.
For IR drop each accumulator SRAM is taken at 3 mW and each delay line at
1.5 mW, 8 x 3 + 4 x 1.5 = 30 mW for the macros, and the standard cells at the
activity of the ``workload`` run.

The IR drop limit is 3% per rail. A port's drop adds to the top's, because
the port is fed through the top's mesh, so the limit is shared out as listed
in the following table.

==============  ===================
level           static IR drop
==============  ===================
each port       at most 1.0%
top             at most 2.0%
==============  ===================

8. Physical targets
===================

8.1 Targets
-----------

The targets that apply at every level are listed in the following table.

==========================  ====================================  ==================
target                      limit                                 levels
==========================  ====================================  ==================
hold buffers                under 8% of standard-cell area        each level
SLVT share                  at most 32% of cells, LVT unlimited   each level
utilisation                 58%, planned                          ports
channels between ports      plain, at most 12 um (1.08 um built)  top
==========================  ====================================  ==================

Flops, tie cells and clock buffers are LVT, and the SLVT share is measured at
every level after placement and after routing.

8.2 Spare cells
---------------

Every level carries groups of spare cells, so that a functional fix after
tape-out can be made in the metal and via layers alone. A typical fix in this
design adds a term to an enable or a qualifier, corrects a select, inverts or
compares a bit, or delays a flag by a cycle. The group holds the cells for
one such fix, listed in the following table. A metal-only change cannot add a
hold buffer, so each group has a hold delay cell of its own.

===================  =====  ==================================================
cell                 count  use
===================  =====  ==================================================
``NAND2x1``          2      AND and OR terms with ``INVx1``
``NOR2x1``           2      AND and OR terms with ``INVx1``
``INVx1``            2      polarity
``AOI22x1``          1      2:1 select, inverted
``OAI22x1``          1      2:1 select of inverted inputs
``XOR2x2``           1      compare, conditional inversion
``BUFx4f``           1      a new wire of some length
``HB4xp67``          1      hold delay on a changed path
``SDFHx1`` (LVT)     2      a registered or sticky flag, the design's own flop
``TIELOx1`` (LVT)    1      holds every input of the group
===================  =====  ==================================================

The logic cells are RVT, as most of the design's gates are. A group takes
129 sites, 1.88 um2. Its inputs are tied low through its own tie cell and its
outputs are open. The flops are clocked before the clock tree is built, so
the tree balances them, and their D, SI and SE are tied. In a port a group's
two flops take the two commonest clocks of the flops within 15 um of it, so
that each lies among its domain's sinks and a fix finds a flop of the
domain that it changes. They are created
after the scan chains are stitched and stay out of them.

Groups stand on a regular grid. Each grid point takes the nearest free place
between two pairs of M5 supply straps, 0.20 um clear of the straps, because
the M2 to M5 via stacks of the straps leave few M3 tracks beside them. No
other cell may stand within 0.216 um of a group's sides or in the row above
or below it, and global routing gives other nets half the M2 and M3 tracks
over it, so that a later change finds tracks to its pins. The plan of each
level is listed in the following table. Shares are against release 1.1's
routed standard-cell area.

==========  ==================  ======  ====================  ===========  ==================
level       grid                groups  flops by clock        share        farthest point
==========  ==================  ======  ====================  ===========  ==================
each port   10 along, 2 across  20      rx 19, core 17,       1.3%         30 um at most
            (about 14 x 18 um)          tx 3, ring 1
top         25 x 25 um          56      core 112              1.3%         50 um at most
==========  ==================  ======  ====================  ===========  ==================

The top's spare flops are all on ``core_clk``, because its only ring logic
is the node and the return stage. The top's grid counts points over the
partitions and SRAMs too, so most of its points find no place and only those
within a pitch of the spines and the corner region take a group. The bands of
rows between the die edge and the partitions hold the PHY pins' buffers only
and take no group, because spare flops there gave the clock tree long wires
over the partitions whose repair buffers found no row within reach. The group
counts and the ports' flop clocks are what placements of release 1.1's
netlists gave, and each build reports its own. The check
``make spares`` measures the share and the farthest point of each level's
standard-cell area from a group, and holds the share to 1% to 2%. At the
top it leaves out the bands of rows between the die edge and the partitions,
which hold only the PHY pins' buffers, whose nets run straight to partition
pins and take no fix. It reports their row count and area.

Spare cells are named ``spare_gNNN_ROLE`` and their tie nets
``spare_gNNN_low``. They are dont_touch from their creation (the flops from
the end of the clock tree stage, because the tree builder stops on a
dont_touch sink), so no repair, resizing or clean-up removes or changes
them, and they are part of the netlist, the GDS and every hand-off view.

8.3 Revision tie cells
----------------------

Each bit of the top's ``REVISION`` register (interface specification,
section 6.3) is wired to one of its own pair of tie cells, a ``TIEHIx1`` and a
``TIELOx1`` (RVT), instantiated in the RTL. The flow places the 16 pairs side
by side in one block beside the register's read logic, fixed, clear of the
M5 straps, and keeps the cells and their nets dont_touch. A change of the wiring at a pair, in M2 and its vias,
sets its bit either way.

9. Scan
=======

Every flop is swapped for its ``SDFH`` scan twin after the floorplan, except
flops with an asynchronous reset or clear, for which ASAP7 has no scan twin.
These are the reset synchronisers and the ring node's asynchronously cleared
handshake flops. The chains are stitched by placement order after global
placement. Each chain holds the flops of one clock only, so no lockup latch
is needed, and no chain ends on the first stage of a synchroniser. ``SDFH``
has an inverted output only, so every stage of a chain inverts.

The chains of each level are listed in the following table. Their order in
the top's ``scan_in`` and ``scan_out`` buses is given in the interface
specification, section 2.4.

==============  =====  ================
level           chain  clock
==============  =====  ================
each port       0      ``core_clk``
each port       1      ``phy_rx_clk``
each port       2      ``phy_tx_clk``
each port       3      ``ring_clk``
top             0      ``core_clk``
top             1      ``ring_clk``
==============  =====  ================

In ``shift``, ``scan_en`` and ``test_mode`` are 1, every clock runs at 4 ns,
and ``test_mode`` opens every clock gate. The tester drives and strobes the
chain ends at 40% of the shift period.

10. Verification plan
=====================

10.1 Models
-----------

The link's packet, repeat and commit rules and the crossing session are
model-checked in a Murphi model of one receive link, its crossing FIFO and its
session, in which either domain can be reset at any edge. The model is run by
``make model``, outside CI. It is reduced against the design as listed in the
following table.

========================  ==========================================  ====================================
item                      model                                       design
========================  ==========================================  ====================================
packet                    header, 2 data words, CRC beat              header, 8 data words, CRC beat
FIFO                      2 slots of 2 words                          ``RX_FIFO_DEPTH`` of 16 or 24
packet counts             2-bit Gray                                  2-bit Gray
timestamp and repeats     modulo 8, repeat span 0 to 3                modulo 65536, repeat span 0 to 255
traffic                   2 packets, from power-up or from a          unbounded
                          running session whose counts start at
                          any value
CRC                       a good or bad flag, odd timestamps folded   CRC-32
                          into it
session                   three flags, each bit synchronised alone    three flags (interface 2.3)
                          in 1 or 2 edges
resets                    2 of either domain at any edge, each        46 ``core_clk`` or 32 receive or
                          spanning 2 edges of the other domain        transmit cycles at least
not modelled              sequence numbers, gap and error counters,   
                          which do not steer the data path
========================  ==========================================  ====================================

The session holds only if every reset spans two edges of the other domain's
clock. The model fails with resets of one edge, and the design's minimum reset
lengths meet the rule on both FIFO crossings. The ring crossings carry no
count. Their session is the subject of a third model (models/ring.m), which
needs every core, receive or transmit reset to span four ``ring_clk`` edges.
The minimum lengths are set by that bound (interface specification, section
2.3).

The ring model holds one ring node's crossing into one domain, one access at a
time and up to three events (domain resets, ring resets and pauses of the
domain clock). The next frame may start two ring edges after the last one
ends, one edge for sending and one for receiving, whereas in the design a
frame passes every node before the next is sent. The model first counted 17
idle edges between frames, and its passing run then took close to ten minutes.
Because a frame can also start at any later edge, the smaller model still
contains every trace of the longer gap. Against that gap it leaves out only
the count of idle edges, and it adds frames that are closer together than the
design sends them. Its passing run and the failing run with resets of three
ring edges are recorded in runs/runs.rst (record 2.25).

A second model (models/bank.m) covers the bank pipeline cycle by cycle with
its select stage, forward path, arbitration and playout clears, in one bank
of two rows with two sources and epochs modulo 4. The window pointer moves as
a clear enters stage 3. ``make model-bank-early`` moves it one cycle earlier,
as the clear enters the select stage, and must fail, since a word for the
cleared row is then accepted and lost in the clear. The testbench cannot see
that alignment, because it treats words at the window edge as free either
way, so the top also asserts it. The reference model of the testbench
computes every output from what is driven into the block.

10.2 Testbench runs
-------------------

The self-checking top-level testbench is written from the interface
specification alone. It compares every ``node_valid`` cycle, every transmitted
packet and every ring reply with the reference model, and checks that nothing
extra comes out. Its runs are listed in the following table.

=====================  ===========================================================================
run                    what it covers
=====================  ===========================================================================
``workload``           all eight links at 79% load with the local stream, no dropped packet, prints
                       ``FIGURE accumulations_per_epoch``, gives the activity for power
``aligned``            back-to-back packets on all eight links in step, idle cycles before the CRC
                       beat, no dropped packet
``link_errors``        CRC errors, odd timestamps, packets cut short, a repeated packet, sequence
                       gaps, a peer's transmit reset after many packets
``resets_alone``       each reset alone at its minimum length in mid-traffic and in each cycle of a
                       crossing, with an access in the first cycle after it ends
``resets_together``    all resets together at their minimum length, from a random start state and
                       in mid-traffic
``latency``            ``LATENCY`` raised and lowered by 3 while running, with non-zero node delays
``link_down``          a receive clock stopped and a receive reset held in mid-traffic, ring
                       accesses to them and to other domains, a port whose PHY clocks never
                       run and a port in transmit reset across a core reset, whose streams
                       take no word until the session is up
``window``             words at the window edges, epoch wrap, same-sign saturation
``stall``              a peer stream stalled for many epochs while the convolver discards whole
                       epochs
``sync_jitter``        clocks with period jitter, so that every crossing sees many alignments
``holdback``           ``core_clk`` stopped for 12 cycles after six CRC beats of port 0, all links
                       back to back with idle cycles before the CRC beat, no dropped packet
                       (``make bench-fifo16`` shows the drops at 16 entries)
=====================  ===========================================================================

10.3 Sign-off
-------------

Each level has its own sign-off configuration that includes the
specification's locked limits, with the modes ``func`` and ``shift`` and the
corners SS, TT and FF. The port levels are tested where they stand by the
top's testbench, ``port_west`` as ``u_port0`` and ``port_south`` as
``u_port4``, and each level is run whole before the top. The size check holds
each level's synthesised cell count to 1.5 times its size setting (46,000
cells for a port, 36,000 for the top).

CI runs the lock, design and bench checks of the top, the flow of
``port_west`` through global placement, the early sign-off of every level and
the floorplan check. ``make signoff`` rebuilds every level from a clean
checkout to GDS and runs the full sign-off and the checks of section 10.4.
The design is signed off when one such run passes at every level.

10.4 The project's own checks
-----------------------------

The targets that sign-off does not measure are held by the project's own
checks, listed in the following table. Each check that cannot run fails.

==============================  ===========  ====================================================  ==============
check                           levels       measures                                              limit
==============================  ===========  ====================================================  ==============
scan shift simulation           each         a pattern shifted through every chain of the final    section 9
                                             netlist at 4 ns
four-state reset simulation     top          no control output unknown after each reset (Icarus)   none unknown
flat timing                     top, ports   setup and hold across the hierarchy from each         no negative
                                             level's final netlist and parasitics, SS and FF       slack
latency-group report            top          insertion, skew and offset of each group at flop and  section 4.5
                                             SRAM clock pins, clock-gate pins listed apart
hold-buffer share               each         hold buffer area against standard-cell area           section 8
Vt share                        each         SLVT cells against all cells                          section 8
floorplan check                 each         utilisation, macro halos and orientation, pin sides,  sections 6, 8
                                             scan chains, routing layers, channel widths           and 9
spare cells                     each         spare area against standard-cell area, farthest       section 8.2
                                             point of the rows from a group, groups complete
                                             and tied
==============================  ===========  ====================================================  ==============

Results go into the table of runs and the README. A check that misses stands
in the pending list with its figure until it passes.
