.. ===========================================================================
.. interface.rst : ports, registers and behaviour at the boundary
.. ===========================================================================

=====================================
Saponite-LX interface specification
=====================================

1. Overview
===========

Saponite-LX exchanges per-destination partial sums between nine emulator chips.
Each chip carries eight radio nodes. The convolver beside the block delivers one
stream of partial sums for each of the eight peer chips and one for the chip's
own nodes. Saponite-LX packs each peer stream into packets on that peer's 64-bit
PHY, adds every sum that arrives for its own nodes into an accumulator bank
indexed by epoch, and plays each epoch out at a programmed latency through
per-node delay lines.

A word is 64 bits and holds two complex samples, one for each node of a node
pair. Bits 31:0 belong to the even node of the pair and bits 63:32 to the odd
node. In each 32-bit sample, bits 15:0 are I and bits 31:16 are Q, both signed
two's complement.

Epochs arrive at 122.88 MS/s, one every 9.155 cycles of the 1.125 GHz core
clock. Each epoch brings 32 words from the eight links and 4 from the local
stream.

This document defines what is seen at the ports and through the register
ring, fully enough to verify the block from it. The sizes, budgets and
floorplan are derived in the Saponite-LX design specification.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

All clocks are asynchronous to each other. Mode ``func`` is the main mode and
``shift`` is scan shift, in which every clock runs at 250 MHz.

The clocks are listed in the following table.

============================  ==================  ===========  ============
clock (top)                   clock (port)        func period  shift period
============================  ==================  ===========  ============
``core_clk``                  ``core_clk``        0.8889 ns    4.0 ns
``phyN_rx_clk`` (N = 0 to 7)  ``phy_rx_clk``      1.28 ns      4.0 ns
``phyN_tx_clk``               ``phy_tx_clk``      1.28 ns      4.0 ns
``ring_clk``                  ``ring_clk``        10.0 ns      4.0 ns
============================  ==================  ===========  ============

2.2 Resets
----------

Each clock domain has its own active-low reset. Assertion is asynchronous and
release passes through a two-flop reset synchroniser in the domain. Every other
flop that needs a reset has a synchronous one, except the ring's handshake
flops of section 6.2, which have an asynchronous clear. The resets are listed in the following table.

====================  ===========================================  ==================
reset                 clears                                       minimum length
====================  ===========================================  ==================
``core_rst_n``        the core domain of the top and of all ports  46 ``core_clk``
``phyN_rx_rst_n``     the receive domain of port N                 32 ``phyN_rx_clk``
``phyN_tx_rst_n``     the transmit domain of port N                32 ``phyN_tx_clk``
``ring_rst_n``        the ring domain of the top and of all ports  4 ``ring_clk``
====================  ===========================================  ==================

The minimum length is counted in cycles of the domain's own clock, which must
be running. The reset does not have to cover the handshake with the other side
of a crossing, because the session protocol of section 2.3 keeps the side
closed until that handshake has ended. A core, receive or transmit reset must
span two cycles of the other clock of each FIFO crossing and four ``ring_clk``
cycles (section 2.3). The second bound sets the lengths above.

No port accepts a transfer while the logic behind it is in reset or its
session is not up. In that state ``convN_ready``, ``rxw_ready`` and
``txw_ready`` are low, ``rxw_valid``, ``txw_valid``, ``node_valid`` and
``phyN_tx_valid`` are low, and a packet that arrives on ``phyN_rx_`` is
dropped and counted as in section 4.4.

The core side learns of a transmit reset only through the session flags'
synchronisers, and ``txw_ready`` and ``convN_ready`` are registered. At the
func periods ``convN_ready`` is therefore low within 7 ``core_clk`` cycles of
the assertion of ``phyN_tx_rst_n``. The time is one ``phyN_tx_clk`` cycle for
the transmit side's flags, two or three cycles of the synchroniser, and one
each for ``txw_ready`` and ``convN_ready``. Of the words taken in that time,
those that reach the port are lost with the flush. Up to two wait in the top
and enter the new session when ``txw_ready`` rises, where the order rule of
section 4.3 applies to them, unless a core reset clears them first.

