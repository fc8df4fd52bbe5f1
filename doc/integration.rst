.. ----------------------------------------------------------------------------
.. integration.rst    chip integration notes of hibiscus_oam
.. ----------------------------------------------------------------------------

================================
hibiscus_oam integration notes
================================

1. Design
=========

``hibiscus_oam`` is the Ethernet service OAM fault engine of the switch chip. It checks the CCM records that the
parser extracts, tracks the defects of 2,048 remote MEPs in 1,024 services, walks the client services of a
failed service or port, and sends AIS, LCK and CCM transmit descriptors to the frame generator. The traffic
manager's 576-bit enqueue bus passes through it with two flop stages. The chip has one instance.

The block is delivered as one flat hard macro in ASAP7, with twelve single-port SRAM macros inside, in two
revisions, the base revision and the ECO revision of the B stepping (section 10). Both have the same ports, pins
and timing budgets. The function at the ports is specified in the interface specification
(``doc/interface.rst``), and the design in the block specification (``doc/spec.rst``). These notes give what
the chip needs to place, connect, clock, feed and time the block.

The design is not signed off. The figures below come from the routed database of run ``route_02`` and its
sign-off run ``signoff_02`` unless another run is named, and section 11 lists what stays open.

2. Chip-level connections
=========================

The block's neighbours and the ports that join them are given in the table below. Every output is driven from a
flop. Every input is registered before use, except ``ccm_valid`` and ``desc_ready``, which drive only the
enable of a skid register.

=======================  ===============================================  ======  ============
Neighbour                Ports                                            Edge    Clock
=======================  ===============================================  ======  ============
Parser                   ``ccm_data``, ``ccm_valid``, ``ccm_ready``       north   ``core_clk``
Parser                   ``enq_in``                                       west    ``core_clk``
Traffic manager          ``enq_out``                                      east    ``core_clk``
Port status              ``port_status``                                  north   ``core_clk``
Timebase                 ``timebase_tick``                                north   ``core_clk``
Frame generator          ``desc_data``, ``desc_valid``, ``desc_ready``    south   ``core_clk``
Interrupt controller     ``irq``                                          south   ``core_clk``
Management host          ``reg_req``, ``reg_we``, ``reg_addr``,           south   ``mgmt_clk``
                         ``reg_wdata``, ``reg_ack``, ``reg_rdata``
Clock and reset          ``core_clk``, ``mgmt_clk``, ``core_rst_n``,      south
                         ``mgmt_rst_n``
Test controller          ``scan_en``, ``test_mode``, ``scan_in``,         south   both
                         ``scan_out``
=======================  ===============================================  ======  ============

The enqueue bus is a pure pipeline. A word that stage 1 captures from ``enq_in`` at one ``core_clk`` edge
appears on ``enq_out`` after the next edge, so the block adds two register stages between parser and traffic
manager. Bit i enters and leaves at the same height. The bus has no reset and keeps passing data while the
block is in reset.

``port_status`` and ``timebase_tick`` are timed as ``core_clk`` inputs, and the block has no synchronizer on
them. A source in another clock domain is synchronized on the chip before the block. ``timebase_tick`` is a
one-cycle pulse every 416.7 us, at least 2,048 ``core_clk`` cycles after the previous one. The register port is
the only interface on ``mgmt_clk``, and its crossing into the core domain is inside the block.

3. Outline and layers
=====================

The outline is given in the table below. Coordinates in these notes are in um from the die's south-west corner.

=================================  =================================================================
Quantity                           Value
=================================  =================================================================
Die                                296.62 x 185.49 um, 55,020 um2, long side west to east
Core                               292.30 x 181.17 um, 2.16 um inside each die edge
Row height                         0.27 um
Macros                             8 x ``fakeram_256x128``, 4 x ``fakeram_256x64``, inside the core
=================================  =================================================================

The use of each metal layer is given in the table below. The block uses every layer from M1 to M9, so the chip
routes no signal over it.

