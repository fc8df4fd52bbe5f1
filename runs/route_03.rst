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
