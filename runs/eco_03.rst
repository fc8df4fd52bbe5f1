.. ----------------------------------------------------------------------------
.. eco_03.rst    functional ECO on the routed database of route_03
.. ----------------------------------------------------------------------------

==========
Run eco_03
==========

1. Run
======

``eco_03`` applied the functional ECO revision (``eco/CHANGE.rst``) to the routed database of
``route_03`` with ``flow/eco.mk``. The synthesis of ``route_03`` predates the register keep of commit
``a86abd0``, so the patched RTL and its two references were synthesized here with the flow's canonicalize
hook left out, as the base had been. The commands were the following, from the repository root, in a build
folder outside the checkout.

::

    make -C flow eco-layout eco-gds eco-check BUILD=BUILD BASE=ROUTE_03_RESULTS \
      ECO_BUILD=ECO_COPY SYNTH_CANONICALIZE_TCL= NUM_CORES=4

Every OpenROAD process ran on at most 4 threads. The steps and their figures are given in the table below.

====================================  ==========  ==============  =============================================
Step                                  Time        Peak resident   Result
====================================  ==========  ==============  =============================================
Synthesis, ECO and two references     2 min each  0.7 GB          82,030 cells and 19,971 registers (ECO)
Patch planner (``eco_patch.py``)      3.7 min     1.0 GB          8 flops and 73 gates added, 711 cells
                                                                  removed, 72 pins moved
Edits, placement, clock, scan, proof  2.0 min     3.5 GB          proved equal at 23,095 sinks
Route, pass 1                         22.2 min    8.7 GB          9 markers, on 5 kept nets
Route, pass 2                         19.2 min    9.2 GB          1 marker, on 1 kept net
Route, pass 3                         16.1 min    8.5 GB          no marker
Wires back, fill                      0.4 min     0.7 GB          386 nets, 2,054 fill cells
Final report and GDS                  6.0 min     4.4 GB          6_final.odb, 6_final.gds
====================================  ==========  ==============  =============================================

2. Patch
========

The RTL patch as first written selected with ``lck_first = lck_pending & ~held[1]``. Its netlist relies on the
flag being equal to the queue's nonempty bit, which holds only in reachable states, so no small patch of the
database proved equal to it at every register, and the planner rebuilt whole cones from the ECO netlist (1,592
cells added on ``route_02``). The select now reads ``lck_first = lck_pending & lck_ok``, which behaves the same
in every reachable state and differs from the base's ``lck_ok & ~ais_older`` only in the flag. The planner's
lines were:

::

    eco patch: 336 kept wires change
    eco patch: 12 database nets take the ECO function of 8 changed wires
    eco patch: 1088 sinks not proved equal by SAT sweeping, 1057 of them outside the fanout of the edits
    eco patch: ABC's cec proves 31 of them equal, one at a time
    eco patch: 8 sinks driven anew from the ECO netlist; 96 registers that the ECO netlist lacks are removed
    eco patch: ABC's cec proves the two netlists equal at 23095 sinks
    eco patch: 8 flops and 73 gates added, 711 cells removed (96 registers, 615 gates left without loads), 72 pins moved

The eight changed wires are ``pick_ais[7:0]``. The sinks driven anew are the D pins of the eight flags. The
planner now proves one at a time only the sinks in the fanout of its edits, and leaves the others, whose cones
are the database's own, to the proof of the whole patch at the end. This took the planner from over 30 minutes
to 3.7. The 96 registers removed are the AIS arrival tags, which this synthesis drops once the select no longer
reads them; a base synthesized with every register kept keeps them in both netlists.

3. Placement, clock and scan
============================