=======  ======================================================================================
Layer    Use
=======  ======================================================================================
M1, M2   Signals, and the supply rails along the rows (0.018 um at 0.54 um)
M3, M4   Signals, and the SRAM supply bars on M4
M5, M6   Signals and pins, with supply straps 0.12 um (M5) and 0.288 um (M6) wide at 5.4 um
M7       Signals, and straps 0.544 um wide at 21.6 um that join M6 to the mesh
M8, M9   Supply mesh only, 1.6 um straps at 10.8 um, VDD and VSS alternating
=======  ======================================================================================

In ``route_02`` signal wire lies on M2 to M7 (1,665,919 um, 38,610 um of it on M7), and M8 and M9 carry no
signal. The supply pins are the M9 straps, 27 for each rail, running north to south over the core from y =
2.15 um to y = 183.34 um. VDD straps start at x = 8.76 um and VSS straps at x = 3.36 um, each rail every
10.8 um.

4. Ports and pin order
======================

4.1 Port groups
---------------

The pins stand on the die edge in groups, as ``flow/pins.tcl`` places them. The groups are given in the table
below, with the span that each took in ``route_02``. Within a group the ports follow the order listed, and the
bits of a bus ascend from west to east on the north and south edges and from south to north on the west and
east edges.

================================================  =====  ======  =====  ===========================
Ports, in order                                   Pins   Edge    Layer  Span in ``route_02``
================================================  =====  ======  =====  ===========================
``enq_in[575:0]``                                 576    west    M6     y = 2.32 to 183.18 um
``enq_out[575:0]``                                576    east    M6     y = 2.32 to 183.18 um
``ccm_data``, ``ccm_valid``, ``ccm_ready``,       195    north   M5     x = 153.56 to 294.11 um
``port_status``, ``timebase_tick``
``reg_req``, ``reg_we``, ``reg_addr``,            83     south   M5     x = 2.65 to 79.50 um
``reg_wdata``, ``reg_ack``, ``reg_rdata``
``mgmt_clk``, ``mgmt_rst_n``, ``core_clk``,       4      south   M5     x = 80.46 to 83.24 um
``core_rst_n``
``test_mode``, ``scan_en``, ``scan_in``,          18     south   M5     x = 84.20 to 100.14 um
``scan_out``
``desc_ready``, ``desc_valid``, ``desc_data``,    99     south   M5     x = 101.05 to 192.97 um
``irq``
================================================  =====  ======  =====  ===========================

The enqueue bus spans the whole core height on M6, so that it can cross the macros. The north pins lie east of
the CCM memories, and the south pins west of the walker memories. Each pin is a rectangle of the layer's
minimum width on a routing track, eight widths deep from the die edge (0.032 x 0.256 um on M6, 0.024 x 0.192 um
on M5). The west and east edges have no other pins, and the north and south edges no pins beyond the spans
above.

4.2 Pin order view
------------------

The pin order of each revision is a generated view, built by ``make views`` into ``build/views/<variant>/``
from the database being handed over (section 9). It supersedes the spans above, which are those of
``route_02``. Its columns are given in the table below.

==========  ===================================================================================
Column      Content
==========  ===================================================================================
port        Port name, one bit a row
side        Die edge of the pin (north, south, west or east)
layer       Metal layer of the pin shape
location    Centre of the pin shape in um from the die's south-west corner
order       Position of the pin along its edge
==========  ===================================================================================

5. Clocks
=========

5.1 Clock inputs
----------------

The clocks are given in the table below. They are asynchronous to each other. Each enters on the south edge and
drives a ``BUFx12f`` just inside the core, the root of its tree. The SDC sets 38 ps of setup uncertainty and
8 ps of hold uncertainty on both.

