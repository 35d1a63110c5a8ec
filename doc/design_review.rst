.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

=========================
Saponite-LX design review
=========================

1. First review of the plan
===========================

Before any design work the plan was worked through concrete cases: area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every fault
that could be shown with a failing case was fixed in the plan. The findings
are listed in the following table. The fix is as it now stands in the
Saponite-LX interface specification and the Saponite-LX design specification,
and a covering test or run that does not exist yet is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The receive commit moved a Gray word pointer by eight. At depth 16 a
       good CRC moves the 5-bit pointer from 8 to 16, Gray 01100 to 11000, so
       two bits change on one edge. The core can sample 11100 (23), see 15
       words instead of 8, and read stale or unchecked entries into the banks.
     - high
     - A Gray count of committed packets crosses, one step per packet, and the
       core reads eight words per count. The depth is a multiple of 8
       (interface specification, section 4.4, and design specification,
       section 3.3).
     - RTL assertion that a published count changes at most one bit per edge,
       ``sync_jitter``, the Murphi link model. The assertion and
       ``sync_jitter`` pass on the RTL, and the Murphi link model of the
       three-flag session passes.
   * - R2
     - A reset of one domain flushed only its side of a crossing. With the
       receive write pointer at 24 and the read pointer at 20, ``core_rst_n``
       alone restarts the read side at 0. It sees 24 words in a 16-entry store
       and reads 20 delivered words again, which are still inside the window
       and are added twice. The transmit FIFO resends entries under a new
       sequence number in the same way.
     - high
     - Every crossing runs a session. A reset side flushes, the other side
       acknowledges, both counts return to zero through the session state
       machine, and nothing is transferred until the session is up (interface
       specification, sections 2.2 and 2.3).
     - ``resets_alone``, ``resets_together``. Both pass on the RTL.
   * - R3
     - Bank rows and delay lines were never cleared after reset, and latency
       changes skipped or repeated epochs. SRAMs that start at all ones make
       every lane of the first 256 played epochs read the sum less one. A core
       reset held for 12 epochs leaves rows unplayed whose sums leak into
       epochs 256 later. ``LATENCY`` lowered from 43 to 40 leaves three rows
       uncleared, and raised from 40 to 43 plays an epoch twice with
       ``node_epoch`` running backwards.
     - high
     - A clear sweep of every bank and delay-line row after a core reset, with
       the window closed. A play pointer that advances by exactly one epoch
       per clear, with skipped clears when the latency is lowered and a held
       pointer when it is raised (interface specification, sections 5.4 and
       5.6).
     - Gate-level simulation of the testbench from all ones and from random
       states, ``resets_alone`` (core reset in mid-traffic), ``latency``. The
       two runs pass on the RTL. Gate-level simulation of the routed top
       passes (signoff-12, 24 of 24 items).
   * - R4
     - A ring access into an unclocked or reset domain stalled the ring. With
       ``phy5_rx_clk`` stopped, a read of port 5's CRC error counter waits
       forever, and every later frame waits behind it. If the clock returns,
       the pending request executes in the first cycle after reset.
     - high
     - A ready bit per domain in the ring clock, cleared by the domain's reset
       and by a clock-activity timeout. An access to a domain that is not
       ready completes at once with an error and no side effect (interface
       specification, section 6.2).
     - ``link_down``, ``resets_alone`` (ring access in the first cycle after
       each reset). Both pass on the RTL.
   * - R5
     - A receive FIFO below 16 entries drops every second packet at 79% load.
       A packet's 8 entries stay held until about 27 ns after its start, while
       the next packet starts 16.28 ns after it, so the next finds fewer than
       8 free entries and is dropped whole. Accumulations per epoch fall from
       36 to 20. With all links in step, arbitration waits take the margin
       left at 16 entries.
     - high
     - Depth 16 or 24, chosen after the first synthesis and the aligned case,
       with the floor derived. Source queues at the corner sized together with
       the port FIFO for the aligned case (design specification, sections 3.3
       and 3.4).
     - ``workload`` (no dropped packet, 36 accumulations per epoch),
       ``aligned``. Both pass on the RTL, and ``workload`` measures 36.00
       accumulations per epoch.
   * - R6
     - A repeated packet with a good CRC was committed and added twice. A peer
       that resends the packet of epochs 100 and 101 gets it counted as a
       sequence error, but all eight words are accumulated again. A packet
       lost to a CRC error was also counted again as a gap on the next good
       packet.
     - medium
     - A repeat is dropped like a bad packet and counted in ``SEQ_ERRORS``. A
       gap is accepted and counted once, and not after a CRC error (interface
       specification, section 4.4, with the repeat rule of case S1 below).
     - ``link_errors`` (a duplicated packet adds its words once and raises
       ``SEQ_ERRORS`` by one), the Murphi link model. ``link_errors`` passes
       on the RTL, and the Murphi link model passes.
   * - R7
     - The delay lines did not fit beside the notch-edge pins.
       ``fakeram_256x64`` is 16.72 x 42 um and cannot be rotated. It does not
       fit the 20 um south spine, and four stacked in the west spine take 168
       um with their pins 1.6 um from a port.
     - medium
     - Delay lines unrotated in the corner region beside the inner corner,
       node pins and output registers at the corner ends of the notch edges
       (design specification, section 6.3).
     - Top placement, floorplan check of macro region and orientation, spine
       congestion at global routing, placed timing of ``node_``. Placement
       and the floorplan check pass (run place-1). Global routing has no
       overflow and the detailed route no violation (route-12).
   * - R8
     - The read-add-write budget left out OCV and the unshared clock branches.
       888.9 - 26.7 - 240 - 55 + 90 = 657 ps holds only without the 5% derate.
       With separate GR and GW subtrees and a 100 ps shared trunk, a 657 ps
       loop misses by about 42 ps.
     - medium
     - A budget of about 610 ps for wire and logic, and a late split of each
       bank's ``rclk`` and ``wclk`` branches (design specification, sections
       4.1 and 4.5).
     - Timing at SS with derates of ``rdata_out`` to ``wdata_in`` after the
       clock tree. Setup at SS passes after the tree and on the routed top
       (route-12, signoff-12, typical-only SRAM views, an estimate).
   * - R9
     - A GW offset of -60 ps left no hold margin at FF. Offsets made of cells
       shrink to about 55% at FF, so -60 ps becomes about -33 ps, and a G0
       flop on the early side of its group misses the 55 ps SRAM hold. About
       100 address and enable inputs would each need two buffers, and far more
       if the write masks were driven.
     - medium
     - Offsets planned at SS as GW -110 ps and GR -200 ps (the same 90 ps
       apart), derived against FF hold and SS setup together. Write masks tied
       high (design specification, sections 4.2 and 4.3).
     - Hold at FF of the top after the clock tree, hold-buffer share,
       latency-group report after the clock tree. After the tree of route-12
       hold at FF is +0.6 ps with 1,716 hold buffers (1.49% of the cell
       area), and the routed top's groups pass (route-12, make checks).
   * - R10
     - Clock gates counted in G0 broke its 100 ps skew. A gate over one
       82-flop FIFO entry needs a buffer below it, so its flops arrive about
       100 ps after the gate's clock pin, which takes the group's whole skew.
     - medium
     - Groups are measured at flop and SRAM clock pins only. Gate pins sit
       ahead of their flops, and their earlier edge is budgeted on the enable
       paths (design specification, section 4.5).
     - Latency-group report after the clock tree, with clock-gate pins listed
       apart from their flops. The report of the routed top (route-12, make
       checks) lists 74 gate pins apart, and G0 has 79.5 ps of skew.

