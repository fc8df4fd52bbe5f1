.. ----------------------------------------------------------------------------
.. eco_04.rst    functional ECO on the routed database of route_04
.. ----------------------------------------------------------------------------

==========
Run eco_04
==========

1. Run
======

``eco_04`` applied the functional ECO revision (``eco/CHANGE.rst``) to the routed database of ``route_04``
(commit ``501e16e``), whose synthesis keeps every register. The base results (``6_final.odb``, ``.v``,
``.sdc``, ``.gds`` and ``scan_chains.tsv``) were copied into a build folder outside the checkout, and the
ECO ran from a worktree whose ``build`` link points there. The patched RTL and its two references were
synthesized with the flow's own settings. The commands were the following, from the worktree's root.

::

    make eco-src
    make -C flow eco-layout eco-gds eco-check BASE=BASE_RESULTS NUM_CORES=4

``BASE_RESULTS`` names the copied base folder by its real path: given as ``build/flow/results/.../base``,
the same text as the flow's own base target, it made ``make`` rebuild the base from synthesis, which was
stopped at once. Every OpenROAD process ran on at most 4 threads and under a watchdog of 12 GB or less. The steps of the
run that finished are given in the table below, with the resident peak sampled every 20 s.

==========================================  ==========  ==============  ========================================
Step                                        Time        Peak resident   Result
==========================================  ==========  ==============  ========================================
Synthesis, ECO and two references, at once  2.0 min     0.7 GB each     84,475 cells and 20,754 registers (ECO)
Patch, edits, placement, clock, scan,       4.8 min     2.3 GB          84 cells added, 60 removed, 50 pins
proof, router DEF (``eco.tcl``)                                         moved; proved equal at 23,878 sinks
Route, pass 1                               38.0 min    10.9 GB         361 nets, 2 markers
Route, pass 2                               6.2 min     5.5 GB          4 nets, 1 marker
Route, pass 3                               3.8 min     5.6 GB          10 nets, no marker
Wires back, fill (``eco_finish.tcl``)       0.6 min     0.5 GB          366 nets, 1,649 fill cells
Final report, GDS, cell count, shift        22.8 min    4.8 GB          ``6_final.odb``, ``6_final.gds``,
                                                                        ECO CELLS PASS, SCAN SHIFT PASS
==========================================  ==========  ==============  ========================================

2. Patch
========

The planner found the change at the same eight wires as on ``route_03`` (``pick_ais[7:0]``). With every
register kept, no register is removed and far fewer gates go dead. Its lines were:

::

    eco patch: ECO netlist 84475 cells, 20754 registers; database 119431 cells, 20746 registers
    eco patch: 336 kept wires change
    eco patch: 14 database nets take the ECO function of 8 changed wires
    eco patch: 59 sinks not proved equal by SAT sweeping, 38 of them outside the fanout of the edits
    eco patch: ABC's cec proves 21 of them equal, one at a time
    eco patch: 8 sinks driven anew from the ECO netlist; 0 registers that the ECO netlist lacks are removed
    eco patch: ABC's cec proves the two netlists equal at 23878 sinks
    eco patch: 8 flops and 76 gates added, 60 cells removed (0 registers, 60 gates left without loads), 50 pins moved

3. Placement, clock and scan
============================

The 84 new cells (8.7 um2) were placed in the ``walker_select`` region (300.2 um2 free) after 1,562 fill
cells there were removed, legalized with a site of padding on each side and every other cell locked, at most
2.8 um from their start, and then moved to sites clear of kept wires (section 4.2). Each flag joined the leaf of its nearest clock sibling, ``clknet_leaf_609`` (6 flags,
next to ``drain_q[0]`` and a level 6 read pointer) and ``clknet_leaf_597`` (2 flags, next to a level 4 read
pointer) of the ``core_clk`` register tree. Each joined a chain after a flop of its own leaf: 6 flags in chain
4 and 2 in chain 3, so that no new shift link crosses leaves. The edited netlist, chains included, was proved
equal to the ECO netlist before routing (20,754 registers paired by name).

4. Route
========

4.1 Kept wires over the new cells
---------------------------------

Unlike ``route_03``, where the ECO removed 711 cells and their wires around the change, ``route_04`` loses
only 60 gates. The new cells take the place of fill under the kept wires of the walker, which the router holds
fixed, so the changed nets are routed among wires that cannot move. The first tries, all held to 12 GB, are
given in the table below.

