.. ----------------------------------------------------------------------------
.. README.rst    ECO patches, bench switch and make targets
.. ----------------------------------------------------------------------------

===========================================
hibiscus_oam ECO revision, patches and runs
===========================================

1. Contents
===========

The functional ECO (LCK walks ahead of AIS walks within a level) is kept as two patches
against the frozen sources. Make applies them to a copy, so ``rtl/`` and ``tb/`` stay as frozen and the base
database rebuilds from them. The change is described in ``CHANGE.rst``. The files are listed in the table
below.

================  ===========================================================================================
File              Content
================  ===========================================================================================
``rtl.patch``     ``lck_pending[7:0]`` in ``oam_walk_roots`` and the W0 select in ``oam_walker``
``tb.patch``      Revision switch of the bench, ECO expectations of ``roots`` and ``walks``, five ECO cases,
                  a cover of a root in its rebuild's start cycle, a check of each flag against its queue
``eco.mk``        Copies, patches, bench runs, lint, four-state reset simulation and cell count
================  ===========================================================================================

2. Patches
==========

Both patches are unified diffs against the repository root and apply with ``patch -p1`` to a copy of it.

.. code-block:: sh

   cp -r rtl tb tests design.json COPY/
   patch -p1 --fuzz=0 -d COPY -i eco/rtl.patch
   patch -p1 --fuzz=0 -d COPY -i eco/tb.patch

``eco.mk`` makes two copies under ``build/eco`` (``ECO_BUILD``). ``src`` takes both patches and holds the ECO
revision. ``base_src`` takes the bench patch alone, so the patched bench runs there on the frozen RTL.

3. Bench
========

The plusarg ``+eco`` makes the bench expect the ECO revision, and without it the bench expects the base. The
base bench's twelve runs pass in both revisions with their own expectations. The five cases added are given in
the table below, each run in both revisions.

======================  ===================================================================  ===========
Run                     Checked in each revision                                             Findings
======================  ===================================================================  ===========
``eco_order``           An AIS and an LCK root waiting at level 3 behind a stalled walk, in  R8
                        both arrival orders, without and with two frontier entries of
                        level 3 waiting: frontier entries first, then the LCK root (ECO) or
                        the older root (base). Then four LCK roots that fill their queue
                        behind an older AIS root, without overflow
``eco_rebuild_race``    AIS and LCK roots at level 1 behind a stalled LCK walk, in both      E1, E3
                        orders. An AIS rebuild meanwhile empties the AIS root into the
                        level 1 frontier queue, so its walk goes first in both revisions.
                        Then each type's rebuild start swept over 40 cycles around a root
                        of that type, each root walked once: the AIS rebuild by a port that
                        rises, the LCK rebuild, requested by an LCK clear behind a stalled
                        LCK walk, by the release of ``desc_ready``
``eco_overflow``        A fifth LCK root at a full queue of level 4 behind an older AIS      E1, E2
                        root, whose rebuild walks the LCK services as frontier entries
                        first in both revisions. An AIS root held behind four long LCK
                        walks at level 1, whose fourth follower overflows in the ECO
                        revision only (``IRQ_STATUS`` bit 5)
``eco_enable``          ``CTRL.enable`` written 0 and 1 while an LCK root waits behind an    E4
                        AIS walk and an LCK command arrives while disabled, then the order
                        of a new AIS and LCK root at the same level
``eco_lock_unlock``     ``LCK_CMD`` lock and unlock about 40 cycles apart behind an older    E2
                        AIS root with 100 clients: the ECO revision walks the locked
                        service, the base empties its root unwalked
======================  ===================================================================  ===========

Each case checks the first descriptors of every service (one each, none elsewhere), the walk flags and the
order of first descriptors of the services concerned. Its expected order follows the specification's walk
order. The reference model in its ECO and base revisions gives the same orders for ``eco_order``, the rebuild
rounds of ``eco_rebuild_race`` and the fifth LCK root of ``eco_overflow``. The model has no cycle timing, so
the cases that depend on when the walker reaches a level were not run on it.