The following items were low and were checked without a change of the plan.
The west arm came out 1 um short (4 x 38 + 3 x 4 = 164 um against 165 um),
which the rounded floorplan figures absorb until they are derived again after
synthesis. The bank load had left out the 4 playout clears per epoch, and is
40 of 73.2 slots, 55%. The ``node_`` output and ``ring_out_`` budgets had been
worked as if the clock insertion counted, and the ring budget as if it bound
``shift``. These budgets count from the mean clock arrival and bind ``func``
only, so neither fails as planned, and the output registers still sit at the
pins.

2. Second review
================

The changes made after the first review were reviewed in the same way. Its
cases are listed in the following table, each with its fix as taken and the
test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 35 24

   * - id
     - failing case
     - fix
     - covered by
   * - S1
     - After a peer's transmit reset its sequence numbers restart at 0, and
       the receiver dropped good packets as old ones for up to 0.5 ms.
     - Repeats are detected by timestamp. A packet is a repeat only if (L - T)
       mod 65536 is 0 to 255, and otherwise it is accepted and the expected
       sequence number is reloaded from it (interface specification, section
       4.4).
     - ``link_errors``, a peer's transmit reset after many packets. Passes on
       the RTL.
   * - S2
     - Convolver words carried no epoch number, so a stalled stream was tagged
       with the wrong epoch.
     - ``convN_epoch[15:0]`` is added and held with each word. The convolver
       may discard only whole epochs (interface specification, section 5.1).
     - ``stall``. Passes on the RTL.
   * - S3
     - A receive-domain reset could make the core add an old FIFO word a
       second time, because the count and the status crossed through separate
       synchronisers.
     - The crossing session protocol. Published counts are cleared only by the
       session state machine after the peer has stopped, never by the reset
       (interface specification, section 2.3).
     - ``resets_alone`` (a reset in each cycle of a crossing),
       ``sync_jitter``, the Murphi link model. The two runs and the model
       pass.
   * - S4
     - Lowering the latency left samples 256 epochs old in the delay lines.
     - Every clear, played or skipped, writes the delay line at its own epoch
       address (interface specification, section 5.5).
     - ``latency`` with non-zero node delays. Passes on the RTL.
   * - S5
     - A receive clock that stops during a ring access hung the ring or caused
       a late write.
     - A timeout ends the access with an error. The ring holds the domain
       side's handshake flops cleared asynchronously until the clock runs,
       then runs the session again before ready is set (interface
       specification, section 6.2).
     - ``link_down``. Passes on the RTL.

