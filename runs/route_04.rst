.. ----------------------------------------------------------------------------
.. route_04.rst    registers kept, tree branch level, second repair round
.. ----------------------------------------------------------------------------

==============
Run route_04
==============

1. Changes
==========

``route_04`` rebuilt the base from synthesis (commit ``501e16e``, a worktree of its own, build folder outside
the checkout). Its changes against ``route_03`` were these:

- Synthesis keeps every RTL register under its own name (``flow/synth_keep.tcl``), so that the RTL proof
  finds a partner for each (20,746 flops against 20,059).
- The register tree is built with a fanout limit of 10, which adds one H-tree branch level, and each tree
  buffer more than 20 um from the centre of its loads moves there (``doc/spec.rst`` section 10.4).
- Global route runs a second repair round (setup, then hold with the setup margin kept) when the flow's own
  round leaves setup or hold missed.

2. Clock tree variants
======================

Four trees were built on the same placement of ``route_04``, each with the flow's repair after it. The
clock slews are the placement estimate at SS with the fitted wire model, where 75 ps stands for the 60 ps limit
at TT. The hold buffers are those that the repair after the tree inserted, and the slack is the flow's at SS
after that repair. The results are given in the table below.

==============================  ======  ==============  =========  ===============  ============  ==========
Tree                            Moved   Tree inputs     Worst      Clock pins       Hold buffers  WNS (ps)
                                        over 75 ps      input      over 75 ps
==============================  ======  ==============  =========  ===============  ============  ==========
No fanout limit, no move        0       161             251.9 ps   1 (241.3 ps)     9,503         -75.1
Limit 10, no move               0       65              118.8 ps   0 (69.1 ps)      14,245        +34.3
Limit 10, move beyond 20 um     125     2               87.3 ps    0 (54.5 ps)      14,682        +23.2
Limit 10, move beyond 8 um      1,265   2               87.3 ps    0 (54.5 ps)      14,740        +3.2
==============================  ======  ==============  =========  ===============  ============  ==========

The fanout limit removes the slow branch level, and the move removes the long wires of the sparse branches. The
limit also raised the hold buffers from 9,503 to 14,245, which says that it unbalanced the tree's branches
against each other; which branches was not read. ``scripts/check_clock_tree.tcl`` on the trees' databases
(placement estimate) read the figures in the next table for ``core_clk``.

==============================  ===================  ===================  ================================
Tree                            Insertion at SS      Insertion at FF      Tree pins over 60 ps at TT
==============================  ===================  ===================  ================================
No fanout limit, no move        430.2 to 640.3 ps    264.3 to 423.0 ps    157, worst 249.6 ps
Limit 10, no move               423.2 to 623.6 ps    263.9 to 382.5 ps    88, worst 109.8 ps
Limit 10, move beyond 20 um     438.9 to 656.6 ps    269.2 to 401.4 ps    6, worst 74.0 ps (a dummy load)
==============================  ===================  ===================  ================================

The insertion spread is about the same in the three, so the tree's range does not explain the added hold
buffers; the local skew between neighbouring registers, which was not read, is the likely cause. The run went
on with the third tree.

3. Detailed route memory
========================

Two probes ran the router's first pass alone (``detailed_route -droute_end_iter 1``, 6 threads) on the global
route database of ``route_03``, whose full route had peaked at 46.4 GB. The memory at each tenth of the pass
is given in the table below.

==========================================  ===========  ===========  ===========  ===========  ==========
Probe                                       10%          20%          30%          60%          Peak
==========================================  ===========  ===========  ===========  ===========  ==========
``route_03`` as routed (glibc allocator)    13.8 GB      26.0 GB      31.6 GB      35.1 GB      43.6 GB
Allocator jemalloc (``LD_PRELOAD``)         n/a          n/a          n/a          n/a          over 24.7 GB
                                                                                                at 4 min
M1 to M2 rail vias removed                  8.3 GB       15.6 GB      18.8 GB      22.3 GB      29.6 GB
==========================================  ===========  ===========  ===========  ===========  ==========

