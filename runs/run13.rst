.. ----------------------------------------------------------------------------
.. run13.rst    whole build from an empty build folder at c453b5d
.. ----------------------------------------------------------------------------

=========================================================
Run run13: make signoff from an empty build folder
=========================================================

1. What was run
===============

``make signoff`` at commit ``c453b5d`` from an empty build folder, started at 22:31 UTC on 30 December. The
flow's inputs up to detailed route are those of ``7389345``, as in ``run12``. The build folder of ``run12``, whose
first closing round was routing, was lost with the machine, so this run starts again at synthesis. The flow runs
on 8 threads, detailed route on 6.

The closing stage's scripts changed at ``33d8d85``, while this run was in global route: a round after the clock
rounds whose input already meets every bound of its repairs, or whose repairs change no net, routes nothing
(``flow/close.tcl``, ``flow/close.mk``). The stages before the closing stage do not read those files, so their
results stand; the closing stage of this run uses them.

2. Repeat of the earlier stages
===============================

Each stage through global route gave the figures of ``run09``, ``run11`` and ``run12``, on another machine again,
as the table below shows. This machine took about 1.4 to 1.6 times as long at each stage.

=====================  ===========  ===========  ==============================================================
Stage                  Time         Peak memory  Result, equal to the earlier runs'
=====================  ===========  ===========  ==============================================================
Synthesis              3.1 min      0.7 GB       85,516 cells (``run12``: 85,516)
Global placement       25.8 min     2.2 GB       (``run12``: 18.7 min)
Placement repair       2.2 min      1.4 GB
Detailed placement     3.8 min      1.7 GB       setup +11.7 ps at SS (``run12``: +11.7)
Clock tree             12.9 min     2.5 GB       after repair: setup +2.2 ps at SS, hold +7.8 ps at SS and -3.1
                                                 ps at FF (``run12``: the same, in 7.9 min)
Global route           145.9 min    4.8 GB       after the last hold repair: setup -12.4 ps at SS, hold +10.6
                                                 ps at SS and +10.0 ps at FF (``run12``: the same, in 94.7 min)
=====================  ===========  ===========  ==============================================================

Times and memory are those of the flow's logs. The global route's steps read as ``run12``'s: after the flow's
repair setup -53.1 ps at SS and hold -18.6 ps at FF, after the second round +27.6 ps and +10.0 ps, after the
electrical repair -12.4 ps and +0.3 ps, and after the last hold repair -12.4 ps and +10.0 ps. Of its 146 min,
the first global route took 18 min, the incremental route after the flow's ``repair_design`` 25 min and the
flow's ``repair_timing`` 48 min. For about 55 min of global route, two mistaken starts of the trial in section 3
ran the flow's synthesis and placement in a scratch folder on 4 threads beside it, since the flow's ``run``
target there lacked the earlier stages' results; part of the longer time may come from them.

3. Trial of the closing stage's unchanged round
===============================================

The new branch of ``flow/close.tcl`` was run once outside the flow's targets, on ``4_cts.odb`` of this run, with
its condition forced true, ``CLOSE_ROUND`` = 3 and a stem of its own, so that nothing of the build was written:
it wrote its report with the input's figures (setup +207.3 ps at SS, hold -51.8 ps at SS and -45.0 ps at FF,
timed without wire), wrote its mark, and ended in 1.8 min. With the condition as committed, that input's 317
and 898 failing hold ends would have sent the round on to its repairs. A round of a real closing stage has not
yet taken the branch.

4. Detailed route
=================

The flow's detailed route (``5_2_route``) began at 01:48 UTC on 31 December, on 6 threads. At 02:40 UTC its
first pass stood at half the die with 14,735 violations, at 28 GB of the machine's memory in use. At this
machine's pace it would end about three hours after its start; the run was stopped before that, with
``5_1_grt.odb`` as its last result. A kept build folder restarts at detailed route.
