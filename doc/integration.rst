.. ===========================================================================
.. integration.rst : notes for chip integration of Saponite-LX
.. ===========================================================================

===================================
Saponite-LX integration notes
===================================

1. Levels and placement
=======================

Saponite-LX is delivered as the hardened top ``saponite``, an L-shaped block
in a 341.82 um square bounding box (116,841 um2). The notch of 163.08 by
163.08 um at the north-east, from (178.74, 178.74) um to the far corner, is
left to the chip's timebase and clock generator, and the block has no cell,
pin or wire in it. The top contains eight hardened port
partitions of two variants, which are placed inside it and are not placed by
the chip.

The partitions are listed in the following table.

==============  ===========================  =============  ==================================
level           instances                    PHY edge       placement in the top
==============  ===========================  =============  ==================================
``port_west``   ``u_port0`` to ``u_port3``   west           west arm, port 0 at the corner
``port_south``  ``u_port4`` to ``u_port7``   south          south arm, port 4 at the corner
==============  ===========================  =============  ==================================

Every partition is placed R0. A copy may be mirrored along its PHY edge (MX
for ``port_west``, MY for ``port_south``), which keeps its pin sides. No
partition, SRAM or the top itself may be rotated by 90 degrees, because ASAP7
cells keep one poly direction. The top is therefore placed on the chip in R0
or mirrored, with its PHY pins on the west and south edges or their mirror
images. The planned positions and sizes are those of the Saponite-LX design
specification, section 6.

2. Pins and budgets
===================

The pins of the top and their budgets are listed in the Saponite-LX interface
specification, section 3, and the partition pins in section 4.1. Budgets
marked at pin count from the clock's input pin, and the others from the mean
arrival of the clock at the block's registers. Every output is driven
directly by a flop.

The pins sit on the edges listed in the following table.

=======================================================  =====================  ============================
pins                                                     edge                   position
=======================================================  =====================  ============================
``phyN_`` (N = 0 to 3)                                   west                   at port N
``phyN_`` (N = 4 to 7)                                   south                  at port N
``convN_`` (N = 0 to 7)                                  notch edge of its arm  beside port N
``node_``                                                both notch edges       corner ends
``conv8_``, ``time_``, ``ring_``, ``scan_``,             notch edges            near the inner corner
``test_mode``, ``core_rst_n``
``core_clk``                                             inner corner           at the clock generator
=======================================================  =====================  ============================

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving every input and a 4 fF load
on every output. The block expects receive data at most 560 ps after the
receive clock at its pin, and leaves 520 ps before the next transmit clock
edge for the wire to the PHY and its setup, so PHY N sits at port N's pins.

The partitions' boundary budgets, against what the routed top leaves of
them, are listed in the following table. The figures come from ``make
port-budgets`` on run eco-4 (commit 7c1a4ae: the top's final database built
on the ports of release-2, commit 1ce0db8, with the scan budgets below), at
SS with extracted parasitics (runs/saponite_budgets_func.txt and
runs/saponite_budgets_shift.txt). For an input the top uses the time from
the mean arrival of the clock at the copy's flops to the data's arrival at
the copy's first loads. For an output it uses the cycle, less the
partition's setup uncertainty, from the required time at the copy's driver
back to that mean arrival. Each figure is the worst over the four copies
of the variant, and a negative margin means that the top needs more than the
partition's constraints assume.

==================================  =======  =========  ==========  ==========  ==============
partition pins                      mode     budget,    used,       used,       least margin,
                                             ps         west, ps    south, ps   ps
==================================  =======  =========  ==========  ==========  ==============
``rxw_`` outputs                    func     450        240.8       168.8       209.2
``rxw_ready``                       func     450        204.9       206.6       243.4
``txw_`` inputs                     func     450        297.1       213.9       152.9
``txw_ready``                       func     450        403.8       400.4       46.2
``ring_in_``                        func     4000       193.7       336.2       3663.8
``ring_out_``                       func     4000       250.4       190.4       3749.6
``scan_in``                         shift    1800       1798.0      1735.4      2.0
``scan_out``                        shift    1800       1780.1      1748.1      19.9
==================================  =======  =========  ==========  ==========  ==============

