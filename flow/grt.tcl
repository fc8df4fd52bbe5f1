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
# (runs/route_05.rst), so it runs here, and its changes are routed again.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# ----------------------------------------------------------------------------
# Port register clocks
# ----------------------------------------------------------------------------

# Sign-off holds every register on a port path within 62.5 ps of the mean
# clock arrival of those registers. In route_04 the spread of the register
# tree's leaves put 34 of 1,854 outside (small_data 101.5 ps late, ccm_check
# entries 70.7 ps early at SS). The global routes gave 19 over and 112.9 ps
# on the same database. A port register of the free register tree that lies
# more than 45 ps from the mean moves to the leaf net within 30 um whose
# registers arrive nearest the mean, if that leaf drives fewer than 16 and is
# at least 10 ps nearer; on route_04 this moved 118 and left 2 over, worst
# 64.2 ps. Hold is repaired below, after the moved sinks are routed.
# Port registers: flops reached from an input port, or reaching an output
# port, through combinational cells only
proc ::port_registers {} {
    set block [ord::get_db_block]
    set regs {}
    set seen {}
    set front {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[regexp {^(core_clk|mgmt_clk|scan_en|test_mode|scan_in|core_rst_n|mgmt_rst_n)} $name]} {
            continue
        }
        lappend front [list [$bterm getNet] [$bterm getIoType]]
    }
    while {[llength $front] > 0} {
        set next {}
        foreach entry $front {
            lassign $entry net direction
            if {[dict exists $seen "[$net getId]$direction"]} {
                continue
            }
            dict set seen "[$net getId]$direction" 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$direction eq "INPUT" && ![$iterm isInputSignal]} {
                    continue
                }
                if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
                    continue
                }
                if {[regexp {^(SDF|DFF|ICG|fakeram)} $master]} {
                    if {[regexp {^(SDF|DFF)} $master]} {
                        dict set regs [$inst getName] $inst
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} {
                        continue
                    }
                    if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
                        lappend next [list [$other getNet] $direction]
                    }
                }
            }
        }
        set front $next
    }
    return $regs
}

# Late or early port registers of the free register tree move to the leaf
# net nearby whose arrival lies nearest the mean
proc ::balance_port_registers {limit_ps search_um max_sinks} {
    set block [ord::get_db_block]
    set regs [::port_registers]
    set arrivals {}
    foreach {name inst} $regs {
        set clock [get_pins $name/CLK]
        set arrival [get_property $clock arrival_max_rise]
        set clock_net [[$inst findITerm CLK] getNet]
        if {$arrival eq "" || $clock_net eq "NULL" || [string match *mgmt_clk* [$clock_net getName]]} {
            continue
        }
        dict set arrivals $name $arrival
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set leaves {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*_core_clk_regs [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        set sinks 0
        set sum 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
                set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
            }
        }
        if {$sinks == 0} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        dict set leaves [$net getName] [list $net $x $y $sinks [expr {$sum / $sinks}]]
    }
    set moved 0
    set worst 0.0
    dict for {name arrival} $arrivals {
        set offset [expr {$arrival - $mean}]
        set worst [expr {max($worst, abs($offset))}]
        if {abs($offset) <= $limit_ps} {
            continue
        }
        set iterm [[dict get $regs $name] findITerm CLK]
        set current [[$iterm getNet] getName]
        if {![dict exists $leaves $current]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set best {}
        set best_offset [expr {abs($offset)}]
        dict for {leaf entry} $leaves {
            lassign $entry net lx ly sinks leaf_arrival
            if {$leaf eq $current || $sinks >= $max_sinks} {
                continue
            }
            if {(abs($lx - $x) + abs($ly - $y)) / 1000.0 > $search_um} {
                continue
            }
            set leaf_offset [expr {abs($leaf_arrival - $mean)}]
            if {$leaf_offset < $best_offset - 10.0} {
                set best $leaf
                set best_offset $leaf_offset
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign [dict get $leaves $best] net lx ly sinks leaf_arrival
        $iterm disconnect
        $iterm connect $net
        dict set leaves $best [list $net $lx $ly [expr {$sinks + 1}] $leaf_arrival]
        incr moved
    }
    set over 0
    dict for {name arrival} $arrivals {
        if {abs($arrival - $mean) > 62.5} { incr over }
    }
    puts [format "port registers: %d over 62.5 ps before the moves" $over]
    puts [format "port registers: %d, mean arrival %.1f ps, worst %.1f ps from it, %d moved to another leaf" [dict size $arrivals] $mean $worst $moved]
    return $moved
}

estimate_parasitics -global_routing
::balance_port_registers 45.0 30.0 16

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_electrical_repair.rpt
estimate_parasitics -global_routing
# The new buffers add delay to data paths only. Hold is repaired again when a
# corner reads under the flow's hold margin, which route_04 left at +9.3 ps at
# the fast corner (sign-off: +1.0 ps)
::grt_corners "after the electrical repair"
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
