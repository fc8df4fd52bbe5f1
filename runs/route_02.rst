.. ----------------------------------------------------------------------------
.. route_02.rst    first full pass from a clean checkout to GDS
.. ----------------------------------------------------------------------------

===============================================
Run route_02: full pass from a clean checkout
===============================================

1. Setup
========

The run started from a new clone of commit ``a6dd2a0`` with an empty build folder. ``make -C flow place``
there built synthesis, floorplan and placement. The clone then took commit ``13cfaca``, which changes none of
those stages' inputs, and ``make signoff`` went on from the clock tree through detailed route, fill, the final
report, GDS, ``signoff run`` and the project's own checks. Every stage ran on 8 threads. The stage stamps of
``flow/stamp.py`` showed the same inputs for synthesis, floorplan and placement at both commits, so those
stages were not rebuilt.

2. Placement
============

Synthesis gave 82,787 cells. Placement took 21 minutes and met setup at the slow corner:

.. code-block:: text

   place: slow corner WNS 0.8 ps, TNS 0.0 ps

3. Clock tree
=============

The chains were stitched in the clock-aware order of ``cts_03``, seven of 2,852 or 2,853 flops on
``core_clk`` and one of 89 on ``mgmt_clk``. Each clock port drives a ``BUFx12f`` just inside the core. The
tree step took 4:54 and gave the lines below:

.. code-block:: text

   cts before repair: slow corner WNS -70.5 ps, TNS -4711.7 ps, hold -159.2 ps
   cts before repair: fast corner WNS 338.7 ps, TNS 0.0 ps, hold -169.0 ps
   [INFO RSZ-0046] Found 4229 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8854 hold buffers.
   cts after repair: slow corner WNS -18.2 ps, TNS -18.2 ps, hold 11.6 ps
   cts after repair: fast corner WNS 337.7 ps, TNS 0.0 ps, hold 4.1 ps

Hold met at both corners after the tree, with 8,854 buffers against 12,763 in ``cts_02``. The SRAM clock
pins joined the nearest leaf of the clock gates' branch. Six of the eight CCM memories took the same leaf,
``clknet_leaf_38_core_clk``, up to 162.8 um away, and the net got six buffers.

4. Global route
===============

Global route ended without overflow after its twelve extra iterations, in 7:32, with the reserve of
``flow/grt_setup.tcl``:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              940479        532546           56.62%             0 /  0 /  0
   M3             1411326        769587           54.53%             0 /  0 /  0
   M4             1211447        603354           49.80%             0 /  0 /  0
   M5             1350721        362250           26.82%             0 /  0 /  0
   M6             1158049        492753           42.55%             0 /  0 /  0
   M7             1252616         55520            4.43%             0 /  0 /  0
   Total          7324638       2816010           38.45%             0 /  0 /  0

The repair after it fixed slew on 394 nets with 630 buffers (6 minutes), then setup and hold (33 minutes,
381 hold buffers). The whole stage took 59 minutes. It ended as follows:

.. code-block:: text

   grt: slow corner WNS -28.5 ps, TNS -83.7 ps, hold -14.8 ps
   grt: fast corner WNS 315.9 ps, TNS 0.0 ps, hold -38.0 ps

The worst hold endpoints were the data inputs of ``u_rmep_state_3``, whose clock comes late over the long
leaf net above.

5. Detailed route
=================

The router's first two iterations went as follows. Iteration 0 held 42.4 GB at its peak and iteration 1
45.7 GB, of the machine's 47 GB, so a swap file of 16 GB was added during iteration 1.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54179.
   [INFO DRT-0267] cpu time = 03:04:06, elapsed time = 00:24:27, memory = 40880.10 (MB), peak = 42382.54 (MB)
   [INFO DRT-0199]   Number of violations = 13300.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    315      0    185      0     36      0     15      0
   EOL                  0    899      0    289      0    288      0     32      0     13      0      4
   Metal Spacing       53    256      0   1548      0    285      0     22      0     16      0      4
   Recheck             14    567      0    434      0     58      0      0      0      0      0      0
   Short                0    781     26    381      6    434      5     42      1     29      1      1
   eolKeepOut           0   3711      0    951      0   1370      0    165      0     51      0     12
   [INFO DRT-0267] cpu time = 03:27:07, elapsed time = 00:27:33, memory = 41775.19 (MB), peak = 45747.21 (MB)

