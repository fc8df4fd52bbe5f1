.. ----------------------------------------------------------------------------
.. route_04.rst    registers kept, tree branch level, second repair round
.. ----------------------------------------------------------------------------

==============
Run route_04
==============

1. Changes
==========

``route_04`` rebuilt the base from synthesis (commit ``@COMMIT@``, a worktree of its own, build folder outside
the checkout). Its changes against ``route_03`` were these:

- Synthesis keeps every RTL register under its own name (``flow/synth_keep.tcl``), so that the RTL proof
  finds a partner for each (20,746 flops against 20,059).
- The register tree is built with a fanout limit of 10, which adds one H-tree branch level, and each tree
  buffer more than 20 um from the centre of its loads moves there (``doc/spec.rst`` section 10.4).
- Global route runs a second repair round (setup, then hold with the setup margin kept) when the flow's own
  round leaves setup or hold missed.

2. Clock tree variants
======================

Four trees were built on the same placement of ``route_04``, each with the flow's repair after it. The
clock slews are the placement estimate at SS with the fitted wire model, where 75 ps stands for the 60 ps limit
at TT. The hold buffers are those that the repair after the tree inserted, and the slack is the flow's at SS
after that repair. The results are given in the table below.

==============================  ======  ==============  =========  ===============  ============  ==========
Tree                            Moved   Tree inputs     Worst      Clock pins       Hold buffers  WNS (ps)
                                        over 75 ps      input      over 75 ps
==============================  ======  ==============  =========  ===============  ============  ==========
No fanout limit, no move        0       161             251.9 ps   1 (241.3 ps)     9,503         -75.1
Limit 10, no move               0       65              118.8 ps   0 (69.1 ps)      14,245        +34.3
Limit 10, move beyond 20 um     125     2               87.3 ps    0 (54.5 ps)      14,682        +23.2
Limit 10, move beyond 8 um      1,265   2               87.3 ps    0 (54.5 ps)      14,740        +3.2
==============================  ======  ==============  =========  ===============  ============  ==========

The fanout limit removes the slow branch level, and the move removes the long wires of the sparse branches. The
limit also raised the hold buffers from 9,503 to 14,245, which says that it unbalanced the tree's branches
against each other; which branches was not read. The run went on with the third tree.

3. Detailed route memory
========================

Two probes ran the router's first pass alone (``detailed_route -droute_end_iter 1``, 6 threads) on the global
route database of ``route_03``, whose full route had peaked at 46.4 GB. The memory at each tenth of the pass
is given in the table below.

==========================================  ===========  ===========  ===========  ===========  ==========
Probe                                       10%          20%          30%          60%          Peak
==========================================  ===========  ===========  ===========  ===========  ==========
``route_03`` as routed (glibc allocator)    13.8 GB      26.0 GB      31.6 GB      35.1 GB      43.6 GB
Allocator jemalloc (``LD_PRELOAD``)         n/a          n/a          n/a          n/a          over 24.7 GB
                                                                                                at 4 min
M1 to M2 rail vias removed                  8.3 GB       15.6 GB      18.8 GB      22.3 GB      29.6 GB
==========================================  ===========  ===========  ===========  ===========  ==========

The allocator probe grew as fast as the run it repeated and was stopped at 24.7 GB, so the memory is held,
not lost to fragmentation. The rails of M1 and M2 overlap along every row, and pdngen joins them with a V1 cut
every 36 nm: 4.18 million cuts in 2,268 arrays. Without them the first pass peaked at 29.6 GB, 32% less, with
the same markers after it (53,713 against 53,611). The router holds those cuts in every routing window. A cut
pitch of 0.54 um on that connection gives 258,760 cuts on the same floorplan (probe of ``flow/pdn.tcl`` on
``route_04``'s floorplan, with the same 109 PDN-0110 warnings as before), and is the next run's change;
``route_04`` itself still has the dense cuts.

The sparser cuts were also tried on the routed database of ``route_03``: its grid was ripped up and rebuilt
with the cut pitch of 0.54 um (258,760 cuts), and ``signoff run --only ir`` read a drop of 1.62% on VDD and
1.68% on VSS, against 1.62% and 1.59% with the dense cuts.

4. Placement, clock tree and global route
=========================================

Synthesis gave 84,358 cells with 20,746 flops. The figures at each stage are given in the table below, as the
flow's own reports give them at SS and FF (placement with ideal clocks).

=====================  ==========  ==========  ===========  =============  ==========
Stage                  WNS (ps)    TNS (ns)    Hold (ps)    Hold buffers   Overflow
=====================  ==========  ==========  ===========  =============  ==========
Placement              +0.2        0.00        n/a          n/a            n/a
Clock tree, repaired   +23.2       0.00        +0.1 (FF)    14,682         n/a
Global route           +35.3       0.00        +9.3 (FF)    1,197 more     none
=====================  ==========  ==========  ===========  =============  ==========

The tree cloned the 508 clock gates into 1,788 copies and moved 125 tree buffers. Repair after global route
inserted 1,414 buffers in 603 nets for slew and capacitance, met setup with its 35 ps margin and hold with its
10 ps margin, and the incremental route after it left both met (+35.3 ps at SS, hold +22.3 ps at SS and +9.3 ps
at FF), so the second repair round of ``flow/grt.tcl`` did not run. Global route took 1 h 17 min and 4.4 GB.