=============  ==============================  ==========  ==========================================
Clock          ``func``                        ``shift``   Registers
=============  ==============================  ==========  ==========================================
``core_clk``   1.25 ns (800 MHz)               10 ns       Every unit but the management side
``mgmt_clk``   5 ns (200 MHz)                  10 ns       Management side of the register port
=============  ==============================  ==========  ==========================================

5.2 Insertion delay at the port registers
-----------------------------------------

Every port budget of section 7 counts from the mean clock arrival at the block's port registers, not from the
clock pin. The mean arrivals measured by sign-off's ``clocks`` check (its ``port_skew`` items in ``func``) in
run ``signoff_02``, on the routed database of ``route_02`` with sign-off's extraction, are given in the table
below. The spread is the largest distance of one port register from the mean, against sign-off's limit of 5%
of the period.

=============  ======  ================  ==============  ===========  ==========
Clock          Corner  Mean arrival      Port registers  Spread       Limit
=============  ======  ================  ==============  ===========  ==========
``core_clk``   SS      528.8 ps          1,856           56.4 ps      62.5 ps
``core_clk``   TT      398.0 ps          1,856           51.0 ps      62.5 ps
``core_clk``   FF      324.1 ps          1,856           48.1 ps      62.5 ps
``mgmt_clk``   SS      143.0 ps          83              8.0 ps       250 ps
``mgmt_clk``   TT      106.4 ps          83              6.4 ps       250 ps
``mgmt_clk``   FF      86.0 ps           83              5.6 ps       250 ps
=============  ======  ================  ==============  ===========  ==========

In ``shift`` the means are the same, and the 10,031 ``core_clk`` port registers (scan chains included) lie
within 117.2 ps of the mean at SS against a limit of 500 ps. The chip balances the neighbours' registers
to these mean arrivals, at each corner. Where the chip's tree delivers the clock to a neighbour earlier or later
than to the block's port registers, the outside budget of section 7 moves by the difference.

The ``clocks`` check as a whole failed in ``signoff_02`` on clock slew (section 11), and the tree is to be
rebuilt, so these arrivals will change. The Liberty views (section 9) carry the arrivals of the database from
which they are built.

6. Resets and scan test
=======================

6.1 Reset inputs
----------------

Each reset is active low, asynchronous at the pin and synchronized by two flops in its own domain, after which
the logic resets synchronously. Both clocks must run while either reset is low. The resets may be asserted and
released in any order and at any time relative to each other. Their minimum lengths are given in the table
below.

==============  ==========================================  =============================================
Reset           Minimum length                              Reason
==============  ==========================================  =============================================
``core_rst_n``  8 ``mgmt_clk`` cycles (40 ns, 32 core)      Two synchronizer stages in each domain, the
                                                            handshake state on both sides, and the core
                                                            reset as seen by the management side
``mgmt_rst_n``  8 ``mgmt_clk`` cycles (40 ns)               Two synchronizer stages and the handshake
==============  ==========================================  =============================================

While the core domain is in reset, ``ccm_ready``, ``desc_valid`` and ``irq`` are low from the third
``core_clk`` edge after ``core_rst_n`` falls. After a core reset the block clears its memories for 256 cycles,
and ``ccm_ready`` stays low until the clear is done. While either domain is in reset the register port neither
starts nor acknowledges a transfer. The interface specification, section 3, gives the full effect of each
reset.

6.2 Scan test
-------------

In functional mode the chip holds ``scan_en`` and ``test_mode`` at 0. In shift both are 1 and both clocks run at
10 ns. Capture runs at functional timing.

Both resets must be held high during shift. The tester raises ``core_rst_n`` and ``mgmt_rst_n`` at least 10 ns
(one shift cycle) before ``scan_en`` rises and keeps them high until at least 10 ns after ``scan_en`` falls. In
test mode each reset pin bypasses its synchronizer and drives its domain directly, and the shift SDC holds
both at 1 by case analysis, so no reset path is timed in shift.

The chains of ``route_02``, as the scan shift simulation of ``make signoff`` read them on the final netlist,
are given in the table below. The chain order itself is written by the flow to ``scan_chains.tsv`` beside the
netlist.