The allocator probe grew as fast as the run it repeated and was stopped at 24.7 GB, so the memory is held,
not lost to fragmentation. The rails of M1 and M2 overlap along every row, and pdngen joins them with a V1 cut
every 36 nm: 4.18 million cuts in 2,268 arrays. Without them the first pass peaked at 29.6 GB, 32% less, with
the same markers after it (53,713 against 53,611). The router holds those cuts in every routing window. A cut
pitch of 0.54 um on that connection gives 258,760 cuts on the same floorplan (probe of ``flow/pdn.tcl`` on
``route_04``'s floorplan, with the same 109 PDN-0110 warnings as before), and is the next run's change;
``route_04`` itself still has the dense cuts.

The sparser cuts were also tried on the routed database of ``route_03``: its grid was ripped up and rebuilt
with the cut pitch of 0.54 um (258,760 cuts), and ``signoff run --only ir`` read a drop of 1.62% on VDD and
1.68% on VSS, against 1.62% and 1.59% with the dense cuts.

4. Placement, clock tree and global route
=========================================

Synthesis gave 84,358 cells with 20,746 flops. The figures at each stage are given in the table below, as the
flow's own reports give them at SS and FF (placement with ideal clocks).

=====================  ==========  ==========  ===========  =============  ==========
Stage                  WNS (ps)    TNS (ns)    Hold (ps)    Hold buffers   Overflow
=====================  ==========  ==========  ===========  =============  ==========
Placement              +0.2        0.00        n/a          n/a            n/a
Clock tree, repaired   +23.2       0.00        +0.1 (FF)    14,682         n/a
Global route           +35.3       0.00        +9.3 (FF)    1,197 more     none
=====================  ==========  ==========  ===========  =============  ==========

The tree cloned the 508 clock gates into 1,788 copies and moved 125 tree buffers. Repair after global route
inserted 1,414 buffers in 603 nets for slew and capacitance, met setup with its 35 ps margin and hold with its
10 ps margin, and the incremental route after it left both met (+35.3 ps at SS, hold +22.3 ps at SS and +9.3 ps
at FF), so the second repair round of ``flow/grt.tcl`` did not run. Global route took 1 h 17 min and 4.4 GB.

5. Detailed route, GDS and final report
=======================================

Detailed route ended with no marker (52,137 after the first pass, 11,359 after the second). It took 1 h 52 min
on 6 threads, and its process peaked at 47.5 GB (GNU time's maximum resident size; 46.4 GB by the run's own
sampling every 30 s). A 16 GB swap file was present as a safeguard (removed after the run) and held 2 MB during
the route, so the route fitted in the machine's 47 GB with nothing to spare, and a machine without swap may not
hold it. The sparse rail cuts of ``flow/pdn.tcl`` (section 3) are the change meant to bring it down; no full
route has used them yet. Fill, the final database and the GDS followed. The final database holds 119,431 cells
and macros apart from fill and taps, 18,108 um2 of standard cells (17,356 in ``route_03``), 9,375 clock buffers,
2,296 clock gates and clones and 30,962 repair buffers; the flow's own drop analysis read 7.1 mV on VDD and 8.1
mV on VSS.

.. image:: route_04_floorplan.png
   :alt: routed database of route_04 with macros, enqueue columns, walker region and clock tree
   :width: 520

6. Sign-off
===========

``make signoff`` ran in the run's worktree on its results (``signoff_04``: the whole ``signoff`` run, then the
project's own checks), 47 minutes for the ``signoff`` run. The tool's last line was:

::

    SIGNOFF FAIL hibiscus_oam-base (not signed off): 24 passed; failed: rtl, slack; open: clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

``rtl`` and ``slack`` failed only on their pending rows, under which nothing failed any more: the RTL proof
passes on the routed netlist with every register kept, and setup and hold are met at every corner in both
modes. Both rows were removed. The open lines were:

::

    OPEN  clocks      port_skew/func/SS/core_clk: 0.10026 ns (at most 0.0625),
                      u_regs.small_data[17]$_SDFF_PN0_/CLK at 0.6588, mean 0.5585; 34 of 1854 port
                      registers over (TT 0.0786 ns on 13, FF 0.0687 ns on 11)
    OPEN  electrical  slew/func/SS: 223 pins over; worst place15539/A 0.4626 ns (at most 0.32)
                      (96 at TT, 98 at FF; the same in shift mode)
    OPEN  record      no passing run yet

The figures are given in the table below with those of ``signoff_03`` (sign-off at SS unless a corner is
named).

===============================  ==============================  ==============================
Figure                           ``signoff_03`` (``route_03``)   ``signoff_04`` (``route_04``)
===============================  ==============================  ==============================
Setup WNS at SS                  -23.7 ps, 8 endpoints           +21.9 ps
Hold WNS                         -6.3 ps at FF, 6 endpoints      +1.0 ps at FF, +16.8 ps at SS
Data slew over 320 ps            287 pins, worst 473.4 ps        223 pins, worst 462.6 ps
Clock slew at register pins      6 of 20,059 over 60 ps at TT    met (worst 54.4 ps)
Port register skew at SS         met                             100.3 ps against 62.5 ps
RTL proof                        not run                         passes
Router markers, DRC, LVS         0, not run, not run             0, pass, pass
Static drop                      1.62% / 1.59%                   1.64% worst rail
Cells placed, cell area          110,835, 17,356 um2             119,419, 18,108 um2
Utilization                      not read                        61.1% (own check 60.7%, pass)
SLVT share                       not read                        4.9% (own check, pass)
===============================  ==============================  ==============================

Equivalence, gate-level simulation, the bench, coverage (98.4% lines, 95.6% branches), mutants (100% and 95%
of control mutants), crossings, power (124.4 mW), DRC and LVS passed. ``scripts/check_clock_tree.tcl`` on
sign-off's parasitics failed on 29 tree pins over 60 ps at TT, the worst 244 ps at the input of the dummy load
``clkload7`` and 127 ps at ``clkbuf_6_52__f_core_clk/A`` on the clock gates' tree; the register tree's leaf
inputs, 152 over in ``route_03``, are no longer among them. Its insertion for ``core_clk`` was 442.9 to
740.7 ps at SS (297.8 ps spread over registers and gates) and 274.5 to 461.5 ps at FF.

``scripts/check_scan_shift.tcl`` shifted through the eight chains of the final netlist in Icarus (seven chains of 2,951
flops and one of 89, 20,746 in all) with no output or position mismatch (SCAN SHIFT PASS), and the Vt mix
(SLVT 4.9%) and utilization (60.7% placed) checks passed.

The new port skew miss has the register port's registers (``u_regs``) clocked up to 100 ps after the mean of
the port registers. It came with this run's tree, and which branch carries them was not read.

``scripts/report_paths.tcl`` on the routed database with sign-off's SS parasitics gave the slack of the two loops
and of each port interface at SS in func mode, in the table below.

==============  =========  ==========  ===================================================================
Group           Endpoints  Slack (ps)  Worst path
==============  =========  ==========  ===================================================================
visited_loop    2,116      +21.9       ``u_walker.w5_row[25]`` to ``u_walker.w6_valid``
frontier_loop   1,822      +65.7       ``u_walker.rebuild[1][0]`` to ``u_walker.cur_valid``
enq_in          576        +74.6       ``enq_in[87]`` to ``u_enq_pipe.stage1[87]``
enq_stage       576        +494.4      ``u_enq_pipe.stage1[325]`` to ``u_enq_pipe.enq_out[325]``
enq_out         576        +192.7      ``u_enq_pipe.enq_out[191]`` to ``enq_out[191]``
north_in        654        +72.5       ``ccm_valid`` to ``u_state_arb.u_ccm_check.ccm_ready``
north_out       1          +460.6      ``u_state_arb.u_ccm_check.ccm_ready`` to ``ccm_ready``
south_in        69         +117.5      ``desc_ready`` to ``u_svc_arb.u_desc.output_record[62]``
south_out       69         +372.9      ``u_regs.irq`` to ``irq``
reg_in          50         +1,903.6    ``reg_req`` to ``u_reg_cdc.req_wdata[31]``
reg_out         33         +2,168.2    ``u_reg_cdc.reg_rdata[15]`` to ``reg_rdata[15]``
reg_mgmt        86         +4,364.7    ``u_mgmt_reset.u_sync.sync_out`` to ``u_reg_cdc.reg_rdata[29]``
reg_to_core     48         +799.3      ``u_reg_cdc.req_addr[6]`` to ``u_regs.command_addr[6]``
reg_to_mgmt     33         +814.9      ``u_regs.rdata[0]`` to ``u_reg_cdc.reg_rdata[0]``
==============  =========  ==========  ===================================================================
