.. ----------------------------------------------------------------------------
.. close_03.rst    closing ECO on the routed database of route_03
.. ----------------------------------------------------------------------------

================
Run close_03
================

1. Purpose
==========

The routed database of ``route_03`` missed sign-off (``signoff_03``) by small amounts: setup by 23.7 ps at SS
on eight endpoints (``u_walker.w5_row`` to ``first_valid``), hold by 6.3 ps at FF on six ``enq_in`` ports into
``u_enq_pipe.stage1``, and the 320 ps slew limit of the Liberty on 287 data pins at SS (worst 473 ps). The
closing stage (``make -C flow close``, ``flow/close.mk`` and ``flow/close.tcl``) repairs these on the routed
database with sign-off's parasitics and writes ``7_close.odb``, ``.v``, ``.sdc``, ``.spef``, ``.gds`` and the
report ``7_close.rpt``. This record covers its development on a copy of ``route_03``'s results in a build
folder of its own, which ``make -C flow adopt ADOPT=final`` dated so that no earlier stage was rebuilt.

2. Parasitics before the change
===============================

The stage extracts the routed database with the platform's rules and the cut resistances of
``flow/layer_rc.tcl``, as the flow's final report does. On ``route_03`` that SPEF equalled sign-off's
``SS.spef`` byte for byte except its date line. Each corner reads it with ``read_spef -corner``, and the
SDC is read after it with the tree built, so that the port budgets count from the extracted clock arrival.
The figures before the change are given in the table below with sign-off's.

=========================  ==================  ==================
Figure                     ``close.tcl``       ``signoff_03``
=========================  ==================  ==================
Setup WNS at SS (ps)       -23.7               -23.7
Setup TNS at SS (ps)       -92.3               -92.3 (0.09 ns)
Failing setup endpoints    8                   8
Hold WNS at SS (ps)        -0.6                -0.6
Hold WNS at FF (ps)        -5.2                -6.3
Failing hold endpoints FF  5                   6
Slew violations at SS      287                 287
=========================  ==================  ==================

The fast corner reads 1.0 ps better than sign-off, in setup and hold alike. The port budgets take one
reference register for both corners in a session that holds both, where sign-off, one corner a session,
takes the register nearest the mean at FF alone. The flow's hold margin of 10 ps covers the difference.

3. Repairs
==========

The repairs run on the extracted parasitics. The resizer can't estimate a changed net while the SPEF is
read (``estimate_parasitics`` followed by ``read_spef`` stops it with EST-0104), so a changed net is timed
without wire until the extraction after routing (EST-0027). The repairs on ``route_03`` are given in the
table below.

==============================================  ====================================================
Step                                            Result
==============================================  ====================================================
``repair_design``, margins 10%                  176 nets found, 166 buffers in 175 nets, 11 resized
Midway buffer on nets still over the limit      16 nets
``repair_timing -setup``, margin 5 ps           21 endpoints, 12 resized, 5 pin swaps; +9.1 ps
``repair_timing -hold``, margin 10 ps           314 endpoints, 312 buffers; +12.5 ps SS, +10.0 ps FF
Legalization, every other cell locked           494 cells added, 21 resized, 20.4 um largest move
Nets cleared for routing                        1,036 (942 routed again by the global router)
==============================================  ====================================================

``repair_design`` judges each wire by its own Steiner estimate. After it, 59 pins still failed on the
extraction, on nets whose route detours (``net15562``: 31 fF of wire for a 24 um box) or runs long
(``net25075``: 435 ps at 70 um from a ``BUFx16f``); a second pass at a 30% margin inserted 964 buffers and
left 41, and a wire limit of 60 um inserted 6,308 and left 7. A buffer midway from the driver to the failing
loads of each such net left 3, all on the stale extraction of the nets that were split.

4. Detailed route
=================

The router's first pass over the die costs the same whatever the change. The trials in the table below were
run on the repaired database before routing, at 4 threads, each under a 14 GB limit.

=========================================================  ==================================================
Trial                                                      Result
=========================================================  ==================================================
Incremental ``detailed_route`` on the whole die            pin access 9.7 min at 6.6 GB; 8.8 GB at the start
                                                           of the first pass and 16.8 GB 1.5 min into it,
                                                           stopped
Every other net held as special wiring, whole die          DRT-0218 on the held nets' guides; with the
                                                           guides taken off, 6.0 GB at the start of the
                                                           first pass and 15.2 GB before 10% of it, stopped
Window of 25% of the die, 140 nets                         11.5 GB at half of the first pass, stopped
Window of 14%, one net                                     8.1 GB, 2 min, then a crash writing access points
                                                           (``dbITerm::setAccessPoint``) until the base's
                                                           were removed
Window of 19.5%, 181 nets                                  13.7 GB at the second pass, stopped
Window of 12%, 62 nets                                     9.7 GB, 3.9 min, no marker
Window of 10%, 99 nets (enqueue column), six passes        12.0 GB in its first passes, 16.9 GB in the sixth,
                                                           stopped
=========================================================  ==================================================

The router's memory follows the area that the routed nets cover rather than the die or the count of held
wires, and its time follows the window's area. ``close.tcl`` therefore routes the cleared nets in windows
whose guides cover at most 8% of the die (``CLOSE_COVER_PCT``), found by halving the die, with four router
iterations each (``CLOSE_ROUTE_ITERATIONS``). Markers left against held wires, which the router can't move,
send both nets to a further pass with their neighbours free.

5. Result
=========

``make -C flow close`` on the copy of ``route_03`` had routed 15 of the 40 windows of its first pass after
1 h 40 min when this record was written, each router session under 12 GB. Its result, the extracted figures
after the change and a sign-off run on ``7_close`` are therefore not known yet.

6. Not checked
==============

The stage has not yet run to its end on any database, so its final extraction, report, GDS and a sign-off
run on its result were not seen. It has not run on ``route_04``.