=======  ============  =====================  ==============
Chain    Clock         Flops in ``route_02``  Polarity
=======  ============  =====================  ==============
0 to 2   ``core_clk``  2,853 each             inverting
3        ``core_clk``  2,852                  non-inverting
4 to 6   ``core_clk``  2,853 each             inverting
7        ``mgmt_clk``  89                     inverting
=======  ============  =====================  ==============

The SRAMs are not in the chains. The ECO revision adds its 8 flops to the ``core_clk`` chain of the strip that
holds the walker's select region, so that chain is 8 flops longer. The chain lengths of the ECO database are
not yet measured.

7. Timing budgets
=================

The SDC of each mode sets the delays outside the block for each interface, counted from the mean clock arrival
of section 5.2, with a minimum of 0 on every port. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output carries 10 fF. The functional budgets are given in the table below. The inside share follows the block
specification, section 12, before derate, from a 1,250 ps cycle less 38 ps of uncertainty. The slack is the
worst setup slack of each interface at SS, read by ``scripts/report_paths.tcl`` on the routed database of
``route_02`` with the SS extraction of ``signoff_02``.

===========================  ============  ============  ============  ===========================  =========
Interface                    Clock         Input delay   Output delay  Inside                       Slack
===========================  ============  ============  ============  ===========================  =========
``enq_in`` to stage 1        ``core_clk``  688 ps                      524 ps less setup            +195.6 ps
Stage 1 to stage 2           ``core_clk``                              1,212 ps across the die      +471.6 ps
Stage 2 to ``enq_out``       ``core_clk``                688 ps        524 ps less clock to output  +154.7 ps
North inputs                 ``core_clk``  563 ps                      649 ps less setup            +33.4 ps
``ccm_ready``                ``core_clk``                563 ps        649 ps less clock to output  +442.0 ps
``desc_ready``               ``core_clk``  500 ps                      712 ps less setup            +125.7 ps
South outputs                ``core_clk``                500 ps        712 ps less clock to output  +390.8 ps
Register port inputs         ``mgmt_clk``  2,500 ps                    2,462 ps of the 5 ns cycle   +1,953.2 ps
Register port outputs        ``mgmt_clk``                2,500 ps      2,462 ps of the 5 ns cycle   +2,166.1 ps
Scan, chains 0 to 6          ``core_clk``  500 ps        500 ps
Scan, chain 7                ``mgmt_clk``  500 ps        500 ps
===========================  ============  ============  ============  ===========================  =========

North inputs are ``ccm_data``, ``ccm_valid``, ``port_status`` and ``timebase_tick``. South outputs are
``desc_data``, ``desc_valid`` and ``irq``. The scan rows cover ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``, timed in ``func`` too.

The reset inputs have an input delay of 0 in ``func``. Their wire to the first synchronizer stage is bounded to
1,250 ps by ``set_max_delay -ignore_clock_latency``, with no hold check, since the first stage samples a reset
edge at any time. The chip therefore needs no timed relation between a reset and either clock, only the minimum
lengths of section 6.1.

In ``shift`` both clocks run at 10 ns and every port has an input or output delay of 4,000 ps, with both resets
held at 1. The shift SDC's hold of the resets was run on the database of ``route_02`` as run ``shift_reset``,
which gave a shift setup slack of +669 ps at SS.

8. Power feed
=============

8.1 Bumps and feed points
-------------------------

The block is fed from the chip's bumps directly above it, through its M9 straps. VDD and VSS bumps alternate on
one checkerboard over the die, as ``flow/bumps.tcl`` (``make -C flow bumps``) lays it out on the base
floorplan. The pattern is given in the table below.

