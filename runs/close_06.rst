.. ----------------------------------------------------------------------------
.. close_06.rst    closing stage on route_05 with the router's patches kept
.. ----------------------------------------------------------------------------

==============
Run close_06
==============

1. Purpose
==========

``close_05`` met setup, hold, port register skew and clock pin slew in sign-off (``signoff_06``), but its
database failed DRC (30,245 V1.M2.EN.2 enclosures, 3,155 M3.S.6 and 626 M2.S.6 spacings), LVS (one short and
20 M2 shapes missing from the GDS) and routing, and its final DEF kept 1,556 of ``route_05``'s 236,823 wire
patches (``runs/close_05.rst``, section 5). This run takes the stage again on ``route_05``'s routed database
with the cause of the lost patches removed, with the clock slew repair extended to the tree's own buffer
inputs, and with the committed two rounds and four routing passes.

2. Cause of the lost patches
============================

The tests below were run on ``route_05``'s ``5_route.odb``, each in a session of its own, writing the DEF and
counting the patch statements (``RECT`` in the NETS section).

=====================================================  ==================================
Session                                                Patches in the DEF
=====================================================  ==================================
Read and written again                                 235,267
Hold and release of 3,000 nets, as a window does       235,267
Router session on a 30 um window, others held          235,267 (five nets cleared, none
                                                       routed)
``extract_parasitics`` with the flow's rules           0
=====================================================  ==================================

OpenRCX orders every wire again before it extracts and drops the patch rectangles on the way; in
``close_05``'s final DEF, net ``_000000_`` has its segments re-encoded and its one M2 patch gone. The closing stage extracted at the start
of its repair session, which then wrote its database, so every later step worked on a database without
patches. Since commit ``1c1aaf0`` the round's extraction runs as step ``extract`` in a session of its own that
writes no database, the repair session reads its SPEF, and the finish step writes its database before it
extracts. Two faults of that change were found by the run itself and fixed before it went on: the extract
session needs the libraries' units for the layer resistances (ORD-0013, commit ``948b5ca``), and the repair
session needs the flow's wire resistances, which the extraction used to set (RSZ-0089 in ``repair_timing``,
commit ``f933b63``).

A window's router session holds every other net as special wiring. The path iterator that builds it leaves the
patches out, so the router did not see them; ``flow/wire_patches.tcl`` reads them from the wire's code, and
both the closing stage and the ECO's router DEF now carry them. On ``route_05`` it found all 235,267 patches
in 15 s; the first window of this run held 232,877 of them with 120,703 nets.

3. Repairs
==========

The first round's repairs ran on the extraction of ``route_05``'s database (commit ``f933b63``), which read as
before: setup +16.6 ps at SS, hold -1.8 ps at FF on two endpoints and 65 pins over the slew limit at SS. Their
results are given in the table below.

===============================================  ======================================================
Step                                             Result
===============================================  ======================================================
Port registers more than 45 ps from the mean     52 beyond 62.5 ps before (worst 77.9 ps); 101 moved to
at SS                                            a nearer leaf, 3 up one tree level, 30 ``BUFx4`` on
                                                 early clock pins; none beyond 62.5 ps after (worst
                                                 59.7 ps), as in ``close_05``
Clock net inputs over 52 ps at SS                85 pins on 28 nets, each net split by a ``BUFx8``: leaf
                                                 nets of registers (such as ``u_regs.cl_acc_wdata``),
                                                 and trunk nets at tree buffer inputs (``clkbuf_leaf_*``,
                                                 ``delaybuf_*``, the ``mgmt_clk`` trunk)
``repair_design``, margins 10%                   50 nets, 59 buffers
Midway buffer on nets still over the limit       1 net (7 in the stopped run without wire resistance)
``repair_timing -setup``, margin 5 ps            2 endpoints, 2 cells resized
``repair_timing -hold``, margin 10 ps            393 endpoints, 437 buffers
Legalization, every other cell locked            555 cells added, 2 resized, none removed
Nets cleared for routing                         1,131, in 3 windows
===============================================  ======================================================