Two bench files are bound into the design for these runs only, since the sign-off bench does not reach inside
the design. ``oam_eco_cover.sv`` prints a line when a root is presented in the start cycle of its type's
rebuild, and ``eco_rebuild_race`` must print one for each type. ``oam_eco_flag_check.sv`` compares each
``lck_pending`` bit with its LCK queue's nonempty bit in every cycle after reset, in every run of the ECO
revision.

4. Make targets
===============

``eco.mk`` runs from the repository root as ``make -f eco/eco.mk TARGET``, or from the root ``Makefile`` that
includes it. ``ECO_BUILD`` moves every generated file, and ``ECO_JOBS`` (default 4) sets the build and run
threads. The targets are given in the table below.

=======================  ===================================================================================
Target                   Runs, and passes when
=======================  ===================================================================================
``eco``                  ``eco-lint``, ``eco-xreset``, ``eco-bench``, ``eco-bench-base``, ``eco-trace``
``eco-bench``            Verilator build of the ECO copy as the project's bench, every run with ``+eco``.
                         Passes when each run ends in ``BENCH PASS`` with no error
``eco-bench-base``       The same on the frozen RTL with base expectations
``eco-bench-crossed``    ECO expectations on the frozen RTL, for ``walks``, ``roots`` and the five cases.
                         Fails by design, each run failing
``eco-trace``            The workload recorded on the ECO copy, equal event for event to
                         ``tests/cases/workload_trace.hex``
``eco-lint``             ``verilator --lint-only -Wall`` of both revisions, with no warning added in ``rtl/``
``eco-xreset``           The four-state reset simulation in Icarus on the ECO copy, as ``make xreset``
``eco-cells``            Yosys mapping of ``oam_walk_roots`` and of ``oam_walker`` flattened, in both
                         revisions, to the kit's RVT cells at SS with every register kept
=======================  ===================================================================================

The bench runs in Verilator as the project's bench does, because Icarus 13 does not compile
``hibiscus_oam_tb.sv`` (its ``timeunit`` declaration, unpacked array parameters, ``inside``). The sign-off bench takes twelve runs at most,
and the base bench uses all twelve, so the five cases run under make and not as runs of ``design.json``.

5. Results
==========

The targets were run with Verilator 5.046, Icarus 13.0 and Yosys 0.69 on the patches as committed, the select
written with ``lck_ok`` (``eco/CHANGE.rst`` section 3.3). The results are given in the table below.
``eco-bench-crossed`` reads the bench patch alone and was not run again after the select changed.

========================  ==================================================================================
Target                    Result
========================  ==================================================================================
``eco-bench``             17 passed, 0 failed; both cover lines printed, no flag mismatch
``eco-bench-base``        17 passed, 0 failed
``eco-bench-crossed``     0 passed, 7 failed, as intended (before the select change)
``eco-trace``             2,958 lines equal to the recorded trace (2,957 events and the end record)
``eco-lint``              2 warnings in ``rtl/`` in each revision, the same two
``eco-xreset``            XRESET PASS
``eco-cells``             ``oam_walk_roots`` 3,299 to 3,338 cells (31 gates and 8 flops added);
                          ``oam_walker`` 34,727 to 34,796 cells, flops 11,391 to 11,399
========================  ==================================================================================

The figures of ``eco-cells`` come from a plain mapping without timing, so they estimate the change's size and
are not the database's count. The ECO on the routed database of ``route_03`` added 8 flops and 73 gates
(``runs/eco_03.rst``).

The checks were also seen failing on altered inputs, which are not kept. The list is given below.

* ``eco-bench`` on a copy of ``rtl.patch`` whose pop does not clear the flag: 10 of 17 runs failed, and the
  flag check reported the mismatch in each of them.
* ``eco-bench-base`` with the cover's print removed: ``eco_rebuild_race`` failed on the missing cover lines.
* ``eco-lint`` on a copy of ``rtl.patch`` without the lint waiver of ``ais_older``: one new warning, failed.
* ``eco-trace`` on a copy of ``rtl.patch`` with ``pick_ais`` inverted: the workload run failed and its trace
  differs from the recorded one from its second line.

The ECO database, its cell count, scan shift and sign-off checks are recorded in ``runs/eco_03.rst``. Not run
here: the starvation bound of finding E5.
