.. ----------------------------------------------------------------------------
.. route_03.rst    correlated wire model, gate clones, feed and macro gap
.. ----------------------------------------------------------------------------

==============
Run route_03
==============

1. Changes
==========

``route_03`` rebuilt the base from the floorplan on the synthesis of ``route_02`` (commit ``52ec60e``, a
worktree of its own, build folder outside the checkout). Its changes against ``route_02`` were these:

- The flow reads the fitted wire model ``flow/layer_rc.tcl`` at every stage (``runs/rc_correlation.rst``),
  with a setup margin of 35 ps and slew and capacitance margins of 10% in every repair.
- Each clock gate whose registers span more than 50 um is cloned, one copy for each cluster of 50 um or less
  (1,617 clones for 508 gates).
- Each SRAM clock pin has a ``BUFx8`` of its own beside the macro, fed from the nearest register leaf net.
- The stacked ``rmep_state`` macros stand 2.16 um apart.
- Global route keeps 0.40 of M2 (0.30 before), and detailed route runs on 6 threads (8 before).

The synthesis change that keeps every RTL register under its name (commit ``a86abd0``) came after this run
had started and is not in it.

2. Placement, clock tree and global route
=========================================

Placement met timing with the fitted model (WNS -0.2 ps at SS with ideal clocks). The figures at each stage
are given in the table below, as the flow's own reports give them at SS and FF.

=====================  ==========  ==========  ===========  =============  ============================
Stage                  WNS (ps)    TNS (ns)    Hold (ps)    Hold buffers   Overflow
=====================  ==========  ==========  ===========  =============  ============================
Placement              -0.2        0.00        n/a          n/a            n/a
Clock tree, repaired   +38.3       0.00        +4.3 (FF)    8,624          n/a
Global route           -46.8       -1.68       -6.5 (FF)    1,039 more     8 (7 on M6, 1 on M4)
=====================  ==========  ==========  ===========  =============  ============================

After the tree, repair met the 35 ps margin at SS and the hold margin at both corners. The hold buffers fed
2,093 scan inputs, 901 data inputs, 858 SRAM inputs (which need 50 ps of hold) and 1,810 logic inputs; 3,735
of them fed other hold buffers. Repair after global route inserted 1,933 buffers in 821 nets for slew and
capacitance and met setup with its margin (+35.4 ps), but the incremental route after hold repair left -46.8 ps
at SS (-1.68 ns in all), on ``u_svc_arb.sv_we[0]`` to ``u_svc_arb.u_defect.entry_delta[0][39]``. That path's
capture register sits behind a gate clone and is clocked 73 ps before its free launch register (443 against
516 ps).

The clock arrivals at the register pins, estimated after the tree, are given in the next table with those of
``route_02`` (sign-off's extraction) for comparison (ps at SS).

==================  ===================  ===================
Sinks               ``route_02``         ``route_03`` tree
==================  ===================  ===================
Free registers      532 to 587 (p10-90)  482 to 518
Gated registers     526 to 608           490 to 523
Clock gates         407 to 477           405 to 441
SRAM clock pins     458 to 704           515 to 581
==================  ===================  ===================

The gate clones and the SRAM buffers narrowed both spreads. ``scripts/check_clock_tree.tcl`` on the tree's
database (placement estimate) read an insertion of 383 to 581 ps at SS, 240 to 369 ps at FF and 292 to 446 ps
at TT for ``core_clk``, and failed on 160 tree pins over 60 ps at TT, the worst 177 ps at
``clkbuf_leaf_698_core_clk_regs/A``. The worst pin and the ten that the check lists are inputs of leaf
buffers: a level-6 ``BUFx8`` of the register tree drives 16 to 26 leaf buffers over up to 120 um. The check
does not separate register pins from the other tree pins, so how many of the 160 are register clock pins was
not read at this stage. The tree builder's last branch level needs stronger or more buffers, which is the
next change to the tree.

3. Clock tree trials on the placement
=====================================

Four trials of the tree builder alone, on the placed database of ``route_03`` with the fitted wire model,
counted the clock buffer inputs over 75 ps at SS (the slow-corner equivalent of 60 ps at TT). None reached
the cause, which is the fanout of the register tree's last branch level (16 to 26 leaf buffers on one
``BUFx8``).

=============================================  ==============  =================  ============
Builder options added                          Clock buffers   Inputs over 75 ps  Worst (ps)
=============================================  ==============  =================  ============
none (as in the flow)                          3,582           180                174.3
``configure_cts_characterization -max_slew``   3,582           180                174.3
``-tree_buf BUFx12``                           3,582           180                174.3
``-distance_between_buffers 40``               3,548           135                178.8
``-distance_between_buffers 25`` and 25 um     4,830           172                174.3
branching point buffers
=============================================  ==============  =================  ============