3. Findings during implementation
=================================

Four faults of the plan were found while the RTL was written and tested. They
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 35 24

   * - id
     - failing case
     - fix
     - covered by
   * - I1
     - The first crossing session had one flag per side with the states UP,
       FLUSH, ACK and DROP. At power-up the core side leaves its reset
       synchroniser about 20 ns before the ring side, takes the ring's reset
       flag for an acknowledge and goes to DROP. The ring side then waits in
       FLUSH for an acknowledge that never comes, and ``READY`` stays 0. A
       unit bench of the ring node hung on its first trial.
     - Each side publishes FLUSH and ACK, two independent four-phase
       handshakes (interface specification, section 2.3). 400 random reset
       trials of a unit bench recovered with no deadlock.
     - ``resets_together`` (resets from a random start), ``resets_alone``.
       Both pass on the RTL.
   * - I2
     - Source queues of 4 words at the corner did not absorb the wait when
       all eight links are in step. A unit bench measured up to 16 cycles to
       accept a packet's eight words, more than the 16-entry port FIFO
       leaves.
     - ``SOURCE_QUEUE_DEPTH`` is 6 (design specification, section 3.4).
     - ``aligned``. Passes on the RTL.
   * - I3
     - The two-flag session let one side come up a few cycles before the
       other. If the first side stepped its published count twice in that
       time, the second side's copy, released from zero, changed two Gray
       bits at once, and the core could read three packets ahead with two in
       the FIFO. The Murphi link model found this trace with its clock-ratio
       bound of two reading edges per count step.
     - Each side publishes a third flag, OPEN, its completed handshake
       registered. A side releases its copy of the peer's count when its own
       handshake completes, and steps its count only once it sees the peer's
       OPEN (interface specification, section 2.3). The model also showed
       that a reset which the other side samples only once can reopen a
       session from a stale acknowledge, so every reset on a FIFO crossing
       must span two cycles of the other clock, which the minimum reset
       lengths give.
     - ``make model-link``: 2,378,509 states, 15,009,189 rules in 41 s, no
       error, with each reset spanning two edges of the other domain. The
       two-flag session fails the same model, and the new protocol fails it
       with resets of one edge. ``resets_alone`` and ``resets_together``
       pass on the RTL.
   * - I4
     - The two-edge bound of I3 is not met on the ring crossings. A core,
       receive or transmit reset of its minimum length (3.56 to 5.12 ns)
       spans less than two 10 ns ring cycles, so the ring node's session can
       see the acknowledge of such a domain fall and rise again between two
       of its edges.
     - The minimum lengths of the core, receive and transmit resets span
       four ``ring_clk`` cycles: 46 ``core_clk`` and 32 receive or transmit
       cycles (interface specification, sections 2.2 and 2.3). The RTL is
       unchanged. The Murphi model of one ring crossing (models/ring.m)
       found the case: two domain resets of the old minimum length close
       together let the domain take the ring's acknowledge of the first
       reset for an answer to the second, raise OPEN for a few ring edges,
       and perform an access that the ring node then reports as failed. With
       resets of three ring edges the same trace needs a pause of the domain
       clock just after the reset. The testbench applies the new lengths.
     - ``make model-ring``: no error with resets of four ring edges and
       pauses of the domain clock (7,372,993 states, 585 s at 2 threads, and
       1,501,707 states, 118 s, with the frame gap of two ring edges of
       runs/runs.rst, record 2.25).
       ``make model-ring-short`` (resets of three ring edges, pauses) fails
       on the invariant that a domain is up only while the ring's handshake
       is complete or flushing (2,620,620 states, 220 s), and the old
       minimum failed it at 1,985,848 states. ``resets_alone`` and
       ``resets_together`` pass on the RTL at the new lengths. The gate-level
       benches of the sign-off runs recorded in runs/runs.rst before this
       change used the old lengths.