Every output is driven by a flop, and these flops have synchronous resets. A
registered output therefore takes its reset value at the first edge of its
clock after the assertion, and a word handed over on ``convN_`` at that edge
is lost.

SRAM contents survive every reset. After a core reset, the top clears every
accumulator row and delay-line row (section 5.6) before any stream is ready.

2.3 Crossing sessions
---------------------

Every clock crossing has two sides, each with a session state machine. The
crossings are the receive FIFO (receive to core), the transmit FIFO (core to
transmit), and the register ring's connection to each domain (ring to core,
receive and transmit in a port, ring to core in the top).

Each side publishes three flags, flops in its own domain, which the other
side sees through a two-flop synchroniser for each flag. The flags are listed
in the following table.

===========  ================================================================
flag         behaviour
===========  ================================================================
FLUSH        Set by the side's own reset. Cleared once the peer's ACK reads 1
             and the side's own published count is zero.
ACK          A copy of the peer's FLUSH as last seen.
OPEN         1 when the side's handshake was complete in the previous cycle.
             Cleared by the side's own reset in the cycle in which FLUSH is
             set.
===========  ================================================================

A side's handshake is complete when its own FLUSH and ACK and the peer's FLUSH
and ACK all read 0. The side is up when its handshake is complete and the
peer's OPEN reads 1. A side zeroes its own published count while its ACK is
set, or while its FLUSH is set and the peer's ACK reads 1. In both cases the
peer is known to have stopped reading that count. FLUSH and ACK form two
independent four-phase handshakes, so a side never takes the peer's FLUSH for
an acknowledge while the peer is still in reset. A side that is finishing a
transfer (the transmit side in mid-packet) keeps its last view of the peer's
flags until the transfer ends.

While its handshake is not complete, a side holds its synchronised copy of the
peer's count, every stage of it, at zero. While it is not up, it transfers
nothing, steps no published count, and discards any partial packet or epoch
pair that it holds. A published count is never cleared by the reset itself,
only through the handshake, so that the peer sees the flag before any change
of the count. When both sides are reset together, or one is released long
before the other, each waits for the other's acknowledge.

The two sides do not complete their handshakes in the same cycle. A side that
sees the peer's OPEN knows that the peer released its copy of the side's count
while that count was still zero, so every later step changes one Gray bit,
which the copy follows. Without OPEN, the side that finishes first could step
its count twice before the other side releases its copy, and the copy would
then change two bits at once.

A reset clears OPEN in the cycle in which it sets FLUSH. The peer sees the two
through separate synchronisers, at most one of its cycles apart. Its handshake
cannot complete again until it has raised ACK, seen FLUSH fall and lowered ACK,
which takes at least three of its cycles, so an OPEN from before the reset
never opens the new session.

A reset of either side of the receive or transmit FIFO must span at least two
cycles of the other side's clock. A shorter one can let the other side's ACK
fall and rise again, so that side completes its handshake for a single cycle
between the old FLUSH and the new one, and the reset side takes that for a
finished handshake. The minimum lengths of section 2.2 meet this bound by far.

A core, receive or transmit reset must also span four ``ring_clk`` cycles
(40 ns) because of the ring crossing, where the ring samples the domain's flags
only every 10 ns. When a reset starts shortly after the domain lowered FLUSH
at the end of the previous handshake, the ring's ACK of the old FLUSH can fall
as late as the third ring edge inside the reset, and it rises again on the
fourth as the answer to the new FLUSH. If the reset ends between the two, the
domain can catch the falling ACK as 1 and complete its handshake on it, so it
raises OPEN before the ring has answered the new FLUSH. The ring can then come
up on that OPEN and run an access that takes effect but ends with error set.
With a reset of two ring edges this happens while the domain clock runs, and
with three it needs a pause of the domain clock just after the reset. The
minimum lengths of section 2.2 contain four ring edges for any ``ring_clk``
period up to 10.2 ns, because 46 ``core_clk`` cycles last 40.9 ns and 32
receive or transmit cycles last 40.96 ns. The ring reset of 4 ``ring_clk``
cycles spans at least 44 core cycles or 31 receive or transmit cycles, far
more than the two cycles of the other clock that a crossing needs.

