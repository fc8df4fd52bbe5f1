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