The 81 new cells (8.8 um2) were placed in the ``walker_select`` region (301 um2 free) at the mean place of the
cells they connect to, after 1,445 fill cells there were removed, and legalized with every other cell locked.
None moved more than 2.1 um. Each flag joined the leaf net of the nearest register that shares its clock in
the ECO netlist, which was a root queue read pointer 0.3 to 1.4 um away on ``clknet_leaf_572``, ``582`` and
``573`` of the ungated ``core_clk`` register tree. Each also joined chain 3 after its nearest chain flop, so
chain 3 grew by 8 flops and the chain table was written again. The edited netlist, scan chains included, was
proved equal to the ECO netlist before routing (19,971 registers paired, 23,095 sinks).

4. Route
========

The first ECO route of the previous version of the script took up the wires of 4,274 nets on ``route_02``'s
database and ran ``detailed_route`` on it. The router rips up and routes every net in its first pass, so the
process grew to 46.4 GB at 30% of that pass, 16 minutes in, and was stopped. A probe of the flow's own first
pass with another allocator grew the same way, so the memory follows the routed area and not the allocator.

The changed nets are now routed in a session of their own. ``eco.tcl`` writes a DEF in which each of the
110,691 nets that keep their wires is a special net, its 2,947,714 wire segments and vias special shapes, and
``eco_route.tcl`` routes the 380 changed nets alone, with the base's layers and reserve. ``eco_finish.tcl``
copies their wires back into the edited database. On a probe of 120 nets, the wires read back equal the
router's in every segment, via and patch.

The first pass ended with 9 markers, all between a changed net and a kept net whose M2 or M3 wire runs over a
new cell, where the router cannot move the kept wire. A second route in the same session, with those kept
nets made regular again, stopped at once with ``DRT-0218`` (guides not connected to the design for the freed
nets), so each pass is now a session of its own. Each pass frees the kept nets at the markers of the passes
before it, and the third pass ended clean. Each pass costs about 4 minutes of pin access and 12 to 18
minutes of routing. The rule by which ``eco.tcl`` chooses the kept nets to route again changed after this run
(section 6).

5. Results
==========

``count_eco_cells.tcl`` gave the table below.

::

    change        logic   fill/tap   first logic cells
    added            81       2054   u_walker.u_roots.lck_pending\[7\]$_DFF_P_ ...
    removed         711       1445   place16747 place22139 place22138 place22145 place22144
    moved             0          0
    resized           0          0
    logic cells added, moved or resized: 81 (limit 300); removed: 711
    ECO CELLS PASS

The scan shift check on the final netlist (``scripts/check_scan_shift.tcl``, ``make -C flow eco-check``) read
``SCAN SHIFT PASS: 8 chains, 19971 flops``. The ECO netlist has 88 registers fewer than the base, the 96 tags
out and the 8 flags in.

``signoff run signoff/hibiscus_oam.toml -D variant=eco --only rtl,frozen`` was run on the result, with the
sign-off configuration's design file pointed at ``build/eco/design.json`` (the patched RTL and bench), which
the variant file names as its ``design`` variable. The tool's lines were:

