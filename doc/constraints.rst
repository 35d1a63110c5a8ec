.. ===========================================================================
.. constraints.rst : timing constraints of both modes
.. ===========================================================================

================================
Saponite-LX timing constraints
================================

1. Modes
========

Saponite-LX is constrained in two modes at each of its three levels. Mode
``func`` is the main mode and ``shift`` is scan shift. The two port variants
(``port_west`` and ``port_south``) read one file per mode, and the top reads
its own. All four files are in ps and fF. They are listed in the following
table.

=====  ==============================  ==================================  ==========================  ======================
mode   ``port_west``, ``port_south``   ``saponite``                        ``scan_en``, ``test_mode``  clocks
=====  ==============================  ==================================  ==========================  ======================
func   ``constraints/port_func.sdc``   ``constraints/saponite_func.sdc``   0 by case analysis          functional periods
shift  ``constraints/port_shift.sdc``  ``constraints/saponite_shift.sdc``  1 by case analysis          every clock at 4000 ps
=====  ==============================  ==================================  ==========================  ======================

In ``func`` the scan multiplexers select functional data and every clock gate
follows its enable. In ``shift`` the scan multiplexers select the chains and
``test_mode`` opens every clock gate. Each chain holds the flops of one clock
only, so the only paths between clocks in ``shift`` are functional paths.
They keep the bound that they have in ``func``, taken at the shift period
(section 4.4).

The files are read as listed in the following table.

==========================================  ====================  ===================================
reader                                      files                 test pins
==========================================  ====================  ===================================
flow, placement to routing, every level     ``func`` only         free (``SDC_TEST_PINS=free``)
Liberty views of every level                ``func`` only         free, without the driving cell
sign-off, one session per mode and corner   ``func``, ``shift``   held (``SDC_TEST_PINS=held``)
hand-off SDC (``make handoff``)             ``func``, ``shift``   held (variable not set)
flat timing across the levels               ``func``, ``shift``   held (``SDC_TEST_PINS=held``)
==========================================  ====================  ===================================

