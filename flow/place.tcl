# ----------------------------------------------------------------------------
# place.tcl    setup repair and timing report after detailed placement
# ----------------------------------------------------------------------------

# The clock tree is not built yet, so clocks are ideal here. The flow's
# detailed placement step reads the platform's wire RC again, so the fitted
# one is read back first.
source $::env(LAYER_PARASITICS_FILE)

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Port and repair buffers join the supplies
global_connect

# ----------------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set slow   [sta::find_scene slow]
set wns    [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set tns    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
puts [format "place: slow corner WNS %.1f ps, TNS %.1f ps" $wns $tns]

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay max -scenes slow -from [get_ports enq_in*] -digits 1 >> $report
report_checks -path_delay max -scenes slow -to [get_ports enq_out*] -digits 1 >> $report
report_checks -path_delay max -scenes slow -format end -group_path_count 30 -digits 1 >> $report
