.. ----------------------------------------------------------------------------
.. close_07.rst    closing stage on route_05 with corner spacings fed back
.. ----------------------------------------------------------------------------

==============
Run close_07
==============

1. Purpose
==========

``close_06`` kept the router's patches and passed LVS, but its trunk clock splits broke setup, hold and port
register skew, and its window route left 350 corner-to-corner spacings after four passes and 407 after six,
none of which its router sessions reported (``runs/close_06.rst``). This run takes the stage as committed
(leaf clock splits only) on ``route_05``'s routed database again (build ``run07``), with the corner spacings
found and fed back into the routing passes.

2. The router and corner spacing
================================

Each test below is one session on ``close_06``'s final database (six passes) or on its work files; the pair
read is ``_000782_`` and ``net17135`` at (161.52, 87.58) um on M2, the first of ``signoff_08``'s list.

=============================================================  ==============================================
Session                                                        Result
=============================================================  ==============================================
``drt::check_drc`` over the whole die, 8 threads               2,480 markers in 4.6 min, 33.5 GB: 666 between
                                                               two nets (589 corner spacings, 77 end-of-line
                                                               keep-outs), 1,886 of one net against itself
                                                               (end-of-line, spacing, width), none of which
                                                               sign-off's routing check lists
The pair's wires, shape by shape, on this and on ``route_05``  ``net17135`` as ``route_05`` left it; the M2
                                                               pad of ``_000782_``'s first via at a pin,
                                                               which ``route_05`` did not have there, 8 nm
                                                               across and 18 nm up from the M2 pad of
                                                               ``net17135``'s VIA23; the same in the next two
                                                               pairs of the list
Window session, ``_000782_`` free with its wire, others held   no violation in three iterations; wire kept
The same, held vias also given as plain rectangles             no violation; wire kept
Window session, both nets of the pair free with their wires    no violation; wires kept
Both free, an M2 obstruction over the gap of the check's       three violations against the obstruction in
marker                                                         each iteration (the first via's pad at the
                                                               access point cannot move); wires kept
``_000782_`` without wire, routed anew, ``net17135`` held      the same first via and M2 wire as before
The same with ``net17135`` free with its wire                  the same
Both without wire, routed anew                                 ``_000782_`` as before; ``net17135`` now
                                                               runs on M4 and M3 away from it
Both free with their wires, the die not cut to a window        no violation in 1.8 min at 6.5 GB; wires kept
The router's check after a router run in the same session      no corner spacing, also with the die and
(box of 6 um around the pair)                                  gcell grid set back
The router's check in a session of its own, every other net    the pair, as on the database itself
held as special wiring, no router run
``close.tcl``'s window step on a copy of the work files after  26 obstructions from the check's markers; 3
pass 6, both nets without wire, 1 window of 30 x 26 um         violations after iteration 0, none after
                                                               iteration 1; the router's check over the
                                                               window then lists no corner spacing
=============================================================  ==============================================

The router therefore does not see these corner spacings at all, whether the other net is held or free and
whether or not the die is cut to a window, and the same check run after a router run in that session misses them
too, while the check in a session of its own finds them, held special wiring or not; ``close_06``'s reading that
only held wiring escapes the rule was wrong. Which setting of the router session turns the rule off was not
found. In the pairs read, one corner is the pad of a pin's first via at an access point that the repairs' new
or moved cells brought beside a via of a held net.

The closing stage now runs the router's check over the whole die in each plan step, on the database where
every net is a net again (commit ``aba2f0f``), names both nets of each marker between two nets for the next pass,
and its next pass's router sessions put a routing obstruction over the gap of each such marker (commit
``619d914``), from which the router keeps its minimum spacing. Markers of one net against itself are left out,
since sign-off's routing check reports none of them. With the check's 666 boxes added to the neighbour rule,
that rule named 19,518 more nets on ``close_06``'s database, so it reads the window reports alone (commit
``6e62d19``).

3. Round 1
==========

