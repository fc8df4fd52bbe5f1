# ----------------------------------------------------------------------------
# close.tcl    closing repairs on the routed database
# ----------------------------------------------------------------------------

# Run by close.mk through the flow's 'run' target, so that the flow's
# settings are in the environment, once for each step in CLOSE_STEP:
#   extract   the round's parasitics from its input database (no database out)
#   repair    repairs, legalization, incremental global route, first windows
#   die       detailed route of the cleared nets over the whole die
#   full      detailed route of every signal net over the whole die
#   window    detailed route of window CLOSE_WINDOW, one router run a session
#   plan      nets that the pass's markers name, and the next pass's windows
#   finish    fill, extraction, figures, report and the closed database
# CLOSE_OUT names the result stem (5_4_close), which the final step reads as
# its filled database. The steps hand over the database and their lists
# through OBJECTS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/wire_patches.tcl
source $::env(FLOW_DIR)/slew_split.tcl
source $::env(FLOW_DIR)/trunk_repeat.tcl

set step    $::env(CLOSE_STEP)
# Threads of the window sessions' router (close.mk)
if {![info exists ::env(CLOSE_ROUTE_THREADS)]} {
    set ::env(CLOSE_ROUTE_THREADS) 12
}
# The round, and the rounds that change the clock tree (close.mk)
if {![info exists ::env(CLOSE_ROUND)]} {
    set ::env(CLOSE_ROUND) 1
}
if {![info exists ::env(CLOSE_CLOCK_ROUNDS)]} {
    set ::env(CLOSE_CLOCK_ROUNDS) 2
}
# Threads of the full step's router (close.mk)
if {![info exists ::env(CLOSE_FULL_THREADS)]} {
    set ::env(CLOSE_FULL_THREADS) 8
}
# Corner spacings of the plan step's check fed back to the next pass (close.mk)
if {![info exists ::env(CLOSE_CORNER_FEED)]} {
    set ::env(CLOSE_CORNER_FEED) 0
}
set results $::env(RESULTS_DIR)
set out     $::env(CLOSE_OUT)
set work    $::env(OBJECTS_DIR)/$out
set started [clock seconds]

proc elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------------

# Both corners as the flow loads them (CORNERS, SLOW_ and FAST_LIB_FILES)
proc read_timing_libraries {} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
}

# The platform's extraction rules with the cut resistances of layer_rc.tcl,
# as in the flow's final report; on route_03 this wrote the same SPEF as
# sign-off's SS extraction. ASAP7 has one rule set, which serves both
# corners, and each corner reads it on its own, as sign-off does.
#
# The extraction orders every net's wire again and drops the router's patch
# rectangles (on route_05's database: 235,267 patches before, none after).
# A session that extracts therefore never writes the database afterwards:
# the repairs read the SPEF of an extract step of their own, and the finish
# step writes its database before it extracts. Without this, close_05's
# database lost all but 1,556 patches, and sign-off's DRC found 30,245
# V1.M2.EN.2 enclosures and its LVS missing M2 shapes.
proc extract {spef} {
    source $::env(LAYER_PARASITICS_FILE)
    define_process_corner -ext_model_index 0 X
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    log_cmd write_spef $spef
}

# Port budgets count from the mean clock arrival, which needs the tree's
# parasitics, so the constraints are read after them.
proc constrain {spef} {
    foreach corner $::env(CORNERS) {
        log_cmd read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    log_cmd read_sdc $::env(HIBISCUS_SDC)
    set_propagated_clock [all_clocks]
}

# Setup at the slow corner, hold at both, slew and capacitance at the slow
# corner; one row of the report table each call
proc endpoints_failing {corner side} {
    set count 0
    foreach end [sta::find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] \
                     -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        if {[$end slack] < 0} {
            incr count
        }
    }
    return $count
}

proc limit_violators {corner check} {
    sta::with_output_to_variable text [list report_check_types -$check -scenes $corner -violators -digits 1]
    return [regexp -all {\(VIOLATED\)} $text]
}

proc figures {stage} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set row [list $stage \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [endpoints_failing slow max] \
        [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
        [endpoints_failing slow min] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [endpoints_failing fast min] \
        [limit_violators slow max_slew] \
        [limit_violators slow max_capacitance]]
    puts [format "close: %s setup %.1f ps, TNS %.1f ps, %d failing at slow; hold %.1f ps, %d failing at slow; hold %.1f ps, %d failing at fast; %d slew and %d capacitance violations at slow" {*}$row]
    return $row
}

# Figures and counts that later steps add to the report
proc note {key value} {
    set channel [open $::work.notes a]
    puts $channel [list $key $value]
    close $channel
}

# ----------------------------------------------------------------------------
# Windows of the detailed route
# ----------------------------------------------------------------------------

# The detailed router's passes over the whole die grew past 14 GB here
# whatever the change (runs/close_03.rst), so with CLOSE_ROUTE = windows the
# cleared nets are routed in windows. For each window the die area and the gcell grid are cut to it,
# and every other signal net is special (held): a net with a wire keeps it
# as special wiring, which the router routes around and leaves alone. A held
# net's wire is detached meanwhile and its guides are taken off, since the
# router rejects guides of a special net (DRT-0218); both go back unchanged.
# A second router run in one session misreads its access points (DRT-0229),
# so each window is a session of its own.
proc grid_setup {} {
    set ::grid    [$::block getGCellGrid]
    set ::grid_x  [$::grid getGridX]
    set ::grid_y  [$::grid getGridY]
    set ::step_x  [expr {[lindex $::grid_x 1] - [lindex $::grid_x 0]}]
    set ::step_y  [expr {[lindex $::grid_y 1] - [lindex $::grid_y 0]}]
    set die       [$::block getDieArea]
    set ::die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set ::cell    [expr {10 * $::step_x}]
}