A single flag with the states UP, FLUSH, ACK and DROP is not enough. When both
sides leave reset at different times, the first side takes the second side's
reset flag for an acknowledge, and the second then waits for an acknowledge
that never comes.

The session is up again within 16 cycles of the slower clock of the crossing
after the last reset is released.

2.4 Scan
--------

In ``shift``, ``scan_en`` and ``test_mode`` are 1. ``test_mode`` enables every
clock gate. Each scan chain holds the flops of one clock only, so no lockup
latch is needed. The reset synchronisers' flops and the ring's asynchronously
cleared handshake flops (section 6.2) are not scanned. A chain never ends on
the first stage of a synchroniser. SDFH scan flops have an inverted output, so
every stage inverts and a chain with an odd number of flops inverts. Outside
``shift``, ``scan_out`` shows the last flop of its chain, which may hold no
reset value, so it is defined only in ``shift``.

The chains are listed in the following table. In the RTL the scan outputs of
the top's own chains and of the ports are tied low, and the chains are stitched
after placement.

=====================  ==============  ======================
top chain index        port chain      clock
=====================  ==============  ======================
0                                      top ``core_clk``
1                                      top ``ring_clk``
2 + 4N                 0               port N ``core_clk``
3 + 4N                 1               port N ``phy_rx_clk``
4 + 4N                 2               port N ``phy_tx_clk``
5 + 4N                 3               port N ``ring_clk``
=====================  ==============  ======================

3. Top-level ports
==================

The ports of the top level ``saponite`` are listed in the following table. N
runs from 0 to 7 for the PHYs and from 0 to 8 for the convolver streams
(0 to 7 are the peers, 8 is the local stream).

=====================  ====  =====  ================  ======================
name                   dir   width  clock             budget
=====================  ====  =====  ================  ======================
``core_clk``           in    1
``core_rst_n``         in    1                        asynchronous
``phyN_rx_clk``        in    1
``phyN_rx_rst_n``      in    1                        asynchronous
``phyN_rx_data``       in    64     ``phyN_rx_clk``   560 ps input, at pin
``phyN_rx_valid``      in    1      ``phyN_rx_clk``   560 ps input, at pin
``phyN_rx_sop``        in    1      ``phyN_rx_clk``   560 ps input, at pin
``phyN_tx_clk``        in    1
``phyN_tx_rst_n``      in    1                        asynchronous
``phyN_tx_data``       out   64     ``phyN_tx_clk``   520 ps output, at pin
``phyN_tx_valid``      out   1      ``phyN_tx_clk``   520 ps output, at pin
``phyN_tx_sop``        out   1      ``phyN_tx_clk``   520 ps output, at pin
``convN_data``         in    64     ``core_clk``      400 ps input
``convN_epoch``        in    16     ``core_clk``      400 ps input
``convN_valid``        in    1      ``core_clk``      400 ps input
``convN_last``         in    1      ``core_clk``      400 ps input
``convN_ready``        out   1      ``core_clk``      400 ps output
``time_tick``          in    1      ``core_clk``      400 ps input
``time_epoch``         in    16     ``core_clk``      400 ps input
``node_valid``         out   1      ``core_clk``      360 ps output
``node_epoch``         out   16     ``core_clk``      360 ps output
``node_data``          out   256    ``core_clk``      360 ps output
``ring_clk``           in    1
``ring_rst_n``         in    1                        asynchronous
``ring_in_data``       in    8      ``ring_clk``      4 ns input
``ring_in_frame``      in    1      ``ring_clk``      4 ns input
``ring_out_data``      out   8      ``ring_clk``      4 ns output
``ring_out_frame``     out   1      ``ring_clk``      4 ns output
``scan_en``            in    1                        static in each mode
``test_mode``          in    1                        static in each mode
``scan_in``            in    34     chain clock       40% of the period
``scan_out``           out   34     chain clock       40% of the period
=====================  ====  =====  ================  ======================

