.. ----------------------------------------------------------------------------
.. CHANGE.rst    functional ECO, LCK roots ahead of AIS roots
.. ----------------------------------------------------------------------------

===========================================================
hibiscus_oam functional ECO, LCK walks first within a level
===========================================================

1. Change
=========

The B stepping of ``hibiscus_oam`` changes one choice of the walker. At each MEG level, a waiting LCK walk
now starts before every waiting AIS walk of that level. The base revision starts the walks of a level in their
order of arrival, and it stays as it is. Both revisions are delivered: the base from the frozen RTL in
``rtl/``, the ECO revision from a patch in ``eco/`` applied to a copy of it and from a script on the routed
base database with the clock tree frozen.

The change adds one LCK-pending flag for each level (8 flops) and about 60 gates on the frontier select path.
Only the order in which walks of one level start changes. The services that a walk issues, the walk flags
and every register are the same in both revisions.

2. Base revision
================

A service root (a service whose defect count leaves zero, or one that ``LCK_CMD`` locks) enters the root
queue of its type and level in ``oam_walk_roots``. There are 16 queues of four entries, one AIS and one LCK
queue for each level, each with one-hot read and write pointers and a one-hot occupancy. A root enters at the
``core_clk`` edge that ends the cycle in which ``root_valid`` is high with the block enabled, and W0 sees it
in the next cycle. A root that finds its queue full is dropped and requests a rebuild of its type. The start
of a type's rebuild empties all eight queues of the type.

Each AIS entry counts the LCK entries of its level queued ahead of it (a 3-bit tag per entry, 96 flops in
all), so the AIS head is the older head when its count is zero (``ais_older``). The W0 select in
``oam_walker`` serves a pending port first, then the lowest level with work. At that level it takes the
frontier queue head if there is one, else the older of the AIS and LCK root heads whose type is not held by
a rebuild. In the select this reads as follows.

.. code-block:: systemverilog

   pick_ais = ais_ok & (~lck_ok | ais_older);

``ais_ok`` and ``lck_ok`` are the queues' nonempty bits masked by ``held``, which is high for a type from the
cycle after its rebuild is requested until the rebuild ends.

3. ECO revision
===============

3.1 Order rule
--------------

At the level that W0 serves, with the frontier queue of that level empty, W0 takes the LCK root head when
the level's LCK-pending flag is set and LCK roots are not held, and otherwise the AIS root head. LCK roots
keep their order of arrival among themselves, and so do AIS roots.

LCK roots held by an LCK rebuild do not hold back the AIS roots of their level. The two types stay
independent, and the rebuild walks every active LCK service in any case. Entries of the frontier queue,
which continue walks already started, still go before the roots of their level in both revisions.

3.2 LCK-pending flag
--------------------

The flags added are given in the table below.

=================  =====  ==================  =========  ============  ===================================
Register           Bits   Unit                Reset      Clock         Function
=================  =====  ==================  =========  ============  ===================================
``lck_pending``    8      ``oam_walk_roots``  0          ``core_clk``  Bit L: the LCK root queue of level
                                                                       L holds at least one root
=================  =====  ==================  =========  ============  ===================================

The flag of level L takes its new value at the ``core_clk`` edge that ends cycle n, as given in the table
below. The rows are in order of priority.

====  ==========================================================================  =========================
Row   Condition in cycle n                                                        Flag from cycle n+1
====  ==========================================================================  =========================
1     Synchronized core reset low                                                 0
2     The LCK rebuild starts (``start[1]``, the cycle that empties the LCK        0
      root queues), even if an LCK root arrives in the same cycle
3     An LCK root of level L arrives: ``root_valid`` high, ``root_type`` LCK,     1
      ``root_level`` L, ``CTRL.enable`` 1
4     W0 pops the LCK root queue of level L while it holds exactly one root       0
5     Otherwise                                                                   unchanged
====  ==========================================================================  =========================

The root is written into its queue at the same edge that sets the flag, so W0 sees the root and the flag
together in cycle n+1. A pop and an arrival in one cycle leave the flag set (row 3 before row 4). A root that
arrives at a full queue is dropped, and the flag is already set. A root that arrives in the cycle of the
rebuild start is dropped by the queue as well, since the flush there has priority over the write.

The flag therefore equals the nonempty state of its LCK root queue in every cycle. The timing matters in both
directions. A flag set one cycle late would let W0 take an AIS root while an LCK root of its level is already
queued. A flag cleared one cycle late would make W0 pop an empty LCK queue and corrupt its pointers.

3.3 Select
----------

The ECO select replaces the arrival order term of ``pick_ais`` and keeps the rest of W0 as it is.

.. code-block:: systemverilog

   lck_first = lck_pending & ~{8{held[1]}};
   pick_ais  = ais_ok & ~lck_first;

``root_pop``, ``level_work``, ``level_pick``, the frontier pop and the port pick are unchanged. By the rule
of section 3.2, ``lck_first`` equals ``lck_ok`` in every cycle, so W0 pops the LCK queue only when it holds a
root.

3.4 Cases
---------

The cases in which roots of the two types meet at one level are given in the table below, with the root that
W0 takes in each revision.

================================================  ==========================  ==========================
Case at the level that W0 serves                  Base takes                  ECO takes
================================================  ==========================  ==========================
AIS root queued first, then an LCK root           AIS                         LCK
LCK root queued first, then an AIS root           LCK                         LCK
LCK queue full (four roots) behind an older AIS   AIS, then the four LCK      the four LCK, then AIS
root
A fifth LCK root arrives at that full queue       AIS; the LCK rebuild        AIS; the LCK rebuild
                                                  empties the LCK queues      empties the LCK queues
                                                  and walks every active LCK  and clears the flag
                                                  service