proc area {box} {
    lassign $box x_low y_low x_high y_high
    return [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
}

# Box of a net over its pins and guides, with a margin of four gcells for
# the router to leave the guides, and the cells of a coarse grid (ten
# gcells) that its guides cover
proc net_box {net} {
    set box [$net getTermBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set cells [dict create]
    foreach guide [$net getGuides] {
        set other [$guide getBox]
        set box [list [expr {min([lindex $box 0], [$other xMin])}] [expr {min([lindex $box 1], [$other yMin])}] \
                      [expr {max([lindex $box 2], [$other xMax])}] [expr {max([lindex $box 3], [$other yMax])}]]
        for {set x [expr {[$other xMin] / $::cell}]} {$x <= [$other xMax] / $::cell} {incr x} {
            for {set y [expr {[$other yMin] / $::cell}]} {$y <= [$other yMax] / $::cell} {incr y} {
                dict set cells $x,$y 1
            }
        }
    }
    lassign $box x_low y_low x_high y_high
    lassign $::die_box die_x_low die_y_low die_x_high die_y_high
    return [list [expr {max($die_x_low, $x_low - 4 * $::step_x)}] [expr {max($die_y_low, $y_low - 4 * $::step_y)}] \
                 [expr {min($die_x_high, $x_high + 4 * $::step_x)}] [expr {min($die_y_high, $y_high + 4 * $::step_y)}] \
                 [$net getName] [dict keys $cells]]
}

# The router's memory follows the area that the routed nets' guides cover,
# about 0.6 GB for each percent of the die here, and its time follows the
# window's area. The windows come from halving the die, the longer side
# first: nets that lie wholly in one half go on with it, and those that
# cross the cut are planned again on their own. A group whose guides cover
# at most CLOSE_COVER_PCT of the die is one window, around its nets.
proc cover {boxes} {
    set cells [dict create]
    foreach box $boxes {
        foreach key [lindex $box 5] {
            dict set cells $key 1
        }
    }
    return [expr {100.0 * [dict size $cells] * $::cell * $::cell / [area $::die_box]}]
}

proc window_of {boxes} {
    set window [lrange [lindex $boxes 0] 0 3]
    set names {}
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high name
        set window [list [expr {min([lindex $window 0], $x_low)}] [expr {min([lindex $window 1], $y_low)}] \
                         [expr {max([lindex $window 2], $x_high)}] [expr {max([lindex $window 3], $y_high)}]]
        lappend names $name
    }
    return [list {*}$window $names]
}

proc plan {boxes x_low y_low x_high y_high {forced {}}} {
    if {![llength $boxes]} {
        return {}
    }
    if {[cover $boxes] <= $::env(CLOSE_COVER_PCT)} {
        return [list [window_of $boxes]]
    }
    set axis $forced
    if {$axis eq {}} {
        set axis [expr {$x_high - $x_low >= $y_high - $y_low ? "x" : "y"}]
    }
    set low {}
    set high {}
    set crossing {}
    if {$axis eq "x"} {
        set cut [expr {($x_low + $x_high) / 2}]
        foreach box $boxes {
            if {[lindex $box 2] <= $cut} {
                lappend low $box
            } elseif {[lindex $box 0] >= $cut} {
                lappend high $box
            } else {
                lappend crossing $box
            }
        }
        set windows [concat [plan $low $x_low $y_low $cut $y_high] [plan $high $cut $y_low $x_high $y_high]]
        set other y
    } else {
        set cut [expr {($y_low + $y_high) / 2}]
        foreach box $boxes {
            if {[lindex $box 3] <= $cut} {
                lappend low $box
            } elseif {[lindex $box 1] >= $cut} {
                lappend high $box
            } else {
                lappend crossing $box
            }
        }
        set windows [concat [plan $low $x_low $y_low $x_high $cut] [plan $high $x_low $cut $x_high $y_high]]
        set other x
    }

    # Nets across the cut are planned again over the whole region, split the
    # other way when they all crossed; when they cross both ways, they are
    # taken in order of their left ends, in groups within the cover
    if {[llength $crossing] < [llength $boxes]} {
        return [concat $windows [plan $crossing $x_low $y_low $x_high $y_high]]
    }
    if {$forced eq {}} {
        return [concat $windows [plan $crossing $x_low $y_low $x_high $y_high $other]]
    }
    set group {}
    foreach box [lsort -integer -index 0 $crossing] {
        if {[llength $group] && [cover [concat $group [list $box]]] > $::env(CLOSE_COVER_PCT)} {
            lappend windows [window_of $group]
            set group {}
        }
        lappend group $box
    }
    lappend windows [window_of $group]
    return $windows
}

proc write_windows {nets} {
    set windows [plan [lmap net $nets {net_box $net}] {*}$::die_box]
    set channel [open $::work.windows w]
    puts $channel [list set windows $windows]
    close $channel
    set channel [open $::work.windows.count w]
    puts $channel [llength $windows]
    close $channel
    file delete $::work.markers
    puts "close: [llength $nets] nets to route in [llength $windows] windows ([elapsed])"
}

# A round that changes nothing: its report, with the figures of its input's
# extraction, and the mark by which close.mk takes the input as the round's
# database; the session ends here
proc round_unchanged {before reason} {
    set report [open $::env(REPORTS_DIR)/$::out.rpt w]
    puts $report "Closing round $::env(CLOSE_ROUND) on $::input"
    puts $report "Parasitics extracted with [file tail $::env(RCX_RULES)]; times in ps\n"
    puts $report [format "%-8s %9s %9s %6s %9s %6s %9s %6s %6s %6s" \
        Stage Setup TNS Ends "Hold SS" Ends "Hold FF" Ends Slew Cap]
    puts $report [format "%-8s %9.1f %9.1f %6d %9.1f %6d %9.1f %6d %6d %6d" {*}$before]
    puts $report "\n$reason: no route; the database is the input's\n"
    close $report
    set report $::env(REPORTS_DIR)/$::out.rpt
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
    report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -scenes slow -violators -digits 1 >> $report
    set channel [open $::work.met w]
    puts $channel $::input
    close $channel
    puts "close: round $::env(CLOSE_ROUND): $reason; no route ([elapsed])"
    exit
}

# ----------------------------------------------------------------------------
# Step repair: database and figures before
# ----------------------------------------------------------------------------

# The routed database, or the closed one of the round before
set input $results/5_route.odb
if {[info exists ::env(CLOSE_INPUT)] && $::env(CLOSE_INPUT) ne ""} {
    set input $::env(CLOSE_INPUT)
}

# Step extract: the round's parasitics, in a session that writes no database
if {$step eq "extract"} {
    foreach file [glob -nocomplain $work.*] {
        file delete $file
    }
    # The layer resistances of the extraction need the libraries' units
    read_timing_libraries
    log_cmd read_db $input
    extract $work.before.spef
    puts "close: extracted ([elapsed])"
}

if {$step eq "repair"} {
    if {![file exists $work.before.spef]} {
        error "close: no extraction of $input (step extract)"
    }
    read_timing_libraries
    log_cmd read_db $input
    set block [ord::get_db_block]

    # The flow's kept-out cells, as its own steps set them: without this the
    # repairs of route_05's first closing run used HB1xp67 delay cells as
    # slew and wire buffers (859 ps of slew behind one)
    log_cmd set_dont_use $::env(DONT_USE_CELLS)
    # The flow's wire and via resistances, which the resizer's estimates of
    # changed nets need (RSZ-0089 without them)
    source $::env(LAYER_PARASITICS_FILE)
    constrain $work.before.spef
    set before [figures before]
    note before $before

    # A round that leaves the clock tree, on an input whose own extraction
    # already meets every bound that its repairs serve (no setup end failing
    # at SS, no hold end failing at SS or FF, no slew or capacitance
    # violation at SS), changes nothing and routes nothing: its margins only
    # cover the route that would follow, and each full route lays every net
    # anew and moves timing (close_09's third round turned a met hold into
    # -21.4 ps at FF). Its database is its input's, and close.mk copies it.
    lassign $before - - - setup_ends - hold_slow_ends - hold_fast_ends slew_pins cap_pins
    if {$::env(CLOSE_ROUND) > $::env(CLOSE_CLOCK_ROUNDS) &&
        $setup_ends == 0 && $hold_slow_ends == 0 && $hold_fast_ends == 0 && $slew_pins == 0 && $cap_pins == 0} {
        round_unchanged $before "Every bound of the round's repairs met on its input"
    }

    # What each repair changes is found against this record of the cells,
    # their places and every net's pins
    set master_of [dict create]
    set place_of  [dict create]
    foreach inst [$block getInsts] {
        dict set master_of [$inst getName] [[$inst getMaster] getName]
        dict set place_of  [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }

    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        return [lsort $pins]
    }

    set pins_of [dict create]
    foreach net [$block getNets] {
        dict set pins_of [$net getName] [net_pins $net]
    }

    log_cmd remove_fillers

    # The router's settings of the base
    source $::env(FASTROUTE_TCL)
    source $::env(FLOW_DIR)/grt_setup.tcl
    set grt_args {-congestion_iterations 12 -allow_congestion -verbose}
    log_cmd global_route -start_incremental {*}$grt_args
}

# ----------------------------------------------------------------------------
# Step repair: slew, setup and hold
# ----------------------------------------------------------------------------

# Registers on port paths: flops reached from an input port, or reaching an
# output port, through combinational cells only. Clock, reset, scan and test
# ports are left out: their paths are constrained apart.
proc port_registers {} {
    set regs [dict create]
    set seen [dict create]
    set front {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[regexp {^(core_clk|mgmt_clk|core_rst_n|mgmt_rst_n|scan_en|test_mode|scan_in|scan_out)} [$bterm getName]]} {
            continue
        }
        lappend front [list [$bterm getNet] [$bterm getIoType]]
    }
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net direction
            if {[dict exists $seen [$net getId],$direction]} {
                continue
            }
            dict set seen [$net getId],$direction 1
            foreach iterm [$net getITerms] {
                if {($direction eq "INPUT" && ![$iterm isInputSignal]) || ($direction eq "OUTPUT" && ![$iterm isOutputSignal])} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master]} {
                    dict set regs [$inst getName] $inst
                    continue
                }
                if {[regexp {^(ICG|fakeram)} $master]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
                        continue
                    }
                    if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
                        lappend next [list $other_net $direction]
                    }
                }
            }
        }
        set front $next
    }
    return $regs
}