The core and ring budgets hold with at least 46 ps to spare, the least on
``txw_ready`` of ``u_port1``. Each partition chain runs straight to the
top's own ``scan_in`` and ``scan_out`` pins, whose budget is 40% of the
shift period, so the top's pin buffers and wires come on top of the
partition's share. From commit 1ce0db8 the partitions' scan budget is 40%
of the period plus 200 ps for setup (the maximum delay in
``constraints/port_func.sdc`` and ``constraints/port_shift.sdc``) and 40%
for hold (the minimum, as sign-off requires). On eco-4 every scan pin holds
it, the least by 2.0 ps (shift) and 1.9 ps (func, of 555.6 ps) at
``scan_in[0]`` of ``u_port3`` on ``core_clk``; the ports and top of
release-1, with the earlier 1600 ps, used up to 165 ps over it. The margin
at ``u_port3`` is thin: a top that lays that chain end longer needs a
larger share, or a pin buffer nearer the partition.

3. Clocks and latency groups
============================

``core_clk`` enters at the inner corner of the L from the clock generator in
the notch. The eight receive clocks, the eight transmit clocks and
``ring_clk`` are asynchronous to it and to each other. The block builds its
own core clock tree. Inside it the SRAM clocks run early, in three latency
groups, so that the accumulator loop meets timing and the SRAM inputs meet
hold with few or no buffers.

The latency groups of the routed top are listed in the following table, from
``make latency-groups-check`` on the final database of run release-1 with its
extracted parasitics, at SS without derates. Offsets are against the mean G0
arrival. The planned offsets are those derived from the placed slack
intervals of the SRAM clock pins (runs/saponite_offsets.rst), and the SRAM
views are typical only, so the SRAM pins' figures are estimates.

=====  ====================================  =====  ===========  ==========  =======  =======
group  sinks                                 count  arrival, ps  mean, ps    skew,    offset,
                                                    (min, max)               ps       ps
=====  ====================================  =====  ===========  ==========  =======  =======
G0     top flops and G0 SRAM pins            12035  377.8,       430.3       97.8     0.0
                                                    475.6
GW     accumulator ``wclk``, delay-line      10     334.9,       360.6       51.8     -69.7
       ``clk``                                      386.7                             (-47.0)
GR     accumulator ``rclk``                  8      216.1,       221.5       13.3     -208.8
                                                    229.3                             (-189.0)
gates  clock gates, in no group              74     283.3,       326.7
                                                    343.6
=====  ====================================  =====  ===========  ==========  =======  =======

The partitions' flops are timed through their routed views. Their trees add
154.0 to 182.9 ps (``port_west``) and 150.9 to 185.2 ps (``port_south``)
behind each partition's ``core_clk`` pin, and the top delays each partition
pin so that the partition's flops land in G0. No sink of the top or of a
partition is over 600 ps.

The block's insertion delay from the ``core_clk`` pin is at most 600 ps at SS
at any flop or SRAM clock pin. Each group is within 100 ps of skew and within
25 ps of its planned offset. The budgets of the ``convN_``, ``time_`` and
``node_`` pins count from the mean arrival of ``core_clk`` at the block's
registers, about 350 ps after its pin (planned), so the chip clocks the
convolver, the timebase and the node outputs' receivers to that arrival.

4. Resets
=========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a synchroniser in the domain. What each reset clears is
listed in the Saponite-LX interface specification, section 2.2, and the
minimum lengths in the following table. The minimum length counts cycles of
the domain's own clock, which must be running while the reset is held.

=====================  ===================  =================
reset                  minimum length       at the func clock
=====================  ===================  =================
``core_rst_n``         46 ``core_clk``      40.9 ns
``phyN_rx_rst_n``      32 ``phyN_rx_clk``   41.0 ns
``phyN_tx_rst_n``      32 ``phyN_tx_clk``   41.0 ns
``ring_rst_n``         4 ``ring_clk``       40.0 ns
=====================  ===================  =================

The resets need no order among themselves. At power-up they can be held
together until every clock runs and released in any order, and each side
of a crossing waits for the other's acknowledge before it opens.

A reset of one domain alone is allowed at any time. The crossings that the
domain shares are flushed on both sides, and the session comes up again
within 16 cycles of the slower clock of the crossing after the last reset is
released (interface specification, section 2.3). After a core reset the
block clears its SRAMs for 256 core cycles and accepts no word until the
first ``time_tick`` after the clear (interface specification, section 5.6).
The convolver must be reset with ``core_rst_n`` and start at pair 0 of an
epoch, because the top tags the first word after a core reset as pair 0
(interface specification, section 5.1).

5. Scan
=======

