.. ----------------------------------------------------------------------------
.. close_09.rst    third closing round on close_08, with nets near the slew limit split
.. ----------------------------------------------------------------------------

==============
Run close_09
==============

1. Purpose
==========

After ``close_08``'s second round, ``signoff_11`` met timing in both modes at every corner and passed routing,
DRC, LVS and the clock checks, and missed only the slew limit, on 19 pins at SS (``runs/close_08.rst``). A
session on the second round's database with ``signoff_11``'s SS extraction traced them: all 19 lie on two nets
that the round's ``repair_design`` had made, as given in the table below.

=====================================  ===========================  =========================================
Net after round 2                      Before round 2 (signoff_10)  After round 2 (signoff_11)
=====================================  ===========================  =========================================
``net45880``: 9 loads, 113.0 um        ``place21450`` (``BUFx6f``)  ``wire45881`` (``BUFx3``), put beside
(``place21445`` to ``place21449``      drives them, worst 292.1 ps  ``place21450`` by ``repair_design``,
and 4 gates)                                                        worst 480.2 ps
``net45881``: 45 loads, 87.4 um        ``load_slew42850``           ``wire45882`` (``BUFx16f``), worst
(test enables of ``u_visited_ais``'s   (``BUFx16f``), worst 301.2   338.6 ps
cloned gates)                          ps
=====================================  ===========================  =========================================

Both were over 288 ps, the 90% that ``repair_design`` repairs to (``SLEW_MARGIN`` = 10), and under 320 ps before.
The resizer cannot estimate a net that it changes while a SPEF is read (EST-0104), so ``repair_design`` timed its
new buffer's net without wire and found a ``BUFx3`` enough for 113 um. The first round's misses in ``signoff_10``
came the same way: ``wire42852`` (``BUFx16f``, 38 loads over 114.2 um, 488.5 ps) and ``wire42821`` (``BUFx3``, 5
loads over 75.7 um, 445.6 ps) were ``repair_design``'s buffers of that round. The closing stage's later split of
loads still over the limit could not see them, since a changed net has no extraction until the next round.

The fix (commit ``c076c83``, ``flow/slew_split.tcl``) buffers every data net with a load over 288 ps in the
round's extraction before ``repair_design`` runs, by its pins' places alone, so that no net it leaves spans more
than 40 um of half perimeter: the loads are halved until each half with its driving pin spans no more than that,
a half beyond it gets a buffer at its centre, a single far load gets repeaters at most 40 um apart, and a weak
driver of a short net is upsized or gets a buffer beside it (``doc/spec.rst``, section 10.4). The bound comes from
the second round's extraction (``signoff_11``) of every net driven by a buffer, grouped by driver and span, as
given in the table below.

============  ============================================  =====================================
Driver        Worst load slew at SS, by half perimeter       Loads on the worst net
============  ============================================  =====================================
``BUFx5``     145.0 ps at 0-10 um, 290.5 ps at 30-40 um,     43, 47, 42
              306.8 ps at 50-60 um
``BUFx6f``    218.4 ps at 30-40 um, 279.8 ps at 40-50 um,    54, 32, 28
              279.4 ps at 90-100 um
``BUFx8``     106.4 ps at 30-40 um, 152.9 ps at 70-80 um     32, 25
``BUFx16f``   163.0 ps at 30-40 um, 338.6 ps at 80-90 um     32, 45
============  ============================================  =====================================

2. The run
==========