4. Changes after the first RTL freeze
=====================================

Two changes were made to the RTL frozen at commit 22c1b60, each for a
reason from a report. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 35 24

   * - id
     - reason
     - change
     - covered by
   * - C1
     - At 16 receive FIFO entries the design placed about 159,000 cells
       against about 202,000 planned, and the core could hold back a
       packet's reads by only two core cycles during a burst.
     - ``RX_FIFO_DEPTH`` is 24, the end of the sizing range (design
       specification, section 3.3), commit 5230f50.
     - The ``holdback`` run (``core_clk`` stopped for 12 cycles six times
       during a burst) passes at 24 entries. ``make bench-fifo16`` runs it
       at 16 entries, where port 0 drops packets.
   * - C2
     - The top's worst setup path at SS ran in one cycle from a source
       queue's head through the bank arbiter, the grant's fanout and the
       9:1 select into the bank input register: -56.0 ps at global route
       and -116.2 ps routed (runs route-5 and route-6).
     - The grant is registered in a select stage of each bank, and the
       sources' issue registers hold their heads of the cycle before
       (design specification, section 4.6), commit 13edceb.
     - ``make model-bank`` with the select stage, and ``make
       model-bank-early`` failing with the window pointer one cycle early;
       RTL assertions on the pointer alignment (commit 0faf8e3); the whole
       testbench on the RTL.