The block has 34 scan chains, two of the top and four in each port, each on
one clock. The chain order on ``scan_in`` and ``scan_out`` is listed in the
interface specification, section 2.4.

To shift, hold ``scan_en`` and ``test_mode`` at 1, hold every reset inactive,
and run every clock at 250 MHz. Drive ``scan_in`` and strobe ``scan_out`` at
40% of the shift period (1.6 ns) after the mean arrival of each chain's
clock at the block's registers, as the constraints count it. Every stage of a
chain inverts, so a pattern leaves a chain inverted when the chain has an odd
number of flops. The chain lengths are reported from the stitched databases.
The reset synchronisers and the ring node's asynchronously cleared handshake
flops are not in any chain.

6. Power
========

The block's power mesh runs on M8 and M9 and must be joined to the chip's
grid on those layers. The top routes signals up to M7 and the ports up to M6.
The block's static IR drop limit of 3% per rail is shared out as 1.0% inside
each port and 2.0% in the top, counted from the block's M8 and M9 mesh, so
the chip's own drop to that mesh comes on top of it. For IR the SRAMs are
taken at 3 mW per accumulator bank and 1.5 mW per delay line, and the
standard cells at the activity of the ``workload`` testbench run.

The power and static IR drop of each level are listed in the following
table, from the sign-off of the final databases in run release-8c (commit
49be895; the ports' sign-off ran in release-8b on the same databases). The top's figures include its eight ports, and every figure that
includes an SRAM is an estimate on typical-only views.

==============  ==========  ============  ==========================
level           power, mW   IR drop       run
==============  ==========  ============  ==========================
``port_west``   5.66        0.16%         release-8b
``port_south``  5.63        0.15%         release-8b
``saponite``    173.3       1.02%         release-8c
==============  ==========  ============  ==========================

Of the top's 173.3 mW, 137.6 mW is the SRAMs' at the estimate above. A
port's drop and the top's add to at most 1.18%, under the 3% limit.

7. Hand-off views
=================

The hand-off views are built by ``make handoff`` (part of ``make signoff``)
from the final routed databases into ``build/handoff``, and none of them is
committed. Each level has the views listed in the following table, where
LEVEL is ``saponite``, ``port_west`` or ``port_south``. ``SHA256SUMS`` in the
same folder lists them all.

===================  ==========================================================
view                 path under ``build/handoff/LEVEL``
===================  ==========================================================
GDS                  ``LEVEL.gds``
LEF abstract         ``LEVEL.lef``
Liberty              ``LEVEL_slow.lib`` (SS), ``LEVEL_typical.lib`` (TT),
                     ``LEVEL_fast.lib`` (FF)
netlist              ``LEVEL.v``
SPEF                 ``LEVEL.spef``
SDC, ``func``        ``LEVEL_func.sdc``
SDC, ``shift``       ``LEVEL_shift.sdc``
base-layer digest    ``LEVEL_base_layers.txt`` (``runs/LEVEL_base_layers.txt``
                     keeps it without the component list)
===================  ==========================================================

Each Liberty view is written from the routed database and its SPEF in a
session that loads only its own corner, from constraints without the input
driving cell, whose delay the timing model would otherwise add to every arc.
Its arcs count from the clock pins and include each clock tree's insertion
delay. The SDC of each mode is written by ``write_sdc`` from the level's
constraints as sign-off reads them (test pins held by the mode), with
propagated clocks. The SRAMs have typical views only, so the top's Liberty
views at SS and FF and every top figure that passes through an SRAM are
estimates.

8. Spare cells and metal-only fixes
===================================

8.1 Spare cells
---------------

Every level holds groups of spare cells on a regular grid in its
standard-cell area (design specification, section 8.2): 20 groups in each
port and 56 at the top, in the spines and the corner region. The
report ``reports/3_spare_groups.txt`` of each level's build lists every group
with its place and its flops' clocks. A group holds 2 ``NAND2x1``, 2
``NOR2x1``, 2 ``INVx1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``BUFx4f``, a
``HB4xp67`` hold delay cell and 2 ``SDFHx1`` flops, with every input on the
group's ``TIELOx1``. Instances are named ``spare_gNNN_ROLE`` and tie nets
``spare_gNNN_low``. The spare flops are sinks of their domain's clock tree
and lie outside the scan chains. Spare cells are in every hand-off view, and
their open outputs and tied inputs are intended.

The top's ``REVISION`` register (interface specification, section 6.3) has
its 16 bits on pairs of tie cells, ``u_core_registers.g_metal[N].u_bit`` and
``u_core_registers.g_base[N].u_bit``, each a ``u_high`` and a ``u_low``
side by side.

8.2 Making a metal-only fix
---------------------------

A fix is written as ``eco/NAME``, which holds the following files.

===================  ==========================================================
file                 contents
===================  ==========================================================
``levels``           the changed levels, ports before the top
``rtl.patch``        the change of the RTL and testbench, for ``patch -p1``
``LEVEL.tcl``        the rewiring at each level, with ``eco_wire``,
                     ``eco_new_net``, ``eco_net_of``, ``eco_spare_flop`` and
                     ``eco_revision_bit``
``LEVEL.toml``       the level's sign-off against its released database
``LEVEL.free``       optional: nets that sign-off's markers named, routed
                     again with the changed nets
``LEVEL.keepout``    optional: boxes (layer and corners in microns) at
                     sign-off's markers, which the route of the changed
                     and listed nets leaves free
===================  ==========================================================

``make metal-eco ECO=NAME`` rebuilds each released level with the release's
own rules and refuses to start unless its DEF and GDS match the base-layer
digest that the release recorded in ``runs/`` (``make signoff
SIGNOFF_FLAGS=--record`` writes it, and no other target does). It then
rewires spare and tie cells only (the stage stops if any cell is added,
moved, removed or resized) and routes the changed nets while every other net
is held as it is, made special with its own shapes for the route. The
router does not judge its corner rules against held wires, so sign-off's
routing check can still find a marker between a changed net and a held
neighbour. The change's ``LEVEL.free`` file then names both nets of each
such marker, and the stage routes them with the changed nets in a new
session, the listed ones along guides that follow their own wires. Or the
change's ``LEVEL.keepout`` file places a keep-out on the marker's layer
over the marker's box: a routing obstruction for that route alone, which
moves the routed net's wire away from the held wire's corner and leaves the
held wire where it is; the stage removes the obstructions before it writes
the database, and stops on a line that is not a layer and four
coordinates. Where the
router itself leaves markers, the stage stops and lists the signal nets in
their windows for that file. It never routes every wire again. Where nets
are dense this need not converge: on release-6's top every round of
routing the listed nets again left new markers against their held
neighbours (runs/runs.rst, record 2.39, and the design review's finding
G2, open), so a fix there can end with a marker left, which fails its
sign-off. It extracts, reports setup at SS and hold at FF, writes the GDS and, for a
port, its views. It applies the layout's change to the released netlist at
gate level, which sign-off then proves against the patched RTL and against
the changed layout; a fresh synthesis of the patched RTL would map the whole
level anew. It runs the register map's bench run on the patched sources,
and signs each level off
with its ``[frozen]`` table (base layers, clock tree, pins and outline kept).
Every fix raises the metal revision at the top by one, setting and clearing
bits with ``eco_revision_bit``, so a fix inside a port is a change of the
port and of the top, and the top is merged again with the port's new GDS and
signed off too. A change names its spare cells by place and clock
(``eco_spare_flop``), not by group number, because the numbers follow each
build's grid. Every change starts from the released base layers, so a
second fix is written against the first fix's patch and scripts together.

9. Status
=========

Release 1.1 is commit 7c1a4ae. One ``make signoff`` from a clean checkout
of it (run release-3) gave ``SIGNOFF PASS`` at ``port_west``,
``port_south`` and ``saponite``, every own check passed, and ``make
handoff`` in the same run wrote the views of section 7. It has no spare
cells and no ``REVISION`` register.

Release 1.2 is commit 49be895. It adds both, and ``convN_ready`` is low
while port N's transmit session is not up (commit eaa68d6). Its run,
release-8c (runs/runs.rst, record 2.47), gave ``SIGNOFF PASS`` at
``port_west``, ``port_south`` and ``saponite``, every own check passed,
and the same run wrote the views of section 7 (``make handoff``) and the
base-layer digests. The run is one ``make signoff`` resumed in one build
folder over three sessions: the ports were built from an empty folder at
commit eaa68d6 (release-8) and signed off in release-8b, whose port inputs
equal 49be895's, and the top's tree, repair and global route stages ran
in trial tri-10 on the same inputs (records 2.44 to 2.46). Both
rehearsals of a metal-only fix ran on earlier databases (records 2.39,
2.42 and 2.43), not on release 1.2's.