The first round ran as ``make -C flow close`` started it in build ``run07`` (commit ``aba2f0f``, stage defaults
then: one round, eight passes, four router iterations, corner spacings fed back) on ``route_05``'s routed
database. The worktree moved to later commits while it ran, each before any step that its change touched
read it: the neighbour rule's boxes (``6e62d19``) and the obstructions (``619d914``) before the first plan
step, the window router's 12 threads (``fcdfb80``) from the second pass's second window on. In the second pass
the ninth window's router spent more than 13 minutes on one thread in its guide-tiles iteration; the run was
stopped there, and the rest of the round ran by hand with close.mk's commands: that window again with router
iterations 0 to 2 (its iterations 1 and 2 left 167 and 62 violations, as in the stopped session), and the plan step of pass 2
with two passes as the limit, so that it named no net, then the finish step.

The repairs read ``route_05``'s extraction as before (setup +16.6 ps at SS, hold -1.8 ps at FF on two endpoints,
65 pins over the slew limit at SS) and are given in the table below.

===============================================  ======================================================
Step                                             Result
===============================================  ======================================================
Port registers more than 45 ps from the mean     52 beyond 62.5 ps before (worst 77.9 ps); 101 moved to
at SS                                            a nearer leaf, 3 up one tree level, 30 ``BUFx4`` on
                                                 early clock pins; none beyond 62.5 ps after (worst
                                                 59.7 ps)
Clock pins over 52 ps at SS                      1 leaf net split by a ``BUFx8`` (``u_regs``
                                                 ``g_mem_data_gate[0]``, pins at 120.1 ps); no trunk net
``repair_design``, margins 10%                   50 nets, 59 buffers
Midway buffer on nets still over the limit       1 net
``repair_timing -setup``, margin 5 ps            1 endpoint, 1 cell swapped to a faster Vt
``repair_timing -hold``                          364 endpoints, 470 buffers
Legalization, every other cell locked            561 cells added, 1 resized, none removed
Nets cleared for routing                         1,078, in 3 windows
===============================================  ======================================================

The passes are given in the table below. Times are minutes of the whole session, the peak is the router's own
figure, and the violations are those the router's last iteration left.

====  ======  ================================  =====  =============  =====  =======  ==============
Pass  Window  Area (um)                         Nets   Obstructions   Time   Peak GB  Violations
====  ======  ================================  =====  =============  =====  =======  ==============
1     0       (0.0, 0.0) to (147.6, 185.5)      387    none           17.0   18.8     38
1     1       (148.8, 0.0) to (296.6, 185.5)    627    none           14.9   17.0     40
1     2       (52.4, 0.0) to (239.4, 143.6)     64     none           12.1   14.8     29
2     0       (0.0, 0.0) to (147.6, 92.3)       348    309            24.6   23.6     62
2     1       (0.0, 93.5) to (136.8, 185.5)     44     41             4.0    10.8     1
2     2       (0.0, 24.5) to (147.6, 165.3)     91     292            8.2    14.3     router stopped
2     3       (148.8, 0.0) to (279.9, 92.3)     136    129            9.3    15.0     14
2     4       (149.9, 93.5) to (296.6, 185.5)   181    118            9.6    14.9     19
2     5       (153.3, 14.2) to (291.8, 157.9)   55     168            12.4   16.8     13
2     6       (47.9, 0.0) to (224.0, 92.3)      82     329            10.6   20.7     16
2     7       (76.4, 94.0) to (244.0, 183.0)    26     111            4.9    12.1     0
2     8       (51.3, 17.7) to (232.0, 165.3)    43     358            7.1    14.2     62
====  ======  ================================  =====  =============  =====  =======  ==============

Pass 2's windows 0 and 1 ran at 6 router threads, the others at 12. The router of pass 2's window 2 stopped in
its guide-tiles iteration with ``vector<bool>::_M_fill_insert``, so its 91 nets kept no wire; since the plan step
of the last pass names no net, they went to the second round, whose repair step now takes up every signal net
without a wire (commit ``0a65f64``). The router's check over the whole die found 612 markers between two nets
after pass 1 (429 corner spacings, 90 shorts, 85 end-of-line keep-outs, the rest spacings) and 695 after pass 2
(586 corner spacings). Only 4 pairs of pass 1 were still there after pass 2; of pass 2's 695, 666 lie between
a net that pass 2 routed and a held one. Fed back with obstructions, the corner spacings therefore do not
converge: each pass makes about 0.7 new pairs for each net it routes. Since commit ``0a65f64`` they are counted
and fed back only with ``CLOSE_CORNER_FEED`` = 1, and the check's other markers between two nets are fed back.