Budgets "at pin" count from the clock's input pin. The others count from the
mean arrival of the clock at the block's registers. Every output is driven
directly by a flop.

4. Link port
============

4.1 Partition ports
-------------------

Each port partition (``port_west`` for ports 0 to 3, ``port_south`` for ports
4 to 7) contains one ``link_port``. Both variants have the ports listed in the
following table. Their names follow the top's without the port number, with
``scan_in[3:0]`` and ``scan_out[3:0]``.

=================  ====  =====  ===============  ============================
name               dir   width  clock            budget at the partition
=================  ====  =====  ===============  ============================
``rxw_valid``      out   1      ``core_clk``     450 ps output
``rxw_ready``      in    1      ``core_clk``     450 ps input
``rxw_data``       out   64     ``core_clk``     450 ps output
``rxw_epoch``      out   16     ``core_clk``     450 ps output
``rxw_pair``       out   2      ``core_clk``     450 ps output
``txw_valid``      in    1      ``core_clk``     450 ps input
``txw_ready``      out   1      ``core_clk``     450 ps output
``txw_data``       in    64     ``core_clk``     450 ps input
``txw_epoch``      in    16     ``core_clk``     450 ps input
``txw_pair``       in    2      ``core_clk``     450 ps input
=================  ====  =====  ===============  ============================

The ``phy_``, ``ring_``, ``scan_``, ``test_mode`` and core ports are as at the
top. ``rxw_`` and ``txw_`` are valid/ready interfaces. A word moves in a cycle
in which both valid and ready are high. Valid never depends on ready in the
same cycle, and a valid word is held unchanged until it moves, except that a
session flush or reset withdraws it. ``rxw_data``, ``rxw_epoch`` and
``rxw_pair`` are defined only while ``rxw_valid`` is high.

4.2 Packet format
-----------------

A packet is ten beats of 64 bits on ``phy_tx_valid`` (or ``phy_rx_valid``)
cycles, which may be consecutive or gapped. ``sop`` is high on beat 0 only.
The beats are listed in the following table.

=====  ==============================================================
beat   contents
=====  ==============================================================
0      bits 15:0 timestamp T (even), bits 31:16 sequence number, bits
       63:32 zero
1-4    the words of epoch T, pairs 0 to 3
5-8    the words of epoch T + 1, pairs 0 to 3
9      bits 31:0 CRC-32 of beats 0 to 8, bits 63:32 zero
=====  ==============================================================

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the 72 bytes of beats 0 to 8.
Each beat is taken as eight bytes from bits 7:0 upwards. The CRC of the ASCII
string "123456789" is 0xCBF43926.

At 79% link load a packet is sent every two epochs, which is 10 beats in
12.72 cycles of the 781.25 MHz PHY clock.

4.3 Transmit
------------

The core side of the port takes ``txw_`` words into a 16-word crossing FIFO.
Words must arrive as the four pairs of an even epoch E in order, then the four
pairs of E + 1. A word that breaks this order discards the partial group.
If that word is itself pair 0 of an even epoch it starts a new group,
otherwise it is discarded too. ``TX_DISCARDS`` counts every discarded word. Each complete
group of eight words steps a Gray count of groups that crosses to the
transmit domain.

The transmit domain sends one packet for each counted group, with timestamp E
and the current sequence number, which then steps by one (16 bits, wrapping).
It sends the ten beats back to back. A packet that has started is always
finished, so a flush from the core side takes effect at the next packet
boundary. Words lost to a flush are not counted. After a transmit reset the sequence number restarts at 0.