========================================================  =====  ========  ===================================
Kept nets routed again, placement                         Nets   Peak      Result
========================================================  =====  ========  ===================================
Every shape on M1 to M3 over a new cell (185), whole die  452    12.6 GB   stopped by the 12 GB watchdog in
                                                                           the first pass
The same, route window of 1.79 million shapes             451    11.3 GB   stopped by hand at 20% of the first
                                                                           pass
M1 and M2 within 20 nm of a new cell's pin or             294    10.3 GB   81 markers on 34 kept nets (commit
obstruction (28), window of 1.31 million shapes                            ``2208167``)
The same, and every kept net within 5 um (668)            962    11.8 GB   230 markers on 40 kept nets
The 28 nets, a site of padding beside each new cell       294    10.5 GB   36 markers; pass 2 (314 nets) at 217
                                                                           after 7 iterations, stopped
The same, and kept M2 or M3 wires over a new cell's       405    12.1 GB   243 markers after 9 iterations,
pins (139), 1.66 million shapes                                            stopped
Sites clear of kept wires (95), 1.14 million shapes       361    10.9 GB   2 markers (this run's pass 1)
========================================================  =====  ========  ===================================

The padding halved the markers. The remaining ones lay on M2 and M3 at the new cells' pins: a kept M2 wire
that runs over an M1 pin takes the track of that pin's via, and the rule of the third row compares shapes on
the same layer only, so it does not see it. Routing every such net again (139 nets) grew the route past 12 GB
and slowed its convergence, since every freed net is routed among the same fixed wires.

4.2 Sites clear of kept wires
-----------------------------

``eco.tcl`` now moves each new cell, after legalization, to the free site within 2.5 um and four rows of its
place where the fewest kept nets would have to be routed again: those with a wire or via within 20 nm of one
of its pins or obstructions on the same layer, or over one of its pins on the layer above. A site is free when
no cell, fill included, stands within one site of it. On ``route_04`` 67 of the 84 cells moved, and the kept
nets in their way fell from 139 to 95 (the per-cell sum from 326 to 163). With the changed nets, 361 nets were
routed in a window of 1.14 million special shapes, against 1.66 million for the 139-net rule.

4.3 Passes
----------

A pass that routes every changed net again to clear a few markers costs as much as the first one (38 minutes
and 11 GB). Each pass now writes its DEF, its marker report and the list of nets it routed, and a later pass
reads the DEF of the one before, holds every wire there as special shapes and routes again only the nets at
its markers and the local nets near them: those with a wire or via within ``ECO_MARKER_MARGIN`` (0.5 um) of a
marker and every pin within 5 um of it, clock nets apart. A clock net at a marker is routed again itself,
since only its wire moves; in pass 2 these were two gated clock nets of ``u_visited_ais`` (``g_flag[25]``
and ``g_visited[25]``), and ``frozen`` still finds no change of the clock tree. ``eco_finish.tcl`` takes each
net's wires from the last pass that routed it. Marker net names are read from the report whether or not it escapes their brackets; the
earlier script missed every such name, so a kept net with a bracket in its name was never freed. The passes
are given in the table below.

The scripts changed while this run went on, so it was not one ``make`` invocation. Pass 1 ran with the
script of the time, which wrote ``route_out.def`` and left no pass files; that DEF and the net list were
renamed to ``route_pass1.def`` and ``routed_pass1.txt`` by hand, and passes 2 and 3 and ``eco_finish.tcl`` were
started one at a time with the ``ORFS`` command line of ``eco.mk``. The final report, GDS and checks then ran by
``make -C flow eco-layout eco-gds eco-check``. No wire was edited by hand. The whole of ``eco-layout`` with
the committed scripts has not run in one invocation.

======  =======================================================  =====  =========  ========  =======
Pass    Nets routed                                              Nets   Time       Peak      Markers
======  =======================================================  =====  =========  ========  =======
1       every changed net and the 95 kept nets                   361    38.0 min   10.9 GB   2
2       the four nets at the two markers, two of them clock      4      6.2 min    5.5 GB    1
        nets of the ``g_visited[25]`` and ``g_flag[25]`` gates
3       the two nets at the marker and 8 local nets within       10     3.8 min    5.6 GB    0
        0.5 um
3b      the two nets at the marker and every net within 1        154    34.4 min   11.7 GB   31
        um but clock nets, long ones included; set aside
======  =======================================================  =====  =========  ========  =======

5. Results
==========

``count_eco_cells.tcl`` (``make -C flow eco-check``) gave the table below.

::

    change        logic   fill/tap   first logic cells
    added            84       1649   eco_cell_10 eco_cell_1 eco_cell_11 eco_cell_63 eco_cell_62
    removed          60       1562   place20500 place20507 place20495 _118811_ _118812_
    moved             0          0
    resized           0          0
    logic cells added, moved or resized: 84 (limit 300); removed: 60
    ECO CELLS PASS

The scan shift check on the final netlist read ``SCAN SHIFT PASS: 8 chains, 20754 flops``, the base's 20,746
and the 8 flags. The shift simulation took 16 minutes. The final database holds the base's 9,375 clock
buffers and 2,296 clock gates and clones.

6. Sign-off
===========

6.1 Runs
--------

The whole run was started from the worktree on 4 jobs:

::

    signoff run signoff/hibiscus_oam.toml -D variant=eco -j 4 --out OUT/signoff_eco

It was stopped after 2.5 minutes by the watchdog that held all of this run's processes to 12 GB: the
``signoff`` process itself grew to 7.4 GB while it read the design, and with its first four tools the total
passed 12 GB. Before that, ``lock``, ``size``, ``placement``, ``structure``, ``grid`` and ``design`` passed.
A second start on 3 jobs with 14 checks reached 9.2 GB in the ``signoff`` process, and the watchdog stopped
three of its timing sessions, after ``crossings`` and ``equiv`` had passed (6 of 6 items each). The checks were
then run in groups on 1 or 2 jobs, each group in a folder of its own, so that one tool at a time ran beside the
``signoff`` process. No whole run, and so no verdict of the whole configuration, was made.

The first group (``frozen``, ``goals``, ``rtl``) showed that the ECO variant had read the frozen RTL: the
main configuration named ``design.json`` as such, so the ECO file's ``design`` variable was never read, and
``rtl`` found the eight flags without a partner (275 of 20,743 registers differing through them). ``frozen``
failed on its exception for the arrival tags, which a base that keeps every register keeps too (``listed``: 1
exception matches no change). Both were fixed in the configuration (commit ``3db230d``) and the checks were run
again. The groups and their last lines are given in the table below.

=============================  ==========================================================  ======================
Folder, checks                 Result                                                      Last line
=============================  ==========================================================  ======================
``signoff_eco_c``: design,     design 14 of 14, frozen 6 of 6, rtl 6 of 6 pass; goals      SIGNOFF FAIL, 3 passed
frozen, rtl, goals             ``eco_cells`` 84 and ``cells_moved`` 0 pass, and the two
                               figures that only bench and placement measure are missing
``signoff_eco_t``: lvs,        lvs 7 of 7, corners 11 of 11, parasitics 3 of 3 pass;       none, stopped
corners, parasitics, slack,    slack 31 of 36 fails; electrical 7 of 13 open (pending
clocks, electrical             row); clocks not ended after 46 minutes and stopped
``signoff_eco_r``: routing     shorts (0), opens (0 of 120,690 nets), inside the die and   SIGNOFF FAIL, 0 passed
                               top layers pass; rules stopped by the watchdog
``signoff_eco_f``: bench,      bench 16 of 16 items (12 runs, each with ``+eco``),         SIGNOFF PARTIAL, 2
coverage                       coverage 98.4% of lines and 95.6% of branches of the        passed
                               patched RTL
=============================  ==========================================================  ======================

The verdict line of ``signoff_eco_c`` was the following, its one failure the two goals whose figures only
bench and placement measure:

::

    SIGNOFF FAIL hibiscus_oam-eco (not signed off): 3 passed; failed: goals; not run: lock, bench, coverage,
            mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, antenna,
            power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
            exceptions, rebuilt, levels, faults, record

``routing`` found no short and no open net. Its ``shorts`` item is the one that found 9 shorts between
changed and kept nets on ``eco_03``. Its ``rules`` item runs the router's checker over the die in tiles; the
first tiling gave the same 10 markers as on the base in ``signoff_04``, all near x = 9 to 28 um, away from the
ECO, and the next tiling's process grew past 10.8 GB and was stopped by the watchdog, so ``rules`` ended in
error and was not judged.

6.2 Misses of the ECO
---------------------

Setup at SS in ``func`` mode misses by 48.8 ps on 7 endpoints, against +21.9 ps on the base (``signoff_04``).
The worst path runs from ``u_walker.rebuild[1][1]`` through the new select to ``u_walker.cur_valid``:

::

    6   23.4439    0.3627    0.1614    1.1818 ^ eco_cell_21/Y (INVx1_ASAP7_75t_R)
    ...
                                       -0.0488   slack (VIOLATED)

``eco_cell_21``, an RVT ``INVx1`` from the ECO synthesis, drives six loads (23.4 fF) at a slew of 363 ps and
takes 161 ps. The planner keeps the drive strengths of the ECO netlist, which was synthesized before any
repair, and the ECO layout sizes nothing. The same cells give 6 of the slew misses: ``eco_cell_27/Y`` and
``eco_cell_28/A`` at 421 ps, ``eco_cell_21/Y`` and ``eco_cell_22/A`` at 363 ps, and ``eco_cell_49/A`` at 331 ps.

Hold misses by 24.5 ps at FF (13 endpoints) and 3.6 ps at TT (4 endpoints), in both modes, on the flags' D
inputs:

::

    u_walker.u_roots.g_type[1].g_level[7].occupancy[1]$_SDFFE_PP0P_/QN to
    u_walker.u_roots.lck_pending[7]$_DFF_P_/D: -0.02445 ns

The launching occupancy flop hangs on ``clknet_leaf_621`` (clock at 302 ps at FF) and the flag on
``clknet_leaf_609`` (434 ps), and the flop's clock to output and two new gates take 103 ps between them. ``eco.tcl`` hangs each flag on the
leaf of its nearest clock sibling, which here is a leaf 130 ps later than the flops that feed the flag.

6.3 Misses of the base
----------------------

``electrical`` stays open under the base's pending row: data slew over 320 ps on 256 pins at SS (223 in
``signoff_04``), 95 at TT (96) and 97 at FF (98), the worst 460.1 ps at ``_129485_/A2``. Six of the pins at SS
are the new cells' above; the others were not traced to the base's list one by one. The ``clocks`` check,
whose port register skew is the base's other open row, was stopped unfinished to make room for ``routing``.

