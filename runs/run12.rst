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

Started at 16:15 UTC on 6 threads. Running when this record was written.

4. Still to come
================

Four closing rounds, the final step and GDS, sign-off of the base with the IR drop at the 50 um feed, the ECO
revision on its database and its sign-off, the project's own checks of both revisions and the hand-off views.