``txw_ready`` is registered. It is high while the FIFO has at least two free
entries and the session is up.

4.4 Receive
-----------

The receive domain registers ``phy_rx_`` and writes each data beat of a packet
into the receive FIFO as it arrives, tagged with its epoch (T for beats 1 to
4, T + 1 for beats 5 to 8) and its pair. An entry is 82 bits (data, epoch,
pair). A packet is judged at ``sop`` for space and at beat 9 for the rest. The
outcomes are listed in the following table in order of precedence.

==================================================  =====================  =============
condition                                           outcome                counter
==================================================  =====================  =============
fewer than 8 free entries at ``sop``, or session    dropped whole          ``DROPPED``
not up at ``sop``, or session down while the
packet is in progress
``sop`` before beat 9 of the current packet         current packet         ``CRC_ERRORS``
                                                    rewound, new packet
                                                    starts
odd timestamp                                       rewound                ``CRC_ERRORS``
CRC mismatch                                        rewound                ``CRC_ERRORS``
repeat: (L - T) mod 65536 in 0 to 255               rewound                ``SEQ_ERRORS``
accepted, sequence number not S + 1, and no         committed              ``SEQ_GAPS``,
counted packet since the last accepted one                                 ``RX_PACKETS``
accepted otherwise                                  committed              ``RX_PACKETS``
==================================================  =====================  =============

L and S are the timestamp and sequence number of the last accepted packet.
They are undefined after a receive reset and after a session flush, and the
first packet after either is neither a repeat nor a gap. The repeat rule
therefore holds within one receive session only. A packet that a peer sent
before a receive reset and sends again after it would be accepted twice, so a
peer never resends a packet. A counted packet is one counted in ``DROPPED``,
``CRC_ERRORS`` or ``SEQ_ERRORS``. A packet cut short by a ``sop`` and a packet
with an odd timestamp count as CRC errors. At a ``sop`` that cuts the current
packet short, the cut packet's entries count as free when the new packet is
judged for space. The receiver does not check bits 63:32 of beats 0 and 9,
although those of beat 0 enter the CRC. Valid beats without ``sop`` outside a
packet are ignored.

A committed packet steps a Gray count of committed packets by one. Only that
count crosses to the core, because a word pointer would move by eight and
change two Gray bits at once. A rewound packet returns the local write
pointer to the last committed position. The core side reads eight words for
each counted packet, one word per cycle while ``rxw_ready`` is high, and then
steps its own Gray count of read packets, which crosses back to the receive
side to free the space.

The FIFO depth is ``RX_FIFO_DEPTH`` entries (24, a multiple of 8). The design
specification (section on sizes) derives why fewer than 16 drops every second
packet at 79% load, and how long the core may hold back its reads.

5. Top
======

5.1 Streams
-----------

Each convolver stream is a valid/ready interface. A word moves in a cycle in
which ``convN_valid`` and ``convN_ready`` are both high. ``convN_epoch`` is
the epoch of the word and is held with it. The convolver sends the four words
of an epoch in pair order, with ``convN_last`` on pair 3, and after a stall it
may discard only whole epochs. The top tags each word with its pair, which is
the count of words since the last ``convN_last`` or since the first word whose
``convN_epoch`` differs from the previous word's, whichever is later. The top
tags the first word after a core reset as pair 0, so the convolver is reset
with ``core_rst_n`` and starts at pair 0 of an epoch after it.

Streams 0 to 7 go to port N's ``txw_`` interface. Stream 8 (local) joins the
accumulator crossbar beside the eight ports' ``rxw_`` outputs. ``convN_ready``
is registered.

``time_tick`` is a one-cycle pulse at each epoch, and ``time_epoch`` is that
epoch's number, valid with the pulse. Consecutive ticks carry consecutive
numbers. Any other step is treated as a change of latency (section 5.4).

