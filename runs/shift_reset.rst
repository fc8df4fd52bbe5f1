.. ----------------------------------------------------------------------------
.. shift_reset.rst    shift-mode reset paths held static
.. ----------------------------------------------------------------------------

================
Run shift_reset
================

1. Cause
========

In ``signoff_02``, ``core_rst_n`` and ``mgmt_rst_n`` missed setup in shift mode by 4.18 ns at SS, into the
other side's reset synchronizer in ``u_reg_cdc``. The shift SDC gave the ports a 4 ns input delay, and in test
mode the reset pins reach those first stages directly, under the 1.25 ns crossing bound. A bound counted after
the input delay (5.25 ns) broke the specification's 1.25 ns limit on ``set_max_delay`` (run ``sdc_fix``).

2. Fix
======

During shift the tester holds both resets inactive, from one shift cycle before ``scan_en`` rises to one shift
cycle after it falls (``doc/spec.rst`` section 10.3, ``doc/interface.rst`` section 2). The shift SDC now says
so with ``set_case_analysis 1`` on both ports (commit ``48a7f3e``), and the functional SDC is unchanged.

3. Results
==========

``signoff run --only slack,sdc,constrained,exceptions,corners,clocks,electrical`` on the routed database of
``route_02`` gave the shift-mode slack in the table below.

======  ==========================  ==================  ==================
Corner  Shift setup, ``signoff_02``  Shift setup now     Shift hold now
======  ==========================  ==================  ==================
SS      -4177 ps (``core_rst_n``)    +669 ps             -13.0 ps
TT      -3793 ps                     +856 ps             -26.5 ps
FF      -3598 ps                     +950 ps             -36.3 ps
======  ==========================  ==================  ==================

The worst shift setup path is now ``u_reg_cdc.req_addr[5]`` to ``u_regs.command_addr[5]``, under the crossing
bound. The checks sdc (23 of 23 items), constrained (19 of 19), exceptions (3 of 3) and corners (11 of 11)
pass, and functional figures are unchanged. Exactly four endpoints leave the shift check: the D inputs of the
four synchronizer first stages, which see only the reset pins in test mode. Their scan inputs stay timed.
The shift hold misses are the ``u_visited_ais`` scan paths already on the pending list. A reset change during
capture (``test_mode`` high, ``scan_en`` low) is timed in no mode.