# Clock arrival of a register at the slow corner, on the extraction
proc clock_arrival {name} {
    return [get_property [get_pins $name/CLK] arrival_max_rise]
}

# Port registers' clock arrivals at the slow corner by clock: a dict of
# clock name to a dict of register name to arrival, and the mean of each
proc port_arrivals {regs} {
    set by_clock [dict create]
    dict for {name inst} $regs {
        set clocks [get_property [get_pins $name/CLK] clocks]
        set arrival [clock_arrival $name]
        if {[llength $clocks] != 1 || $arrival eq ""} {
            continue
        }
        dict set by_clock [get_name $clocks] $name $arrival
    }
    set means [dict create]
    dict for {clock arrivals} $by_clock {
        set values [dict values $arrivals]
        dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return [list $by_clock $means]
}

# Spread of the port registers' arrivals about each clock's mean
proc report_port_spread {stage by_clock means bound} {
    dict for {clock arrivals} $by_clock {
        set mean [dict get $means $clock]
        set period [get_property [get_clocks $clock] period]
        set worst 0.0
        set over 0
        set signoff_over 0
        dict for {name arrival} $arrivals {
            set offset [expr {abs($arrival - $mean)}]
            set worst [expr {max($worst, $offset)}]
            if {$offset > $bound} {
                incr over
            }
            if {$offset > 0.05 * $period} {
                incr signoff_over
            }
        }
        puts [format "close: %s port registers %s: mean %.1f ps, worst %.1f ps from it, %d beyond %.1f ps, %d beyond %.1f ps (5%% of the period)" \
            $clock $stage $mean $worst $over $bound $signoff_over [expr {0.05 * $period}]]
    }
}

# Sign-off holds each register on a port path within 5% of the period
# (62.5 ps at 800 MHz) of the mean arrival at every corner. The tree leaves
# a few groups out at the slow corner after routing (route_05: early entries
# of u_ccm_check behind their gated clones, late registers at the die's
# edges and beside u_regs), so each register more than CLOSE_PORT_SKEW_PS
# from its clock's mean is brought nearer:
#  - a late register of the free register tree moves to the nearest leaf
#    net of that tree, within CLOSE_PORT_SEARCH_UM, whose sinks arrive
#    nearest the mean, and which keeps at most as many sinks as the fullest
#    leaf of the tree;
#  - an early register, or a late one without such a leaf, gets a buffer of
#    the clock tree's type on its clock pin, shared with the other early
#    registers of its leaf net, until it lies within the bound or a third
#    buffer would be needed.
# Moved and buffered nets are timed without wire until the extraction after
# routing, so the bound keeps a margin below sign-off's.
proc balance_port_registers {} {
    set bound  $::env(CLOSE_PORT_SKEW_PS)
    set search [expr {$::env(CLOSE_PORT_SEARCH_UM) * 1000}]
    set regs [port_registers]
    lassign [port_arrivals $regs] by_clock means
    report_port_spread before $by_clock $means $bound

    # Leaves of the free register tree: arrival of their sinks and place
    set leaves [dict create]
    set fullest 0
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_*_regs [$net getName]]} {
            continue
        }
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
        set fullest [expr {max($fullest, $sinks)}]
        lassign [[$net getFirstOutput] getAvgXY] found x y
        dict set leaves [$net getName] [list $net $x $y $sinks [expr {$sum / $sinks}]]
    }

    set moved 0
    set ::close_moved_up 0
    set early [dict create]
    dict for {clock arrivals} $by_clock {
        set mean [dict get $means $clock]
        dict for {name arrival} $arrivals {
            set offset [expr {$arrival - $mean}]
            if {abs($offset) <= $bound} {
                continue
            }
            set iterm [[dict get $regs $name] findITerm CLK]
            set current [[$iterm getNet] getName]
            if {$offset < 0 || ![dict exists $leaves $current]} {
                dict lappend early $current $name
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set best {}
            set best_offset [expr {abs($offset) - 10.0}]
            dict for {leaf entry} $leaves {
                lassign $entry net leaf_x leaf_y sinks leaf_arrival
                if {$leaf eq $current || $sinks >= $fullest || abs($leaf_x - $x) + abs($leaf_y - $y) > $search} {
                    continue
                }
                if {abs($leaf_arrival - $mean) < $best_offset} {
                    set best $leaf
                    set best_offset [expr {abs($leaf_arrival - $mean)}]
                }
            }
            if {$best eq ""} {
                dict lappend early $current $name
                continue
            }
            lassign [dict get $leaves $best] net leaf_x leaf_y sinks leaf_arrival
            $iterm disconnect
            $iterm connect $net
            dict set leaves $best [list $net $leaf_x $leaf_y [expr {$sinks + 1}] $leaf_arrival]
            puts [format "close: %s moves from %s to %s (%+.1f ps from the mean, leaf %+.1f ps)" \
                $name $current $best $offset [expr {$leaf_arrival - $mean}]]
            incr moved
        }
    }

    # Buffers on the clock pins of early registers, by leaf net; late ones
    # without a nearer leaf are reported and keep their place
    set buffers 0
    dict for {net_name names} $early {
        set late {}
        set early_names {}
        foreach name $names {
            set clock [get_name [get_property [get_pins $name/CLK] clocks]]
            if {[clock_arrival $name] > [dict get $means $clock]} {
                lappend late $name
            } else {
                lappend early_names $name
            }
        }
        # A late register without a nearer leaf goes up one level of the
        # tree, onto the input net of its leaf buffer, if it lies beyond
        # sign-off's bound
        set net [$::block findNet $net_name]
        set driver [$net getFirstOutput]
        set parent NULL
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set parent [$iterm getNet]
                }
            }
        }
        foreach name $late {
            set clock [get_name [get_property [get_pins $name/CLK] clocks]]
            set offset [expr {[clock_arrival $name] - [dict get $means $clock]}]
            if {$parent eq "NULL" || $offset <= 0.05 * [get_property [get_clocks $clock] period]} {
                puts [format "close: %s stays late on %s (%+.1f ps): no nearer leaf" $name $net_name $offset]
                continue
            }
            set iterm [[$::block findInst $name] findITerm CLK]
            $iterm disconnect
            $iterm connect $parent
            puts [format "close: %s moves up from %s to %s (%+.1f ps from the mean)" $name $net_name [$parent getName] $offset]
            incr ::close_moved_up
        }
        # Pins are taken one by one: a list of escaped names given to
        # get_pins at once matches nothing
        for {set round 0} {$round < 2 && [llength $early_names]} {incr round} {
            set pins {}
            set location {0.0 0.0}
            foreach name $early_names {
                set pin [get_pins $name/CLK]
                lappend pins $pin
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                set location [list [expr {[lindex $location 0] + $x / 1000.0 / [llength $early_names]}] \
                                   [expr {[lindex $location 1] + $y / 1000.0 / [llength $early_names]}]]
            }
            insert_buffer -buffer_cell $::env(CLOSE_SKEW_BUFFER) -load_pins $pins -location $location \
                -buffer_name close_skew_$buffers -net_name close_skew_net_$buffers
            incr buffers
            set still {}
            foreach name $early_names {
                set clock [get_name [get_property [get_pins $name/CLK] clocks]]
                set offset [expr {[clock_arrival $name] - [dict get $means $clock]}]
                puts [format "close: %s %+.1f ps from the mean after %d buffers" $name $offset [expr {$round + 1}]]
                if {$offset < -$bound} {
                    lappend still $name
                }
            }
            set early_names $still
        }
    }
    puts "close: $moved port registers moved to another leaf, $::close_moved_up up one level, $buffers clock buffers for early ones"
    note port_balance [list $moved $::close_moved_up $buffers]

    lassign [port_arrivals $regs] by_clock means
    report_port_spread after $by_clock $means $bound
}