The flow times every level with the ``func`` file alone. With the test pins
held at 0, the scan inputs of the flops would be cut by case analysis and the
shift paths would get no hold repair. The flow therefore sets
``SDC_TEST_PINS=free`` before every read of the SDC (``read_flow_sdc`` in
``flow/common/setup.tcl`` and ``flow/top/setup.tcl``). The ``func`` file then
drops the case analysis, gives ``scan_en`` and ``test_mode`` an input delay of
0 against every clock, and bounds them as in section 4.2. Sign-off sets the
variable to ``held`` in each mode of ``signoff/*.toml``, so that a value left
in the environment by the flow can never free the test pins.

Budgets counted from the mean clock arrival use ``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``. While the clocks are ideal it returns
``-clock CLOCK``. Once ``::clock_tree_built`` is set, it adds the
``-reference_pin`` of the one register whose arrival is nearest the mean at
every corner. The flow therefore reads the SDC again after clock tree
synthesis. The hand-off SDC is written by ``write_sdc`` from the routed
database (``flow/common/handoff_sdc.tcl``), with the reference pins resolved
and the clocks propagated.

2. Clocks
=========

2.1 Clocks by level
-------------------

Every clock is created on the input port of the same name. The files contain
no generated clock, clock latency or clock transition, so the clocks stay
ideal until the flow propagates them after the tree. All clocks are
asynchronous to each other. The files declare no clock groups, and every path
between clocks is bounded as in section 4.4. The clocks are listed in the
following table.

==================================  ==================  ===========  ============  ===================================
clock (top)                         clock (port)        func period  shift period  source
==================================  ==================  ===========  ============  ===================================
``core_clk``                        ``core_clk``        888.9        4000          chip clock generator, 1.125 GHz
``phyN_rx_clk`` (N = 0 to 7)        ``phy_rx_clk``      1280         4000          recovered by PHY N, 781.25 MHz
``phyN_tx_clk``                     ``phy_tx_clk``      1280         4000          PHY N, 781.25 MHz
``ring_clk``                        ``ring_clk``        10000        4000          board, 100 MHz
==================================  ==================  ===========  ============  ===================================

The functional periods are those of the sources. The top creates its sixteen
PHY clocks in a loop over the eight ports.

2.2 Uncertainty
---------------

The uncertainties are the same at both levels and are listed in the following
table.

==========================  =====  ========  ========  ========
clock                       mode   period    setup     hold
==========================  =====  ========  ========  ========
``core_clk``                func   888.9     26.67     10
PHY receive and transmit    func   1280      38.4      10
``ring_clk``                func   10000     300       10
every clock                 shift  4000      120       10
==========================  =====  ========  ========  ========

Setup uncertainty is 3% of the period and hold uncertainty is 10 ps, as the
Saponite-LX design specification sets them in section 2. The sign-off limits
hold the files to these values as minimums. No reason is written for either
figure (section 6).

3. Interfaces
=============

Every input, clocks and resets included, is driven by a
``BUFx2_ASAP7_75t_R`` (pin ``Y``), and every output drives 4 fF, in all four
files. Each delay is a single value, so it applies to setup and hold alike.
A delay at pin counts from the clock's edge at its input pin, so the clock's
insertion counts against an output path and in favour of an input path. A
delay at mean arrival is referred by ``at_mean_arrival`` to the mean arrival
of the clock at the level's registers.

3.1 ``core_clk`` interfaces
---------------------------

The core interfaces are listed in the following table. ``rxw_`` and ``txw_``
exist only at the port level. At the top they are nets between a partition
and the top's registers, timed through the partitions' views, so the top's
files do not constrain them. The 450 ps on each side of the partition
boundary splits the core period between the port and the top, as derived in
the design specification, section 5.

========================================================================  ===  =====  ====  =====  ============
ports                                                                     dir  level  func  shift  reference
========================================================================  ===  =====  ====  =====  ============
``conv*_data``, ``conv*_epoch``, ``conv*_valid``, ``conv*_last``          in   top    400   1600   mean arrival
``conv*_ready``                                                           out  top    400   1600   mean arrival
``time_tick``, ``time_epoch``                                             in   top    400   1600   mean arrival
``node_*``                                                                out  top    360   1600   mean arrival
``rxw_valid``, ``rxw_data``, ``rxw_epoch``, ``rxw_pair``                  out  port   450   1600   mean arrival
``rxw_ready``                                                             in   port   450   1600   mean arrival
``txw_valid``, ``txw_data``, ``txw_epoch``, ``txw_pair``                  in   port   450   1600   mean arrival
``txw_ready``                                                             out  port   450   1600   mean arrival
========================================================================  ===  =====  ====  =====  ============

3.2 PHY interfaces
------------------

The PHY interfaces are listed in the following table. At the top each delay
is set for ports 0 to 7 against that port's own receive or transmit clock
(``phyN_rx_clk``, ``phyN_tx_clk``). Note that the ``shift`` delays count from
the mean arrival, as every other ``shift`` delay does.

=================================================  ===  ===============  ====  =====  ==============  ==============
ports (port level)                                 dir  clock            func  shift  func reference  shift reference
=================================================  ===  ===============  ====  =====  ==============  ==============
``phy_rx_data``, ``phy_rx_valid``, ``phy_rx_sop``  in   ``phy_rx_clk``   560   1600   at pin          mean arrival
``phy_tx_data``, ``phy_tx_valid``, ``phy_tx_sop``  out  ``phy_tx_clk``   520   1600   at pin          mean arrival
=================================================  ===  ===============  ====  =====  ==============  ==============

3.3 ``ring_clk`` interfaces
---------------------------

The ring interfaces are the same at both levels and are listed in the
following table.

=================  ===  =====  =====  ============
ports              dir  func   shift  reference
=================  ===  =====  =====  ============
``ring_in_*``      in   4000   1600   mean arrival
``ring_out_*``     out  4000   1600   mean arrival
=================  ===  =====  =====  ============

3.4 Scan interfaces
-------------------

Each ``scan_in[k]`` and ``scan_out[k]`` is timed against the clock of chain k
at its mean arrival. A port has chains 0 to 3 on ``core_clk``,
``phy_rx_clk``, ``phy_tx_clk`` and ``ring_clk``. The top has chain 0 on
``core_clk`` and chain 1 on ``ring_clk``, then chains 2 + 4N to 5 + 4N for
port N in the port's order. In ``func`` the chains do not shift, and 40% of
each chain clock's period keeps their ends timed. In ``shift`` the tester
drives and strobes every pin at 40% of the shift period. Each chain of a
port runs from its partition pin straight to a top scan pin, so a port's
budget is the top's 40% and 200 ps for the top's wires and buffers between
the two pins: the routed top of release-1 used up to 165 ps over 40%
(runs/saponite_budgets_shift.txt and runs/saponite_budgets_func.txt). The
resulting delays are listed in the following table.

==================  ======  ======  ======  ======
chain clock         top             port
------------------  --------------  --------------
\                   func    shift   func    shift
==================  ======  ======  ======  ======
``core_clk``        355.56  1600    555.56  1800
PHY receive         512     1600    712     1800
PHY transmit        512     1600    712     1800
``ring_clk``        4000    1600    4200    1800
==================  ======  ======  ======  ======

3.5 Test pins and resets
------------------------

``scan_en`` and ``test_mode`` carry no delay where they are held by case
analysis. In the flow they get an input delay of 0 against every clock
(``-add_delay``) and the bound of section 4.2. The resets carry no input
delay, and each is bounded from its port as in section 4.3.

4. Exceptions
=============

4.1 Reasons
-----------

Every exception in the four files has a comment above it. The reasons written
there are listed in the following table and are referred to by number in the
tables below.

======  ============================================================================
reason  as written in the SDC
======  ============================================================================
1       In ``func`` the scan multiplexers select functional data and the clock
        gates follow their enables.
2       In ``shift`` the scan multiplexers select the chains and every clock gate
        is open.
3       The test pins are freed for the flow only, so that the shift paths get
        hold repair. Both pins reach every domain and are static while the
        chains shift, so 60% of the shift period bounds them in place of any one
        clock's period.
4       The test pins are static while the clocks run, and the flow needs only
        their setup bound. Their input delay counts from the clock's source
        edge, so once the tree is built every scan enable and gate enable would
        read a hold miss of the whole clock insertion, and hold repair would
        delay the pins by it.
5       Each reset is asserted asynchronously and reaches only reset
        synchronisers. One period of its own clock bounds the spread of the
        release over the domain, so the minimum reset length still counts in
        that clock's cycles.
6       The reset synchronisers are left out of the chains. One shift period
        bounds the spread of the release, as one functional period does in
        ``func``.
7       Every crossing is a two-flop synchroniser on a Gray count or a session
        flag, or held data qualified by one. Each direction is bounded by the
        faster clock's period. Held data then settles before its synchronised
        qualifier can pass it, and a Gray count never shows two steps in flight.
8       Chains never mix clocks, so only functional paths cross in ``shift``.
        They keep the ``func`` bound of the faster clock's period, which is now
        the shift period for every clock.
======  ============================================================================

4.2 Case analysis and test pins
-------------------------------

The exceptions on ``scan_en`` and ``test_mode`` are listed in the following
table. In each ``func`` file the case analysis applies where the test pins
are held, and the rows marked flow only apply where they are free.

======================  ===========================================  =====  ======
file                    command                                      value  reason
======================  ===========================================  =====  ======
``port_func.sdc``       ``set_case_analysis``, held                  0      1
``port_func.sdc``       ``set_max_delay``, flow only                 2400   3
``port_func.sdc``       ``set_false_path -hold``, flow only                 4
``port_shift.sdc``      ``set_case_analysis``                        1      2
``saponite_func.sdc``   ``set_case_analysis``, held                  0      1
``saponite_func.sdc``   ``set_max_delay``, flow only                 2400   3
``saponite_func.sdc``   ``set_false_path -hold``, flow only                 4
``saponite_shift.sdc``  ``set_case_analysis``                        1      2
======================  ===========================================  =====  ======

4.3 Resets
----------

Each reset is bounded by ``set_max_delay -ignore_clock_latency`` from its
port, with ``set_false_path -hold`` from the same port. The values are listed
in the following table. At the top the receive and transmit rows are set for
each of ports 0 to 7 in a loop.

======================================  =============  ==============  =================  ==================  ======
from (port level, top)                  ``port_func``  ``port_shift``  ``saponite_func``  ``saponite_shift``  reason
======================================  =============  ==============  =================  ==================  ======
``core_rst_n``                          888.9          4000            888.9              4000                5, 6
``phy_rx_rst_n``, ``phyN_rx_rst_n``     1280           4000            1280               4000                5, 6
``phy_tx_rst_n``, ``phyN_tx_rst_n``     1280           4000            1280               4000                5, 6
``ring_rst_n``                          10000          4000            10000              4000                5, 6
======================================  =============  ==============  =================  ==================  ======

4.4 Crossings
-------------

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` between
the two clocks, with ``set_false_path -hold`` between the same clocks. The
port's crossings are listed in the following table with what each carries.

==============  ==============  ======================================================  =============  ==============  ======
from            to              carries                                                 ``port_func``  ``port_shift``  reason
==============  ==============  ======================================================  =============  ==============  ======
``phy_rx_clk``  ``core_clk``    receive FIFO words, committed packet count, receive     888.9          4000            7, 8
                                session flag
``core_clk``    ``phy_rx_clk``  read packet count, core session flag                    888.9          4000            7, 8
``core_clk``    ``phy_tx_clk``  transmit FIFO words, packet count, core session flag    888.9          4000            7, 8
``phy_tx_clk``  ``core_clk``    sent packet count, transmit session flag                888.9          4000            7, 8
``ring_clk``    ``core_clk``    ring request with held address and data                 888.9          4000            7, 8
``core_clk``    ``ring_clk``    acknowledge, held read data, activity flag              888.9          4000            7, 8
``ring_clk``    ``phy_rx_clk``  ring request with held address and data                 1280           4000            7, 8
``phy_rx_clk``  ``ring_clk``    acknowledge, held read data, activity flag              1280           4000            7, 8
``ring_clk``    ``phy_tx_clk``  ring request with held address and data                 1280           4000            7, 8
``phy_tx_clk``  ``ring_clk``    acknowledge, held read data, activity flag              1280           4000            7, 8
==============  ==============  ======================================================  =============  ==============  ======

The top's own crossings are those of its ring node with its core domain. They
are listed in the following table.

==============  ==============  ======================================================  =================  ==================  ======
from            to              carries                                                 ``saponite_func``  ``saponite_shift``  reason
==============  ==============  ======================================================  =================  ==================  ======
``ring_clk``    ``core_clk``    session flags, request with held data                   888.9              4000                7, 8
``core_clk``    ``ring_clk``    acknowledge, read data, the core's flags                888.9              4000                7, 8
==============  ==============  ======================================================  =================  ==================  ======

The crossings inside a partition are hidden behind its view, so the top's
files leave them out. The flat timing check (``tools/flat_timing.tcl``)
applies each of them again between the top clocks that reach that copy's
clock pins.

4.5 Count
---------

The exception commands of each file, as written and as applied once the top's
loops over the ports are expanded, are listed in the following table. The
files contain no ``set_multicycle_path``, ``set_min_delay``,
``set_clock_groups`` or ``set_disable_timing``.

======================  ===================  ===================  =====================
file                    ``set_max_delay``    ``set_false_path``   ``set_case_analysis``
                        (written, applied)   (written, applied)
======================  ===================  ===================  =====================
``port_func.sdc``       15, 15               14, 14               1
``port_shift.sdc``      14, 14               14, 14               1
``saponite_func.sdc``   7, 21                7, 21                1
``saponite_shift.sdc``  6, 20                6, 20                1
======================  ===================  ===================  =====================

In a ``func`` session either the case analysis or the flow-only rows of
section 4.2 apply.

5. Derates and corners
======================

Every file sets derates of 5% on cells and nets, early and late, which is the
OCV that the design specification, section 2, sets for sign-off. The SRAM
views are typical only, so the top's files give them twice the derate on
their cell delays. The ports contain no SRAM. The derates are listed in the
following table.

=========================================================  ========================  ======  ======
objects                                                    files                     early   late
=========================================================  ========================  ======  ======
every cell delay                                           all four                  0.95    1.05
every net delay                                            all four                  0.95    1.05
``fakeregfile_128x64`` and ``fakeram_256x64`` cell delays  both ``saponite`` files   0.90    1.10
=========================================================  ========================  ======  ======

The top's flow also sets an early derate of 0.86 on the cell delays of the
partitions (``flow/top/setup.tcl``), outside the SDC. The partitions' views
gave their output arcs about 15 ps more delay at FF than flat timing through
their netlists, which hid hold misses into the spines from the top's repair.
Sign-off keeps the files' 5%.

The files set no corner or operating condition, and each is read unchanged at
every corner. Setup and hold are signed off at SS (0.63 V, 100 C) and at FF,
and sign-off also times TT. The flow loads one corner per session (SS by
default), except timing repair after the clock tree, which loads SS and FF
together so that setup and hold are repaired at once. ASAP7 has one set of
extraction rules, so both corners read one SPEF. A budget at the mean arrival
refers to the same register at every corner, because ``at_mean_arrival``
picks the register nearest the mean over all of them.

6. Open points
==============

The setup uncertainty of 3% of each period, the hold uncertainty of 10 ps
and the shift frequency of 250 MHz are targets of the design specification
(section 2) and the interface specification (section 2.1), and the files
give them without a further reason. The following points are open:

* None at present. The four points listed here at release 1.0 were closed
  for release 1.1: ``port_func.sdc`` now cuts the hold check on ``scan_en``
  and ``test_mode`` when the flow frees them, as ``saponite_func.sdc`` does
  (reason 4); the comment on the top's ring crossing no longer speaks of a
  Gray count, since only one-bit handshake flags and held data cross there;
  the untraced figure of 175 ps was taken out of the comment on the top's
  test pins; and the partitions' scan budgets carry 200 ps for the top's
  wires (section 3.4).

Every exception in the four files has its reason written in a comment.