::

    FAIL  frozen       5 of 6 items passed, 194 s
            fail clock_tree: 3 changes: clkbuf_leaf_570_core_clk_regs (removed),
            clkbuf_leaf_571_core_clk_regs (removed), clkbuf_leaf_600_core_clk_regs (removed)
            note: clock_tree: frozen.except allows 104 changes
    FAIL  rtl          6 of 7 items passed, 660 s
            fail pending/*: nothing fails under the pending row hibiscus_oam:rtl: remove the row

Every item of ``rtl`` passed: 708 of 708 outputs, 19,984 of 19,984 registers' next states, their clocks and
resets, and 1,412 of 1,412 macro inputs proved equal to the patched RTL. Its only failure is the pending row
of the base, whose key covers both variants. The figures of ``frozen`` were 81 cells added, 711 removed, none
resized or moved, and 1,097 nets rerouted. Its ports, pins, pin order and outline are unchanged. The three
leaf buffers that it reports as removed are still placed, but all their sinks were arrival tags, which this
base's synthesis lets the ECO drop, so they are no longer part of the tree. A base synthesized with every
register kept keeps the tags and their leaves.

``signoff run ... -D variant=eco --only routing,slack`` followed. Slack read setup -24.0 ps in ``func`` at SS
(8 endpoints, -0.092 ns in all), on the same visited loop path as the base (``u_walker.w5_row[1]`` to
``u_walker.first_valid``, -23.7 ps in ``signoff_03``). Hold added one miss, on a new scan link:

::

    fail hold/shift/FF: -0.02979 ns (at least 0), u_walker.u_roots.lck_pending[2]$_DFF_P_/QN to
         u_walker.u_roots.lck_pending[6]$_DFF_P_/SI; 6 of 43461 endpoints miss, by 0.04105 ns in all

The other five are the base's ``enq_in`` inputs. The two flags sit on different leaves, ``clknet_leaf_582`` and
``clknet_leaf_573``, whose clocks arrive 65 ps apart at FF, and the link between them has no buffer. The scan
insertion of ``eco.tcl`` now puts each new flop after a chain flop of its own leaf, where one exists, so that
the link sees no leaf-to-leaf skew; this run predates that rule.

The worst setup paths into the new flops and into the LCK occupancy, from OpenSTA on the flow's SS extraction
of the ECO database with the flow's SDC, are given in the table below.

==================================================  ==========  ==============================================
Endpoints                                           Slack (ps)  Worst path
==================================================  ==========  ==============================================
``lck_pending[7:0]`` D                              +402.0      ``u_walker.rebuild[0][1]`` through the flush
                                                                decode to ``lck_pending[4]``
LCK occupancy D (``g_type[1]``)                     +296.6      into ``g_level[5].occupancy[1]``
Whole design                                        -24.0       the visited loop path above
==================================================  ==========  ==============================================

The routing check failed in two items. Its trace found 9 shorts, each between a changed net and a kept net
around the new flops, for example ``net22087`` to ``net24515`` (the scan enable) on M2 at (174.465, 92.925) um.
``SDFHx1`` has its SE, SI and D pins and an obstruction on M2, and the kept net's V2 via there lay over the new
flop ``lck_pending[7]``. The router saw no marker, since it does not check one fixed shape against another: the
special shapes and the cell's pins are both fixed to it. The edit session of this run routed again only the kept
nets with an M1 shape inside a new cell (none). ``net22087`` and the other kept nets of the shorts have M2 or
V2 shapes over the new flops' M2 pins, which the rule of section 6 takes in.

The router's checker (``rules``) did not finish: the sign-off process of one tile grew past the 12 GB that
every process of this run was held to and was stopped, so no marker count of the final database was read.
The other items passed: no open net of 111,138, nothing outside the die, nothing above M7 or the supply layers.


6. Open
=======

This run was not taken through the whole sign-off. What stayed open on ``route_03`` is listed in the table
below, with the change that followed where there was one. The ECO was then taken to ``route_04``
(``runs/eco_04.rst``), whose base keeps every register.

=====================================  ==========================================  ==============================
Item                                   Figure on ``route_03``                      Followed by
=====================================  ==========================================  ==============================
``routing``, shorts at new flops       9 shorts between changed and kept nets on   kept nets near a new cell's
                                       M2 and V2, unseen by the router             pins routed again (``eco.tcl``)
``routing``, router checker            stopped past 12 GB, no marker count read    not run again on ``route_03``
``slack``, hold in shift mode          -29.8 ps on the new link from               scan insertion on the flop's
                                       ``lck_pending[2]`` to ``lck_pending[6]``    own leaf (``eco.tcl``)
``slack``, setup in func mode at SS    -24.0 ps on the base's visited loop path    the base's own miss
``frozen``, clock tree                 3 leaf buffers left without sinks, all      a base that keeps every
                                       tags                                        register (``route_04``)
``rtl``                                passes; fails only on the base's pending    the row was removed after
                                       row                                         ``signoff_04``
Other checks                           not run                                     ``runs/eco_04.rst``
=====================================  ==========================================  ==============================
