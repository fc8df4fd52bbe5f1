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
``close.tcl``'s window step on a copy of the work files after  26 obstructions from the check's markers; 3
pass 6, both nets without wire, 1 window of 30 x 26 um         violations after iteration 0, none after
                                                               iteration 1; the router's check over the
                                                               window then lists no corner spacing
=============================================================  ==============================================

The router therefore does not see these corner spacings at all, whether the other net is held or free, while
its check over the whole die finds them; ``close_06``'s reading that only held wiring escapes the rule was
wrong. In the pairs read, one corner is the pad of a pin's first via at an access point that the repairs' new
or moved cells brought beside a via of a held net.

The closing stage now runs the router's check over the whole die in each plan step, on the database where
every net is a net again (commit ``aba2f0f``), names both nets of each marker between two nets for the next pass,
and its next pass's router sessions put a routing obstruction over the gap of each such marker (commit
``619d914``), from which the router keeps its minimum spacing. Markers of one net against itself are left out,
since sign-off's routing check reports none of them. With the check's 666 boxes added to the neighbour rule,
that rule named 19,518 more nets on ``close_06``'s database, so it reads the window reports alone (commit
``6e62d19``).