# Sign-off holds the clock pins of registers and macros to 60 ps of slew
# at the typical corner, and the SDC's clock transition limit holds every
# pin of the tree to it (scripts/check_clock_tree.tcl). A clock net whose far
# loads exceed CLOSE_CLOCK_SLEW_PS at the slow corner gets a
# CLOSE_CLOCK_SLEW_BUFFER midway from its driver to those loads, which then
# hang on the buffer alone: leaf nets (route_05: 120 ps at SS and 112 ps at
# TT on two registers of one leaf behind a u_regs clock gate) and, with
# CLOSE_CLOCK_SLEW_TREE = 1, the tree's own buffer and inverter inputs too
# (close_05 read 18 of them over 60 ps at TT, worst 105.7 ps at
# clkbuf_7_29__f/A). In close_06 that split 28 nets, one of them the root
# net of the register tree, where a BUFx8 came between clkbuf_0 and one of
# its two halves; the repairs time new nets without wire until the
# extraction after routing, and setup fell from +16.6 to -49.3 ps at SS and
# hold to -33.1 ps at FF on 164 endpoints. It is therefore off by default.
proc repair_clock_pin_slew {} {
    set bound $::env(CLOSE_CLOCK_SLEW_PS)
    set failing [dict create]
    foreach inst [$::block getInsts] {
        if {!$::env(CLOSE_CLOCK_SLEW_TREE) && ![regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max_rise]
            if {$slew ne "" && $slew > $bound} {
                dict lappend failing [[$iterm getNet] getName] $pin
            }
        }
    }
    set split 0
    dict for {net_name pins} $failing {
        set net [$::block findNet $net_name]
        if {[$net getFirstOutput] eq "NULL"} {
            puts "close: clock net $net_name has no driving cell, left as it is"
            continue
        }
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
            set x [expr {$x + $load_x / [llength $pins]}]
            set y [expr {$y + $load_y / [llength $pins]}]
        }
        set location [list [expr {($driver_x + $x) / 2000.0}] [expr {($driver_y + $y) / 2000.0}]]
        foreach pin $pins {
            puts [format "close: clock pin %s at %.1f ps on %s" [get_full_name $pin] [get_property $pin slew_max_rise] $net_name]
        }
        insert_buffer -buffer_cell $::env(CLOSE_CLOCK_SLEW_BUFFER) -load_pins $pins -location $location \
            -buffer_name close_clock_slew_$split -net_name close_clock_slew_net_$split
        incr split
    }
    puts "close: $split clock nets split for the slew at their pins"
    note clock_split $split
}

