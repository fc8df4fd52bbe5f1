.. ----------------------------------------------------------------------------
.. eco_06.rst    ECO edit session on the closing stage's databases, not routed
.. ----------------------------------------------------------------------------

==========
Run eco_06
==========

1. Run
======

``eco_06`` ran the ECO revision's edit session (``flow/eco.tcl``, the first of ``eco.mk``'s sessions) on two
databases of the closing stage, to see that the script serves a base that the stage has changed: the final
database of ``close_08``'s second round (the ``signoff_11`` base) and that of ``close_09``'s third round
(``runs/close_09.rst``). Both ran from a worktree at commit ``c076c83`` with a build folder of their own, on 4
threads, by the recipe's own command line (``make -n`` of ``eco-layout``). The patched RTL and its two references
were synthesized first with the flow's settings, as in ``eco_05``. Nothing was routed: the ECO route and the
closing stage's full route do not fit the machine at once, and ``close_09``'s fourth round took the route's time
(section 3).

2. Edit session
===============

The script's lines on the two bases are given in the table below.

===============================================  ============================  ============================
Step                                             ``close_08``, second round    ``close_09``, third round
===============================================  ============================  ============================
Base cells, registers                            123,784 and 20,746            123,897 and 20,746
Patch                                            8 flops and 76 gates added,   the same
                                                 60 cells removed, 50 pins
                                                 moved; equal to the ECO
                                                 netlist at 23,878 sinks
New cells, free area of ``walker_select``        8.7 um2 of 299.0 um2          8.7 um2 of 298.8 um2
Paths through new cells before sizing, at SS     setup +16.9 ps, hold +78.0    setup +16.3 ps, hold +77.1
and FF                                           ps, hold +20.0 ps at FF       ps, hold +19.5 ps at FF
Sizing                                           ``eco_cell_21`` and           the same
                                                 ``eco_cell_27`` ``INVx1`` to
                                                 ``INVx2``
Hold buffers                                     none                          none
At the final places                              setup +90.6 ps, hold +80.7    setup +93.3 ps, hold +78.0
                                                 ps, hold +21.6 ps at FF; no   ps, hold +20.1 ps at FF; no
                                                 slew or capacitance pin       slew or capacitance pin
Proof of the edited netlist                      ``VERIFY PASS``, 20,754       ``VERIFY PASS``, 20,754
                                                 registers paired              registers paired
Nets to route again                              361                           360
Time                                             11.8 min                      11.7 min
===============================================  ============================  ============================

Each LCK-pending flop joins a leaf net of the register tree beside a flop of its clock and a scan chain (chains
3 and 4). The timing figures are the script's own: kept nets on the base's extraction, changed nets on the
placement estimate, which was 40.8 ps optimistic on setup in ``eco_04`` (``runs/eco_05.rst``); the script sizes
for a 45 ps setup margin on it.

3. Route of the whole die
=========================

The closing stage routes the whole die again from the guides after its repairs, since the router does not see
corner spacings against wiring that it reads from the database (``runs/close_07.rst``). The ECO's route holds
every kept wire as special wiring and so is open to the same miss, which no sign-off routing check of the ECO
has measured. ``ECO_ROUTE = full`` (``flow/eco_full.tcl``, commits ``7ff4e60`` and ``ac6da2e``) routes the ECO's
database as the closing stage's full step does, in place of the route passes and ``eco_finish.tcl``. Its first
part, the global route, was run on the edit session's database of ``close_08``'s second round: the global router
routed only the 361 nets without wires (11,166 um), which the edit session had listed, and every other net kept
the base's guides, so that no signal net was left without one. An attempt to hand the changed nets to an
incremental global route instead (``global_route -start_incremental``, each net's first pin connected anew, or
``grt::add_net_to_route``) rerouted no net, and the script does not use it. The detailed route, the fill and the
final step of ``ECO_ROUTE = full`` have not been run.

4. Open
=======

===========================================  ===================================================================
Item                                         State
===========================================  ===================================================================
Route, final step, GDS of the ECO            not run on either base in this run
ECO sign-off                                 not run; the base that it starts from is ``close_09``'s last round
Timing after routing                         not measured; the figures above are the edit session's estimates
===========================================  ===================================================================
