# ----------------------------------------------------------------------------
# grt.tcl    timing and congestion figures after global route
# ----------------------------------------------------------------------------

# Sourced inside a procedure by the flow (POST_GLOBAL_ROUTE_TCL), after its
# repair, with parasitics from the global routes

estimate_parasitics -global_routing

proc ::grt_corners {stage} {
    set missed 0
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set wns   [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "grt: %s, %s corner WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $corner $wns $tns $hold]
        if {$wns < 0 || $hold < 0} {
            set missed 1
        }
    }
    return $missed
}

# ----------------------------------------------------------------------------
# Second repair round
# ----------------------------------------------------------------------------

# The flow repairs setup, then hold, then routes the changes. In route_03 setup
# stood at +35.4 ps after its setup repair and at -46.8 ps once the 1,039 hold
# buffers were placed and routed, with hold at -6.5 ps at the fast corner. A
# second round on the routed estimate repairs what that left, with the flow's
# margins, and routes it again.
if {[::grt_corners "after the flow's repair"]} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
    repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
    estimate_parasitics -global_routing
    ::grt_corners "after the second round"
}

# ----------------------------------------------------------------------------
# Electrical repair after timing repair
# ----------------------------------------------------------------------------

# The flow repairs slew and capacitance ahead of its timing repair and the
# incremental route of both. In route_04 the 5_1_grt report then still held
# 243 pins over 320 ps at SS on 91 nets (net16136, 20 loads, 449.6 ps), and
# sign-off read 223 after detailed route. One more repair_design on the final
# global routes cleared all 91 nets with 137 buffers in under a minute
# (runs/route_05.rst), so it runs here, inside an incremental route.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_electrical_repair.rpt
estimate_parasitics -global_routing
::grt_corners "after the electrical repair"

# Sharper edges shorten the fast paths: on route_04's database this repair
# took hold at the fast corner from +9.3 to +2.8 ps. Hold is repaired again at
# the flow's margin where a corner reads under it. A margin of 20 ps for the
# flow's own repair at global route did not converge in route_05 (4,415 hold
# buffers in 5,930 iterations, worst endpoint unchanged), so the margin stays.
set ::hold_short 0
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $::env(HOLD_SLACK_MARGIN)} {
        set ::hold_short 1
    }
}
if {$::hold_short} {
    repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_hold.rpt
    estimate_parasitics -global_routing
    ::grt_corners "after the last hold repair"
}

set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_clock_skew -digits 1 > $report
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -violators >> $report
