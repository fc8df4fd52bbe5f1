.. ----------------------------------------------------------------------------
.. README.rst    implementation runs of hibiscus_oam
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table below lists them with the stage
that each reached. Slack is at the slow corner with the flow's SDC, and hold is the worst of the slow and
fast corners, not judged before the clock tree. Overflow is global placement's estimate, or the global
route's result where one was run. DRC counts the detailed router's markers. Macros add 14,045 um2 to
each area, and each record names the commit that its figures come from. Figures after the tree rest on
the SRAMs' typical-only model, with the SDC's doubled derate on it, and are estimates. The figures of
``cts_03`` are those after the tree's repair, since its global route was stopped in repair. Those of
``route_02`` are the flow's at global route, after repair, and those of ``signoff_02`` are sign-off's on the
routed database of ``route_02``, with its own extraction. Those of ``route_03`` at global route are the flow's
with the fitted wire model (``runs/rc_correlation.rst``), and those of ``signoff_03`` are sign-off's timing
checks on its routed database (``runs/route_03.rst``). Those of ``route_04`` at global route are the flow's,
and those of ``signoff_04`` are the whole sign-off run's on its routed database (``runs/route_04.rst``).
Those of ``eco_03`` and ``eco_04`` are sign-off's timing checks on the ECO revision's database, run alone,
and their DRC is the ECO router's markers (``runs/eco_03.rst``, ``runs/eco_04.rst``). Those of ``eco_05`` are the
ECO script's own estimates on its placed database before routing, through the new cells only, since its route
was stopped at the 9 GB its run was held to (``runs/eco_05.rst``).
Those of ``route_05`` are the flow's at global route: the first stopped in its hold repair after the port
register moves, the second in a hold repair at a 20 ps margin that did not converge (``runs/route_05.rst``).
Those of ``signoff_05`` are the whole sign-off run's on the routed database of ``route_05`` (``runs/route_05.rst``).
Those of ``close_05`` are the closing stage's own extraction after its second run on ``route_05``, and those of
``signoff_06`` sign-off's slack check on its final database, whose DRC and LVS fail (``runs/close_05.rst``).
Those of ``close_06`` are the closing stage's own extraction after its sixth routing pass, and its DRC the router's
markers; those of ``signoff_07`` are the whole sign-off run's on the database after the fourth pass, whose DRC
is the router's markers of that pass, and ``signoff_08`` ran only the layout checks on the six-pass database
(``runs/close_06.rst``).
Those of ``close_07`` are the closing stage's own extraction after its second round, and its DRC the violations
that the last pass's windows left; those of ``signoff_09`` are the whole sign-off run's on its final database,
whose DRC is the routing check's markers (``runs/close_07.rst``).
Those of ``close_08`` are the closing stage's own extraction after each of its two rounds, each with the whole die
routed again, and its DRC the router's markers; those of ``signoff_10`` and ``signoff_11`` are the whole sign-off
runs' on its final database after the first and the second round (``runs/close_08.rst``).
Those of ``close_09`` are the closing stage's own extraction after its third and fourth rounds on ``close_08``'s
two, and its DRC the router's markers; those of ``signoff_12`` and ``signoff_13`` are the whole sign-off runs' on
the final database after each (``runs/close_09.rst``). Those of ``eco_06`` are the ECO script's own estimates
through the new cells in its edit session on ``close_09``'s third round, not routed (``runs/eco_06.rst``).
Those of ``run09`` are the flow's after placement and after the clock tree's repair, at commit ``19b035f``, and at
global route its repair's last setup figure and the worst hold endpoint while its hold repair ran (``runs/run09.rst``).
Those of ``run10`` are the flow's after its timing repair at global route, at ``43d6c7a``, before the run was stopped
(``runs/run10.rst``), and those of ``run11`` the flow's at the end of global route with the hold buffers, at
``7389345`` (``runs/run11.rst``). Those of ``run12`` are the flow's at each stage of ``make signoff`` from an empty
build folder at ``19a90f0`` (``runs/run12.rst``); at detailed route they are the closing stage's own extraction of
``5_route.odb`` before its first round's repairs. Those of ``run13`` are the flow's at each stage of ``make signoff``
from an empty build folder at ``c453b5d`` (``runs/run13.rst``).

