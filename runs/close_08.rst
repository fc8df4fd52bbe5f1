.. ----------------------------------------------------------------------------
.. close_08.rst    closing stage on route_05 with the whole die routed again
.. ----------------------------------------------------------------------------

==============
Run close_08
==============

1. Purpose
==========

``close_07``'s window passes left 927 corner-to-corner spacings and 148 shorts in ``signoff_09``: the router's
checks do not see corner spacings against wiring that it reads from the database, held or free, and each window
pass made about 0.7 new ones for each net it routed, while ``route_05``, routed from scratch, left no marker
(``runs/close_07.rst``, section 2). This run takes the closing stage on ``route_05``'s routed database again
(build ``run08``, commit ``aa0356d``, one round by ``make -C flow close``) with three changes:

- After the repairs and the incremental global route, every signal wire is taken off and the router routes the
  whole die again along the guides, as the flow's own detailed route does (``CLOSE_ROUTE`` = full, 6 threads);
  the markers it leaves go to window passes.
- The trunk drivers of the clock tree whose buffer inputs exceed 52 ps at SS are upsized in place
  (``CLOSE_TRUNK_STEPS`` = 3), in place of the trunk splits that broke timing in ``close_06``.
- Since the route changes every net, the repairs keep 10 ps of setup and 15 ps of hold margin (5 and 10 before),
  and the port balance brings registers within 40 ps of the mean (45 before). Loads of a net still over the slew
  limit are buffered in groups of 20 um squares, one buffer each, in place of one buffer midway.

2. The repair step, tried three ways
====================================

The repair step is deterministic at a fixed thread count; it ran three times on the same extraction of
``route_05``, as given in the table below. The first and third are the same settings (commits ``3c9eee4`` and
``aa0356d``); the first was stopped as its route began, and the second (commit ``f050703``) had the trunk
upsizing off.

===========================================  ===========================  ===========================
Step                                         Trunk upsizing on            Trunk upsizing off
===========================================  ===========================  ===========================
Trunk drivers upsized                        25 drivers, 41 steps; 9      none
                                             ``BUFx24`` and 2 clock
                                             gates left over 52 ps
                                             (worst 105.0 ps at
                                             ``clkbuf_5_7_0``'s loads)
Port registers of ``core_clk`` before        mean 575.9 ps, worst 71.1    mean 592.2 ps, worst 77.9
                                             ps from it, 11 beyond 62.5   ps, 52 beyond 62.5 ps
                                             ps
Port balance                                 89 moved, 32 ``BUFx4`` on    101 moved, 3 up one level,
                                             early clock pins             37 ``BUFx4``
Port registers after                         worst 55.3 ps                worst 58.9 ps
``repair_design``                            59 buffers on 50 nets        the same
Groups of loads still over the slew limit    1 net, 1 buffer              the same
``repair_timing -setup``, 10 ps              1 endpoint, 1 cell to a      the same
                                             faster Vt
Hold before its repair, and endpoints        -62.6 ps, 2,726 endpoints    -62.4 ps, 2,772 endpoints
under 15 ps
Hold buffers                                 3,007                        3,019
Cells added, resized                         3,100, 26                    3,117, 1
Nets routed again                            5,913                        5,922
===========================================  ===========================  ===========================

The worst hold slack before the hold repair is the same with and without the upsized trunks (-62.4 ps, on
scan inputs behind moved and buffered port registers; ``close_07`` read -62.4 ps there too), so the upsizing
shifts no branch against another by much. The number of hold buffers comes from the margin: at 10 ps,
``close_07`` found 364 endpoints and inserted 470 buffers; at 15 ps 2,772 endpoints lie under it. The trunk
upsizing stays on: it takes the port registers' worst offset from 77.9 to 71.1 ps before the balance, and the
trunk nets it leaves over the bound are driven by ``BUFx24`` already, where the wire sets the slew.

3. The first full route
=======================

The first run with the upsizing on (commit ``aa0356d``, ``CLOSE_PASSES`` = 4) routed the whole die on 6 threads
in 99.8 min; the highest of the resident sizes read during it was 34.1 GB, and the router's own peak 33.1 GB. Its iterations left 53,623,
11,577, 9,129, 458, 12, 6, 6 and 0 markers; ``route_05``'s route had left 52,320, 11,582, 9,189, 391, 20, 1 and 0
in 1 h 44 min. The plan step's check over the whole die, in a session of its own, then
found markers between two nets as given in the table below, beside the same check on ``route_05``'s own routed
database, which passed sign-off's routing check with no marker (``signoff_05``).

=========================  ===========================  ===========================
Markers between two nets   After the full route         ``route_05``
=========================  ===========================  ===========================
Corner spacing             184 (42 M2, 87 M3, 42 M4,    193 (38 M2, 89 M3, 55 M4,
                           10 M5, 3 M6)                 9 M5, 2 M6)
End-of-line keep-out       90                           76
All                        274                          269
=========================  ===========================  ===========================

The check finds as many such markers on a database routed from scratch as on one that passed sign-off's routing
check, so after a full route its count is no sign of a miss, while a window pass routes nets beside held wiring
and makes corner spacings that sign-off does count. The run was stopped as its second pass began. Its plan step
had already taken the wires of the 165 nets it named off the database, so the full route's own result was not
kept; the stage now ends the round's route with the full route and its check (``CLOSE_PASSES`` = 1, commit
``0b61f88``), and routes on 8 threads.