The round's finish step extracted its database and read setup +13.8 ps at SS, hold +5.0 ps at SS and -14.6 ps at
FF (12 endpoints), and 85 pins over the slew limit at SS, with the 91 nets without wire in it.

4. Round 2
==========

The second round ran by hand with close.mk's commands at commit ``0a65f64`` (``CLOSE_ROUTE_ITERATIONS`` = 2,
``CLOSE_PASSES`` = 4, corner spacings counted only), on the first round's database and its extraction. It was
stopped as its plan step of pass 2 began, and that plan step ran again with two passes as the limit, so that it
named no net, then the finish step: two passes, the default since commit ``460951b``. Its repairs are given in
the table below.

===============================================  ======================================================
Step                                             Result
===============================================  ======================================================
Port registers more than 45 ps from the mean     none beyond 62.5 ps before (worst 55.7 ps); 14 moved to
at SS                                            a nearer leaf, 7 ``BUFx4`` on early clock pins
Clock pins over 52 ps at SS                      1 leaf net split (``clknet_7_20__leaf``, pins at 59.3 ps)
``repair_design``, margins 10%                   22 nets, 13 buffers
Midway buffer on nets still over the limit       5 nets
``repair_timing -setup``, margin 5 ps            no endpoint
``repair_timing -hold``                          157 endpoints, 154 buffers
Legalization, every other cell locked            180 cells added, none resized or removed
Nets cleared for routing                         442 (the 91 without wire among them), in 3 windows
===============================================  ======================================================

====  ======  ================================  =====  =====  =======  ==========
Pass  Window  Area (um)                         Nets   Time   Peak GB  Violations
====  ======  ================================  =====  =====  =======  ==========
1     0       (0.0, 0.0) to (147.6, 178.4)      210    12.4   18.4     262
1     1       (148.8, 0.0) to (283.9, 185.5)    191    7.2    13.3     42
1     2       (90.6, 0.0) to (210.9, 114.6)     41     7.0    12.6     87
2     0       (0.0, 0.0) to (147.6, 164.7)      192    13.0   18.3     159
2     1       (149.3, 0.0) to (275.3, 185.5)    54     7.0    13.0     18
2     2       (6.3, 0.0) to (226.3, 145.9)      96     9.2    16.5     341
====  ======  ================================  =====  =====  =======  ==========

With iterations 0 to 2 the windows left 18 to 341 violations each, against 0 to 62 with 0 to 4 in the first
round: the guide-tiles iteration that was cut for its time clears most of them. The check over the die found
1,181 markers between two nets after pass 1 (744 corner spacings, 187 shorts, 146 end-of-line keep-outs) and
1,413 after pass 2 (935 corner spacings, 149 shorts, 6 cut shorts, 224 end-of-line keep-outs, 57 spacings);
pass 2 left markers on 281 nets, which no later pass took up. Since commit ``d1226a0`` the stage is back at router
iterations 0 to 4 and four passes a round; with those it has not run.

The finish step extracted the database and read setup +6.7 ps at SS, hold +13.0 ps at SS and +2.6 ps at FF with no
failing endpoint, and 66 pins over the slew limit at SS, against +13.8 ps, -14.6 ps at FF (12 endpoints) and 85
pins before the round. The worst slew pins are the test enables of ``u_walker.u_visited_ais`` clock gate clones,
at up to 386.8 ps.

5. Sign-off
===========

``signoff_09`` is the whole sign-off run on the final database of ``close_07`` (build ``run07``, worktree at commit
``460951b``, the final step and GDS by ``make -C flow gds`` after the close stamp was written at that commit's
defaults). It ended in SIGNOFF FAIL with 22 checks passed; its lines are given in the table below, and the full
lines are in its ``report.json``, which is not committed.

==================  ==========================================================================================
Check               ``signoff_09``
==================  ==========================================================================================
slack               all 36 timing items pass: setup +6.7 ps at SS, +209.6 ps at TT, +310.4 ps at FF; hold
                    +19.6 ps at SS, +10.4 ps at TT, +2.6 ps at FF; the same in shift mode but setup (+806.8 ps at
                    SS). It fails only on the pending row, under which nothing fails now; the row is removed