4. Route
========

Each window is one router session of four iterations (``CLOSE_ROUTE_ITERATIONS``) with every other net held as
special wiring, patches included. Passes 1 to 4 ran in the stage as ``make -C flow gds`` started it (commit
``f933b63``, build ``run06``); its plan step then named only the nets of each marker. Passes 5 and 6 ran on a copy
of the work files after pass 4 (build ``run06c``, commit ``39bc8f2``), with the same steps and settings and
the plan step's neighbour rule: from the fourth plan on, nets whose wires come within 1 um of a marker and whose
pins lie within 15 um of it are routed again too. The sixth pass is the committed default since commit
``5ef6db1``, and the stage as committed runs these six passes in this order. The passes are given in the table
below; the peak is the router's own figure.

====  ======  ======================================  ==========  =======  ========  ==================
Pass  Window  Area (um)                               Nets        Time     Peak GB   Markers after
====  ======  ======================================  ==========  =======  ========  ==================
1     0       (0.0, 0.0) to (148.2, 185.5)            493         24.0     19.3      48
1     1       (148.8, 0.0) to (296.6, 185.5)          561         19.0     17.3      31
1     2       (52.4, 0.0) to (239.4, 160.2)           77          15.2     15.0      43
2     0       (0.0, 0.0) to (148.2, 165.3)            92          21.8     23.1      4
2     1       (149.3, 5.1) to (290.1, 185.5)          50          8.5      11.0      0
2     2       (6.3, 13.1) to (224.0, 183.0)           32          58.9     22.0      17
3     0       (58.1, 32.5) to (224.0, 126.0)          22          17.3     19.3      27
4     0       (58.1, 32.5) to (209.8, 130.5)          22          25.4     22.4      6
5     0       (43.3, 22.2) to (150.5, 114.0)          4 + 158     12.1     10.5      6
6     0       (82.7, 46.2) to (134.5, 84.4)           2 + 54      6.6      9.7       0
====  ======  ======================================  ==========  =======  ========  ==================