4. The run
==========

The run (build ``run08``, commit ``0b61f88``) is one round by ``make -C flow close`` from the extraction to the
finish step, then the final step and GDS by ``make -C flow gds``, with no step by hand. Its repair step equals
the third of section 2. The full route ran on 8 threads in 73.0 min and left the same counts after each
iteration as the run on 6 threads (53,623 after the first, none after the eighth), with a router peak of
36.0 GB. The whole-die check after it found 274 markers between two nets, 184 of them corner spacings, as on the
first run. The round's own extraction before and after reads as given in the table below.

=========================  ==================  ==================
Figure                     Before              After
=========================  ==================  ==================
Setup WNS at SS            +16.6 ps            +23.5 ps
Hold WNS at SS             +12.9 ps            +1.9 ps
Hold WNS at FF             -1.8 ps (2 ends)    -29.7 ps (324 ends)
Slew violations at SS      65                  31
Capacitance violations     0                   0
=========================  ==================  ==================

Hold misses at FF after the route, although the repairs left every endpoint 15 ps above it on their own timing.
The worst paths end at port registers that the balance moved (``u_svc_arb.u_desc.output_record[44]`` at -25.5 ps:
launched at 312.1 ps by a gated branch of ``core_clk``, captured at 395.9 ps by the register tree) and at scan
inputs beside them. On that capture path the net from the register tree's root buffer, ``clkbuf_0_core_clk_regs``
(upsized from ``BUFx8`` to ``BUFx24``), and the buffer ``clkbuf_1_1_0_core_clk_regs`` that it drives take 80.4 ps at FF
together, with 36.0 fF on the net, where on ``route_05``'s wire they took 39.8 ps with 42.1 fF (the register's clock then arrived at
354.1 ps, and the path met hold by 16.7 ps). An upsized buffer is a changed cell, so the repair step cleared its
nets, the incremental global route laid them anew, and the full route followed those new guides to a wire of
less capacitance and more resistance, while the repairs had timed the root net on its old wire. The flow's global
route gives clock nets no layers of their own (``flow/grt_setup.tcl`` takes their non-default rules off). The second round, on this round's extraction, times the tree as it is now routed; its hold repair then
sees these paths with their wires, and its port balance starts from registers already balanced.

5. Sign-off of close_08
=======================