C2 changes the architecture, and it was reviewed once, by an engineer who
had no part in it, against the interface specification (sections 5.2, 5.4
to 5.6) and the design specification (section 4). The review traced a
clear issued in cycle x through the pipeline: the arbiter is blocked in
x + 1, the clear is in the select stage in x + 2 and in stage 3 in x + 3,
when the window pointer shows its epoch, and in stage 4 in x + 4, when the
delay-line control captures its row value while the play pointer still
holds its epoch. ``node_valid`` follows in x + 9, still 6 cycles after
stage 3. A word for the cleared row next to the clear is covered by the
forward path, and a source can still pop in every cycle. The findings and
what was done with them are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 15 40

   * - id
     - finding
     - severity
     - disposition
   * - C2.1
     - The pop path (``head_valid`` through the arbiters and ``head_pop``
       into the queue's head registers and pointers) is still one cycle.
     - medium
     - Read at placement on the placed port views (run exp-a): it is the
       worst core path at +16.2 ps. Its slack after the tree and at global
       route is recorded in runs/runs.rst.
   * - C2.2
     - The testbench cannot see the window pointer's alignment. A copy with
       the old single pointer register passed every run.
     - medium
     - The top asserts that the pointer moves exactly when a playout clear
       enters stage 3, to that clear's epoch and row (commit 0faf8e3).
   * - C2.3
     - The row-value capture at x + 4 has no margin against the four-cycle
       holdoff, and no assertion covered a second clear in flight.
     - low
     - Assertion in the delay-line control.
   * - C2.4
     - Nothing asserted that a clear and a grant never share the select
       stage.
     - low
     - Assertion in the bank.
   * - C2.5
     - The specification's count of new flops left out the pointer and the
       delay-line stage, and cited the wrong commit.
     - low
     - Corrected to 874 flops and commit 13edceb.
   * - C2.6
     - The 720 issue flops load in every cycle without an enable, and each
       bank keeps its own copy of the clear row (56 flops where 7 would do).
     - low
     - Left as they are. The power figure of the next sign-off run includes
       them.

5. Review of release 1.1
========================

Release 1.1 (commit 7c1a4ae, run release-3) was read as a hand-off to chip
integration. One finding changes the design. It is listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 35 24

   * - id
     - failing case
     - fix
     - covered by
   * - F1
     - The release has no spare cells, so a functional fix after tape-out
       needs a new set of base layers, and no register that a metal-only
       change can update, because ``NODE_ID`` is a constant. Software
       cannot tell a part with a metal fix from the base part.
     - Spare-cell groups at every level (design specification, section
       8.2), a read-only ``REVISION`` register at the top node whose bits
       are wired to pairs of tie cells (interface specification, section
       6.3; design specification, section 8.3), and ``make metal-eco``
       (integration notes, section 8.2). This is the only RTL change after
       the freeze at commit 0faf8e3 (commit a1beb68).
     - ``make spares`` at every level; the registers run of the bench; the
       rehearsals of section 6.

6. Review of the release 1.2 plan
=================================

The job for release 1.2 was reviewed once, in one independent pass that
had the requirements, the plan, the job and release 1.1's records. Its four
serious findings are listed in the following table with the run or test
that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 35 24

   * - id
     - failing case
     - fix
     - covered by
   * - E1
     - A spare flop with a tied clock needs a clock-tree edit to be used. A
       metal-only change cannot add a buffer, so the leaf's skew (G0 at
       95.7 of 100 ps), slew and FF hold would move with no repair.
     - Spare flops hang on their domain's clock before the tree is built,
       with D, SI and SE tied, and are protected only after it. Each group
       has a hold delay cell. The ECO's frozen items include the clock
       tree.
     - Rehearsal-6 (runs/runs.rst, record 2.39): ``clock_tree`` frozen
       with 0 changes at ``port_west`` and at the top in both rehearsals;
       ``port_west``'s clock skew 35.9 ps, clock slew 36.9 ps and FF hold
       +3.1 ps before and after; at the top FF hold +7.3 ps before and
       +7.3 ps after.
   * - E2
     - A port fix is a change at three levels. Both variants share the
       link port's RTL, and the top merges every port's GDS, so a rehearsal
       confined to ``port_west`` leaves ``port_south``'s RTL check and the
       top's levels check failing.
     - One ``REVISION`` register at the top for the die. A port change lies
       in its variant's wrapper or in both variants, and ends with the top
       merged again and signed off against its released database.
     - Rehearsal-6, port rehearsal: ``port_west`` ``SIGNOFF PASS``; the
       top merged again with the new ``port_west`` passed 29 checks in its
       first sign-off and failed only levels, which found no run for
       ``port_south`` in the rehearsal's build folder; linked to release-6's run, the levels check alone passed.
       Flat timing, ``make port-budgets`` and the registers run
       (``REVISION read 0x00000101``) pass.
   * - E3
     - The ECO route has no way out beside the supply stacks: routing only
       the changed nets left 71 markers on M3 beside the M2 to M5 stacks in
       the south spine band (record 2.30), and the full-reroute fallback
       moved a hold path by over 16 ps (record 2.31).
     - Spare groups stand 0.2 um clear of the M5 straps with a placement
       halo and half the M2 and M3 tracks over them. The ECO routes the
       changed nets with every other net held, then, in a new session,
       only the nets that a marker names (``LEVEL.free``), never every
       wire, and times FF hold again.
     - Rehearsal-6, top rehearsal in the south spine: frozen, equiv,
       slack and lvs pass, FF hold +7.3 ps after against +7.3 ps before,
       but routing stays open: listing the nets of each marker did not
       converge (4 markers, then 1 with two nets listed, then 2, 2, 1, 1,
       2, 4 and 9 as more were added), so the rehearsal's sign-off ran
       with one marker left (open, section 8).
   * - E4
     - The frozen start could be a rebuild, not the released base layers:
       another tool version or thread count places differently, and the
       frozen comparison then passes against the rebuild while the new
       metal does not fit the silicon.
     - The release run writes a base-layer digest of each level (``make
       handoff``), and ``make metal-eco`` refuses a start that does not
       match it.
     - ``make metal-eco-refuse-case``: a start whose component hash differs
       from the digest is refused (runs/runs.rst, record 2.33). The case is
       real: release-4's and release-5's ``port_west``, built from the same
       inputs at the same thread count, differ from their global route on
       (record 2.37).

