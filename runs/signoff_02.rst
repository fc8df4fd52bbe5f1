.. ----------------------------------------------------------------------------
.. signoff_02.rst    first whole sign-off run, on route_02
.. ----------------------------------------------------------------------------

==============================================
Run signoff_02: first whole run, on route_02
==============================================

1. Setup
========

``make signoff`` of ``route_02`` (commit ``13cfaca``, from a clean clone) ran ``signoff run
signoff/hibiscus_oam.toml`` with every check, both modes (``func`` and ``shift``) and the SS, TT and FF
corners, on ``6_final.odb``, ``6_final.gds`` and the synthesized netlist, with 6 jobs. It took 3,076 s. The
project's own checks followed on the same database.

2. Verdict
==========

The run ended in SIGNOFF FAIL. The lines of each check are given below, without the repeated reasons of the
pending list:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  crossings    6 of 6 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  bench        16 of 16 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  lvs          7 of 7 items passed, 343 s
   PASS  parasitics   3 of 3 items passed, 447 s
   OPEN  electrical   1 of 13 items passed, 448 s
           fail slew/func/SS: 1680 pins over; worst _097473_/A2 0.6235 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _079313_/Y 23.57 fF (at most 23.04)
   OPEN  slack        26 of 36 items passed, 451 s
           fail setup/func/SS: -0.19852 ns (at least 0), u_walker.w5_row[25]$_SDFF_PN0_/QN to
                u_walker.first_valid$_SDFF_PN0_/D; 130 of 42028 endpoints miss, by 5.162 ns in all
           fail hold/func/FF: -0.036301 ns (at least 0), u_walker.u_visited_ais.g_flag[16].bits[18]$_DFF_P_/QN to
                u_walker.u_visited_ais.g_flag[16].bits[20]$_DFF_P_/SI; 87 of 42020 endpoints miss, by 0.3636 ns in all
           fail setup/shift/SS: -4.1769 ns (at least 0), core_rst_n to u_reg_cdc.u_core_reset_sync.meta$_DFF_P_/D;
                2 of 42026 endpoints miss, by 7.283 ns in all
   PASS  corners      11 of 11 items passed, 451 s
   PASS  macros       11 of 11 items passed, 761 s
   PASS  power        4 of 4 items passed, 1121 s
   PASS  exceptions   3 of 3 items passed, 1630 s
   PASS  constrained  19 of 19 items passed, 1631 s
   FAIL  clocks       14 of 16 items passed, 1631 s
           fail slew/func/TT: 251.17 ps (at most 60), u_walker.u_visited_ais.g_visited[16].bits[28]$_DFF_P_/CLK;
                1014 of 20059 pins over
   PASS  sdc          23 of 23 items passed, 1632 s
   FAIL  ir           0 of 2 items passed, 2027 s
           fail drop/VDD: 2.302 % (at most 2), 16.1 mV at u_rmep_state_0.u_macro (110.56, 162.48)
           fail drop/VSS: 4.3717 % (at most 2), 30.6 mV at output1406 (276.453, 3.78)
   FAIL  gatesim      22 of 24 items passed, 2424 s
           fail synth/test=reset_both: fails from seed1, seed2, ones: BENCH FAIL: 20 errors in reset_both, after:
                ERROR [reset_both, Random start: no reset, random inputs, outputs not judged] core cycle 2:
                descriptor sequence 34579, expected 0
           fail final/test=reset_both: fails from seed1, ones: BENCH FAIL: 19 errors in reset_both
   FAIL  drc          3 of 4 items passed, 2782 s
           fail pending/*: nothing fails under the pending row hibiscus_oam:drc: remove the row
           note: the deck ran on 114 of the die's 570 windows; --seed draws others
           note: 73780 markers lie in 16 rules that stock blocks break too, and are not judged
   OPEN  routing      5 of 6 items passed, 2923 s
           fail rules/Metal_Spacing/M4: 2 [...] inst:u_rmep_state_1.u_macro and u_rmep_state_0.macro_rdata[0]
                at 118.908 141.336 um, inst:u_rmep_state_3.u_macro and u_rmep_state_2.macro_rdata[0] at 135.512 141.336 um
   FAIL  rtl          4 of 6 items passed, 3005 s
           fail registers: 5164 of 19967 registers' next states differ from the RTL
           fail macros: 640 of 1412 macro inputs differ from the RTL
   PASS  mutants      2 of 2 items passed, 3076 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hibiscus_oam-base: run once with --record, and commit it
   SIGNOFF FAIL hibiscus_oam-base (not signed off): 20 passed; failed: gatesim, rtl, ir, drc, clocks, record;
   open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures of the run were these:

.. code-block:: text

   synth_cells=82775 placed_cells=103268 cell_area_um2=15757 die_area_um2=55020 core_area_um2=52956
   utilisation_pct=56.6 wire_length_um=1.6659e+06 vias=1516025 router_violations=2 drc_violations=0
   power_mw=113.73 (macros 79.46, clock 14.97, leakage 1.73) ir_drop_pct=4.37 ir_drop_mv=30.6
   setup_slack_func_SS_ns=-0.1985 setup_slack_func_TT_ns=0.1059 setup_slack_func_FF_ns=0.2653
   hold_slack_func_SS_ns=-0.0130 hold_slack_func_TT_ns=-0.0265 hold_slack_func_FF_ns=-0.0363
   setup_slack_shift_SS_ns=-4.1769 hold_slack_shift_FF_ns=-0.0363
   clock_latency_ns=0.529 clock_skew_ns=0.196 port_skew_ns=0.117 clock_slew_ps=251.2

DRC and LVS are clean: no marker beyond the stock blocks' rules in the windows that the deck read, and every
pin and port on its net in the GDS. The drc row of the pending list had nothing left under it and has been
removed.

3. Diagnosis
============

**Extraction.** Sign-off's parasitics give long nets about 1.7 times the delay that the flow's extraction
gives. On the same database, the clock tree check read an insertion delay of 237 to 418 ps at SS from the
flow's extraction and 406 to 704 ps from sign-off's SPEF. Setup at global route was -28.5 ps in the flow and
-198.5 ps here, and the flow's repair saw few of the 1,680 slew misses. The flow's wire model must be brought
to sign-off's extraction before the next run.

**Clock tree.** The launch register of the worst setup path is behind a clock gate, about 100 ps after its
free capture register, and the six CCM memories that share ``clknet_leaf_38_core_clk`` have clock slews up to
326 ps at TT. The free registers' branch needs a delay at its root to match the gated branches, and each SRAM
a leaf of its own.

**Shift mode resets.** The shift SDC gives ``core_rst_n`` and ``mgmt_rst_n`` the scan ports' 4 ns input
delay, and their paths into the other side's reset synchronizer (``u_reg_cdc``) fall under the 1.25 ns
crossing bound between the clocks. Those two paths need a bound in shift mode that stays within the
specification's 1.25 ns limit on ``set_max_delay``, such as a reset input delay of their own.

**IR drop.** VSS is fed at 18 points, on y = 50, 100 and 150 um only. The worst drop lies in the bottom row at
the south-east corner. The bump pattern of ``flow/bumps.tcl`` needs VSS points nearer both long edges.

**Gate-level bench.** ``reset_both`` starts with a stage that drives random inputs into a block that was never
reset and judges no output. Its descriptor monitor ran all the same, and on a netlist with random or all-one
flops the block sends descriptors before its first reset. The RTL bench starts its flops at zero, so it did
not show this. The monitor now stops in that stage (``tb/hibiscus_oam_tb.sv``).

**RTL proof.** 5,141 of the 5,164 registers and all 640 macro inputs could not be compared, since their next
states read registers without a partner: 1,083 registers of the RTL (such as
``u_walker.u_roots.g_type[1].g_level[7].occupancy``) and 396 of the netlist (such as
``u_state_arb.event_pending``). 23 registers differ (``u_svc_arb.u_defect.entry_delta[1]``) and 22 are
undecided (``u_walker.cur_left``). The netlist passes every bench run but ``reset_both`` and is proved equal to
synthesis, so the register names that synthesis changed are the first suspect; this is not yet shown.

4. Own checks
=============

``make signoff`` then ran the project's own checks on ``6_final.odb`` and ``6_final.v``. Each printed the lines
below:

.. code-block:: text

   VT MIX PASS: SLVT 5.4% of 103239 cells, limit 28%
   UTILIZATION PASS: 56.3% at placed, allowed 50.5 to 61.5%
   latency: core_clk slow insertion   236.8 to   418.3 ps, skew  181.5 ps
   latency: core_clk fast insertion   141.4 to   247.9 ps, skew  106.5 ps
   latency: core_clk typ  insertion   175.9 to   309.1 ps, skew  133.2 ps
   slew: typ  worst 63.8 ps at clkbuf_leaf_37_core_clk/Y
   FAIL: 5 clock tree pins over 60.0 ps at the typical corner
   CLOCK TREE FAIL: 1 findings
   chain 0: 2853 flops,     inverting, 0 output and 0 position mismatches
   chain 7: 89 flops,     inverting, 0 output and 0 position mismatches
   SCAN SHIFT PASS: 8 chains, 20059 flops

The clock tree check of commit ``13cfaca`` extracted the routed database with the flow's rules. Run again by
hand on sign-off's SPEF of each corner (``SPEF_DIR``, which ``make signoff`` now passes), it read the
following:

.. code-block:: text

   latency: core_clk slow insertion   405.8 to   703.6 ps, skew  297.8 ps
   latency: core_clk fast insertion   246.4 to   472.9 ps, skew  226.5 ps
   latency: core_clk typ  insertion   303.8 to   555.6 ps, skew  251.8 ps
   slew: typ  worst 326.0 ps at u_rmep_state_1.u_macro/clk
   FAIL: 1239 clock tree pins over 60.0 ps at the typical corner

Both runs fail, so the slew check has been seen failing on this layout, and has not yet been seen passing.

5. Runs after the whole run
===========================

Two partial runs on the same database, from a clone with later files, stand beside this one:

* ``gatesim_fix`` (bench and gatesim, commit ``3d3305e``'s bench): ``PASS  gatesim 24 of 24 items passed``
  and ``PASS  bench 16 of 16 items passed``.
* ``sdc_fix`` (``slack``, ``sdc``, ``exceptions``, ``constrained`` and ``clocks``) with a trial shift SDC that
  bounded the two reset paths at 5.25 ns, the 1.25 ns crossing bound counted after the 4 ns input delay.
  Shift setup then read -176.9 ps at SS on ``core_rst_n`` alone and passed at TT and FF, but the ``sdc`` check
  failed (``limits/shift: set_max_delay: 5.25 (at most 1.25)``). The trial SDC was withdrawn.