==========  ======================  ========  ==========  ======  ================  ======  ==========
Run         Stage                   WNS (ps)  TNS (ps)    Hold    Overflow          DRC     Area (um2)
==========  ======================  ========  ==========  ======  ================  ======  ==========
place_01    placement               0.0       0.0         n/a     about 450         n/a     14,589
place_02    placement               +0.4      0.0         n/a     none after GRT    n/a     14,060
place_03    placement               +1.2      0.0         n/a     about 900         n/a     13,957
cts_01      clock tree, stopped     -421.2    -489,847    -131.3  n/a               n/a     n/a
cts_02      global route            -74.5     -1,103.9    -146.0  none              n/a     15,735
route_01    detailed, not ended     n/a       n/a         n/a     none              62,355  15,735
cts_03      global route, stopped   +11.1     0.0         -3.1    107               n/a     n/a
route_02    GDS                     -28.5     -83.7       -38.0   none              2       15,757
signoff_02  sign-off of route_02    -198.5    -5,162.0    -36.3   none              2       15,757
route_03    global route            -46.8     -1,677.3    -6.5    8                 n/a     17,356
route_03    GDS                     n/a       n/a         n/a     8                 0       17,356
signoff_03  sign-off of route_03    -23.7     -92.3       -6.3    8                 0       17,356
route_04    global route            +35.3     0.0         +9.3    none              n/a     n/a
route_04    GDS                     n/a       n/a         n/a     none              0       18,108
signoff_04  sign-off of route_04    +21.9     0.0         +1.0    none              0       18,108
route_05    global route, stopped   -14.6     -14.6       -86.1   none              n/a     n/a
route_05    global route, stopped   n/a       n/a         n/a     none              n/a     n/a
route_05    global route            +20.9     0.0         +10.0   none              n/a     n/a
route_05    detailed route          n/a       n/a         n/a     none              0       n/a
signoff_05  sign-off of route_05    +16.6     0.0         -1.8    none              0       18,137
close_05    closing stage, GDS      +5.6      0.0         +4.5    none              2       n/a
signoff_06  sign-off of close_05    met       0.0         met     none              2       n/a
close_06    closing stage, GDS      -49.3     -297.5      -33.1   none              0       n/a
signoff_07  sign-off of close_06    -49.9     -298.8      -33.1   none              6       n/a
signoff_08  layout of close_06      n/a       n/a         n/a     none              0       n/a
close_07    closing stage, GDS      +6.7      0.0         +2.6    none              518     n/a
signoff_09  sign-off of close_07    +6.7      0.0         +2.6    none              1,411   18,195
close_08    closing, first round    +23.5     0.0         -29.7   none              0       n/a
signoff_10  sign-off of close_08    +23.5     0.0         -29.7   none              0       18,370
close_08    closing, second round   +19.0     0.0         +6.4    none              0       n/a
signoff_11  sign-off of close_08    +19.0     0.0         +6.4    none              0       18,464
close_09    closing, third round    +21.8     0.0         -21.4   none              0       n/a
signoff_12  sign-off of close_09    +21.8     0.0         -21.4   none              0       18,475
close_09    closing, fourth round   +22.8     0.0         +9.3    none              0       n/a
signoff_13  sign-off of close_09    +22.8     0.0         +9.3    none              0       18,476
eco_03      ECO on route_03, GDS    -24.0     -92.0       -29.8   n/a               0       n/a
eco_04      ECO on route_04, GDS    -48.8     -148.0      -24.5   n/a               0       18,106
eco_05      ECO placed on route_04  +55.6     0.0         +17.2   n/a               n/a     n/a
eco_06      ECO placed on close_09  +93.3     0.0         +20.1   n/a               n/a     n/a
eco_07      ECO routed on close_09  +21.7     0.0         -9.3    none              0       n/a
signoff_14  sign-off of eco_07      +21.7     0.0         -9.3    none              0       18,475
eco_07      ECO closing round       +19.5     0.0         +9.1    none              0       n/a
signoff_15  sign-off of eco_07      +19.5     0.0         +9.1    none              0       18,479
run09       placement               +11.7     0.0         n/a     n/a               n/a     n/a
run09       clock tree, repaired    +2.2      0.0         -3.1    n/a               n/a     n/a
run09       global route            +35.2     n/a         -80.8   none              n/a     n/a
run10       global route, stopped   +35.2     n/a         -43.7   none              n/a     n/a
run11       global route            -12.4     -12.4       +10.0   none              n/a     n/a
run12       clock tree, repaired    +2.2      0.0         -3.1    n/a               n/a     n/a
run12       global route            -12.4     -12.4       +10.0   none              n/a     n/a
run12       detailed route          -17.4     -23.6       -9.1    none              0       n/a
run13       clock tree, repaired    +2.2      0.0         -3.1    n/a               n/a     n/a
run13       global route            -12.4     -12.4       +10.0   none              n/a     n/a
==========  ======================  ========  ==========  ======  ================  ======  ==========

Runs that judged one class on an existing database are listed in the next table.

==================  ==========================================  ====================================================
Run                 Database                                    Result
==================  ==========================================  ====================================================
rc_correlation      ``route_02`` and its sign-off SPEF           fitted wire model, estimates within 3% at the median
ir_run1, ir_run2    ``route_02``, new feed points                1.60% drop on both rails at 25 um
shift_reset         ``route_02``, shift SDC with resets held     shift setup +669 ps at SS
drt_memory          ``route_03``, first routing pass alone       43.6 GB; 29.6 GB without the M1-M2 rail cuts
irv1                ``route_03``, grid with sparse rail cuts    1.62% VDD, 1.68% VSS
views_04            ``route_04`` with the extraction and        hand-off views built, every check passes, and each
                    timing of ``signoff_04``                    fails on its bad input
views of close_09   ``close_09``'s fourth round with the        hand-off views built, every check passes, and each
                    extraction of ``signoff_13``                fails on its bad input (``runs/close_09.rst``)
views of eco_07     ``eco_07`` after its closing round, with    hand-off views built, every check passes
                    the extraction of ``signoff_15``            (``runs/eco_07.rst``); negative tests not run
ir_feed_50          placed database at ``f7d23e3``, 50 um       1.04% VDD, 0.96% VSS expected with 1.8 um M8 and
                    bump grids, OpenROAD's analysis             M9 straps at 6.0 um (``runs/ir_feed_50.rst``)
==================  ==========================================  ====================================================