# The tree's trunk: a clock net whose loads include inputs of the tree's
# own buffers or inverters over CLOSE_CLOCK_SLEW_PS at the slow corner gets
# its driving buffer upsized in place, one step of CLOSE_TRUNK_BUFFERS at a
# time, up to CLOSE_TRUNK_STEPS times, timed again after each step. On
# close_07, scripts/check_clock_tree.tcl read 18 such pins over 60 ps at TT
# (worst 113.5 ps at clkbuf_7_29__f_core_clk_regs/A), behind the register
# tree's BUFx8 root and BUFx12 trunk buffers. Splitting those nets instead
# (CLOSE_CLOCK_SLEW_TREE) cost close_06 49 ps of setup; an upsized buffer
# keeps its nets, so their extracted wires still time the tree here.
proc upsize_clock_trunks {} {
    set bound $::env(CLOSE_CLOCK_SLEW_PS)
    set sizes $::env(CLOSE_TRUNK_BUFFERS)
    set upsized 0
    set left {}
    for {set step 1} {$step <= $::env(CLOSE_TRUNK_STEPS)} {incr step} {
        set drivers [dict create]
        foreach inst [$::block getInsts] {
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                    continue
                }
                set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max_rise]
                if {$slew eq "" || $slew <= $bound} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set name [[$driver getInst] getName]
                if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
                    dict set drivers $name $slew
                }
            }
        }
        if {![dict size $drivers]} {
            break
        }
        set left {}
        dict for {name slew} $drivers {
            set inst   [$::block findInst $name]
            set master [[$inst getMaster] getName]
            set index  [lsearch -exact $sizes $master]
            if {$index < 0 || $index + 1 >= [llength $sizes]} {
                lappend left [format "%s (%s, %.1f ps)" $name $master $slew]
                continue
            }
            set bigger [lindex $sizes [expr {$index + 1}]]
            puts [format "close: trunk driver %s %s to %s, %.1f ps at its loads" $name $master $bigger $slew]
            $inst swapMaster [[ord::get_db] findMaster $bigger]
            incr upsized
        }
        if {[llength $left] == [dict size $drivers]} {
            break
        }
    }
    foreach entry $left {
        puts "close: trunk driver $entry not upsized: none larger in CLOSE_TRUNK_BUFFERS"
    }
    puts "close: $upsized trunk buffer steps up, [llength $left] drivers left as they are"
    note trunk [list $upsized [llength $left]]
}

if {$step eq "repair"} {
    # The clock tree changes in the first CLOSE_CLOCK_ROUNDS rounds only: in
    # close_08 the route after them moved hold by as much as 44.7 ps, and its second
    # round would have upsized 9 more trunk buffers and moved 57 more port
    # registers, which sign-off had passed after the first (60.9 ps at SS)
    if {$::env(CLOSE_ROUND) <= $::env(CLOSE_CLOCK_ROUNDS)} {
        # Repeaters on the slow trunk nets first (trunk_repeat.tcl); the
        # upsizing then takes the drivers whose extracted nets stay slow
        note trunk_repeat [trunk_repeat]
        upsize_clock_trunks
        balance_port_registers
        repair_clock_pin_slew
    } else {
        puts "close: round $::env(CLOSE_ROUND) leaves the clock tree as it is"
        note trunk_repeat {0 0}
        note trunk {0 0}
    }

    # The resizer can't estimate a changed net while the SPEF is read
    # (EST-0104), so changed nets are timed without wire until the extraction
    # after routing (EST-0027). Nets near the slew limit in the extraction are
    # buffered first, by their pins' places (slew_split.tcl); repair_design
    # then sees them without wire and takes the rest (capacitance, fanout).
    # close_07 grouped the failing loads of a net in squares after
    # repair_design, one buffer each, and left 66 pins over the limit on five
    # nets of the scan enable's distribution; close_08 did so in both rounds,
    # and repair_design's own buffers on two long nets left 19 (signoff_11).
    lassign [slew_split] split_nets split
    puts "close: $split_nets nets split for extracted slew, $split buffers"
    note split $split
    log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

    # Unchanged nets carry the extraction; the margins (config.mk) cover the
    # changed nets, timed without wire, and the route that follows
    log_cmd repair_timing -setup -setup_margin $::env(CLOSE_SETUP_MARGIN_PS) -repair_tns 100 -verbose
    # A later round leaves the clock tree, so its route moves hold less, and
    # it repairs at the flow's margin (config.mk)
    set hold_margin [expr {$::env(CLOSE_ROUND) <= $::env(CLOSE_CLOCK_ROUNDS) ? $::env(CLOSE_HOLD_MARGIN_PS) : $::env(HOLD_SLACK_MARGIN)}]
    log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
    puts "close: repairs done ([elapsed])"
}

# ----------------------------------------------------------------------------
# Step repair: placement of new and resized cells
# ----------------------------------------------------------------------------

if {$step eq "repair"} {
    set changed [dict create]
    set new_cells 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $master_of $name]} {
            dict set changed $inst 1
            incr new_cells
        } elseif {[dict get $master_of $name] ne [[$inst getMaster] getName]} {
            dict set changed $inst 1
            incr resized
        }
    }
    set removed 0
    dict for {name master} $master_of {
        if {[$block findInst $name] eq "NULL" && ![[[ord::get_db] findMaster $master] isFiller]} {
            incr removed
        }
    }
    puts "close: $new_cells cells added, $resized resized, $removed removed"
    note cells [list $new_cells $resized $removed]

    # The enqueue columns and the walker region are exclusive, so a new cell
    # that the resizer put inside one joins its group rather than being
    # pushed out
    foreach inst [dict keys $changed] {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach region [$block getRegions] {
            set box [lindex [$region getBoundaries] 0]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
                puts "close: [$inst getName] joins [$region getName]"
            }
        }
    }

    # Every other cell is locked while these are legalized
    set status [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $changed $inst] || ![$inst isPlaced]} {
            continue
        }
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    log_cmd detailed_placement
    dict for {inst value} $status {
        $inst setPlacementStatus $value
    }
    check_placement -verbose

    set moved 0
    foreach inst [dict keys $changed] {
        set name [$inst getName]
        if {[dict exists $place_of $name] && [dict get $place_of $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
    }
    puts "close: $moved resized cells moved in legalization ([elapsed])"
}

# ----------------------------------------------------------------------------
# Step repair: nets to route again
# ----------------------------------------------------------------------------

if {$step eq "repair"} {
    # Nets whose pins changed, and every net of a new or resized cell, lose
    # their wires and are routed again
    set touched [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins_of $name] || [dict get $pins_of $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    foreach inst [dict keys $changed] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    # and so do signal nets that have no wire, such as those of a window
    # where the router stopped in the round before's last pass (close_07:
    # 91 nets)
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set touched [$net getName] $net
        }
    }
    set cleared {}
    dict for {name net} $touched {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend cleared $net
        }
    }
    puts "close: [llength $cleared] nets to route again ([elapsed])"
    note cleared [llength $cleared]
    # Repairs that changed no net leave the input's routes as they are
    if {![llength $cleared]} {
        round_unchanged $before "The repairs changed no net"
    }

    global_connect
    log_cmd global_route -end_incremental {*}$grt_args

    grid_setup
    write_windows $cleared
    log_cmd write_db $work.route.odb
}

# ----------------------------------------------------------------------------
# Step die: detailed route of the cleared nets over the whole die
# ----------------------------------------------------------------------------