=================================  =================================================================
Quantity                           Value
=================================  =================================================================
Sites                              12 columns x 7 rows of 24.72 x 26.50 um over the die
Bump centres                       ((c + 0.5) x 24.72 um, (r + 0.5) x 26.50 um), c = 0 to 11, r = 0 to 6
Rail of a site                     VDD where c + r is even, VSS where it is odd
Bumps                              42 VDD, 42 VSS
Pad                                16 um wide, centred on its site
Feed points                        62 on VDD and 59 on VSS, at each M9 strap of the rail under a pad, at
                                   the bump's height
=================================  =================================================================

The feed points are listed by layer and coordinates in the ``[power]`` table of
``signoff/hibiscus_oam.base.toml``, which the sign-off ``ir`` check reads. The chip places its bumps on this
pattern. A different pattern voids the drop figure below, which must then be measured again with the chip's own
feed points.

8.2 Share of the drop
---------------------

The specification's 2% static drop per rail (14 mV at 0.7 V) is the block's share, from the feed points to any
supply pin in the block with the feed points held ideal. The package and the chip's grid down to the bumps are
outside the block and are budgeted at the chip level, and their drop adds to the block's. The shares are given in
the table below.

=========================================  ====================  ==============================================
Part of the supply path                    Budget                Measured
=========================================  ====================  ==============================================
Package and chip grid down to the bumps    chip level            not measured by the block
Block grid, feed points to supply pins     2% per rail           1.60% on VDD, 1.60% on VSS
=========================================  ====================  ==============================================

The 1.60% on each rail comes from run ``ir`` on the layout of ``route_02`` with the 25 um checkerboard, at the
workload's 113.7 mW of ``signoff_02`` (about 162 mA, or 4 mA a bump). The worst VDD point lies at the
``svc_tab_1`` macro and the worst VSS point at the west edge. The SRAMs are counted with the specification's
5 mW per 256x128 and 3 mW per 256x64 macro at full activity, so the power and the drop are estimates. Sparser feeds gave more drop on the same layout, as the table below shows.

=========================================  ===================  ===================
Feed                                       VDD                  VSS
=========================================  ===================  ===================
Offset 50 um grids, 40 and 18 points       2.30%                4.37%
Checkerboard at 30 um                      2.15%                2.33%
Checkerboard at 25 um                      1.60%                1.60%
=========================================  ===================  ===================

9. Views
========

9.1 Contents
------------

The hand-off views of a revision are built by ``make views VARIANT=base`` or ``make views VARIANT=eco`` into
``build/views/<variant>/``, from that revision's routed database. They are built, not committed. The views are
given in the table below.

===================  ==========================================================================================
View                 Content
===================  ==========================================================================================
GDS                  Layout of the block with its macros
LEF                  Abstract with the outline, the signal pins on M5 and M6 and the supply pins on M9
Liberty              Timing model of the block at SS, TT and FF, one file per corner
Verilog              Netlist of the routed database, with the scan chains stitched
SPEF                 Extracted parasitics, one file per corner (SS, TT, FF)
SDC                  Constraints by mode, ``func`` and ``shift``
Pin order            The table of section 4.2
===================  ==========================================================================================

Each Liberty model is written in a session of its own for one corner, from an SDC without
``set_driving_cell``, so that no assumed driver is built into the model's input arcs and the chip's timer
applies its own. The model's clock arrivals are those of section 5.2 at its corner.

9.2 Checks
----------

No check of the views has run yet, so their results are not yet measured and none is given here. Sign-off's
own checks on the base database in
``signoff_02`` found the GDS clean beyond the stock blocks' rules in the 114 of 570 windows that the DRC deck
read, and every pin and port on its net in LVS. The ``rebuilt`` check, which compares committed views with
rebuilt ones, did not apply, since the configuration names no committed view.

10. Revisions
=============

10.1 Change
-----------

The ECO revision changes one choice of the walker. At each MEG level, a waiting LCK root starts its walk before
every waiting AIS root of that level, where the base revision starts the roots of a level in their order of
arrival. The change is described in ``eco/CHANGE.rst``. Both revisions have the same ports, the same pins and
pin order, the same timing budgets and the same reset and scan rules. ``ID`` reads 0x4F414D31 in both, so
software cannot tell them apart from the registers.