7. Review of the spare cells and the metal-only stage
=====================================================

The spare-cell plan and the metal-only stage were reviewed once, before any
release run, in an independent pass that had the requirements, the job,
the plan review above, the scripts and the first trial builds. Its findings
and what was done with them are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 45

   * - id
     - finding
     - severity
     - disposition
   * - H1
     - Spare flops pushed clock slew past 60 ps at TT in both ports
       (67.1 ps at ``spare_g010_flop_1``, whose leaf held 10 spares among
       18 sinks over 70.7 um).
     - high
     - A port group's flops take the clocks of the flops around it, so each
       joins a leaf of its own domain nearby (commit d559b9e). To be judged
       by the sign-off of the next port build.
   * - H2
     - The floorplan check counted the spare flops as scan flops outside
       the chains and failed every level.
     - high
     - The check counts spare flops apart and requires that none is in a
       chain (commit f2dadb0).
   * - H3
     - The metal-only route was not local: the router lays every net again
       along its guides, and a route with no change at all left 310 markers.
     - high
     - Every net but the changed ones is held for the route, made special
       with its own shapes in a session read from DEF, its wire detached
       until the route ends (commits 1d12d01, 9b067b5). Trial eco-5 routed
       the six changed nets alone. Two corner-spacing markers against held
       nets remain open (record 2.33).
   * - H4
     - The release's digest in runs/ was a make target of the rebuilt GDS,
       so a later make signoff or make handoff wrote it again and the start
       check compared a rebuild with itself.
     - high
     - Only ``make signoff SIGNOFF_FLAGS=--record`` writes the digests in
       runs/ (``base-layers-record``); they are no make target, and
       ``make metal-eco`` does not depend on them (commit f2dadb0).
   * - M1
     - ``make metal-eco`` built no typical or fast view of a changed port.
     - medium
     - All three views and the abstract are results of the stage.
   * - M2
     - The top rehearsal named ``spare_g048`` as the south spine's group,
       which the later grid moved to the corner region.
     - medium
     - Changes name spare flops by place and clock (``eco_spare_flop``).
   * - M3
     - Other cells stood inside a group's box, at the end of its shorter
       rows.
     - medium
     - Those sites are blocked until the fill (commit f2dadb0).
   * - M4
     - A second metal fix has no defined start, and the instruction for the
       revision bump was wrong for a second fix.
     - medium
     - Every fix starts from the released base layers, and a second fix
       carries the first one's patch and scripts; the revision is set bit
       by bit with ``eco_revision_bit`` (integration notes, section 8.2).
   * - M5
     - The top trial stopped in the clock tree stage (DPL-0036).
     - medium
     - No groups in the PHY bands, and the tree stage legalises over 60 um;
       the trial then passed the tree and global route.
   * - L1
     - The ``[frozen]`` start path assumes ``build/``; a REVISION bit change
       touches more than one layer; the excluded edge rows of ``make
       spares`` include the corner region's edge rows; the specification's
       group counts were stale.
     - low
     - The documents and the check's report say so; the counts follow the
       trial builds.

8. Findings of release-6 and its rehearsals
===========================================