# One router session with the flow's own settings. The router keeps every
# wire it reads where no marker lies, routes the nets without wires along
# their new guides, and reworks the regions of its markers. The access
# points of the first route are taken off, since the router crashes writing
# its own over them (dbITerm::setAccessPoint, runs/close_03.rst).
if {$step eq "die"} {
    log_cmd read_db $work.route.odb
    set block [ord::get_db_block]
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    set report $work.route_die.rpt
    log_cmd detailed_route -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $report

    set markers 0
    if {[file exists $report]} {
        set channel [open $report]
        set markers [regexp -all -line {^\s*srcs:} [read $channel]]
        close $channel
    }
    note markers_die $markers
    puts "close: $markers markers left over the whole die ([elapsed])"
    log_cmd write_db $work.route.odb
}

# ----------------------------------------------------------------------------
# Step full: every signal net routed again over the whole die
# ----------------------------------------------------------------------------

# Every signal wire is taken off and the router routes the whole die along
# the guides, those of the base for unchanged nets and the incremental global
# route's for changed ones, as the flow's own detailed route does. The
# router's checks miss corner spacings against wiring that it reads from the
# database, held or free (runs/close_07.rst): each window pass of close_07
# made about 0.7 new corner spacings for each net it routed, while route_05,
# routed from scratch, left none. Its memory is that of the flow's route
# (35.9 GB at 6 threads on route_05), so it runs at CLOSE_FULL_THREADS.
# Markers that it leaves go to the window passes that follow.
if {$step eq "full"} {
    log_cmd read_db $work.route.odb
    set block [ord::get_db_block]
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    set cleared 0
    set unguided 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            incr unguided
        }
    }
    if {$unguided} {
        error "close: $unguided signal nets have no guide to route along"
    }
    puts "close: $cleared signal wires taken off ([elapsed])"
    note full_cleared $cleared
    set_thread_count $::env(CLOSE_FULL_THREADS)
    set report $work.route_full.rpt
    file delete $report
    log_cmd detailed_route -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $report

    set markers 0
    set names {}
    if {[file exists $report]} {
        set input [open $report]
        foreach line [split [read $input] \n] {
            if {[string match "*srcs:*" $line]} {
                incr markers
                foreach word [regexp -all -inline {net:\S+} $line] {
                    lappend names [string range $word 4 end]
                }
            }
        }
        close $input
    }
    set names [lsort -unique $names]
    set channel [open $work.markers w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
    note markers_full [llength $names]
    puts "close: $markers markers left over the whole die, on [llength $names] nets ([elapsed])"
    log_cmd write_db $work.route.odb
}

# ----------------------------------------------------------------------------
# Step window: detailed route of one window
# ----------------------------------------------------------------------------

# A held net's wire, patches too, becomes special wiring, which the router
# keeps as it is; its guides are kept aside
proc hold {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $::path_itr begin $wire
        while {[$::path_itr getNextPath $::path]} {
            while {[$::path_itr getNextShape $::path_shape]} {
                set box [odb::dbWirePathShape_shape_get $::path_shape]
                if {[$box isVia]} {
                    set point [odb::dbWirePathShape_point_get $::path_shape]
                    set via   [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
        }
        foreach rect [patches $wire] {
            odb::dbSBox_create $swire {*}$rect NONE
            incr ::held_patches
        }
        odb::dbWire_detach $wire
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        odb::dbGuide_destroy $guide
    }
    $net setSpecial
    return [list $net $wire $guides]
}

proc release {entry} {
    lassign $entry net wire guides
    odb::dbNet_destroySWires $net
    $net clearSpecial
    if {$wire ne "NULL"} {
        odb::dbWire_attach $wire $net
    }
    foreach guide $guides {
        lassign $guide layer via_layer x_low y_low x_high y_high congested jumper connected
        set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] $congested]
        $new setIsJumper $jumper
        $new setIsConnectedToTerm $connected
    }
}

# A window's first grid line and count, snapped outward to the gcell grid
proc grid_span {lines low high} {
    set step  [expr {[lindex $lines 1] - [lindex $lines 0]}]
    set first [expr {max(0, int(floor(($low - [lindex $lines 0]) / double($step))))}]
    set last  [expr {min([llength $lines] - 1, int(ceil(($high - [lindex $lines 0]) / double($step))))}]
    return [list [lindex $lines $first] [expr {$last - $first + 1}]]
}

proc set_grid {x_origin x_count y_origin y_count} {
    $::grid resetGrid
    $::grid addGridPatternX $x_origin $x_count $::step_x
    $::grid addGridPatternY $y_origin $y_count $::step_y
}