Times are minutes of the whole session. Pass 1 left markers on 174 nets, passes 2 and 3 on 22 each, mostly in
the dense clock gate group of ``u_walker`` near (138, 78) um; pass 4 left three spots: an M2 spacing and
end-of-line keep-out between ``_044582_`` and ``net19424`` at (101.1, 69.5) um, and M3 spacings of
``_003405_`` to VSS at (61.9, 39.9) um and of ``_018033_`` to VDD at (132.3, 96.9) um (the last also after
``close_05``'s passes). Pass 5 cleared them and left one new spot, an M2 spacing and end-of-line keep-out
between ``_014523_`` and ``net21129`` at (101.4, 64.9) um, which pass 6 cleared. In pass 2, window 2 spent 43
minutes of its third iteration in one worker on one thread. The peak of any session was 23.1 GB; no session
ran out of memory.

5. Timing after the round
=========================

The finish step extracted the six-pass database and read setup -49.3 ps at SS (TNS -297.5 ps, 16 endpoints), hold
-18.1 ps at SS (17 endpoints) and -33.1 ps at FF (164 endpoints), and 91 pins over the slew limit at SS, against
+16.6 ps, -1.8 ps at FF and 65 pins before the round; ``close_05``, whose clock slew repair split only leaf nets,
ended at +5.6 ps and +4.5 ps in sign-off. The worst setup path runs from ``u_walker.w5_row[22]`` to
``u_walker.w6_valid`` with its launch clock at 750.9 ps and its capture clock at 537.8 ps. The capture register's
clock path passes ``close_clock_slew_1442810``, a ``BUFx8`` that the repair put on the root net of the register
tree, between ``clkbuf_0_core_clk_regs`` and ``clkbuf_1_1_0_core_clk_regs``, one of the tree's two halves. The
repairs time the nets they make without wire until the extraction after routing, so the port balance, setup and
hold repairs of the round did not see what the new trunk buffers moved. The repair at the tree's own buffer inputs
is therefore an option since commit ``b73956d`` (``CLOSE_CLOCK_SLEW_TREE``, off by default), and the stage as
committed splits only leaf nets at register and macro clock pins, as in ``close_05``; with that default it has not
run whole. The second round (``CLOSE_ROUNDS`` = 2), which would repair on this extraction, was stopped before it
began, since it did not fit the session.

6. Sign-off
===========

``signoff_07`` is the whole sign-off run on the database after the fourth pass, which the stage's finish step
wrote in build ``run06`` and the final step and GDS took on in build ``run06b`` (commit ``f933b63``), beside the
fifth and sixth passes. ``signoff_08`` ran the layout checks alone (``--only drc,lvs,routing,antenna,grid,
placement,macros,size``) on the database after the sixth pass (build ``run06c``, commit ``39bc8f2``). Their lines
are given in the table below; the full lines are in each run's ``report.json``, which is not committed.

==================  ===================================================  =======================================
Check               ``signoff_07`` (after pass 4)                        ``signoff_08`` (after pass 6)
==================  ===================================================  =======================================
lvs                 PASS, 7 of 7                                         PASS, 7 of 7
drc                 FAIL: 29 M2.S.6 and 72 M3.S.6 corner-to-corner       FAIL: 38 M2.S.6 and 91 M3.S.6
                    spacings on the deck's 114 of 570 windows            corner-to-corner spacings on the 114
                                                                         of 570 windows that the deck ran on;
                                                                         no V1.M2.EN.2 (30,245 in
                                                                         ``signoff_06``)
routing             FAIL, 5 of 12: corner spacings 94 on M2, 253 on      FAIL, 5 of 9: corner spacings 111 on
                    M3, 2 on M4, 1 on M5; the 6 markers of pass 4        M2, 289 on M3, 6 on M4, 1 on M5; no
                                                                         other item
slack               FAIL: setup -49.9 ps at SS (16 endpoints), hold      not run
                    -17.2 ps at SS, -23.7 ps at TT, -33.1 ps at FF
                    (169 endpoints), both modes
electrical          OPEN: 91 slew pins at SS, 74 at TT, 73 at FF         not run
clocks              FAIL: port register skew 85.1 ps at SS (127 of       not run
                    1,854 over 62.5 ps), 65.6 ps at TT (90)
grid, macros,       PASS                                                 PASS
placement, size
==================  ===================================================  =======================================

``signoff_07`` ended in SIGNOFF FAIL with 23 checks passed: besides those above, lock, design, bench, coverage,
mutants, gatesim, equiv, rtl, structure, crossings, corners, parasitics, sdc, constrained, exceptions, power, ir
and goals; record is open. The corner-to-corner spacings are new with the closing stage's route: ``route_05`` passed the
routing and DRC checks, and their number grew from 350 to 407 with the nets that passes 5 and 6 routed again
(162 and 56). The router's window sessions reported none of them. In each of the first 40 pairs that ``signoff_08``'s
routing check lists, one net's wire differs from ``route_05``'s and the other's is as ``route_05`` left it
(compared shape by shape on both databases): every one lies between a net that a window routed and a held net.
The router's corner spacing rule therefore does not take the held special wiring into account, while its other
spacing rules do. (That reading was too narrow: in ``close_07`` the router missed such a pair between two free
nets as well; ``runs/close_07.rst``, section 2.) The
deck's first M2.S.6 and M3.S.6 lie near (101, 70) um, where passes 5 and 6 worked.

The project's own checks on the six-pass database: Vt mix 4.8% SLVT of 119,920 cells (pass) and utilization
60.9% (pass). On the four-pass database with ``signoff_07``'s parasitics the clock tree check fails on 8 tree pins
over 60 ps at TT (worst 83.3 ps at ``clkbuf_1_0_0_core_clk_regs/A``; 18, worst 105.7 ps, on ``close_05``), with
insertion from 464.6 to 753.0 ps and 288.4 ps of skew for ``core_clk`` at SS; the Vt mix and utilization pass
there too. Scan shift and the loop slack were not run on ``close_06``.
