.. ----------------------------------------------------------------------------
.. CHANGE.rst    functional ECO, LCK roots ahead of AIS roots
.. ----------------------------------------------------------------------------

===========================================================
hibiscus_oam functional ECO, LCK walks first within a level
===========================================================

1. Change
=========

The ECO revision of ``hibiscus_oam`` changes one choice of the walker. At each MEG level, a waiting LCK root
now starts its walk before every waiting AIS root of that level. The base revision starts the roots of a level
in their order of arrival, and it stays as it is. Both revisions are delivered: the base from the frozen RTL in
``rtl/``, the ECO revision from a patch in ``eco/`` applied to a copy of it and from a script on the routed
base database with the clock tree frozen.

The change adds one LCK-pending flag for each level (8 flops) and about 60 gates on the frontier select path.
It changes the choice between the two root heads of a level and nothing else. Where an AIS root and an LCK root
of one level wait together, the outcomes that follow from that choice can differ between the revisions: the
order and presence of first descriptors, the walk flags while the walks run, root queue overflow with its
interrupt and rebuild, the status bits and the descriptor sequence numbers. Section 4 lists them.

2. Base revision
================

A service root (a service whose defect count leaves zero, or one that ``LCK_CMD`` locks) enters the root
queue of its type and level in ``oam_walk_roots``. There are 16 queues of four entries, one AIS and one LCK
queue for each level, each with one-hot read and write pointers and a one-hot occupancy. A root enters at the
``core_clk`` edge that ends the cycle in which ``root_valid`` is high with the block enabled, and W0 sees it
in the next cycle. The defect unit sets the service's active flag at the same edge that raises
``root_valid``. A root that finds its queue full is dropped and requests a rebuild of its type. The start of a
type's rebuild empties all eight queues of the type, and the rebuild walks every service whose active flag is
set in its start cycle.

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

The rule applies to roots in the root queues. A root emptied from its queue by its type's rebuild is walked by
that rebuild instead. The rebuild's expansion engine looks up each active service of the type, one at a time,
and pushes it into the frontier queue of its own level. From the cycle of that push, the service goes before
every root of either type at its level, in both revisions. In the ECO revision an LCK root can thus start
after an AIS service of its level, and in the base a root can start after a service whose root arrived later.
Whether W0 reaches the level before the push or after it depends on the work elsewhere in the walker and on
the service table slots of the lookups, so the order between a rebuild's services and the roots of the other
type is timing-dependent.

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
arrives at a full queue is dropped, and the flag is already set.

A root that arrives in the cycle of the rebuild start is dropped by the queue as well, since the flush there
has priority over the write. Its service is still walked by that rebuild, because the defect unit has set the
service's LCK active flag at the edge that raised ``root_valid``, and the rebuild marks the active services in
its start cycle. The same holds for an AIS root in the cycle of an AIS rebuild start. A root that arrives one
cycle after the start is queued, held until the rebuild ends, and then walked from its queue.

``CTRL.enable`` falling empties no queue. W0 stops selecting at once while the lists already selected are
read to their end, roots that arrive are ignored, and each root queue and its flag keep their state until the
block is enabled again. The change of ``CTRL.enable`` from 0 to
1 then requests a rebuild of both types, and the LCK rebuild's start clears every flag by row 2. No further
row is needed.

The flag therefore equals the nonempty state of its LCK root queue in every cycle. The timing matters in both
directions. A flag set one cycle late would let W0 take an AIS root while an LCK root of its level is already
queued. A flag cleared one cycle late would make W0 pop an empty LCK queue and corrupt its pointers.

3.3 Select
----------

The ECO select replaces the arrival order term of ``pick_ais`` and keeps the rest of W0 as it is.

.. code-block:: systemverilog

   lck_first = lck_pending & lck_ok;
   pick_ais  = ais_ok & ~lck_first;