if {$step eq "window"} {
    log_cmd read_db $work.route.odb
    set block [ord::get_db_block]
    grid_setup
    source $work.windows
    lassign [lindex $windows $::env(CLOSE_WINDOW)] x_low y_low x_high y_high names
    set routed [dict create]
    foreach name $names {
        dict set routed $name 1
    }

    set path_itr   [odb::dbWirePathItr]
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set held_patches 0
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $routed [$net getName]]} {
            lappend held [hold $net]
        }
    }

    # The router crashes writing its access points over those that an
    # earlier run left (dbITerm::setAccessPoint)
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }

    lassign [grid_span $grid_x $x_low $x_high] x_origin x_count
    lassign [grid_span $grid_y $y_low $y_high] y_origin y_count
    set x_end [expr {$x_origin + ($x_count - 1) * $step_x}]
    set y_end [expr {$y_origin + ($y_count - 1) * $step_y}]
    if {$x_end >= [lindex $grid_x end]} {
        set x_end [lindex $die_box 2]
    }
    if {$y_end >= [lindex $grid_y end]} {
        set y_end [lindex $die_box 3]
    }
    set_grid $x_origin $x_count $y_origin $y_count
    $block setDieArea [odb::new_Rect $x_origin $y_origin $x_end $y_end]
    puts [format "close: window %d, (%.1f %.1f) to (%.1f %.1f) um, %d nets, %d held" $::env(CLOSE_WINDOW) \
        [expr {$x_origin / 1000.0}] [expr {$y_origin / 1000.0}] [expr {$x_end / 1000.0}] [expr {$y_end / 1000.0}] \
        [llength $names] [llength $held]]
    puts "close: $held_patches patch rectangles held with them"

    # The router sees no corner spacing between a via's pad and a diagonal
    # neighbour, held or not: a window session of close_06's final database
    # with both nets of such a pair free kept them as they were and reported
    # no violation, while its own check over the whole die lists them. Each
    # marker between two nets of the last pass's check therefore becomes a
    # routing obstruction over the gap between the two corners, for this
    # session only, which the router keeps its minimum spacing from.
    set obstructions {}
    set checks [lsort -dictionary [glob -nocomplain $work.check_*.rpt]]
    if {$::env(CLOSE_CORNER_FEED) && [llength $checks]} {
        set scale [$block getDbUnitsPerMicron]
        set channel [open [lindex $checks end]]
        set source {}
        foreach line [split [read $channel] \n] {
            if {[string match "*srcs:*" $line]} {
                set source [lsort -unique [regexp -all -inline {net:\S+} $line]]
            } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
                if {[llength $source] > 1} {
                    set x0 [expr {round($x0 * $scale)}]
                    set y0 [expr {round($y0 * $scale)}]
                    set x1 [expr {round($x1 * $scale)}]
                    set y1 [expr {round($y1 * $scale)}]
                    # A gap of no width gets one of 2 nm
                    if {$x1 - $x0 < 2} {
                        set x0 [expr {$x0 - 1}]
                        set x1 [expr {$x0 + 2}]
                    }
                    if {$y1 - $y0 < 2} {
                        set y0 [expr {$y0 - 1}]
                        set y1 [expr {$y0 + 2}]
                    }
                    set tech_layer [[ord::get_db_tech] findLayer $layer]
                    if {$tech_layer ne "NULL" && $x0 >= $x_origin && $x1 <= $x_end && $y0 >= $y_origin && $y1 <= $y_end} {
                        lappend obstructions [odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1]
                    }
                }
                set source {}
            }
        }
        close $channel
        puts "close: [llength $obstructions] obstructions over the gaps of [file tail [lindex $checks end]]"
    }

    # The router can stop inside a window with an error of its own (route_05,
    # second pass: vector<bool>::_M_fill_insert in a late iteration), before
    # it writes any wire back. The window's nets then keep no wire and go to
    # the next pass, whose windows and guides differ.
    # A window's router works over the window's whole area, however few its
    # nets: in close_07's first pass a window of 64 nets took 12 minutes at 6
    # threads, most of it in the router's iterations, and no window of that
    # pass went past 18.8 GB. The sessions of the other steps keep the flow's
    # thread count.
    set_thread_count $::env(CLOSE_ROUTE_THREADS)
    set report $work.route_$::env(CLOSE_WINDOW).rpt
    file delete $report
    set failed [catch {
        log_cmd detailed_route -verbose 1 -droute_end_iter $::env(CLOSE_ROUTE_ITERATIONS) -output_drc $report
    } message]

    $block setDieArea [odb::new_Rect {*}$die_box]
    set_grid [lindex $grid_x 0] [llength $grid_x] [lindex $grid_y 0] [llength $grid_y]
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    foreach entry $held {
        release $entry
    }

    # Nets that the window's markers name, for the next pass; every net of
    # the window where the router stopped
    set channel [open $work.markers a]
    if {$failed} {
        puts "close: the router stopped in window $::env(CLOSE_WINDOW) ($message); its [llength $names] nets go to the next pass"
        foreach name $names {
            puts $channel $name
        }
    } else {
        set input [open $report]
        foreach line [split [read $input] \n] {
            if {[string match "*srcs:*" $line]} {
                foreach word [regexp -all -inline {net:\S+} $line] {
                    puts $channel [string range $word 4 end]
                }
            }
        }
        close $input
    }
    close $channel
    log_cmd write_db $work.route.odb
    puts "close: window done ([elapsed])"
}

# ----------------------------------------------------------------------------
# Step plan: the next pass
# ----------------------------------------------------------------------------