Iteration 0 left 54,179 markers, against 62,355 in ``route_01``. The later iterations went as follows:

=========  ========  =========  ========  =========  ========
Iteration  Markers   Iteration  Markers   Iteration  Markers
=========  ========  =========  ========  =========  ========
0          54,179    4          111       8          34
1          13,300    5          60        9 to 20    2
2          11,113    6          43
3          724       7          42
=========  ========  =========  ========  =========  ========

The route took 1:39:24 with pin access and held 46.8 GB at its peak. The last two markers are
M4 spacing between an ``rmep_state`` macro and the ``rdata[0]`` wire of its neighbour, at (118.90, 141.31) and
(135.50, 141.31) um, in the pin channels that the mirrored pairs share. The wire is 1,665,919 um long with
1,516,025 vias. M7 carries 38,610 um and M1, M8 and M9 carry no signal.

6. Fill, final report and GDS
=============================

Fill cells took 16 s and the final report 5:24, with the flow's own extraction. Its supply drop figures,
with every top strap fed, were 1.21% on VDD and 1.40% on VSS at 127 mW. They are not sign-off's, which feeds
the grid at the bumps only (``signoff_02``). The cell types after routing were these:

.. code-block:: text

   Macro                                    12   14044.80
   Tap cell                               6628     193.27
   Clock buffer                           4490     787.12
   Timing Repair Buffer                  22485    1921.03
   Inverter                               9390     433.26
   Clock inverter                          833      65.20
   Clock gate cell                         508     133.32
   Sequential cell                       20059    7315.94
   Multi-Input combinational cell        45437    5096.76

The GDS was streamed with the platform's layer map in 21 s. The picture below shows the routed database with
its signal and clock wires on M4 and above (``scripts/layout_picture.sh``).

.. image:: route_02.png

7. Worst paths
==============

Sign-off's worst setup path runs from ``u_walker.w5_row[25]`` to ``u_walker.first_valid`` at -198.5 ps
(SS). The flow read the same path at -28.5 ps after global route. There its launch register, behind a clock
gate, was clocked at 571.9 ps and its free capture register at 464.3 ps, and an ``AO22x2`` on a 9-load net
took 229.8 ps:

.. code-block:: text

   571.9  571.9   clock network delay (propagated)
    57.8  629.7 ^ u_walker.w5_row[29]$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)
   229.8 1014.3 v _133327_/Y (AO22x2_ASAP7_75t_SL)
    91.2 1515.6 ^ _133334_/Y (AOI21x1_ASAP7_75t_SL)
     8.9 1695.8 ^ u_walker.first_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
   464.3 1714.3   clock network delay (propagated)
   -28.5   slack (VIOLATED)

The worst hold path is a shift path inside one clock gate's group, ``u_visited_ais.g_flag[16].bits[18]`` to
``bits[20]``, at -36.3 ps (FF). 87 endpoints miss hold at FF, against the 11,335 before repair in ``cts_02``.

8. Next run
===========

The changes below are in order of weight:

* The flow's wire model is set to sign-off's extraction, layer by layer, so that repair after the tree and
  after global route sees the slew and delay that sign-off sees.
* The free registers' branch of the tree gets a delay at its root that matches the gated branches, and each
  SRAM clock pin a leaf of its own near the macro.
* The shift SDC bounds the reset ports' paths into ``u_reg_cdc`` within the 1.25 ns limit (``signoff_02``).
* The VSS feed points come nearer the south and north edges.
* The two M4 markers are cleared by a scripted ECO on the routed database, or by a wider pin channel between
  the mirrored ``rmep_state`` pairs.
* The register names that the ``rtl`` proof can't pair are traced to the synthesis steps that change them.