The base reads ``pick_ais = ais_ok & ~(lck_ok & ~ais_older)``, so the flag takes the place of ``~ais_older``
and every other term stays. By the rule of section 3.2 the flag equals its queue's nonempty bit in every
cycle, so ``lck_first`` equals ``lck_pending & ~held[1]``, and W0 pops the LCK queue only when it holds a
root. Written with ``lck_ok``, the ECO netlist differs from the base only in the flags and this term, with no
dependence on that relation, which lets the patch on the routed database be proved equal to it at every
register and port without reachability. ``root_pop``, ``level_work``, ``level_pick``, the frontier pop and the
port pick are unchanged.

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
A fifth LCK root arrives at that full queue       AIS if W0 reaches the       as the base
                                                  level before the LCK
                                                  rebuild pushes its first
                                                  service there, else the
                                                  rebuild's services, then
                                                  AIS
A rebuild empties a root of one type while a      the rebuild's service once  as the base
root of the other type waits at its level         it is pushed, then the
                                                  waiting root
LCK roots held by a requested or running LCK      AIS                         AIS; the flag keeps its
rebuild                                                                       value
A frontier entry waits at the level               frontier entry              frontier entry
A port is pending or a lower level has work       that work                   that work
``CTRL.enable`` is 0                              nothing                     nothing; the flags keep
                                                                              their values
Core reset                                        all queues empty            all queues empty, all
                                                                              flags 0
================================================  ==========================  ==========================

A root waits in its queue only while W0 is busy elsewhere: serving a pending port, a lower level or the
frontier queue of its level, or held because the job register is full while a list is read (one cycle for
each client). When the walker is idle a root is taken in the cycle after it enters, so two roots raised far
apart never meet and both revisions take them in the same order.

3.5 Wait of an AIS root
-----------------------

A turn of a level is a W0 selection at that level with its frontier queue empty. In the ECO revision an AIS
root waits as long as the LCK-pending flag of its level is set at each turn of its level. This is the intent
of the order rule. The wait ends at the first turn of its level at which the LCK queue of the level is empty,
or at which LCK roots are held. An ``LCK_CMD`` that clears a locked service, or an LCK root that finds its
queue full, holds them from the next cycle until the LCK rebuild ends.

Each LCK root needs an ``LCK_CMD`` that locks a service not locked before. Without an LCK rebuild in between, a
service can therefore raise at most one LCK root while the AIS root waits, since locking it again needs a
clear first. The AIS root waits for at most as many LCK root walks as its level has services, each reading at
most 255 clients at one a cycle. With all 1,024 services at one level this is at most 1,024 walks of 256
cycles, 262,144 cycles or 0.33 ms at 800 MHz, in addition to the waits of the base revision (ports, lower
levels and frontier entries). In the base revision the same root starts at the next turn of its level at
which it is the older head.

4. At the ports
===============

When an AIS root and an LCK root of one level both wait at the moment W0 serves their level, and the AIS root
arrived first, the ECO revision walks the LCK root first. The first descriptors (``desc_data`` bit 2 set) of the
LCK walk's clients then come before those of the AIS walk's clients. Walks that continue at deeper levels share
the frontier queues in their order of arrival, as in the base.

From that choice the revisions can also differ in what follows, listed in the table below. Each outcome
follows the revision's order and the drop, overflow and rebuild rules that both revisions share.

===================================  ========================================================================
Item                                 Difference where roots of both types meet at one level
===================================  ========================================================================
First descriptors                    Their order, and whether a root's walk sends any. A root that one
                                     revision walks at once can be emptied by a rebuild in the other (its
                                     service cleared while it waits, for example an LCK set and cleared 40
                                     cycles apart), so only one revision sends its clients' first
                                     descriptors.
``AIS_ON``, ``LCK_ON``               The times at which flags are set, and a flag set by such a walk in one
                                     revision only and cleared again by the rebuild that the clear requests