5.2 Accumulator banks
---------------------

An epoch e and pair p map to bank 4 x e[0] + p and row e[7:1]. The eight words
of one packet therefore fall in eight different banks, and the eight banks
hold a 256-epoch window.

Every word passes the pipeline stages listed in the following table, with no
stall when there is no contention.

=====  ======================================================================
cycle  stage
=====  ======================================================================
0      top input register at the partition boundary, a skid pair
1      spine transport register
2      source queue head at the corner, requesting its bank; round-robin
       grant among the nine sources, which pops the granted head
3      select stage: the bank's registered grant selects the word from the
       sources' issue registers
4      stage 3, the bank input register; window check; SRAM read address
5      stage 4, SRAM read data, same-slot forward, saturating add, SRAM
       write
=====  ======================================================================

Each bank grants one request per cycle. A playout clear (section 5.4) has
priority. Among the nine sources the grant is round robin, starting after the
source granted last in that bank. Each source queue holds
``SOURCE_QUEUE_DEPTH`` words (6) and presents its oldest word only.

A word is accepted if (e - P) mod 65536 lies in 1 to 256, where P is the last
epoch cleared by the playout (section 5.4), counting a clear that is in stage
3 of any bank in the same cycle as the word. A word with (e - P) mod 65536 equal to 0 or at least 32768 is late,
otherwise it is early. Late and early words are dropped and counted in
``LATE_DROPS`` and ``EARLY_DROPS``.

Stage 4 adds the word to the row, each of the four 16-bit lanes separately,
saturating at -32768 and 32767. When the previous operation in the same bank
wrote the same row in the cycle before, the read has returned the value from
before that write, and the forward register, which holds that operation's
result, replaces it.

Saturation makes the sum depend on the order of its terms when their signs
are mixed near full scale. The order is the bank's arrival order at stage 3.
For example, +20000, +20000 and -20000 give 12767 in that order, and 20000
with -20000 first. With terms of one sign the order is free.

5.3 Throughput
--------------

Each bank has 9.155 slots per epoch, or 73.2 over the eight banks. An epoch
needs 36 accumulations and 4 playout clears, so the banks are 55% busy. The
block sustains 36 accumulations per epoch with all eight links at 79% load and
the local stream running, without a dropped packet.

5.4 Playout
-----------

The playout sequencer keeps the play pointer P, the last epoch cleared. At
each ``time_tick`` it sets the target T = ``time_epoch`` - ``LATENCY``
(mod 65536).

Whenever (T - P) mod 65536 lies in 1 to 32767, the sequencer clears epoch
P + 1 and advances P by one. A clear is a read-and-clear request for the four
banks of that epoch (bank 4 x e[0] + p for p = 0 to 3), issued to all four in
the same cycle with priority over words. It reads the row and writes zero, and
the forward path covers it like any other operation. The clear is played when
P + 1 equals T at issue, and skipped otherwise. Clears issue at most one every
4 cycles. In normal operation T moves one epoch per tick and every clear is
played. When ``LATENCY`` is lowered by k, the sequencer clears k skipped epochs, plus
one more for each tick that arrives before it has caught up, and then plays
again. When ``LATENCY`` is raised by k, P holds for k ticks
and no epoch is played. No epoch is played twice and none is skipped silently.

5.5 Delay lines and node outputs
--------------------------------

Delay line p (p = 0 to 3) holds node pair p, with 256 words addressed by
epoch[7:0]. Every clear, played or skipped, writes the word it read into the
delay line of its pair at its own epoch address. For a played epoch E, each
delay line then reads the sample of node 2p at address E - ``NODE_DELAY[2p]``
and the sample of node 2p + 1 at address E - ``NODE_DELAY[2p+1]`` (mod 256).
A delay of 0 gives the sample of epoch E itself.