# Markers that a window leaves lie mostly against held wires, which the
# router can't move. Every net that a marker names loses its wire and is
# routed again in the next pass, with the other nets of its markers free, up
# to CLOSE_PASSES passes in all (close_05 left 2 markers after three; close_06
# left 6 after four, 6 after five with the neighbour rule below, none after
# six). Its
# guides are then its pins' box, two gcells wider, on every signal layer:
# the base's guides no longer match every pin, and the global router does
# not take up a net whose wire alone was removed.
if {$step eq "plan"} {
    log_cmd read_db $work.route.odb
    set block [ord::get_db_block]
    grid_setup
    set path_itr   [odb::dbWirePathItr]
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set names {}
    if {[file exists $work.markers]} {
        set channel [open $work.markers]
        set names [lsort -unique [split [string trim [read $channel]] \n]]
        close $channel
    }

    # The router's own check over the whole die, on the database in which
    # every net is a net again. A window session holds other wires as
    # special wiring, and its router does not check corner spacing against
    # that: signoff_07 and signoff_08 found 350 and 407 corner spacings after
    # four and six passes that left no router marker, each pair compared one
    # net of a window session and one held net (runs/close_06.rst). Each
    # marker between two nets names both for the next pass. A marker that
    # names one net only is left out: on close_06's six-pass database this
    # check gave 1,886 such markers (end-of-line keep-outs, spacings and
    # widths of a net against itself), none of which sign-off's routing check
    # reported, and 666 between two nets, 589 of them corner spacings. The
    # neighbour rule below reads the window reports' markers only: with these
    # 666 boxes as well, it named 19,518 more nets on that database.
    set check $work.check_$::env(CLOSE_PASS).rpt
    file delete $check
    log_cmd drt::check_drc -output_file $check -marker_name close_check
    odb::dbMarkerCategory_destroy [$block findMarkerCategory close_check]
    #
    # Fed back so, the corner spacings did not converge in close_07: its
    # second pass cleared all but 4 of the 612 pairs of the first, and made 691
    # new ones between nets that it routed and held nets, about 0.7 for each
    # net routed. The router's checks and costs do not see the held wiring for
    # that rule. Corner spacings are therefore only counted unless
    # CLOSE_CORNER_FEED is 1; the check's other markers between two nets
    # (shorts, spacings, end-of-line rules that a window left) are fed back.
    set check_pairs 0
    set corner_pairs 0
    set channel [open $check]
    set source {}
    set type {}
    foreach line [split [read $channel] \n] {
        if {[regexp {violation type: (.*)$} $line -> type]} {
            set type [string trim $type]
        } elseif {[string match "*srcs:*" $line]} {
            set source [lsort -unique [lmap word [regexp -all -inline {net:\S+} $line] {string range $word 4 end}]]
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            if {[llength $source] > 1} {
                incr check_pairs
                if {$type eq "Corner Spacing"} {
                    incr corner_pairs
                    if {$::env(CLOSE_CORNER_FEED)} {
                        lappend names {*}$source
                    }
                } else {
                    lappend names {*}$source
                }
            }
            set source {}
        }
    }
    close $channel
    set names [lsort -unique $names]
    note check_$::env(CLOSE_PASS) [list $check_pairs $corner_pairs]
    puts "close: the router's check over the die found $check_pairs markers between two nets after pass $::env(CLOSE_PASS), $corner_pairs of them corner spacings ([elapsed])"
    # The router's report escapes brackets whether or not the database does
    set nets {}
    foreach name $names {
        set net NULL
        foreach candidate [list $name [string map {\\ {}} $name] [regsub -all {([][])} [string map {\\ {}} $name] {\\\1}]] {
            set net [$block findNet $candidate]
            if {$net ne "NULL"} {
                break
            }
        }
        if {$net eq "NULL"} {
            error "close: net $name of a marker is not in the design"
        }
        if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
            lappend nets $net
        }
    }
    # Signal nets without a wire, where a window's router stopped
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $net ni $nets} {
            lappend nets $net
        }
    }
    note markers_$::env(CLOSE_PASS) [llength $nets]
    puts "close: pass $::env(CLOSE_PASS) left markers on [llength $nets] nets"
    if {$::env(CLOSE_PASS) >= $::env(CLOSE_PASSES)} {
        set nets {}
    }

    # From pass CLOSE_NEIGHBOUR_PASS on, the nets whose wires come within
    # CLOSE_NEIGHBOUR_UM of a marker are routed again too, if their pins lie
    # within CLOSE_NEIGHBOUR_SPAN_UM of it: in close_06 the same 22 nets kept
    # their markers through passes 3 and 4, in the dense u_walker clock gate
    # group near (138, 78) um, since the held wires beside them could not move.
    # The markers are read from the reports of the pass's own windows.
    if {[llength $nets] && $::env(CLOSE_PASS) >= $::env(CLOSE_NEIGHBOUR_PASS)} {
        set scale  [$block getDbUnitsPerMicron]
        set margin [expr {round($::env(CLOSE_NEIGHBOUR_UM) * $scale)}]
        set span   [expr {round($::env(CLOSE_NEIGHBOUR_SPAN_UM) * $scale)}]
        set channel [open $work.windows.count]
        set count [string trim [read $channel]]
        close $channel
        set boxes {}
        for {set window 0} {$window < $count} {incr window} {
            if {![file exists $work.route_$window.rpt]} {
                continue
            }
            set channel [open $work.route_$window.rpt]
            foreach line [split [read $channel] \n] {
                if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
                    lappend boxes [list [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
                        [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}]]
                }
            }
            close $channel
        }
        if {![llength $boxes]} {
            error "close: pass $::env(CLOSE_PASS) named nets at markers, but its reports give no marker box"
        }
        set neighbours 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL" || $net in $nets} {
                continue
            }
            set pin_box [$net getTermBBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$pin_box xMin] < $x0 - $span || [$pin_box xMax] > $x1 + $span ||
                    [$pin_box yMin] < $y0 - $span || [$pin_box yMax] > $y1 + $span} {
                    continue
                }
                # A shape of the wire itself within the margin
                set near 0
                $path_itr begin [$net getWire]
                while {!$near && [$path_itr getNextPath $path]} {
                    while {[$path_itr getNextShape $path_shape]} {
                        set shape [odb::dbWirePathShape_shape_get $path_shape]
                        if {[$shape xMax] >= $x0 - $margin && [$shape xMin] <= $x1 + $margin &&
                            [$shape yMax] >= $y0 - $margin && [$shape yMin] <= $y1 + $margin} {
                            set near 1
                            break
                        }
                    }
                }
                if {$near} {
                    lappend nets $net
                    incr neighbours
                    break
                }
            }
        }
        puts "close: [llength $boxes] markers, $neighbours more nets near them routed again"
        note neighbours_$::env(CLOSE_PASS) $neighbours
    }

    # Guides only on the signal layers (MIN_ROUTING_LAYER to
    # MAX_ROUTING_LAYER), as the global router writes them. In route_05's
    # first closing run these guides also lay on M1, and the router stopped
    # in its first guide-tile iteration (vector<bool>::_M_fill_insert) in
    # each window of such nets that reached it, never in the first pass
    set top_level    [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set bottom_level [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level &&
            [$layer getRoutingLevel] >= $bottom_level} {
            lappend layers $layer
        }
    }
    lassign $die_box die_x_low die_y_low die_x_high die_y_high
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set box [$net getTermBBox]
        set x_low  [expr {max($die_x_low, (([$box xMin] - $die_x_low) / $step_x - 2) * $step_x + $die_x_low)}]
        set y_low  [expr {max($die_y_low, (([$box yMin] - $die_y_low) / $step_y - 2) * $step_y + $die_y_low)}]
        set x_high [expr {min($die_x_high, (([$box xMax] - $die_x_low) / $step_x + 3) * $step_x + $die_x_low)}]
        set y_high [expr {min($die_y_high, (([$box yMax] - $die_y_low) / $step_y + 3) * $step_y + $die_y_low)}]
        foreach layer $layers {
            set guide [odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_low $y_low $x_high $y_high] 0]
            $guide setIsConnectedToTerm 1
        }
    }
    write_windows $nets
    log_cmd write_db $work.route.odb
}

# ----------------------------------------------------------------------------
# Step finish: fill, figures after, report and results
# ----------------------------------------------------------------------------

if {$step eq "finish"} {
    read_timing_libraries
    log_cmd read_db $work.route.odb
    set block [ord::get_db_block]

    set open 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open
        }
    }
    puts "close: $open signal nets without a wire"
    set antennas [check_antennas -report_file $work.antennas.log]

    log_cmd filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # Written before the extraction, which drops the router's patches
    log_cmd write_db $results/$out.odb
    extract $results/$out.spef
    constrain $results/$out.spef
    set after [figures after]

    set notes [dict create]
    set channel [open $work.notes]
    foreach line [split [string trim [read $channel]] \n] {
        dict set notes {*}$line
    }
    close $channel
    set windows 0
    foreach report [glob -nocomplain $work.route_*.rpt] {
        incr windows
    }
    lassign [dict get $notes cells] new_cells resized removed

    set report [open $::env(REPORTS_DIR)/$out.rpt w]
    puts $report "Closing ECO on $results/6_final.odb"
    puts $report "Parasitics extracted before and after with [file tail $::env(RCX_RULES)]; times in ps\n"
    puts $report [format "%-8s %9s %9s %6s %9s %6s %9s %6s %6s %6s" \
        Stage Setup TNS Ends "Hold SS" Ends "Hold FF" Ends Slew Cap]
    foreach row [list [dict get $notes before] $after] {
        puts $report [format "%-8s %9.1f %9.1f %6d %9.1f %6d %9.1f %6d %6d %6d" {*}$row]
    }
    puts $report ""
    puts $report "Cells added $new_cells, resized $resized, removed $removed, nets split for slew [dict get $notes split]"
    puts $report "Nets routed again [dict get $notes cleared], router sessions $windows"
    foreach key [lsort [dict keys $notes markers_*]] {
        puts $report "Nets named in markers after pass [string range $key 8 end]: [dict get $notes $key]"
    }
    foreach key [lsort [dict keys $notes check_*]] {
        lassign [dict get $notes $key] pairs corners
        puts $report "Markers between two nets in the router's check after pass [string range $key 6 end]: $pairs, $corners of them corner spacings"
    }
    puts $report "Signal nets without a wire $open, antenna check $antennas\n"
    close $report

    set report $::env(REPORTS_DIR)/$out.rpt
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
    report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -scenes slow -violators -digits 1 >> $report

    puts "close: done ([elapsed])"
}