``svc_tab`` AIS and LCK timers       They run while the flag is set, so they follow the flags above. A
and periodic descriptors             periodic descriptor needs a flag held for 7/8 of a period.
``IRQ_STATUS`` bit 5, ``irq``        A root that finds its queue full in one revision only, because the
                                     other revision has taken an older root of that queue first
``STATUS`` bits 2 to 5               The busy bits stay high for different times, and the rebuild bits
                                     rise with the overflow or clear above
``desc_data`` sequence               The sequence numbers of every descriptor that follows a difference in
                                     the descriptors sent
Flags of services reached over       A service is issued once by the path of its type that reaches it
several paths                        first, and its flag follows that path's child entry. Where the entries
                                     differ in the type's enable bit and the order of the paths changes, the
                                     flag and first descriptor change with it.
===================================  ========================================================================

The other interrupts and registers are not affected, since they come from units that do not see the order.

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

6.1 Flag next state
-------------------

Each flag's next state is a two-way selection by the level's LCK ``root_pop`` between two values formed from
flops. The kept value holds the flag or sets it on an arrival. The popped value clears it when the queue holds
exactly one root (``lck_one``, bit 1 of the one-hot occupancy) unless a root arrives. Reset and the rebuild
start are folded into both.

.. code-block:: systemverilog

   clear_n      = rst_n & ~start[1];
   lck_kept     = {8{clear_n}} & (lck_pending | lck_arrive);
   lck_popped   = {8{clear_n}} & (lck_arrive | ~lck_one);
   lck_next     = (root_pop[1] & lck_popped) | (~root_pop[1] & lck_kept);

``lck_arrive`` is decoded from ``root_valid``, ``root_type``, ``root_level`` and ``CTRL.enable``, and
``start[1]`` from the rebuild state, ``CTRL.enable`` and the registered drain state, all of them flops.
``root_pop`` therefore reaches the D pin through one cell, a 2:1 multiplexer for each level, which is no deeper
than the occupancy's own next state.

The select is unchanged where it is longest. ``level_pick``, which drives ``root_pop``, reads the same
nonempty bits as in the base. ``pick_ais`` falls from about four cells (tag multiplexer and compare) to one or
two beside it. Each LCK ``root_pop`` net gains one load, the select input of its level's multiplexer. The
visited test-and-set in W5 is untouched.

6.2 Cells
---------

The estimate of the cells added is given in the table below.

==========================================  =====  =======================================================
Logic                                       Cells  Inputs
==========================================  =====  =======================================================
LCK arrival decode, one per level           12     ``root_valid``, ``root_type``, ``root_level`` (already
                                                   qualified by ``CTRL.enable``)
Kept and popped values with reset and       17     ``lck_pending``, ``lck_one``, ``start[1]``,
flush, two per level and one shared                synchronized core reset
Selection by ``root_pop``, one per level    8      ``root_pop[1]``
``lck_first`` and the new ``pick_ais``      17     ``lck_pending``, ``lck_ok``, ``ais_ok``
Buffers after placement, estimate           8
Flags                                       8      scan flops, ``core_clk``
Total                                       70     62 gates and buffers, 8 flops
==========================================  =====  =======================================================

The cells are added in the ``walker_select`` region, which holds the root and frontier queue pointers and is
placed at 35% density for this change. The gates of the old ``pick_ais`` term are removed or rewired, about
16 cells. The limit of 300 cells counts every cell added, moved or resized, including cells that the
legalizer displaces in the region and cells that repair resizes, so the estimate of about 70 cells is a lower
bound, and the cell count of section 7.3 decides. The legalizer moves only the new cells, every other cell
being locked, and no repair runs on the ECO database.

The flags are ungated flops on the existing ``core_clk`` leaves of the root queue pointers, with no new clock
buffer. Each joins a scan chain after a chain flop of its own leaf, so that the shift path sees no skew
between leaves, and the chains that take them grow by 8 flops in all.

7. Verification
===============

7.1 Model
---------

