.. ----------------------------------------------------------------------------
.. rc_correlation.rst    flow wire estimates against the sign-off extraction
.. ----------------------------------------------------------------------------

==============================================
Run rc_correlation: flow against sign-off RC
==============================================

1. Question
===========

In ``signoff_02`` the worst setup slack at SS was -198.5 ps, while the flow's own report after global route
and repair read -28.5 ps on the same netlist. The clock insertion that sign-off reported (406 to 704 ps at SS)
was far above the flow's figure after the tree (237 to 418 ps). Every later repair rests on the flow's
estimates, so they were compared with the sign-off extraction net by net.

2. Method
=========

All figures come from the routed database of ``route_02`` (commit ``13cfaca``) and the SS parasitics of
``signoff_02``. ``scripts/rc_correlation.tcl`` loads the database with the slow-corner Liberty and the
functional SDC, and times it three times: with the placement estimate, with the global-route estimate (the
database keeps its route guides), and with the sign-off SPEF. For the twelve longest signal nets, the eight
longest clock nets and every tenth net of 20 um or more (2,080 nets) it reads the wire capacitance, the
largest wire delay from driver to load and the worst load slew. ``scripts/rc_fit.py`` fits each routing
layer's capacitance per micron to the extraction over 27,629 signal nets of 10 um or more, from the routed
lengths in the DEF.

3. Findings
===========

The flow's own extraction after routing equals sign-off's: ``6_final.spef`` of ``route_02`` and sign-off's
``SS.spef`` differ only in their date line. Both use the platform's extraction rules and the same cut
resistances (17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6), which the platform's ``setRC.tcl``
sets ahead of the flow's extraction. Via resistance was therefore not the difference. Measured the same way on
the same database, the register clock arrivals under the estimates and the extraction also agree within
43 ps (table in section 5). The flow figure of 237 to 418 ps quoted in ``signoff_02`` came from another report
and is not comparable.

The difference lay in the estimates before routing. Their layer capacitance was 8 to 19% below the
extraction's, more on long nets, whose neighbours couple to them along the whole route. The fitted values are
given in the table below, with the platform's for comparison. Resistance per micron fitted within 5% of the
platform's on M3 to M7, and 34% below it on M2, because the platform's M2 value also carries the vias of a
typical route, which an estimate from guides does not count. The platform's resistance was kept, raised by
10% on every layer, which brought the median wire delay after global route to within 3% of the extraction.

=====  ==========  ===========================  ===========================  ===========================
Layer  Share       R, platform (ohm/um)         C, platform (fF/um)          C, fitted (fF/um)
=====  ==========  ===========================  ===========================  ===========================
M2     14%         46.2                         0.185                        0.201
M3     26%         36.3                         0.154                        0.177
M4     23%         20.3                         0.189                        0.218
M5     14%         19.3                         0.172                        0.187
M6     20%         11.9                         0.176                        0.215
M7     3%          12.5                         0.147                        0.205
=====  ==========  ===========================  ===========================  ===========================

The placement estimate uses one value for every net. At the platform's 32.3 ohm/um its wire delays were 31%
short at the median, since a Steiner tree is shorter than the route; 38 ohm/um brings them to 5%.
``flow/layer_rc.tcl`` holds the result, written by ``rc_fit.py --res-scale 1.10 --signal-res 38``, and the
flow reads it at every stage (``LAYER_PARASITICS_FILE``).

4. Nets
=======

The ratios of extracted to estimated figures over the 2,080 sampled nets are given in the table below, as the
median with the 10th and 90th percentiles.

=================================  ======================  ======================
Ratio, extracted to estimated      Platform RC             Fitted RC
=================================  ======================  ======================
Capacitance, global route          1.133 (0.92 to 1.29)    0.993 (0.81 to 1.12)
Wire delay, global route           1.233 (0.96 to 1.58)    1.028 (0.82 to 1.29)
Load slew, global route            1.107 (0.97 to 1.28)    0.999 (0.88 to 1.11)
Capacitance, placement             1.193 (0.98 to 1.51)    1.034 (0.85 to 1.28)
Wire delay, placement              1.313 (0.77 to 2.21)    1.050 (0.61 to 1.74)
Load slew, placement               1.143 (0.98 to 1.43)    1.029 (0.86 to 1.26)
=================================  ======================  ======================

The long nets are given in the next table: wire capacitance (fF), largest wire delay (ps) and worst load slew
(ps), estimated after global route with the platform's RC, with the fitted RC, and extracted.

