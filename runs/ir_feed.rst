.. ----------------------------------------------------------------------------
.. ir_feed.rst    static drop against the power feed pattern
.. ----------------------------------------------------------------------------

==========================
Runs ir_run1 and ir_run2
==========================

1. Cause
========

``signoff_02`` read a static drop of 2.30% on VDD and 4.37% on VSS against 2%. The feed points came from
bumps on two offset 50 um grids, so VDD had 40 feed points and VSS 18, and no VSS bump stood within 25 um of
the south edge, where the worst VSS drop lay (276.5, 3.8 um). The rails were fed unequally, and the edges
were far from any VSS bump.

2. Fix
======

``flow/bumps.tcl`` now places VDD and VSS bumps alternately on one checkerboard over the die, so both rails
have the same number of bumps and every edge has bumps of both rails within half a site. Each bump feeds the
M9 straps of its rail under its 16 um pad. The grid itself was not changed, so both runs reuse the routed
layout of ``route_02`` (commit ``13cfaca``) with only ``power.sources`` changed, by
``signoff run --only ir``, 12 to 13 minutes each.

3. Results
==========

The tool's lines were:

::

    ir_run1  fail drop/VDD: 2.1457 % (at most 2), 15 mV at u_child_list_1.u_macro (286.102, 44.064)
             fail drop/VSS: 2.334 % (at most 2), 16.3 mV at u_rmep_state_0.u_macro (110.56, 162.096)
    ir_run2  drop/VDD: 1.5981 % (at most 2), 11.2 mV at u_svc_tab_1.u_macro (236.082, 44.064)
             drop/VSS: 1.5966 % (at most 2), 11.2 mV at _095274_ (10.017, 97.74)

The figures before and after are given in the table below.

==============  ==================  ==============  ==============  ==============
Run             Feed pattern        Feed points     VDD drop        VSS drop
==============  ==================  ==============  ==============  ==============
signoff_02      offset 50 um grids  40 / 18         2.30%           4.37%
ir_run1         30 um checkerboard  45 / 45         2.15%           2.33%
ir_run2         25 um checkerboard  62 / 59         1.60%           1.60%
==============  ==================  ==============  ==============  ==============

The 25 um checkerboard (12 by 7 sites, commit ``9d809cc``) passes on both rails, and the ``ir`` row left the
pending list. The worst VDD point moved from the CCM macros to ``svc_tab_1``. The grid over and beside the
macros was not strengthened, and the next routed database, whose floorplan moved two macros by 2.16 um, is to
be checked again.
