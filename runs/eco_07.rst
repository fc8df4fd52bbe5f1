.. ----------------------------------------------------------------------------
.. eco_07.rst    ECO revision on close_09's fourth round: edit, route, closing round, sign-off
.. ----------------------------------------------------------------------------

==========
Run eco_07
==========

1. Run
======

``eco_07`` built the ECO revision on the signed-off base: the final database of ``close_09`` after its fourth
round (``signoff_13``, SIGNOFF PASS for ``hibiscus_oam-base``; build ``run08``), named to the ECO's make rules as
``BASE``. The edit session and the route ran from a worktree at commit ``743bd0f`` with a build folder of its own
(``eco10``): ``make -C flow eco`` synthesized the patched RTL and its two references and ran ``flow/eco.tcl`` (4
threads); the route was then the whole-die route of ``flow/eco_full.tcl`` (``ECO_ROUTE`` = full, 8 threads), run by
the recipe's own command line, and ``make -C flow eco ECO_ROUTE=full`` wrote the final database, the GDS, the cell
count and the scan shift check. Sign-off run ``signoff_14`` read that database (section 4). Its two misses led to
the ECO's closing round (commits ``7222233`` and ``8a7b070``), which ran from a second worktree at ``8a7b070`` on the
same build folder, with the route's database taken as current (``make -o``), followed by the final step and the
ECO revision's sign-off ``signoff_15`` (sections 5 and 6).

2. Edit session
===============

The script's lines on the fourth round's database are given in the table below, beside those on the third
round's (``eco_06``).

===============================================  ============================  ============================
Step                                             ``close_09``, fourth round    ``close_09``, third round
                                                                               (``eco_06``)
===============================================  ============================  ============================
Base cells, registers                            123,910 and 20,746            123,897 and 20,746
Patch                                            8 flops and 76 gates added,   the same
                                                 60 cells removed, 50 pins
                                                 moved; equal to the ECO
                                                 netlist at 23,878 sinks
New cells, free area of ``walker_select``        8.7 um2 of 298.5 um2          8.7 um2 of 298.8 um2
Paths through new cells before sizing, at SS     setup +17.5 ps, hold +80.0    setup +16.3 ps, hold +77.1
and FF                                           ps, hold +21.4 ps at FF       ps, hold +19.5 ps at FF
Sizing                                           ``eco_cell_21`` and           the same
                                                 ``eco_cell_27`` ``INVx1`` to
                                                 ``INVx2``
Hold buffers                                     none                          none
At the final places                              setup +85.8 ps, hold +83.9    setup +93.3 ps, hold +78.0
                                                 ps, hold +23.5 ps at FF; no   ps, hold +20.1 ps at FF; no
                                                 slew or capacitance pin       slew or capacitance pin
Proof of the edited netlist                      ``VERIFY PASS``, 20,754       ``VERIFY PASS``, 20,754
                                                 registers paired              registers paired
Nets to route again                              353                           360
Time                                             11.3 min                      11.7 min
===============================================  ============================  ============================

The LCK-pending flops join the leaf nets ``clknet_leaf_609_core_clk_regs`` (six) and
``clknet_leaf_597_core_clk_regs`` (two), each beside a flop of that leaf, and scan chains 4 (six) and 3 (two). The
timing figures are the script's own: kept nets on the base's extraction, changed nets (264) on the placement
estimate.

3. Route of the whole die
=========================

``eco_full.tcl`` routed the 353 changed nets globally (0.2 min), took every signal wire off (124,749) and routed the
whole die from the guides, those of the base for kept nets. The router's iterations are given in the table below;
its peak was 39.2 GB by its own count, and the session took 72.0 min.

=========  ==================  ==============
Iteration  Violations after    Time
=========  ==================  ==============
0          41,162              19.4 min
1          10,546              22.3 min
2          8,732               15.8 min
3          410                 7.8 min
4          11                  1.1 min
5          0                   0.2 min
=========  ==================  ==============

The final step, GDS and checks followed by ``make``: the count of ``scripts/count_eco_cells.tcl`` against the base
was 84 logic cells added, 60 removed, none moved or resized (limit 300), with 1,644 fill and tap cells added and
1,560 removed, and the scan shift check passed on all 8 chains and 20,754 flops.

4. Sign-off of the routed database
==================================

``signoff_14`` (``signoff run signoff/hibiscus_oam.toml -D variant=eco -j 6``, 41 min) passed 24 checks, among them
routing, DRC, LVS, ``rtl`` (the ECO netlist equal to the patched RTL), ``frozen``, the bench on the patched RTL, the
gate-level simulation and the clock checks. It missed the checks given in the table below.

==================  ================================================================================================
Check               Result
==================  ================================================================================================
``slack``           Setup met (+21.7 ps at SS). Hold -9.3 ps at FF and -5.2 ps at TT, in both modes, on one endpoint:
                    the scan input ``u_walker.u_roots.g_type[1].g_level[0].write_pointer[2]/SI`` from
                    ``u_walker.u_roots.g_order[4].ahead[5]``, a path of the base that the whole-die route laid anew
``electrical``      21 pins over 320 ps at SS in both modes (332.0 ps at worst), all on the net of
                    ``u_svc_arb.u_defect.root_level[1]``, 48.2 um with 20 loads, two of them new cells
                    (``eco_cell_49``, ``eco_cell_64``); ``eco.tcl`` had timed it on the placement estimate