========================================================  =====  ================  ================  ===================
Net                                                       HPWL   C (fF)            Delay (ps)        Slew (ps)
========================================================  =====  ================  ================  ===================
``net16100``                                              199    34.9/41.3/39.9    55.6/70.5/73.9    221.5/270.7/272.9
``net16332``                                              198    39.0/46.8/47.3    69.1/88.9/92.2    258.9/321.8/328.4
``net16785``                                              197    33.6/41.3/37.1    47.3/64.0/61.1    200.6/255.8/236.6
``net16061``                                              197    34.3/41.4/47.8    77.3/100.9/121.9  263.3/333.5/395.9
``_045757_``                                              196    43.3/49.0/46.0    37.4/44.9/41.9    279.2/316.6/298.5
``net16580``                                              196    35.4/43.1/39.6    71.1/93.6/70.0    254.2/322.1/263.9
``net15850``                                              196    43.3/54.4/46.7    78.0/108.0/95.3   288.9/381.8/333.8
``net16352``                                              195    34.9/41.5/42.2    90.4/115.6/106.8  297.1/372.3/350.8
``net16104``                                              194    32.7/40.8/41.9    43.0/59.9/71.3    190.0/246.9/270.8
``net16761``                                              194    35.0/41.0/42.1    62.3/78.4/75.1    235.3/285.0/281.7
``clknet_2_0__leaf_..._visited[16].gclk``                 137    30.6/35.6/36.2    29.6/35.7/32.6    106.2/124.7/118.0
``clknet_6_17__leaf_core_clk_regs``                       135    27.1/31.9/26.6    34.4/41.8/35.9    118.0/139.7/121.1
``clknet_1_0_0_..._g_level[6].g_slot[4].gclk``            133    25.3/30.4/25.8    10.3/12.9/12.1    51.2/60.5/55.5
``clknet_2_2__leaf_..._visited_ais.g_flag[13].gclk``      132    29.0/33.0/36.9    16.9/20.3/22.1    78.5/89.8/97.9
``clknet_6_1__leaf_core_clk_regs``                        127    24.5/27.5/24.4    13.5/16.0/15.3    72.6/80.6/75.4
========================================================  =====  ================  ================  ===================

5. Paths
========

The worst setup path at SS runs from ``u_walker.w5_row[25]`` to ``u_walker.first_valid``. With the platform's
RC the flow estimated it at +15.5 ps after global route, and sign-off read -198.5 ps. Its launch clock arrived
42 ps later in the extraction (613 against 571 ps) and its capture clock 12 ps later, and each of its long
nets was slower. The first three wire delays were 65, 20 and 85 ps estimated and 92, 28 and 122 ps extracted.
The whole-design figures at SS are given in the table below.

==========================  ===========  ===========  ===========  ==================================
Parasitics                  WNS (ps)     TNS (ns)     Hold (ps)    Register clock arrival (ps)
==========================  ===========  ===========  ===========  ==================================
Placement, platform RC      +19.4        0.0          -10.2        144 to 651
Global route, platform RC   -28.5        -0.08        -14.8        141 to 644
Placement, fitted RC        -91.8        -1.86        +17.3        141 to 578
Global route, fitted RC     -166.5       -7.93        -25.8        147 to 698
Extracted (sign-off)        -198.5       -5.16        -31.1        144 to 687
==========================  ===========  ===========  ===========  ==================================

With the fitted RC the global-route estimate reads the worst path 32 ps better than the extraction, and
the total negative slack 54% worse. The remaining error is the spread of single nets (10th to 90th percentile
0.82 to 1.29 in wire delay), which no single scale removes. Repairs after the tree and after global route
therefore keep a setup margin of 35 ps, and design repair keeps 10% of the slew and capacitance limits, the
90th percentile of the slew ratio (``flow/config.mk``).

6. Check on route_03
====================

The same script on the routed database of ``route_03`` (built with the fitted model, commit ``52ec60e``) and
its own extraction gave the ratios in the table below over 2,219 sampled nets.

=================================  ======================
Ratio, extracted to estimated      Fitted RC, ``route_03``
=================================  ======================
Capacitance, global route          0.992 (0.79 to 1.11)
Wire delay, global route           1.044 (0.82 to 1.29)
Load slew, global route            1.004 (0.88 to 1.12)
Capacitance, placement             1.046 (0.83 to 1.27)
Wire delay, placement              1.005 (0.59 to 1.65)
=================================  ======================

The flow's worst slack after global route was -46.8 ps (TNS -1.68 ns), and sign-off's after routing -23.7 ps
(TNS -0.09 ns): the estimate is now 23 ps pessimistic, against 170 ps optimistic with the platform's model.
The 15 ps aim for the worst path was not reached on either design (32 and 23 ps).