The next change to the tree is therefore at its last branch level: more H-tree levels over the register
clusters, or leaf clusters grouped under an added buffer level, judged again at the tree.

4. Detailed route, GDS and sign-off
===================================

Detailed route ended after 20 iterations with no marker (53,611 after the first pass, 26,937 of them on M2,
against 54,179 and 29,482 in ``route_02``). It took 2 h 01 min on 6 threads, and its process peaked at
46.4 GB (45.2 GB resident by the run's own sampling). A 16 GB swap file, added once the route had passed
41 GB, took up to 1.58 GB, so detailed route at this size still does not fit the machine's 47 GB without swap,
and fewer threads did not lower the peak: the memory grows with the routed design during the first pass, not
with the thread count. The flow's final report put the static drop at 1.38%. Fill, the final database and
the GDS followed.

``signoff run --only slack,clocks,electrical,routing,corners,parasitics`` and ``--only ir`` were run on this
database (``signoff_03``; the other checks were not run). The tool's lines were:

::

    OPEN  slack        setup/func/SS: -0.023698 ns, u_walker.w5_row[1]$_SDFF_PP0_/QN to
                       u_walker.first_valid$_SDFF_PN0_/D; 8 of 43645 endpoints miss, by 0.09233 ns in all
                       hold/func/FF: -0.006252 ns, enq_in[431] to u_enq_pipe.stage1[431]$_DFF_P_/D;
                       6 of 43637 endpoints miss, by 0.01261 ns in all
    OPEN  clocks       slew/func/TT: 181.65 ps (at most 60),
                       u_walker.u_visited_ais.g_flag[25].bits[28]$_DFF_P_/CLK; 6 of 20059 pins over
    OPEN  electrical   slew/func/SS: 287 pins over; worst place21067/A 0.4734 ns (at most 0.32)
    PASS  routing      (the pending row is to be removed)
    PASS  ir           1.6189 % at u_svc_tab_1.u_macro; 1.5879 % at u_rmep_state_3.u_macro

The figures before and after are given in the table below (sign-off at SS unless a corner is named).

===============================  ==============================  ==============================
Figure                           ``signoff_02`` (``route_02``)   ``signoff_03`` (``route_03``)
===============================  ==============================  ==============================
Setup WNS, TNS                   -198.5 ps, -5.16 ns             -23.7 ps, -0.09 ns
Setup endpoints missing          130                             8
Hold WNS at FF (both modes)      -36.3 ps, 87 endpoints          -6.3 ps, 6 endpoints
Data slew over 320 ps            1,680 pins, worst 623.5 ps      287 pins, worst 473.4 ps
Capacitance over the limit       1 pin                           none
Clock slew over 60 ps at TT      1,014 of 20,059 pins, 251 ps    6 of 20,059 pins, 182 ps
Router markers                   2                               0
Static drop VDD / VSS            2.30% / 4.37%                   1.62% / 1.59%
Visited test-and-set loop        -198.5 ps                       -23.7 ps
Frontier select loop             -17.7 ps                        +45.9 ps
Enqueue in, across, out          +195.6, +471.6, +154.7 ps       +239.3, +553.1, +170.8 ps
North in, south out              +33.4, +390.8 ps                +106.1, +436.9 ps
Register port in, out            +1953.2, +2166.1 ps             +1872.0, +2104.5 ps
Hold buffers after the tree      8,854                           8,624
===============================  ==============================  ==============================

The loop and port rows come from ``scripts/report_paths.tcl`` on sign-off's SS parasitics; every port
interface meets setup. ``scripts/check_clock_tree.tcl`` on sign-off's parasitics read a ``core_clk``
insertion of 386 to 598 ps at SS (211 ps skew), 240 to 374 ps at FF and 293 to 453 ps at TT, and failed on
158 tree pins over 60 ps at TT: 152 are inputs of the register tree's leaf buffers (section 3), and the six
register pins lie behind one gate clone, ``g_flag[25]`` clone 7, whose ``BUFx8`` drives one register 23 um
away; why that pin reads 182 ps was not diagnosed. The remaining setup paths run from ``w5_row`` into
``first_valid`` in the visited loop, and the hold misses are six ``enq_in`` ports into stage one.

5. Not run and next
===================

The function, logic, deck and project checks of sign-off (bench, gatesim, equiv, rtl, drc, lvs and the rest)
were not run on this database, nor the scan shift check; the database still has the synthesis without the
register-keeping hook, so ``rtl`` would fail as in ``signoff_02``. The next run starts from synthesis with
commit ``a86abd0``, adds a branch level to the register tree and a look at the ``g_flag[25]`` clone's leaf, and
gives the ``enq_in`` hold and the ``w5_row`` setup paths their repair; detailed route needs its memory cut or
a larger machine.