``power``, ``ir``   The configuration named the base's bench run (``test=workload``), which the ECO revision's bench
                    names ``test=workload,eco``; corrected in ``signoff/hibiscus_oam.eco.toml`` (commit ``7222233``)
``goals``           ``eco_cells`` met (84); the check failed only because the pending row of the goals had nothing
                    left to cover
``record``          No row of the ECO revision in ``runs/signoff.csv``
==================  ================================================================================================

A second run on the same database was started by mistake after the first and stopped; it had emptied the run's
folder, so the project's clock tree check could not read ``signoff_14``'s parasitics, and its loop and port
slacks were not read. The Vt mix (SLVT 4.7% of 123,893 cells) and utilization (61.4%) checks passed on the
database.

5. Closing round on the ECO database
====================================

The ECO's closing round (``make -C flow eco``, ``ECO_CLOSE_ROUNDS`` = 1, ``flow/eco.mk``) ran ``flow/close.tcl`` on
the routed ECO database as a round past the clock rounds, so that it left the clock tree as it was. Its figures,
from the flow's own extraction before and after, are given in the table below.

===============================================  ======================================================
Step                                             Result
===============================================  ======================================================
Before, on the route's extraction                setup +21.7 ps at SS; hold +1.0 ps at SS, -9.3 ps at FF
                                                 (1 endpoint); 21 pins over the slew limit at SS
Slew split (``slew_split.tcl``)                  9 nets over 288 ps, 22 buffers; the net of
                                                 ``root_level[1]`` (20 loads, 48.2 um, 330.1 ps) got two
``repair_timing -hold``, 10 ps margin            9 endpoints, 11 hold buffers
Cells added, resized, removed                    33, 0, 0; 52 nets routed again
Full route, 8 threads                            no marker left, 72.7 min
Router's check over the die                      258 markers between two nets, 183 of them corner
                                                 spacings (274 on ``route_05``'s database, which passed
                                                 sign-off's routing check); no window pass
After, on the finish step's extraction           setup +19.5 ps at SS; hold +19.0 ps at SS, +9.1 ps at
                                                 FF; no slew or capacitance pin
===============================================  ======================================================

The cell count against the base then read 117 logic cells added, 60 removed, none moved or resized (limit 300),
and the scan shift check passed on all 8 chains and 20,754 flops. The whole step from the route's database to
the checks took 1 h 45 min.

6. Sign-off of the ECO revision
===============================

``signoff_15`` (``signoff run signoff/hibiscus_oam.toml -D variant=eco -j 6 --record``, 43 min, checkout at
``8a7b070``, the pending list without ECO rows) ended in SIGNOFF PASS for ``hibiscus_oam-eco``, with 29 checks
passed (not applicable: antenna, rebuilt, levels, faults, record), and wrote the ECO revision's rows to
``runs/signoff.csv``. Its figures are given in the table below.

==================================  ==========================================================================
Figure                              ``signoff_15``
==================================  ==========================================================================
Setup, ``func``                     +19.5 ps at SS (``u_walker.w5_row[22]`` to ``first_valid``), +198.0 ps
                                    at TT, +302.5 ps at FF
Hold, both modes                    +19.0 ps at SS, +13.7 ps at TT, +9.1 ps at FF
Shift setup                         +811.1 ps at SS
Slew, capacitance                   no pin over a limit (``electrical`` 13 of 13)
Port register skew                  60.3 ps at SS for ``core_clk`` (limit 62.5 ps), 17.9 ps for ``mgmt_clk``
Clock pin slew                      37.2 ps at TT at register and macro clock pins
Static IR drop                      1.64% on VDD, 1.72% on VSS
Power                               124.7 mW (the ECO revision's workload run)
Frozen                              clock tree, ports, pins, pin order and outline unchanged
Goals                               ``eco_cells`` 117 (at most 300), ``cells_moved`` 0, die 55,020 um2
RTL proof, bench                    the ECO netlist equal to the patched RTL; the patched bench passes 16 of
                                    16 items, gate-level simulation 24 of 24
Routing, DRC, LVS                   pass
==================================  ==========================================================================

7. Own checks and views
=======================

On the ECO database with ``signoff_15``'s parasitics: the Vt mix passes (SLVT 4.7% of 123,926 cells), utilization
passes (61.4%, bound 61.5%), and the clock tree check fails as on the base, which the ECO keeps: 14 pins over 60
ps at TT, the worst 147.7 ps at ``clkbuf_1_1_0_core_clk_regs/A`` (``core_clk`` insertion 433.9 to 678.3 ps at
SS). The loop and port slacks at SS (``scripts/report_paths.tcl``) read: visited loop +19.5 ps, frontier select
+91.4 ps, enqueue bus in +55.3 ps, across +531.0 ps and out +175.6 ps, north inputs +23.8 ps, ``ccm_ready``
+424.6 ps, ``desc_ready`` +63.2 ps, south outputs +415.0 ps, register port in +1,908.5 ps and out +2,168.1 ps.

The ECO revision's hand-off views (``make -C flow views VARIANT=eco``, 14 min, with ``signoff_15``'s extraction and
timing) were built and every view check passed (``VIEWS CHECKS PASS``). Their negative tests were not run; those
of the base's views ran on ``close_09``'s fourth round (``runs/close_09.rst``).

8. Next
=======

- The ECO revision on the database of a clean build, once the base's clock tree passes the project's check.
- Release 1.0, which waits for the clock tree check and for a clean build through ``make signoff``.