The reference model has a revision switch (``Model(revision="eco")``) with the flag, set and cleared as in
section 3.2. Like the RTL, it ignores roots and clear events while the block is disabled. Its cases cover
both arrival orders in both revisions, a full and an overflowing LCK queue, LCK roots held during an LCK
rebuild while an AIS root goes, a core reset in mid-walk, the frontier entries before roots and the flag
against its queue over random traffic. The cases of the review findings add the following.

* A root emptied by a rebuild walked first, in both revisions and both arrival orders, with and without the
  rebuild, and the overflow case with and without LCK work that delays the LCK rebuild.
* The overflow and the short lock of section 4, which differ by revision.
* A root presented in the cycle of its type's rebuild start, and one cycle later, for each type and revision.
* ``CTRL.enable`` written 0 and 1 during a walk, and the flag against its queue over random locks, clears,
  enable writes, resets and W0 turns. With the clear at the last pop removed, the same run fails.
* Sixteen paced LCK roots ahead of an AIS root at one level, with and without an LCK clear after the fourth.

``python3 -m pytest -q`` in ``model/`` ran with 110 passed.

The model also replays the sustained workload (``model/workload_replay.py``). The replay's 2,433 accepted
descriptors equal those of the recorded trace in type, first flag, service, level and sequence, in both
revisions. The workload raises two AIS roots (services 1 and 2) and one LCK root (service 3), all at level
1. In no W0 step of the model does a level hold an AIS root and an LCK root together, whether the walker
runs after every event (0 of 32,715 steps) or only where the testbench waits for the walks to be idle (0 of
41). The second run counts every root raised between two idle waits as waiting with every other, and the
testbench's wait reads ``STATUS`` until no walk work or root remains, so it bounds what the RTL can hold.
The ECO select therefore takes the same root as the base in every cycle of that run, and the recorded trace
holds for both revisions.

7.2 Testbench
-------------

The ECO testbench checks on the changed RTL that each flag equals its queue's nonempty state in every cycle,
and replays the recorded workload trace. Its directed cases are given in the table below. Each runs in both
revisions and expects the order of the revision under test.

======================  ========================================================================================
Case                    Sequence
======================  ========================================================================================
``eco_order``           AIS and LCK roots of one level in each order, and a full LCK queue behind an older AIS
                        root, with their first descriptor orders
``eco_rebuild_race``    A rebuild that empties a root while a root of the other type waits at its level, with and
                        without that rebuild, and an ``LCK_CMD`` swept over 40 cycles around the LCK clear that
                        requests a rebuild, with a cover point on a root in the rebuild's start cycle
``eco_overflow``        An AIS root overflow in the ECO revision only, and the fifth LCK root at a full queue
``eco_enable``          ``CTRL.enable`` written 0 and 1 during a walk with an LCK root waiting
``eco_lock_unlock``     An LCK set and cleared 40 cycles apart behind an older AIS root
======================  ========================================================================================

7.3 ECO database
----------------

The ECO database is checked as follows, in ``make signoff`` and in the ECO's own sign-off run.

* Scan shift simulation through every chain at its new length, from ``scan_in`` to ``scan_out``.
* Hold in ``shift`` on the new scan connections, and setup at SS in ``func`` with the worst paths to the
  ``lck_pending`` D pins and to the LCK occupancy D pins listed in the ECO run record, with slack at least 0.
* Equivalence of the ECO netlist with the patched RTL.
* A count of cells added, moved or resized, taken instance by instance from the base and ECO databases,
  which fails above 300. Removed cells and the fill placed again are counted apart.
* The clock tree as frozen, with the flags on existing leaves and no new clock buffer.

8. Review decisions
===================

The design review of the change kept the following as described here.

* One LCK-pending flag per level. A select on the LCK queue's own nonempty bit (``pick_ais = ais_ok &
  ~lck_ok``) behaves the same at every port with about 8 gates and no flop, but the ECO's scope names one flag
  per level, placed with the select in its region.
* The unused arrival tags of the AIS entries (section 5).
* The ``ID`` value, the same in both revisions.