The third round ran on ``close_08``'s second round in build ``run08``, from the checkout at commit ``c076c83``, by
the flow's own round recipe: ``make -C flow gds CLOSE_ROUNDS=3`` with ``-o`` on the close, close-rounds and final
stamps and on the second round's database, so that ``make`` took those as current and rebuilt neither the
earlier rounds nor their stamps (rounds 1 and 2 ran at commits ``0b61f88`` and ``ab581db``, whose close stamps
differ from ``c076c83``'s). A build from scratch at ``c076c83`` runs all three rounds with the split in each;
that was not run.

The third round's repair step read and did as given in the table below (its log lines are in section 5).

===============================================  ======================================================
Step                                             Result
===============================================  ======================================================
Before (``close_08``'s second round,             setup +19.0 ps at SS; hold +23.8 ps at SS, +6.4 ps at FF;
round's own extraction)                          19 slew pins
Clock tree                                       left as it is
Slew split                                       14 nets over 288 ps, 40 buffers, one ``BUFx5`` resized to
                                                 ``BUFx8``; the two nets of ``signoff_11``'s 19 pins took 5
                                                 buffers each
``repair_design``                                one slew violation found, no buffer
``repair_timing -hold``, 10 ps                   52 endpoints, 73 buffers
Cells added                                      113, one resized
Nets cleared                                     198; the full route then routes every signal net
===============================================  ======================================================

The full route took 72.2 min on 8 threads (router peak 36.2 GB) and left no router marker; the router's check over
the whole die in a session of its own found 273 markers between two nets, 201 of them corner spacings, as after
``close_08``'s two rounds (274 and 280) and on ``route_05`` (269). The round's own extraction after it read setup
+21.8 ps at SS, no slew and no capacitance violation, and one hold miss: -1.4 ps at SS and -21.4 ps at FF, both at
``u_walker.u_frontier.g_level[4].g_slot[2].stored[7]``'s scan input.

That path starts at ``u_rmep_state_3.rdata[19]`` (an ``SDFHx1``), whose output net ``_001980_`` (two loads over
22.3 um, one of them the hold buffer ``hold45401``) read 305.5 ps in the second round's extraction. Its span was
within the bound, so the split put a ``BUFx4f`` beside the flop. ``insert_buffer`` keeps the driver on the net
that carries the extraction and moves the loads to a new net, so the repairs went on timing the flop into the whole
23.6 fF wire: a session on the second round's database and extraction read hold at that scan input +48.7 ps before
the split and +26.1 ps after it, and the hold repair, which started at +6.4 ps over all endpoints, had no reason to
touch it. After the route the flop drives a stub: its output fell from 65.2 to 27.4 ps of delay, the hold buffer's
from 59.4 to 17.0 ps, and the capture clock was the same within 0.9 ps (406.6 and 407.5 ps), so the slack fell by
70 ps. The split now resizes such a driver instead, to the strongest master of its function up to four times its
drive (commit ``6b072d9``): the flop becomes an ``SDFHx4``, its net keeps its extraction, and the same session
read +7.0 ps there after the split, which the hold repair then sees.

Of the project's own checks on the third round's database, the Vt mix read 4.7% SLVT of 123,856 cells (pass) and
utilization 61.4% against the 61.5% allowed (pass).

3. Sign-off of the third round
==============================

A whole sign-off run (``signoff_12``, ``signoff run signoff/hibiscus_oam.toml -j 6 --record --out
build/signoff/round3``, 42 min) read the third round's final database and GDS from the checkout at commit
``8cbe2c9``, whose pending list no longer named the base's electrical and record items. It ended in SIGNOFF FAIL
with 27 checks passed and slack failed; record was not applicable with ``--record``, and the figures it wrote were
not kept, since the run failed. Electrical passed at every corner: no pin over its slew or capacitance limit.
Routing, DRC (no marker), LVS, clocks and IR passed. Slack failed on the one endpoint of the round's own
extraction, by the same amounts: hold -1.4 ps at SS, -16.8 ps at TT and -21.4 ps at FF, in both modes, at
``u_walker.u_frontier.g_level[4].g_slot[2].stored[7]``'s scan input; the next worst endpoint read +9.3 ps at FF.
The run's figures are given in the table below, beside ``signoff_11``'s.

==================================  ==========================  ==========================
Figure                              ``signoff_11`` (round 2)    ``signoff_12`` (round 3)
==================================  ==========================  ==========================
Setup at SS, TT, FF                 +19.0, +200.4, +304.4 ps    +21.8, +201.4, +305.8 ps
Hold at SS, TT, FF                  +23.8, +14.7, +6.4 ps       -1.4, -16.8, -21.4 ps (one
                                                                endpoint)
Shift setup at SS                   +810.2 ps                   +811.6 ps
Slew pins over 320 ps at SS         19                          0
Port register skew at SS            60.4 ps                     58.2 ps
Clock pin slew at TT                38.3 ps                     41.0 ps
Static IR drop, power               1.72%, 124.7 mW             1.72%, 124.7 mW
Placed cells, cell area             123,772                     123,885, 18,475 um2
Routing and DRC markers             0, 0                        0, 0
==================================  ==========================  ==========================

The project's clock tree check, the path report and the shift check were not run on the third round's database:
the fourth round followed at once.

4. The fourth round
===================

The fourth round ran on the third from the checkout at commit ``6b072d9`` (the driver resize of section 2, and a
target for a fourth round in ``flow/close.mk``), by the round recipe of ``make -n`` with the same ``-o`` stamps, in
two parts so that its full route waited for ``signoff_12`` to end. Its repair step read and did as given in the
table below.

===============================================  ======================================================
Step                                             Result
===============================================  ======================================================
Before (the third round's own extraction)        setup +21.8 ps at SS; hold -1.4 ps at SS and -21.4 ps at FF
                                                 (one endpoint); no slew pin over 320 ps
Slew split                                       4 nets over 288 ps, 7 buffers; ``place23140`` resized from
                                                 ``BUFx10`` to ``BUFx16f``; one net of 40.1 um with 44 loads
                                                 (288.4 ps) left as it was, its halves each within 40 um
``repair_design``                                2 slew violations, one buffer
``repair_timing -hold``, 10 ps                   2 endpoints, 5 buffers (worst after: +10.1 ps)
Cells added                                      13, one resized
Nets cleared                                     22; the full route then routes every signal net
===============================================  ======================================================

The net left as it was went to ``repair_design`` over the margin; the split now buffers each half of such a net
(commit ``c0cd27c``, not run in a round).

Its full route took 73.9 min on 8 threads (router peak 36.4 GB) and left no router marker; the router's check over
the whole die found 258 markers between two nets, 189 of them corner spacings. The round's own extraction before
and after reads as given in the table below.

=========================  ==================  ==================
Figure                     Before              After
=========================  ==================  ==================
Setup WNS at SS            +21.8 ps            +22.8 ps
Hold WNS at SS             -1.4 ps (1)         +20.6 ps
Hold WNS at FF             -21.4 ps (1)        +9.3 ps
Slew violations at SS      0                   0
Capacitance violations     0                   0
=========================  ==================  ==================

5. Sign-off of the fourth round
===============================

A whole sign-off run (``signoff_13``, ``signoff run signoff/hibiscus_oam.toml -j 6 --record --out
build/signoff/round4``, 42 min) read the fourth round's final database and GDS from the checkout at commit
``6b072d9``. Its verdict line was the following.

::

    SIGNOFF PASS hibiscus_oam-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared

``runs/signoff.csv`` is that run's file. Its figures are given in the table below, beside the third round's.

==================================  ==========================  ==========================
Figure                              ``signoff_12`` (round 3)    ``signoff_13`` (round 4)
==================================  ==========================  ==========================
Setup at SS, TT, FF                 +21.8, +201.4, +305.8 ps    +22.8, +201.7, +305.9 ps
Hold at SS, TT, FF, both modes      -1.4, -16.8, -21.4 ps (one  +20.6, +15.2, +9.3 ps
                                    endpoint)
Shift setup at SS                   +811.6 ps                   +813.3 ps
Slew and capacitance pins over      0                           0
their limits
Port register skew at SS            58.2 ps                     58.1 ps
Clock pin slew at TT                41.0 ps                     38.0 ps
Static IR drop, power               1.72%, 124.7 mW             1.72%, 124.7 mW
Placed cells, cell area             123,885, 18,475 um2         123,898, 18,476 um2
Routing and DRC markers             0, 0                        0, 0
==================================  ==========================  ==========================

Of the project's own checks on the fourth round's database, the Vt mix reads 4.7% SLVT of 123,869 cells (pass),
utilization 61.4% against the 61.5% allowed (pass), and the shift through all 8 chains passes (``SCAN SHIFT PASS:
8 chains, 20746 flops``, run beside the sign-off on its final netlist). ``scripts/check_clock_tree.tcl`` on sign-off's parasitics fails
on 14 trunk buffer inputs over 60 ps at TT, the worst 147.2 ps at ``clkbuf_1_1_0_core_clk_regs/A`` (152.1 ps on
``close_08``), with ``core_clk``'s insertion at SS 436.7 to 678.5 ps; the register and macro clock pins are within
the limit (38.0 ps). ``scripts/report_paths.tcl`` on sign-off's SS parasitics reads the visited loop +27.5 ps,
the frontier select +88.5 ps, the enqueue bus +53.7 ps in, +534.5 ps across and +176.8 ps out, north in +29.0 ps
and south in +54.4 ps.

The hand-off views of the base were then built from the fourth round's database with ``signoff_13``'s extraction
(``make -C flow views VARIANT=base VIEWS_PARASITICS=build/signoff/round4/parasitics``, 17 min): GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF, SDC of both modes and the pin order. Every check passed (``VIEWS CHECKS PASS``): the
GDS with 1,551 port labels at their pins, the netlist with 1,551 ports and 123,910 instances, the LEF with 1,553
pins and equal shapes, the pin order, both SDC views, and the Liberty of each corner within 5.0 ps of the drivers'
delay and with every endpoint within 1.0 ps of sign-off's slack. The negative tests of the view checks
(``make -C flow views-negative``, from the worktree at ``6b072d9``) ran on these views afterwards and ended in
``VIEWS NEGATIVE PASS``: each check failed on its bad copy and named its fault (GDS, netlist, LEF, pin order,
both SDC modes and the Liberty model at each corner). The Liberty cases compared against the sign-off timing
in that build's default sign-off folder (``build/signoff/full``, an earlier run's), not ``signoff_13``'s; a failure
on the bad model is all that the negative test reads.

6. Clock tree
=============

The project's clock tree check failed on ``close_08`` with 14 trunk buffer inputs over 60 ps at TT, the worst
152.1 ps at ``clkbuf_1_1_0_core_clk_regs/A``, behind the register tree's root net; the rounds of this run leave
the tree as it is. Two measurements were made for the next attempt. On the second round's database, the 2,537
nets of the tree that a tree buffer drives into another tree buffer hold 37.8 mm of wire: 15.9 mm on M4, 16.8 mm
on M5, 2.6 mm on M6 and 0.4 mm on M7. The root net ``clkbuf_0_core_clk_regs`` (a ``BUFx24``) runs 195 um, 86 um
on M4 and 90 um on M5, and 36 such nets run 80 um or more. The kit's M6 and M7 have about 60% of M4's and M5's
resistance per um (``flow/layer_rc.tcl``), so moving these nets up would take about 40% off their wire's RC, short
of halving the 152.1 ps; repeaters on the long trunk nets are needed as well.

The tree builder's ``-distance_between_buffers`` does that. The flow's clock tree step was run again on
``route_05``'s placed database with ``CTS_BUF_DISTANCE`` = 40 um (a build folder of its own, 7.7 min, 2.4 GB), and
both trees were timed at the slow corner on the flow's placement estimate (clock wires on M5), as given in the
table below.

=======================================  ======================  ======================
Figure (placement estimate, SS)          Tree of ``route_05``    ``CTS_BUF_DISTANCE`` 40
=======================================  ======================  ======================
Tree buffers and inverters               9,373                   9,397
Tree buffer inputs over 52 ps            45                      30
Worst tree buffer input                  75.6 ps                 75.5 ps
Setup skew of ``core_clk``               289.5 ps                247.9 ps
=======================================  ======================  ======================

The estimate does not see the routed trunk's slew (its worst input lies at a gated clock's root, while sign-off's
parasitics put the register tree's root loads at 152.1 ps), so what the option does after routing is not known. It
changes the tree from the clock tree step on, and so needs the clock tree, global route, detailed route and the
closing rounds again: about 9 to 10 h on this machine.

On the fourth round's database, with ``signoff_13``'s TT extraction, the 14 pins over 60 ps lie on six nets, each
driven by a trunk buffer whose loads stand 23 to 90 um away. The tree builder put them there: on the clock tree
step's database (``4_1_cts.odb`` of build ``run08``) four of these drivers, the ones looked up there, stand at the same
places within 0.6 um, and the closing rounds only upsized them. The nets are given in the table below, with the resistance of
the extracted wire from the driver to the worst load and the Elmore delay to it (the sum over that path of each
resistor times the capacitance beyond it), read from the SPEF by a script of this run.

===========================================================  ==============  =================  ========  =======
Net (driver at)                                              Pins over       Worst pin          R to it   Elmore
                                                             60 ps                                        delay
===========================================================  ==============  =================  ========  =======
``clknet_0_core_clk_regs`` (148.3, 93.2)                     2 of 2          147.2 ps           3,152 Ω   30.9 ps
``clknet_5_7_0_core_clk_regs`` (114.5, 91.5)                 4 of 4          100.6 ps           2,406 Ω   16.0 ps
``clknet_5_5_0_core_clk_regs`` (127.3, 61.3)                 4 of 4          93.2 ps            2,264 Ω   13.2 ps
``clknet_0_u_walker.u_frontier.g_level[4].g_slot[2]``        1 of 2          85.8 ps            3,057 Ω   20.9 ps
``.gclk_clone1`` (131.9, 110.7)
``clknet_5_26_0_core_clk`` (176.6, 121.0)                    1 of 2          78.0 ps            2,672 Ω   12.3 ps
``clknet_5_1_0_core_clk_regs`` (55.8, 56.4)                  2 of 4          69.2 ps            2,112 Ω   13.1 ps
===========================================================  ==============  =================  ========  =======

On one net the slew follows the Elmore delay: the loads of ``clknet_5_1_0_core_clk_regs`` at 5.4, 9.3 and 13.1 ps
read 35.7, 52.7 and 69.2 ps, about 10 ps plus 4.5 times the delay, so a pin within 60 ps needs about 11 ps or
less. A repeater halfway along a branch cuts the Elmore delay of each half to about a quarter, so one repeater
on each branch of these six nets would bring every pin under the limit, while M6 and M7 alone (about 40% off)
would not. The repeaters add a buffer's delay to the sinks below them, so a repair must give every branch of a
net the same repeater to keep the net's branches balanced, and the rounds after it must time the new nets with
wire: the closing stage times the nets it changes without wire until the extraction after the route, as when
``close_06``'s one trunk buffer on the root net, timed so, lay on its worst setup path after the route (-49.3 ps,
``runs/close_06.rst``).

The closing stage now does so in the rounds that change the tree (``flow/trunk_repeat.tcl``,
``doc/spec.rst``, section 10.4): every group of a slow trunk net's loads, at most 30 um
across, gets a ``BUFx16f`` halfway from the driver. Run alone on the fourth round's database with the round's own
extraction (a session that wrote a scratch database, not routed), it found 14 trunk nets with a load over 52 ps at
SS, the six above among them, and put 29 repeaters on them: two each on the register tree's root net and on
``clknet_5_5_0_core_clk_regs``, one on ``clknet_5_7_0_core_clk_regs``, whose four loads lie within 30 um.

Two more settings of the tree builder were tried on ``route_05``'s placed database as above (build folders of
their own, 8 min and 2.5 GB each), with the same estimate; neither shortens the register tree's root net, whose
loads the builder places at the two halves of the die:

=======================================  ==========================  ==========================
Figure (placement estimate, SS)          ``-tree_buf BUFx16f`` and   Branching point buffers
                                         buffers at 40 um            and buffers at 30 um
=======================================  ==========================  ==========================
Tree buffer inputs over 52 ps            28                          43
Worst tree buffer input                  76.8 ps at                  75.6 ps at a gated
                                         ``clkbuf_1_1_0_core_clk``   clock's root
                                         ``_regs/A``
Setup skew of ``core_clk``               248.6 ps                    273.3 ps
=======================================  ==========================  ==========================

7. Next
=======

- The project's clock tree check: one repeater on each branch of the six nets above, in a round that changes
  the clock tree, and a round after it that repairs on the extraction of its route (two full routes, about
  3.5 h), then sign-off and the ECO again on the new database.
- A build from a clean clone at the last commit, which runs the four rounds with the current scripts, and its
  sign-off with ``--record``.
- The ECO revision on this base: its edit session, then its route, with ``ECO_ROUTE`` = full unless a sign-off
  routing check of the held-wire route shows no corner spacing, its final step, its sign-off and views.