LCK roots held by a requested or running LCK      AIS                         AIS; the flag keeps its
rebuild                                                                       value
A frontier entry waits at the level               frontier entry              frontier entry
A port is pending or a lower level has work       that work                   that work
Core reset                                        all queues empty            all queues empty, all
                                                                              flags 0
================================================  ==========================  ==========================

A root waits in its queue only while W0 is busy elsewhere: serving a pending port, a lower level or the
frontier queue of its level, or held because the job register is full while a list is read (one cycle for
each client). When the walker is idle a root is taken in the cycle after it enters, so two roots raised far
apart never meet and both revisions take them in the same order.

An AIS root is delayed only by the LCK roots of its level. Each of them needs an ``LCK_CMD`` that locks a
service not yet locked, and an LCK clear holds the LCK roots during its rebuild, so the delay is bounded.

4. At the ports
===============

The change is seen only in the order of first descriptors (``desc_data`` bit 2 set). When an AIS root and an
LCK root of one level both wait at the moment W0 serves their level, and the AIS root arrived first, the ECO
revision sends the first descriptors of the LCK walk's clients before those of the AIS walk's clients. Walks
that continue at deeper levels then share the frontier queues in their order of arrival, as in the base. The
services that each walk issues, its first descriptors, the ``AIS_ON`` and ``LCK_ON`` flags, the interrupts
and all register values are the same in both revisions. A periodic AIS or LCK
descriptor follows its flag as in the base, so it moves only where its flag moved across a sweep's read of
the service, which stays within the rule of 7/8 to 1 period after the first descriptor.

``ID`` reads 0x4F414D31 in both revisions, so software cannot tell them apart from the registers.

5. Unchanged
============

The following stay as in the base revision: the port-down latency of 8 cycles, the walk rate of one service
per cycle, the root queue depth of four and its overflow rule, the frontier queues and their depth, the
deferred expansion, the visited test-and-set, the rebuilds, the descriptor builder and every other unit.

The arrival tags of the AIS entries stay in ``oam_walk_roots`` and in the ECO database. Their output
``ais_older`` no longer drives anything. Removing them would take 96 flops out of the scan chains and restitch
them, which the change does not need.

6. Cost and implementation
==========================

The estimate of the cells added is given in the table below.

==========================================  =====  =======================================================
Logic                                       Cells  Inputs
==========================================  =====  =======================================================
LCK arrival decode, one per level           12     ``root_valid``, ``root_type``, ``root_level`` (already
                                                   qualified by ``CTRL.enable``)
Last pop, one per level                     8      ``root_pop[1]``, the one-root bit of each LCK occupancy
Flag next state with reset and flush        17     ``start[1]``, synchronized core reset
``lck_first`` and the new ``pick_ais``      17     ``lck_pending``, ``held[1]``, ``ais_ok``
Buffers after placement, estimate           8
Flags                                       8      scan flops, ``core_clk``
Total                                       70     62 gates and buffers, 8 flops
==========================================  =====  =======================================================

The cells are added in the ``walker_select`` region, which holds the root and frontier queue pointers and is
placed at 35% density for this change. The gates of the old ``pick_ais`` term are removed or rewired, about
16 cells. The change thus adds or moves fewer than 100 cells against the limit of 300.

The flags are ungated flops on the existing ``core_clk`` leaves of the root queue pointers, with no new clock
buffer. They join the scan chain of the strip that holds the region, next to the LCK queue pointers, which makes
that chain 8 flops longer.

The flag's next state ends the select loop, as the queue's occupancy does: from the flops through
``level_pick`` and ``root_pop`` and one more gate. The select itself gets shorter, since ``pick_ais`` reads
two flops instead of the tag multiplexer and its compare.

7. Verification
===============

The reference model has a revision switch (``Model(revision="eco")``) with the flag, set and cleared as in
section 3.2. Its cases cover both arrival orders in both revisions, a full and an overflowing LCK queue,
LCK roots held during an LCK rebuild while an AIS root goes, a core reset in mid-walk, the frontier entries
before roots, and the flag against its queue over random traffic. ``python3 -m pytest -q model`` ran with
77 passed.

The model also replays the sustained workload (``model/workload_replay.py``). The replay's 2,433 accepted
descriptors equal those of the recorded trace in type, first flag, service, level and sequence, in both
revisions. The workload raises two AIS roots (services 1 and 2) and one LCK root (service 3), all at level
1. In no W0 step of the model does a level hold an AIS root and an LCK root together, whether the walker
runs after every event (0 of 32,715 steps) or only where the testbench waits for the walks to be idle (0 of
41). The second run counts every root raised between two idle waits as waiting with every other, and the
testbench's wait reads ``STATUS`` until no walk work or root remains, so it bounds what the RTL can hold.
The ECO select therefore takes the same root as the base in every cycle of that run, and the recorded trace
holds for both revisions.

The ECO testbench must in addition check the following on the changed RTL: the flag equals its queue's
nonempty state in every cycle, the cases of section 3.4 with their first descriptor orders, and the
recorded workload trace. Bench tests that start roots of both types at one level expect the order of the
revision under test.

8. Points for the review
========================

The flag holds the same value as the LCK queue's own nonempty bit, which the select already reads. A select
that reads that bit instead (``pick_ais = ais_ok & ~lck_ok``) behaves the same at every port with about 8
gates and no flop. The change is scoped with one flag per level, placed with the select in its region. The
review decides between the two.

The unused arrival tags (section 5) and the unchanged ``ID`` value are kept on purpose and listed here for
the review.
