.. ----------------------------------------------------------------------------
.. run12.rst    whole build from an empty build folder at 19a90f0
.. ----------------------------------------------------------------------------

=========================================================
Run run12: make signoff from an empty build folder
=========================================================

1. What was run
===============

``make signoff`` at commit ``19a90f0`` from an empty build folder, started at 14:05 UTC on 30 December. The
flow's inputs are those of ``7389345``; later commits change records and documents only. The build folder of
``run11``, whose detailed route had begun at 04:36 UTC, was lost with the machine, so this run starts again at
synthesis. The flow runs on 8 threads, detailed route on 6.

2. Repeat of the earlier stages
===============================

Each stage before detailed route gave the figures of ``run09`` and ``run11`` on another machine, as the table
below shows. The flow therefore repeats exactly between machines up to global route at fixed thread counts.

=====================  ===========  ===========  ==============================================================
Stage                  Time         Peak memory  Result, equal to the earlier run's
=====================  ===========  ===========  ==============================================================
Synthesis              2.8 min      0.9 GB       85,516 cells (``run09``: 85,516)
Floorplan, grid        1.5 min      1.3 GB
Global placement       18.7 min     2.2 GB
Placement repair       1.3 min      1.4 GB       setup +11.7 ps at SS (``run09``: +11.7)
Detailed placement     2.8 min      1.7 GB
Clock tree             7.9 min      2.5 GB       after repair: setup +2.2 ps at SS, hold +7.8 ps at SS and -3.1
                                                 ps at FF (``run09``: the same)
Global route           94.7 min     4.8 GB       after the last hold repair: setup -12.4 ps at SS, hold +10.6
                                                 ps at SS and +10.0 ps at FF (``run11``: the same, in 107 min)
=====================  ===========  ===========  ==============================================================

Times are those of the flow's logs. The global route's repair tables (slew and capacitance, setup, hold) read
as ``run11``'s; its RSZ-0064 warning stands at the same place, with hold -18.6 ps at FF after the flow's own
repair, which the second round and the last hold repair of ``flow/grt.tcl`` take to +10.0 ps.

3. Detailed route
=================

The flow's detailed route (``5_2_route``) ran from 16:15 to 18:27 UTC on 6 threads: 2 h 11 min, peak 39.2 GB. Its
first pass left 57,608 violations, and the eighth optimization iteration none. Fill cells and ``5_route.odb``
followed.

4. First closing round
======================

The closing stage's first round (``flow/close.tcl``) read the extraction of ``5_route.odb`` before its repairs:
setup -17.4 ps at SS (TNS -23.6 ps, 2 endpoints), hold -9.1 ps at SS (1 endpoint) and -4.1 ps at FF (2), and 7
slew violations at SS. Its repairs, in 5.3 min:

- 65 repeaters on 29 trunk nets whose worst load read over the bound, the worst before them 221.1 ps at a load
  of ``clknet_0_u_walker.u_visited_ais.g_visited[29].gclk_clone9`` at SS and 133.3 ps on
  ``clknet_7_28__leaf_core_clk_regs`` (``flow/trunk_repeat.tcl``);
- 3 trunk drivers upsized from BUFx8 to BUFx12;
- 49 core clock port registers moved to nearer leaves (before them the mean arrival 535.3 ps, the worst 53.6 ps
  from it, 49 beyond 40 ps and none beyond the 62.5 ps bound);
- 63 nets split for their extracted slew, with 162 buffers;
- 3,241 hold buffers at the stage's 15 ps margin;
- 3,470 cells added and 87 resized in all, 6,591 nets to route again.

Its full route of the whole die began at 18:39 UTC on 8 threads and was running when this record was written.

5. Still to come
================

The end of the first round, three more closing rounds, the final step and GDS, sign-off of the base with the IR
drop at the 50 um feed, the ECO revision on its database and its sign-off, the project's own checks of both
revisions and the hand-off views.