The node outputs are registered. ``node_valid`` is high for one cycle for each
played epoch, with ``node_epoch`` equal to E and ``node_data[32n+31:32n]``
equal to node n's sample. ``node_valid`` stays low for skipped epochs. A
played epoch appears at the outputs 6 cycles after its clear enters stage 3.
``node_epoch`` and ``node_data`` are defined only while ``node_valid`` is
high.

5.6 Clear sweep
---------------

After a core reset the top writes zero into all 128 rows of the eight banks in
parallel (128 cycles) and into all 256 rows of the four delay lines in
parallel (256 cycles). The sweep ends 258 ``core_clk`` cycles after
``core_rst_n`` rises (two cycles of the reset synchroniser and 256 of the
sweep), and the first ``time_tick`` from then on opens the window. During the
sweep and until that tick, every ``convN_ready`` and every ``rxw_ready`` is
low and nothing is played. At that first tick the sequencer sets P = T without
playing, so the window opens at epochs T + 1 to T + 256.

6. Register ring
================

6.1 Frames
----------

The ring is byte wide and runs on ``ring_clk``. A frame is seven bytes on
consecutive cycles with ``ring_in_frame`` high. A frame may start in the first
``ring_clk`` cycle after ``ring_rst_n`` rises. The bytes are listed in the
following table.

====  ===========================================================
byte  contents
====  ===========================================================
0     hop count
1     command: bit 0 write (1) or read (0), bit 6 error, bit 7 done
2     address: bits 7:4 domain, bits 3:0 register
3-6   data, bits 31:24 first
====  ===========================================================

The nodes in ring order are the top (hop 0) and ports 0 to 7 (hops 1 to 8).
After port 7 the frame passes back through the top to ``ring_out_``. Each node
stores the whole frame and then forwards it with the hop count decremented by
one, modulo 256. The node that receives hop 0 executes the access, sets done,
sets error if the access failed, and for a read replaces the data with the
register's value. A frame therefore leaves ``ring_out_`` with its hop count
reduced by 9. The data of a read that ends with error is undefined. A frame
whose hop count reaches no node passes through with done clear. A frame that
arrives while a node still holds the previous one is ignored, and a frame cut
short by a ring reset is dropped. One frame is in flight at a time. The host
sends the next frame only after the previous one has left ``ring_out_``.

6.2 Domain access
-----------------

Registers live in the domain given by the address, which is listed in the
following table.

======  ==============
domain  clock
======  ==============
0       ``ring_clk``
1       receive
2       transmit
3       core
======  ==============

For each of its other domains a node keeps a ready bit in the ring domain.
Ready is set when the ring session with that domain is up (section 2.3) and
the domain's clock is seen running, and cleared by the domain's reset (through
the session flag) and by a clock-activity timeout. The domain toggles an
activity flag every 16 of its own cycles, and the ring declares the clock
stopped after 16 ring cycles without a change of that flag.

An access to a domain that is not ready completes at once with done and error
set and no side effect. So does a write to ``NODE_ID`` or ``READY``, which the
ring node holds itself. An access to a ready domain is a four-phase
request/acknowledge handshake with address, data and command held in ring
registers. The domain refuses a write to a read-only register (``STATUS``, ``REVISION``)
and an access to an address that it does not map, so these complete with
done and error set and no side effect after the handshake, in the time of a
read of that domain.

If the domain's clock stops during an access, the timeout ends the access with
error set. The ring then holds the domain side's handshake flops cleared, by
an asynchronous clear from a ring flop, until the clock is seen running again,
and runs the session handshake before ready is set again. An access that ends
with a timeout may have taken effect before the clock stopped, and never takes
effect afterwards.

A domain clock may stop and run again without a reset at any time outside the
domain's reset. If the ring has not declared the clock stopped in between, the
session and any access in progress continue where they stood.

6.3 Register map
----------------

Every register is 32 bits. Unused bits read as zero. A write to a counter
loads the written value, and wins over an event in the same cycle. Counters
wrap, and show an event within four cycles of their own clock. The registers of each port node are
listed in the following table.