lvs                 FAIL, 6 of 7: 53 shorts, among them VDD and VSS to signal nets
routing             OPEN, 4 of 34: 1,411 markers, 927 of them corner spacings (255 on M2, 650 on M3, 19 on M4,
                    2 on M5, 1 on M6), 148 shorts, 6 cut shorts, 225 end-of-line keep-outs, 39 end-of-line
                    spacings, 57 spacings, 9 cut spacings; the
                    router's check of the plan step had found 1,413 markers between two nets, 935 of them corner
                    spacings
drc                 OPEN, 3 of 6: 91 M2.S.6 and 200 M3.S.6 corner-to-corner spacings and 2 M4.S.2 spacings on
                    the deck's 114 of 570 windows
clocks              OPEN, 15 of 16: port register skew 67.5 ps at SS on 5 of 1,854 port registers (worst
                    ``u_svc_arb.u_desc.desc_valid``, 62.5 ps allowed); 85.1 ps on 127 in ``signoff_07``
electrical          OPEN: 66 slew pins at SS, 55 at TT, 60 at FF, worst 386.8 ps at test enables of
                    ``u_walker.u_visited_ais`` clock gate clones
ir, power           PASS: 1.72% drop on the worse rail; 124.5 mW
==================  ==========================================================================================

The other passing checks are lock, size, placement, grid, structure, design, equiv, crossings, bench, coverage,
rtl, macros, parasitics, corners, exceptions, constrained, sdc, gatesim, mutants and goals; record is open. The
routing check's figures match the plan step's check to within two markers, so the plan step's count of a pass is
the figure that sign-off will read.

The 66 slew pins at SS lie on five nets of the scan enable's distribution, each behind one buffer with many
loads: 25 behind ``wire39976`` (``BUFx24``, 60 loads), 19 behind ``wire40017`` (``BUFx16f``, 47), 8 behind
``place17263`` (``BUFx5``, 13), 7 behind ``load_slew40034`` (``BUFx16f``, 41) and 6 behind ``wire42852``
(``BUFx6f``, 31), the ``wire`` and ``load_slew`` ones made by ``repair_design``. The drivers are strong; the wires
between the loads are long. The second round read 85 pins over the limit on the first round's extraction and
its repairs left these.

The project's own checks, with ``signoff_09``'s parasitics: Vt mix 4.8% SLVT of 120,106 cells (pass), utilization
60.9% (pass), clock tree FAIL on 18 tree pins over 60 ps at TT (worst 113.5 ps at
``clkbuf_7_29__f_core_clk_regs/A``), all of them inputs of trunk buffers, with ``core_clk`` insertion 440.8 to
693.1 ps and 252.3 ps of skew at SS. The register and macro clock pins are within the limit. The drivers of those
trunk nets are ``BUFx8`` (``clkbuf_0_core_clk_regs``, the root of the register tree, behind both halves) and
``BUFx12``.

The shift through every chain of the final netlist passes (8 chains, 20,746 flops). The slack of the loops and
port interfaces at SS in func mode (``scripts/report_paths.tcl`` on ``signoff_09``'s SS SPEF) is given in the
table below.

===============  =========  ==========
Group            Endpoints  Slack (ps)
===============  =========  ==========
visited loop     2,116      +6.7
frontier loop    1,822      +84.0
enqueue in       576        +64.4
enqueue stage    576        +503.1
enqueue out      576        +199.1
north in         654        +66.9
north out        1          +456.4
south in         69         +23.7
south out        69         +414.5
register in      50         +1,902.4
register out     33         +2,168.8
===============  =========  ==========

The picture ``runs/close_07_floorplan.png`` (``scripts/layout_picture.sh`` in its floorplan mode, on the final
database) shows the macros, the enqueue bus columns, the walker region and the clock tree.

6. Next
=======

- Routing: route again, from scratch, the held nets whose vias lie beside the pins of new and moved cells, and
  find which setting of the router's session turns its corner spacing check off. A router session with every
  other net held and the die not cut routed a pair in 1.8 min at 6.5 GB, so one session a pass over the whole
  die may replace the windows.
- Shorts: the stage is back at router iterations 0 to 4 and four passes a round (commit ``d1226a0``).
- Slew: split the scan enable's long nets by their loads' places (the five nets above), since a stronger
  driver does not shorten the wire.
- Clock tree: upsize the drivers of the 18 trunk nets (the root ``BUFx8`` and ``BUFx12``) in place, which keeps
  the tree's topology, rather than splitting them.
