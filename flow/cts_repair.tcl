# ----------------------------------------------------------------------------
# cts_repair.tcl    SRAM clocks, timing repair and reports after the tree
# ----------------------------------------------------------------------------

# Sourced inside a procedure by the flow (POST_CTS_TCL), with the flow's own
# repair after the tree skipped (SKIP_CTS_REPAIR_TIMING)

# ----------------------------------------------------------------------------
# Tree buffers beside their loads
# ----------------------------------------------------------------------------

# The fanout limit of cts.tcl served the tree builder alone; the value here is
# above any data net's fanout, so that repair sees no limit
set_max_fanout 1000 [current_design]

# The builder puts each branch buffer at the centre of its H-tree sub-region,
# which in sparse parts of the die lies up to 65 um from the loads it drives.
# Each tree buffer more than 20 um from its loads' centre moves there, so that
# its long wire carries one load (its own input) instead of all of them; the
# gated trees' first buffers stay beside their clock gates. On the placement
# of route_04 this moved 125 buffers and took the tree cell inputs over 75 ps
# at SS (placement estimate) from 65 to 2, worst 119 to 87 ps; a limit of
# 8 um moved 1,265 for the same result. The hold buffers that the repair below
# inserts were 14,245 without the move and 14,682 with it. The moved cells are
# legalized with that repair. The builder's dummy loads move with their driver:
# left behind in route_04, clkload7 sat 97 um from its moved driver, whose net
# then read 52.8 fF and 244 ps of slew at TT, and made the register port's
# leaves 100 ps later than the mean of the port registers at SS.
set ::tree_buffer_move_um 20.0
proc ::centre_tree_buffers {limit_um} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] || [string match clkbuf_0_* $name]} {
            continue
        }
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
        if {$loads == 0} {
            continue
        }
        set cx [expr {$sum_x / $loads}]
        set cy [expr {$sum_y / $loads}]
        lassign [$out getAvgXY] found x y
        if {(abs($cx - $x) + abs($cy - $y)) / 1000.0 <= $limit_um} {
            continue
        }
        $inst setLocation $cx $cy
        foreach iterm [[$out getNet] getITerms] {
            if {[string match clkload* [[$iterm getInst] getName]]} {
                [$iterm getInst] setLocation $cx $cy
            }
        }
        incr moved
    }
    puts "cts: $moved tree buffers moved to their loads' centre"
}
::centre_tree_buffers $::tree_buffer_move_um

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each pin joins the register leaf net of its own clock whose driver is
# nearest (the _regs tree, which the builder makes for the registers beside
# the clock gates)
proc ::nearest_leaf_net {clock x y {suffix _regs}} {
    set best     NULL
    set distance {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match "clknet_leaf_*_$clock$suffix" [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance eq {} || $d < $distance} {
            set best     $net
            set distance $d
        }
    }
    return [list $best $distance]
}

# Each SRAM then gets a leaf buffer of its own just outside its clock pin, so
# that no leaf net carries a memory's clock pin across the die. The resizer
# inserts the buffers once every pin is on its net and the parasitics are
# estimated again.
set ::sram_buffers {}
foreach entry $::sram_clock_pins {
    lassign $entry iterm clock
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    lassign [::nearest_leaf_net $clock $x $y] net distance
    if {$net eq "NULL"} {
        lassign [::nearest_leaf_net $clock $x $y ""] net distance
    }
    if {$net eq "NULL"} {
        error "cts: no leaf net of $clock for [$inst getName]"
    }
    $iterm connect $net

    set box [$inst getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set buffer_x [expr {([$box xMin] - 3000) / 1000.0}]
    } else {
        set buffer_x [expr {([$box xMax] + 3000) / 1000.0}]
    }
    lappend ::sram_buffers [list [$inst getName] $buffer_x [expr {$y / 1000.0}]]
    puts [format "cts: %s/clk on %s, driver %.1f um away" [$inst getName] [$net getName] [expr {$distance / 1000.0}]]
}

estimate_parasitics -placement
foreach entry $::sram_buffers {
    lassign $entry name buffer_x buffer_y
    set suffix [string map {. _} $name]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $name/clk] \
        -location [list $buffer_x $buffer_y] \
        -buffer_name clkbuf_sram_$suffix -net_name clknet_sram_$suffix
    puts [format "cts: %s/clk on its own buffer at (%.1f, %.1f)" $name $buffer_x $buffer_y]
}

# Long leaf wires to the SRAMs get buffers
estimate_parasitics -placement
repair_clock_nets

# ----------------------------------------------------------------------------
# Clock port drivers
# ----------------------------------------------------------------------------

# The tree's root stands near the middle of its sinks, up to 80 um from the
# clock pin, and the port's own driver would carry that wire. A BUFx12f just
# inside the core at each clock pin drives it instead.
set core [[ord::get_db_block] getCoreArea]
foreach clock {core_clk mgmt_clk} {
    set bterm [[ord::get_db_block] findBTerm $clock]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000) / 1000.0}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000) / 1000.0}]
    insert_buffer -net $clock -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
        -buffer_name clkport_$clock -net_name clkport_$clock
    puts [format "cts: %s port buffered at (%.1f, %.1f)" $clock $x $y]
}

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, known only now
set ::clock_tree_built 1
read_sdc $::env(HIBISCUS_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

proc ::report_corners {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set wns   [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "%s: %s corner WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $corner $wns $tns $hold]
    }
}

::report_corners "cts before repair"
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
::report_corners "cts after repair"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_skew -digits 1 > $report
report_clock_min_period >> $report
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -violators >> $report