A whole sign-off run (``signoff_10``, ``signoff run signoff/hibiscus_oam.toml -j 6``, 41 min) read the final
database and GDS of ``close_08``. It ended in SIGNOFF FAIL with 22 checks passed. Routing, DRC, LVS and clocks
failed only on their pending rows, under which nothing failed any more (the rows are removed); slack failed on
hold; electrical and record stayed open. Its readings are given in the table below.

==================================  ==============================================  ==================
Check                               ``signoff_10``                                  ``signoff_09``
==================================  ==============================================  ==================
routing                             every item passes; no violation listed          1,411 markers
drc                                 the deck passes on its 114 sampled windows      293 markers
lvs                                 every item passes                               53 shorts
clocks, port skew                   60.9 ps at SS (62.5 allowed)                    67.5 ps
clocks, clock pin slew              38.6 ps at TT (60 allowed)                      met
slack, setup                        +23.5 ps SS, +217.6 ps TT, +308.8 ps FF         +6.7 ps at SS
                                    (func); shift +777.2 ps at SS
slack, hold                         +1.9 ps SS; -16.0 ps TT on 117 endpoints;       +2.6 ps at FF
                                    -29.7 ps FF on 324 of 45,182, both modes
electrical                          slew over 320 ps on 31 pins at SS, 29 TT,       66 pins at SS
                                    28 FF (worst 488.5 ps at
                                    ``u_walker.u_visited_lck.g_flag[23].u_gate``
                                    ``.u_icg_clone9/SE``); capacitance met
ir                                  1.72% on the worse rail                         1.72%
power                               124.7 mW                                        124.5 mW
placed cells                        122,494                                         120,135
==================================  ==============================================  ==================

The hold misses equal the round's own extraction (section 4, 324 endpoints and -29.7 ps at FF), as the slew
misses do (31 pins). The project's own checks on the final database, with sign-off's parasitics where they need
them, read as follows: Vt mix 4.7% SLVT (pass); utilization 61.2% after routing, against the 61.5% that the
check allows from the 52% start (pass); ``scripts/check_clock_tree.tcl`` fails on 14 tree pins over 60 ps at TT,
the worst 146.0 ps at ``clkbuf_1_1_0_core_clk_regs/A``, the root net of the register tree that the route laid
anew (``close_07``: 18 pins, worst 113.5 ps); insertion at SS 437.2 to 679.5 ps (skew 242.2 ps) for ``core_clk``.
Register and macro clock pins are within 60 ps. The shift through all 8 chains (20,746 flops) passes on the final
netlist (``scripts/check_scan_shift.tcl``). ``scripts/report_paths.tcl`` on sign-off's SS parasitics reads, in the
functional mode: visited loop +23.5 ps (the worst path of the die), frontier select +114.8 ps, enqueue bus in
+52.6 ps, across +539.1 ps and out +178.8 ps, north in +75.8 ps, south in +61.5 ps.

6. The second round
===================

The first round's hold misses lie behind clock changes that its repairs timed on old wires, so a second round
repairs on its extraction. Started with the clock steps in every round (commit ``07bd556``), the second round's
repair step upsized 9 more trunk buffers, moved 57 more port registers and buffered the clock pins of 40, where
sign-off had just passed the port skew, and found 866 endpoints under its 15 ps hold margin (1,919 hold buffers);
it was stopped as its route began. Since commit ``ab581db`` the clock tree changes in the first round only
(``CLOSE_CLOCK_ROUNDS`` = 1), and a later round repairs hold at the flow's 10 ps margin. With that, the second
round's repair step on the first round's extraction (build ``run08``, ``make -C flow close`` after ``make -C flow
adopt ADOPT=close``, which dates the first round's database after the new stamps, since its inputs are
unchanged for round 1) read and did as given in the table below.

===============================================  ======================================================
Step                                             Result
===============================================  ======================================================
Before                                           setup +23.5 ps at SS; hold +1.9 ps at SS, -29.7 ps at FF
                                                 (324 endpoints); 31 slew pins
