.. ----------------------------------------------------------------------------
.. views_04.rst    hand-off views of route_04 and their checks
.. ----------------------------------------------------------------------------

==============
Run views_04
==============

1. Build
========

``make -C flow views VARIANT=base`` ran on the routed database of ``route_04`` (commit ``501e16e``), with
sign-off's extraction and timing of ``signoff_04``, on 3 threads. The views went to a build folder outside the
checkout, and the results and sign-off folders were only read. The command line is given below.

::

    make -C flow views VARIANT=base VIEWS_THREADS=3 VIEWS_DIR=<build>/views04/base \
         VIEWS_RESULTS=<build>/run04b/flow/results/asap7/hibiscus_oam/base \
         VIEWS_PARASITICS=<build>/run04b/signoff/full/parasitics

Every view was built: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC of ``func`` and
``shift``, and the pin order. Each Liberty corner was written in an OpenROAD session of its own with only that
corner's libraries loaded, from the functional SDC without ``set_driving_cell`` and ``set_load``, as
``flow/views.mk`` already did, so the writers were not changed. ASAP7's extraction rules hold one corner, so
the three SPEF files are equal (one checksum in the MANIFEST).

2. Faults found and fixed
=========================

Before this run the Liberty check held the model only to the flat timing of the database, and the SDC check
held each view only to a clean read. Both were widened with this run: the Liberty check now also holds the worst flat slack
at each sample's endpoint, timed with the SDC's derates, to sign-off's slack there, and the SDC check compares
the constraints that the timer holds from each view with those from the mode's own SDC (commit ``32c8f9c``).
Three faults of these new parts showed on ``route_04`` and were fixed at their cause.

The first Liberty check crashed at every corner in the new derated pass:

::

    Signal 11 received
     2# sta::Path::minMax(sta::StaState const*) const in /usr/local/bin/openroad.bin

A clock to output sample read its path end's slack after a second ``find_timing_paths`` (the minimum arrival)
had freed it. The slack and endpoint are now read before that search.

The second run failed at SS and FF:

::

    fault: ccm_valid setup fall: flat slack with the SDC's derates 84.84 ps at
           u_state_arb.u_ccm_check.g_store[1].u_gate.u_icg/ENA, sign-off 77.85 ps, beyond 1.0 ps
    fault: desc_ready setup rise: flat slack with the SDC's derates 406.68 ps at
           u_svc_arb.u_desc.output_record[59]$_DFFE_PP_/D, sign-off 404.35 ps, beyond 1.0 ps

``report_checks`` to the clock gate's enable, with the platform's libraries and with sign-off's own copy of the
sequential ones, gave 77.85 ps in both, on the rising edge of ``ccm_valid``. The check had taken the falling
sample as the worst path at that endpoint, because the rising sample's worst endpoint lay elsewhere. It now
searches the worst path at each sample's endpoint from any start and edge, as sign-off lists it, and sets a
sample's figure beside sign-off's only where its own path is that worst path.

The first negative run failed its SDC test for the wrong reason. Without the case analysis of ``scan_en`` and
``test_mode``, ``at_mean_arrival`` picked another reference register (``u_walker.first_service[9]``) for every
port delay, so the first five faults printed were port delays and the missing ``set_case_analysis`` lines were
not named. The check now reports the missing and added lines once for each command.

The results before and after these fixes are given in the table below.

==========================  =================================  ==================================
Check                       Before                             After
==========================  =================================  ==================================
Liberty SS                  crash, then 1 fault (wrong edge)   pass, 39 endpoints equal
Liberty TT                  crash, then pass                   pass, 38 endpoints equal
Liberty FF                  crash, then 1 fault (wrong edge)   pass, 40 endpoints equal
Negative SDC test           check failed, fault not named      check failed, 2 ``set_case_analysis``
                                                               lines named
==========================  =================================  ==================================

3. Results
==========

The run recorded here is the last one, into an empty folder with the committed scripts. Its checks are given in
the table below, with the negative test of each. The bad inputs were derived from the good views by
``scripts/write_views_faults.py`` (``make -C flow views-negative``).

==========  ====================================================  ============================================
Check       Result                                                Negative test
==========  ====================================================  ============================================
GDS         pass, 1,551 port labels at their pins, the flow's     label ``timebase_tick`` renamed: fails, no
            GDS byte for byte                                     label of the port
LEF         pass, 1,553 ports as pins, shapes equal, 9 layers     pin moved 0.096 um: fails, shapes differ
            obstructed
Pin order   pass, 1,551 ports as in the database and the LEF      ``timebase_tick`` and ``port_status[63]``
                                                                  swapped: fails on both rows
Netlist     pass, 1,551 ports and 119,431 instances               port left out: fails, not declared
SDC func    pass, 4,682 lines equal to the mode's own SDC         none of its own (the check is the same
                                                                  script as for ``shift``)
SDC shift   pass, 4,680 lines equal to the mode's own SDC         case analysis left out: fails, 2 lines
Liberty     pass at SS, TT and FF, 78 figures each                FF setup tables raised 50 ps: fails,
                                                                  -49.7 ps beyond 10.5 ps
==========  ====================================================  ============================================

The Liberty check's lines were these:

::

    VIEWS LIBERTY PASS: SS, 1553 ports and pins, 78 figures within the drivers' delay and 5.0 ps, 32 of them
      the worst path at their endpoint, every endpoint within 1.0 ps of sign-off's slack (4 path delay samples
      not compared)
    VIEWS LIBERTY FAIL: FF, 3 fault(s), first: timebase_tick setup rise: flat -243.5 ps, through the model
      -193.8 ps, -49.7 ps beyond 10.5 ps

Against flat timing without derates the model differed by 9.0 ps at most at SS (``reg_wdata[23]`` hold),
8.0 ps at TT and 7.0 ps at FF, each within its allowance of the drivers' delay plus 5 ps. The worst flat slack
at the 39, 38 and 40 endpoints of the samples equalled sign-off's within 0.01 ps. Where a sample was that worst
path, the model plus the derates' share differed from sign-off's figure by 2.4 ps at most on setup and clock to
output, and by up to 9.0 ps on the hold of ``reg_wdata``, ``reg_we`` and ``scan_in``, the model being the
optimistic side. ``doc/integration.rst`` section 9.4 gives the figures of each port family.

The times and peak memory of the run are given in the table below. The memory is the largest process's
maximum resident size.

====================================  ==========  ===========
Step                                  Time        Peak memory
====================================  ==========  ===========
Views                                 8.0 min     2.23 GB
Checks                                7.0 min     2.26 GB
Negative tests                        3.1 min     2.26 GB
====================================  ==========  ===========

4. Not run
==========

- The views of the ECO revision were not built, since its sign-off is not yet recorded and the Liberty check
  needs sign-off's timing of the database.
- The byte comparison of the GDS with the flow's (``cmp``) and the MANIFEST have no negative test of their own.
  The ``func`` SDC has none either, since the ``shift`` test runs the same script.
- No chip-level route was tried on the LEF, whose whole-die obstructions cover the pins' own layers.
- The SDC views source the sign-off command's ``sdc.tcl`` and were read only on this machine.
- The ``shift`` mode has no Liberty model, and hold is judged from the model's single worst hold arc of each
  input at each corner.