7. Open
=======

What was not met, not run or not checked on ``eco_04`` is listed in the table below.

===========================================  ===================================================================
Item                                         State
===========================================  ===================================================================
Setup at SS, -48.8 ps (7 endpoints)          ECO miss: new gates keep the ECO synthesis' drive strengths. A
                                             drive rule for new gates with four loads or more was tried at
                                             placement only: with the flow's placement estimate, the worst
                                             path through new cells gained 78 ps (67.8 to 145.7 ps at the slow
                                             corner). It is not committed, since it was not routed or signed
                                             off
Hold at FF, -24.5 ps (13 endpoints), TT      ECO miss: the flags hang on a leaf 130 ps later than the
-3.6 ps                                      occupancy flops that feed them. Choosing the leaf of the nearest
                                             register in the flag's D cone was tried at placement and kept
                                             ``lck_pending[7]`` on the same leaf, since its cone holds
                                             registers of both leaves. A hold buffer on each flag's D input, or
                                             a leaf chosen by clock arrival, is the next step
Slew on 6 new-cell pins at SS                ECO miss, from the same weak drivers as the setup miss
Slew on the other 250 pins at SS, port skew  taken as the base's misses (223 pins in ``signoff_04``), under
                                             the pending rows of ``electrical`` and ``clocks``; the pins were
                                             not compared with the base's one by one
Whole sign-off run                           not made: the ``signoff`` process alone reached 7 to 9 GB, so a run
                                             on 3 or 4 jobs passed the 12 GB that this run was held to
Passed only in stopped runs                  lock, size, placement, structure, grid (first run), crossings and
                                             equiv (second run); the first run's design and structure read the
                                             frozen ``design.json``
Not judged                                   ``routing`` rules (stopped past 10.8 GB) and ``clocks`` (stopped
                                             unfinished)
Not run                                      drc, mutants and gatesim on the ECO revision, macros, power, ir,
                                             sdc, constrained, exceptions, antenna (none in the kit), rebuilt,
                                             levels, faults, record, and the goals that need placement figures
One ``make`` invocation of ``eco-layout``    not run with the committed scripts (section 4.3)
===========================================  ===================================================================