Clock tree                                       left as it is
``repair_design``                                19 buffers on 23 nets
Groups of loads still over the slew limit        2 nets, 8 buffers
``repair_timing -hold``, 10 ps                   473 endpoints, 1,251 buffers
Cells added                                      1,278, none resized or removed
Nets cleared                                     2,465; the full route then routes every signal net
===============================================  ======================================================

Its full route took 73.8 min on 8 threads (router peak 36.1 GB) and left no router marker; the whole-die check
after it listed 280 markers between two nets, 187 of them corner spacings, as after the first round's route and on
``route_05``. The round's own extraction before and after reads as given in the table below.

=========================  ==================  ==================
Figure                     Before              After
=========================  ==================  ==================
Setup WNS at SS            +23.5 ps            +19.0 ps
Hold WNS at SS             +1.9 ps             +23.8 ps
Hold WNS at FF             -29.7 ps (324)      +6.4 ps
Slew violations at SS      31                  19
Capacitance violations     0                   0
=========================  ==================  ==================

With the clock tree left as it was, the worst hold slack at FF came out 3.6 ps below the repairs' 10 ps margin.
Of the 19 slew pins left, 4 are inputs of the placement buffers ``place21445`` to ``place21449`` (up to 480.2 ps),
4 are gate inputs beside them (up to 449.1 ps) and 11 are test enable pins of the cloned clock gates of
``u_walker.u_visited_ais`` (up to 338.6 ps).

A whole sign-off run (``signoff_11``, ``signoff run signoff/hibiscus_oam.toml -j 6 --out build/signoff/round2``,
44 min) read the final database and GDS after the second round, from the checkout at commit ``ab581db``. It ended
in SIGNOFF FAIL with 23 checks passed: routing, DRC, LVS and clocks failed only on the pending rows that the
checkout still listed (nothing failed under them), and electrical and record stayed open. Slack passed every item:
setup +19.0 ps at SS, +200.4 ps at TT, +304.4 ps at FF; hold +23.8 ps at SS, +14.7 ps at TT, +6.4 ps at FF, in both
modes; shift setup +810.2 ps at SS. Port register skew read 60.4 ps at SS (62.5 ps allowed) and clock pin slew 38.3
ps at TT; the drop 1.72%, power 124.7 mW, 123,772 placed cells, no routing or DRC marker. Slew missed on 19 pins at
SS, 18 at TT and 20 at FF (worst 480.2 ps at ``place21448/A``), as the round's own extraction read. Of the project's
own checks on its database, the Vt mix reads 4.7% SLVT (pass) and utilization 61.4% against the 61.5% allowed
(pass); ``scripts/check_clock_tree.tcl`` fails on 14 trunk buffer inputs over 60 ps at TT, the worst 152.1 ps at
``clkbuf_1_1_0_core_clk_regs/A`` (insertion at SS 435.1 to 681.7 ps for ``core_clk``); the shift through all 8
chains passes; ``scripts/report_paths.tcl`` on sign-off's SS parasitics reads visited loop +26.7 ps, frontier select
+84.7 ps, enqueue bus in +57.7 ps, across +534.1 ps and out +176.1 ps, north in +27.3 ps, south in +59.7 ps.

7. Next
=======

- Slew: 19 pins on nets whose routed wires run longer than the repairs' estimate; a third round, or the
  resizer's estimate from the global route for changed nets, in place of timing them without wire. The
  utilization check allows 61.5%, and the second round reached 61.4%.
- Record the figures with ``--record`` once nothing fails.
- The register tree's root net, laid anew by the full route, reads 146.0 ps at TT at
  ``clkbuf_1_1_0_core_clk_regs/A``: give the tree's trunk nets guides on M5 to M7 in the incremental global
  route, or keep the first route's wire of an upsized buffer's nets, so that the upsizing and the route do not
  undo each other.
- The ECO revision's route holds every kept wire as special wiring, like the window route, and so is open to the
  same corner spacing miss, which no sign-off routing check of it has measured: route it from the guides as the
  closing stage now does.