Release-6 (runs/runs.rst, record 2.38) and the rehearsals on it (record
2.39) showed the following, listed with what was done and what stays open;
G1 to G3 are brought up to date, and G6 was added, from release-7 and the
trials and rehearsals on it (records 2.41 to 2.43); G1 and G6 also from
release-8b, the trials after it and release-8c (records 2.45 to 2.47).

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 45

   * - id
     - finding
     - severity
     - disposition
   * - G1
     - The top's latency group G0 spread over 104.6 ps against 100 on the
       routed top: 17 flops behind the clock gate of
       ``g_queue[0].u_queue.g_entry[3]`` arrived at 525.0 ps, because the
       gate, an ``ICGx1``, drove its gated tree's root buffer 35 um away
       (195.8 ps of slew, 89.0 ps of delay at SS). The tree stage balances
       the branches on placement estimates, which read 66.0 ps of spread.
     - high
     - The tree stage moves a gated tree's root buffer beside its clock
       gate when it stands more than 10 um away (commit f80c86b), and far
       flops hang at their leaf's level, not one level below it (commit
       a7a8856). Trial tri-6, with the first change, read G0 skew 98.2 ps
       at the finish stage (release-6: 104.3 there); trial tri-6b, with
       both, spread the core_clk flops over 52.1 ps at global route
       (release-6: 81.7) (record 2.40). Release-7, a clean run with both
       changes, read G0 skew 73.3 ps on its finish stage's database (14 of
       14 items of the check pass), and so did trial tri-7b on its routed
       top (records 2.41 and 2.43); release-7 itself stopped in its eco
       stage (G6). Release-8b, with the peer stream's ready change, read
       G0 139.2 ps on its finish stage's database, 83 sinks over 600 ps:
       the legalisations of the repair after the tree and of the global
       route stage had moved 638 tree cells, 60 delay cells by more than
       5 um, and the late branch's chain by up to 14.4 um. Those two
       legalisations now lock the clock networks' cells
       (``flow/top/clock_cells.tcl``). Trial tri-9, at global route: the
       flops lie at 502.8 to 561.4 ps (58.6 ps of spread) against 511.5 to
       611.9 ps (100.4 ps), but setup reads -110.6 ps on 74 endpoints
       against -14.7 ps on 2: beside the locked delay chains the repair's
       hold buffers land up to 11 um farther out (record 2.45). The
       2,463 delay cells that balance every branch to the latest (520.1
       ps) crowd that region. That latest branch is a group of 16 plain
       register leaves about 90 ps behind their H-tree tap, 75 to 95 um
       away (record 2.45). The tree stage now hangs a leaf buffer that
       stands more than 40 um from its tap on the nearest tap of its tree
       and level, where that is at least 20 um nearer (commit 0f004f5).
       Trial tri-10: 48 leaves moved, the branches balanced to 440.9 ps
       with 900 delay cells, and at global route the core_clk flops lay
       at 426.6 to 469.9 ps with setup -4.3 ps on 14 endpoints and 2,302
       hold buffers (record 2.46). Release-8c, with it and the lock: G0
       403.8 to 461.1 ps, skew 57.3 ps, on the final database, and the
       check passes 14 of 14 (record 2.47). Closed. The tap that lost all
       its leaves, ``clkbuf_5_15__f_core_clk_regs``, stays in the tree
       with no load; removing such a tap is left for a later layout.
   * - G2
     - The metal-only route does not converge by listing markers' nets in
       ``LEVEL.free`` where nets are dense: at the top every round of
       routing the listed nets again left new corner-spacing markers
       against held neighbours, from 1 to 9. At ``port_west`` it converged
       in two rounds.
     - high
     - Open. The top rehearsal on release-6 was signed off with one
       marker left. ``make metal-eco`` now takes keep-outs at sign-off's
       markers (``LEVEL.keepout``, commit 8db7760): routing obstructions
       for the route alone, which move the routed net's wire off the held
       wire's corner without routing the neighbour again. They were
       checked on bad and good files but not yet in a route: on trial
       tri-7b's top the same change routed with no marker and no listed
       net (sign-off's routing check passed at once), so
       ``eco/rehearsal_top/saponite.free``, which named release-6's nets,
       is removed (record 2.43).
   * - G3
     - The metal-only stage's own extraction, after a route with every
       other net held, reads 120,194 resistor segments for ``port_west``
       against 174,294 in the release, and its timing runs better than
       the release's on paths that it did not touch (setup +34.5 against
       +23.1 ps at ``port_west``, +20.1 against +16.4 at the top, flat
       timing +25.5 against +16.4 ps).
     - medium
     - Fixed (commit 803d87c). The route's session reads the design from
       DEF, so its technology had the LEF's layer and via resistances, not
       the flow's (``set_layer_rc`` of the platform, which the flow's
       databases carry); the stage's extraction of the database that it
       wrote then read about half the resistance. The released
       ``port_west`` DEF extracted in such a session gave 120,124
       segments, and 174,294, the release's figure, once the flow's
       resistances were set. The session now sets them after it reads the
       DEF. On release-7's ``port_west`` the rehearsal's own extraction
       gives 174,435 segments and setup +23.2 ps at SS against the
       release's +23.1 (record 2.42). Sign-off extracts on its own, so
       the earlier rehearsal's verdicts stood on sign-off; its flow
       figures, flat timing and port budgets (record 2.39) were
       optimistic.
   * - G4
     - Flat timing left 30,284 clock pins untimed in shift mode on the port
       rehearsal's merged top, because its rule for clock-gate test
       enables held only where ``test_mode`` reached such gates alone, and
       the change hangs a spare flop on ``test_mode``.
     - medium
     - The check takes case analysis off at any input that reaches such
       gates and sets the input's constant again on its other loads
       (commit 96afb64); on release-6 its report is unchanged.
   * - G5
     - The port rehearsal's change acts only with ``test_mode`` at 1, and
       sign-off's proofs (equiv, rtl) hold ``test_mode`` at 0, so they do
       not see the changed logic at work.
     - low
     - Open, listed since record 2.35. The bench's registers run and the
       frozen comparison cover the rehearsal; a later change should act in
       the functional mode.
   * - G6
     - Release-7's top eco stage stopped: it repaired hold to 10 ps on
       every path, which put 153 hold buffers on 152 endpoints (146 lay
       between 0 and 10 ps at FF, 1 under 0), up to 7 of them in a window
       of 30 by 18 um, and its route of the changed nets stood at 316
       markers, 306 of them within 10 um of those buffers; the fallback,
       every signal wire laid again on the kept guides, stood at 316 too.
       Setting the design's global route capacity in the stage (it had
       run at full capacity) changed nothing (trial tri-7: 312).
     - high
     - The eco stage repairs hold to 5 ps (commit c663f18), after the
       finish stage's 10. Trial tri-7b, on release-7's finish database:
       10 cells changed (5 hold buffers), 175 nets routed again, 0
       markers after 4 iterations; the flow reads setup +17.5 ps at SS and
       hold +5.6 ps at FF, and sign-off gave ``SIGNOFF PASS saponite``, 30
       checks, setup +11.4 ps and hold +5.6 ps (records 2.41 and 2.43).
       Release-8b's eco stage changed 22 cells (6 hold buffers) and routed
       551 nets, and its route stood at 946 markers over the whole core,
       not beside the changed cells; its fallback was stopped by hand
       (record 2.45). Cause: the detailed router keeps its own copy of
       the design from its first run in a session, and a later
       ``detailed_route`` in the same session starts from that copy, with
       the wires of a route that stopped and without the wires destroyed
       in the database in between. Release-8b's first eco route stopped on
       DRT-1231 at 80% of its first iteration with 946 markers, and the
       route run again in that session read no design and began at the
       same 946; release-7's fallback in the same session stood at the
       316 markers of the route before it. The eco stage now lays every
       signal wire again in a new session (``flow/top/eco_reroute.tcl``,
       commit 49be895) when its route of the changed nets stops or ends
       with markers. Trial tri-12, the stage on release-8b's finish
       database: the same DRT-1231 stop, then 0 markers after 8
       iterations of the new session's route (record 2.46). Why the SI
       pin lost its access point was not read. Release-8c's eco stage
       routed its 53 nets with 0 markers in the first session and did not
       need the new one (record 2.47). Closed; the new-session route has
       run only in tri-12.