The change adds one LCK-pending flag for each level (8 flops) and about 62 gates and buffers in the walker's
select region. It is made by a script on the routed base database with the clock tree frozen, with at most 300
cells added or moved. The new flops join existing ``core_clk`` leaves and the scan chain of their strip.

10.2 Differences at the ports
-----------------------------

The revisions differ only where an AIS root and an LCK root of one level wait together when the walker serves
that level. The outcomes that can then differ are given in the table below.

===================================  ========================================================================
Item                                 Difference
===================================  ========================================================================
First descriptors                    Their order, and whether a root's walk sends any, since a root that one
                                     revision walks at once can be emptied by a rebuild in the other
``AIS_ON``, ``LCK_ON``               The times at which walk flags are set, and a flag set in one revision
                                     only
``svc_tab`` AIS and LCK timers       They follow the walk flags above, and so do the periodic descriptors
``IRQ_STATUS`` bit 5, ``irq``        A root queue overflow in one revision only
``STATUS`` bits 2 to 5               How long the busy bits stay high, and the rebuild bits with the
                                     overflow above
``desc_data`` sequence               The sequence numbers of every descriptor after a difference
Services reached over several paths  Their walk flag and first descriptor, where the paths' child entries
                                     differ in the type's enable bit and their order changes
===================================  ========================================================================

The port-down latency of 8 cycles, the walk rate of one service per cycle, the root queue depth and every other
unit are the same in both. In the ECO revision an AIS root can wait behind the LCK roots of its level, with all
1,024 services at one level at most 262,144 cycles (0.33 ms) beyond the base revision's wait.

10.3 Status of the ECO revision
-------------------------------

The ECO revision's RTL patch passes its 17 bench runs, and its workload trace equals the recorded one, as in
the base (``eco/README.rst``). Its database, its sign-off under its own configuration, its equivalence with the
patched RTL, its cell count against the limit of 300 and its views are not yet measured.

11. Open items
==============

The design is not signed off. ``signoff_02`` ended in SIGNOFF FAIL, and the misses that stand are the rows of
``signoff/pending``, given in the table below with their figures on ``route_02``.

===============  ===============================================================================================
Row              Miss on ``route_02``
===============  ===============================================================================================
``slack``        Setup -198.5 ps in ``func`` at SS on 130 endpoints inside the walker, on the visited
                 test-and-set loop, and hold -36.3 ps at FF on 87 endpoints, shift paths in ``u_visited_ais``.
                 No port interface misses setup (section 7)
``electrical``   Data slew up to 623.5 ps against Liberty's 320 ps at SS on 1,680 pins, and one output at
                 23.57 fF against 23.04 fF
``clocks``       Clock slew 251.2 ps at TT against 60 ps on 1,014 of 20,059 register clock pins, and 326 ps at
                 the SRAM clock pins
``routing``      Two M4 spacing markers between an ``rmep_state`` macro and its neighbour's wire. The floorplan
                 now stands the stacked macros 2.16 um apart, which no routed run has yet used
``rtl``          5,164 of 19,967 registers and 640 of 1,412 macro inputs not shown equal to the RTL, not yet
                 diagnosed, while the bench passes on both netlists and the final netlist is proved equal to
                 synthesis
``record``       No recorded sign-off figures yet
===============  ===============================================================================================

Since ``signoff_02`` the static drop (section 8) and the shift-mode reset paths (section 7) have been closed on
the same database. The next routed run rebuilds the clock tree and repairs on a corrected wire model, so the
clock arrivals of section 5.2, the slacks of section 7 and the pin spans of section 4.1 are to be read again
from it. The ECO revision is not signed off and has not been built (section 10.3), and the checks of the views
have not run (section 9.2).