=======  =================  ======  =====  ==================================
address  name               access  reset  contents
=======  =================  ======  =====  ==================================
0x00     ``NODE_ID``        R       see    0x534C0001
0x01     ``READY``          R       0      bit 1 receive, bit 2 transmit,
                                           bit 3 core ready
0x10     ``RX_PACKETS``     RW      0      packets committed
0x11     ``CRC_ERRORS``     RW      0      CRC mismatches, odd timestamps
                                           and packets cut short
0x12     ``SEQ_ERRORS``     RW      0      repeated or old packets dropped
0x13     ``SEQ_GAPS``       RW      0      sequence gaps accepted
0x14     ``DROPPED``        RW      0      packets dropped whole
0x20     ``TX_PACKETS``     RW      0      packets sent
0x30     ``TX_DISCARDS``    RW      0      words discarded by the group check
=======  =================  ======  =====  ==================================

The registers of the top's node are listed in the following table.

=========  =================  ======  =====  ================================
address    name               access  reset  contents
=========  =================  ======  =====  ================================
0x00       ``NODE_ID``        R       see    0x534C0000
0x01       ``READY``          R       0      bit 3 core ready
0x30       ``LATENCY``        RW      8      bits 7:0, playout latency in
                                             epochs
0x31-0x38  ``NODE_DELAY0-7``  RW      0      bits 7:0, delay of node n in
                                             epochs
0x39       ``LATE_DROPS``     RW      0      late words dropped
0x3A       ``EARLY_DROPS``    RW      0      early words dropped
0x3B       ``PLAYED``         RW      0      epochs played
0x3C       ``SKIPPED``        RW      0      epochs cleared and skipped
0x3D       ``STATUS``         R       0      bit 0 sweep done, bit 1 window
                                             open, bits 31:16 P
0x3E       ``REVISION``       R       see    bits 7:0 metal revision, bits
                                             15:8 base-layer revision
=========  =================  ======  =====  ================================

``REVISION`` identifies the die. Release 1.2 reads 0x00000100, base-layer
revision 1 and metal revision 0. Each of its 16 bits is wired to one of a
pair of tie cells that stand side by side, so a change of the wiring at the
pair, in M2 and its vias, sets the bit either way. Every metal-only fix of the die, in a port or at the
top, raises the metal revision by one, and a new set of base layers raises
the base-layer revision and clears the metal revision. ``NODE_ID`` stays
as it is.

A register write in the core domain takes effect in the cycle after the
handshake delivers it. A ``LATENCY`` write changes T from the next tick.

The testbench run ``registers`` (``make bench-registers``) reads every
register of every node after reset, writes every writable register through
the ring and reads it back, and writes every read-only register, against
the tables of this section.

7. Ordering where requests meet
===============================

Where two requests can meet on one address or resource, the outcome is listed
in the following table.

=================================================  ==========================================
case                                               outcome
=================================================  ==========================================
two words for one bank row in consecutive cycles   both added, the second through the
                                                   forward register
two sources request one bank in one cycle          round robin, the loser waits in its queue
playout clear and a word for the same bank         the clear goes first, the word waits
word for epoch P + 1 arriving as P + 1 is cleared  a word that enters stage 3 with or after
                                                   the clear is late and dropped; one that
                                                   entered before it is added, and the clear
                                                   reads the sum through the forward
                                                   register
saturation with mixed signs                        the bank's arrival order at stage 3
saturation with one sign                           order free
core reset during traffic                          every port's core side and the top restart,
                                                   sessions flush both FIFOs, the sweep runs,
                                                   nothing is delivered twice
receive or transmit reset during traffic           that port's session flushes, the other
                                                   ports continue
ring access to a domain in reset or unclocked      done and error at once, no side effect
register write and the logic it controls           takes effect in the cycle after delivery
=================================================  ==========================================
