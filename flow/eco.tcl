# ----------------------------------------------------------------------------
# eco.tcl    functional ECO on the routed base database
# ----------------------------------------------------------------------------

# First of three sessions that eco.mk runs through the flow's 'run' target of
# the eco variant, so that the flow's settings are in the environment. ECO_BASE
# names the base results folder, ECO_WORK the folder of the netlists that
# eco.mk converted to JSON. This session applies the edits, places the new
# cells, hangs the new flops on the clock and the scan chains, sizes the new
# gates and buffers their hold paths, and hands the changed nets to
# eco_route.tcl. The clock tree is frozen: no clock buffer is added, moved
# or resized.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/wire_patches.tcl

set base    $::env(ECO_BASE)
set work    $::env(ECO_WORK)
set results $::env(RESULTS_DIR)
set started [clock seconds]

proc elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $base/6_final.odb
log_cmd read_sdc $base/6_final.sdc
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
}

set db    [ord::get_db]
set block [ord::get_db_block]

# Connectivity as eco_patch.py reads it: ports, then every cell with a
# signal pin, one pin a field triple (name, direction, net)
proc write_connectivity {path} {
    set block [ord::get_db_block]
    set channel [open $path w]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$bterm getNet]
        puts $channel "P\t[$bterm getName]\t[string tolower [$bterm getIoType]]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set line "I\t[$inst getName]\t[$master getName]"
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            append line "\t[[$iterm getMTerm] getName]\t[string tolower [$iterm getIoType]]\t[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
        puts $channel $line
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The Liberty files of the slow corner give the cell functions
set libraries {}
foreach library $::env(LIB_FILES) {
    if {[regexp {asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_} [file tail $library]]} {
        lappend libraries $library
    }
}

write_connectivity $work/database.tsv
set planner [list python3 $::env(FLOW_DIR)/eco_patch.py plan \
    --database $work/database.tsv --eco $work/eco.json \
    --base-reference $work/base_reference.json --eco-reference $work/eco_reference.json \
    --liberty {*}$libraries --out $work/patch.tcl --work $work/proof]
# ECO_REUSE_PATCH=1 takes the patch of an earlier run on the same inputs
if {[env_var_equals ECO_REUSE_PATCH 1] && [file exists $work/patch.tcl]} {
    puts "eco: the patch of the earlier run is used"
} else {
    puts "eco: planning the patch ([elapsed])"
    if {[catch {exec {*}$planner >@ stdout 2>@ stderr}]} {
        error "eco: eco_patch.py found no patch"
    }
}
source $work/patch.tcl

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is missing"
    }
    return $net
}

foreach name $eco_new_nets {
    odb::dbNet_create $block $name
}

# Cells that the ECO netlist no longer has
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name to remove is missing"
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

# Pins of existing cells on other nets
foreach entry $eco_moved_pins {
    lassign $entry name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    if {$net_name ne "-"} {
        set net [net_of $net_name]
        $iterm connect $net
        touch $net
    }
}

# New gates, then new flops as scan flops of equal drive
set new_insts {}
proc create_cell {name master_name connections} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name for $name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net_name} $connections {
        set net [net_of $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::new_insts $inst
    return $inst
}

foreach entry $eco_new_cells {
    lassign $entry name master connections
    create_cell $name $master $connections
}

set new_flops {}
foreach entry $eco_new_flops {
    lassign $entry name master connections
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
        error "eco: new register $name is a $master, which has no scan twin"
    }
    lappend new_flops [create_cell $name SDFHx${drive}_$suffix $connections]
}

# Nets left without pins
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $eco_new_cells] gates and [llength $eco_new_flops] flops added,\
    [llength $eco_removed] cells removed, [llength $eco_moved_pins] pins moved ([elapsed])"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the existing cells that it
# connects to, in a few rounds so that chains of new cells settle between
# their ends, and is held in the walker region where there is one with room
# for the new cells at 70% of its free sites
set region NULL
foreach candidate [$block getRegions] {
    if {[$candidate getName] eq "walker_select"} {
        set region $candidate
    }
}
if {$region ne "NULL"} {
    set box  [lindex [$region getBoundaries] 0]
    set free [expr {double([$box getDX]) * [$box getDY]}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set inst_box [$inst getBBox]
        if {[$master isFiller] || [$master getType] eq "CORE_SPACER" ||
            [$inst_box xMin] >= [$box xMax] || [$inst_box xMax] <= [$box xMin] ||
            [$inst_box yMin] >= [$box yMax] || [$inst_box yMax] <= [$box yMin]} {
            continue
        }
        set free [expr {$free - double([$master getWidth]) * [$master getHeight]}]
    }
    set needed 0.0
    foreach inst $new_insts {
        set needed [expr {$needed + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    puts [format "eco: new cells %.1f um2, free in walker_select %.1f um2" [expr {$needed / 1e6}] [expr {$free / 1e6}]]
    if {$needed > 0.7 * $free} {
        puts "eco: WARNING the new cells do not fit the walker region; they are placed by their fan-in alone"
        set region NULL
    }
}
if {$region ne "NULL"} {
    set box   [lindex [$region getBoundaries] 0]
    set bound [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set group [lindex [$region getGroups] 0]
} else {
    set core  [$block getCoreArea]
    set bound [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
lassign $bound x_min y_min x_max y_max

set position [dict create]
foreach inst $new_insts {
    dict set position [$inst getName] [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $position [$other_inst getName]]} {
                    lassign [dict get $position [$other_inst getName]] x y
                } else {
                    lassign [$other_inst getLocation] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {min($x_max, max($x_min, round([tcl::mathop::+ {*}$xs] / double([llength $xs]))))}]
            set y [expr {min($y_max, max($y_min, round([tcl::mathop::+ {*}$ys] / double([llength $ys]))))}]
            dict set position [$inst getName] [list $x $y]
        }
    }
}

# Fill cells make room in the area that the new cells start from
set margin 4000
set x_low  $x_max
set y_low  $y_max
set x_high $x_min
set y_high $y_min
dict for {name xy} $position {
    lassign $xy x y
    set x_low  [expr {min($x_low, $x - $margin)}]
    set y_low  [expr {min($y_low, $y - $margin)}]
    set x_high [expr {max($x_high, $x + $margin)}]
    set y_high [expr {max($y_high, $y + $margin)}]
}
set removed_fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
puts "eco: $removed_fill fill cells removed where the new cells go"

foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} {
        $group addInst $inst
    }
}

# Every other cell is locked while the new ones are legalized. A site of
# padding on each side of a new cell leaves the router room to reach its
# pins between the kept wires. Returns the largest move.
proc legalize {} {
    set start [dict create]
    foreach inst $::new_insts {
        dict set start $inst [$inst getLocation]
    }
    set status [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start $inst] || ![$inst isPlaced]} {
            continue
        }
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    foreach inst $::new_insts {
        dpl::set_padding_inst $inst 1 1
    }
    log_cmd detailed_placement
    foreach inst $::new_insts {
        dpl::set_padding_inst $inst 0 0
    }
    dict for {inst value} $status {
        $inst setPlacementStatus $value
    }
    set moved 0
    dict for {inst xy} $start {
        lassign $xy x y
        lassign [$inst getLocation] placed_x placed_y
        set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
    }
    return $moved
}
puts [format "eco: new cells legalized, at most %.1f um from their start ([elapsed])" [expr {[legalize] / 1000.0}]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Each new flop joins the clock net of the nearest register that shares its
# clock net in the ECO netlist (same port or clock gate), which is a leaf net
# of the base's tree with the same gating
foreach entry $eco_new_flops inst $new_flops {
    set siblings [lindex $eco_clock_groups [lindex $entry 3]]
    lassign [$inst getLocation] x y
    set best NULL
    set distance {}
    foreach name $siblings {
        set other [$block findInst $name]
        if {$other eq "NULL" || [$other findITerm CLK] eq "NULL" || [[$other findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        lassign [$other getLocation] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance eq {} || $d < $distance} {
            set best $other
            set distance $d
        }
    }
    if {$best eq "NULL"} {
        error "eco: no register of the base shares the clock of [$inst getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]] &&
        ![string match {ICG*} [[[$driver getInst] getMaster] getName]]} {
        error "eco: the clock net [$leaf getName] of [$best getName] is not a leaf of the tree"
    }
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    puts [format "eco: %s on %s with %s, %.1f um away" [$inst getName] [$leaf getName] [$best getName] [expr {$distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chain table of the base, less the flops that the ECO removed
set chains [dict create]
set chain_clock [dict create]
set channel [open $base/scan_chains.tsv]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line \t] chain clock position flop
    dict set chain_clock $chain $clock
    dict lappend chains $chain $flop
}
close $channel
set removed_plain [lmap name $eco_removed {string map {\\ {}} $name}]
dict for {chain flops} $chains {
    dict set chains $chain [lmap flop $flops {expr {$flop in $removed_plain ? [continue] : $flop}}]
}

proc find_flop {plain_name} {
    set escaped [regsub -all {([][])} $plain_name {\\\1}]
    set inst [[ord::get_db_block] findInst $escaped]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $plain_name]
    }
    return $inst
}

# Each new flop follows the nearest flop of a core_clk chain that is neither
# a synchronizer stage nor followed by one, on the new flop's own leaf where
# the leaf has one: the shift path between two leaves misses hold by the
# skew between them (30 ps at FF on route_03, with no buffer on the new
# link). The next flop's SI, or the scan output, then takes the new flop's QN.
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set leaf [[$inst findITerm CLK] getNet]
    set best {}
    set distance {}
    set rank {}
    dict for {chain flops} $chains {
        if {[dict get $chain_clock $chain] ne "core_clk"} {
            continue
        }
        set count [llength $flops]
        for {set index 0} {$index < $count} {incr index} {
            set flop [lindex $flops $index]
            set next [lindex $flops [expr {$index + 1}]]
            if {[string match "*.meta\$_DFF_P_" $flop] || [string match "*.meta\$_DFF_P_" $next] ||
                [string match "*.sync_out\$_DFF_P_" $flop] || [string match "*.sync_out\$_DFF_P_" $next]} {
                continue
            }
            set other [find_flop $flop]
            lassign [$other getLocation] fx fy
            set d [expr {abs($fx - $x) + abs($fy - $y)}]
            set r [list [expr {[[$other findITerm CLK] getNet] ne $leaf}] $d]
            if {$rank eq {} || [lindex $r 0] < [lindex $rank 0] ||
                ([lindex $r 0] == [lindex $rank 0] && $d < [lindex $rank 1])} {
                set best [list $chain $index $other]
                set distance $d
                set rank $r
            }
        }
    }
    if {[lindex $rank 0]} {
        puts "eco: WARNING no chain flop on [$leaf getName] for [$inst getName]; its shift path crosses leaves"
    }
    lassign $best chain index previous
    set flops [dict get $chains $chain]
    set previous_output [[$previous findITerm QN] getNet]

    # The pin that the previous flop's QN feeds on the chain
    if {$index + 1 < [llength $flops]} {
        set load [[find_flop [lindex $flops [expr {$index + 1}]]] findITerm SI]
        while {[$load getNet] ne $previous_output} {
            set driver [[$load getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                error "eco: the chain after [$previous getName] is not a buffered QN to SI path"
            }
            set load [[$driver getInst] findITerm A]
        }
        touch [$load getNet]
        $load disconnect
        set next_load $load
    } else {
        set next_load NULL
        foreach candidate [$previous_output getITerms] {
            if {[string match BUF* [[[$candidate getInst] getMaster] getName]] && [$candidate isInputSignal]} {
                set next_load $candidate
            }
        }
        foreach bterm [$previous_output getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                set next_load $bterm
            }
        }
        if {$next_load eq "NULL"} {
            error "eco: no scan output after [$previous getName]"
        }
        $next_load disconnect
    }
    $next_load connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $previous_output
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    foreach pin {QN SI SE} {
        touch [[$inst findITerm $pin] getNet]
    }
    dict set chains $chain [linsert $flops [expr {$index + 1}] [string map {\\ {}} [$inst getName]]]
    puts [format "eco: %s joins chain %s after %s, %.1f um away" [$inst getName] $chain [$previous getName] [expr {$distance / 1000.0}]]
}

set channel [open $results/scan_chains.tsv w]
puts $channel "# chain\tclock\tposition\tflop"
dict for {chain flops} $chains {
    set position 0
    foreach flop $flops {
        puts $channel "$chain\t[dict get $chain_clock $chain]\t$position\t$flop"
        incr position
    }
}
close $channel

# ----------------------------------------------------------------------------
# Timing of the new logic
# ----------------------------------------------------------------------------

# The new gates come with the ECO synthesis' drive strengths, and each flag
# hangs on the leaf of its nearest sibling, whatever its clock arrival. On
# route_04 that left setup at -48.8 ps, hold at -24.5 ps and six slew pins
# at sign-off. Here kept nets are timed on the base's extraction, which is
# sign-off's, and changed signal nets on the flow's placement estimate. Clock
# leaves keep their extraction, so a new flop's branch reads as no wire.
# Only new cells are sized, and hold buffers go on the data pins of
# endpoints whose paths run through new cells.
set_dont_use $::env(DONT_USE_CELLS)
suppress_message STA 1650

proc plain {name} {
    return [string map {\\ {}} $name]
}

# One SPEF in the base's units (ns, pF, ohm) holds the base's nets that
# still exist and are not estimated, then the estimated nets, scaled from
# the estimate's ps, fF and kohm. Coupling to a net that the ECO removed is
# dropped with a warning (STA-1650).
proc write_timing_spef {base_spef estimate_spef target estimated} {
    set exists [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set exists [plain [$net getName]] 1
    }
    set out [open $target w]
    fconfigure $out -buffersize 1048576

    set in [open $base_spef]
    fconfigure $in -buffersize 1048576
    set index [dict create]
    set section header
    set keep 1
    set kept 0
    while {[gets $in line] >= 0} {
        if {$section eq "header" && $line eq "*NAME_MAP"} {
            set section map
        } elseif {$section eq "map"} {
            if {[regexp {^\*(\d+) (\S+)$} $line -> number name]} {
                dict set index *$number [plain $name]
            } elseif {[string match {\*PORTS*} $line] || [string match {\*D_NET*} $line]} {
                set section nets
            }
        }
        if {$section eq "nets" && [regexp {^\*D_NET (\S+)} $line -> name]} {
            set name [expr {[dict exists $index $name] ? [dict get $index $name] : [plain $name]}]
            set keep [expr {[dict exists $exists $name] && ![dict exists $estimated $name]}]
            incr kept $keep
        }
        if {$keep} {
            puts $out $line
        }
    }
    close $in

    set in [open $estimate_spef]
    fconfigure $in -buffersize 1048576
    set copy 0
    set added 0
    set part {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\*D_NET (\S+) (\S+)} $line -> name total]} {
            set copy [dict exists $estimated [plain $name]]
            if {$copy} {
                incr added
                puts $out "\n*D_NET $name [format %.6g [expr {$total * 1e-3}]]"
            }
            set part {}
        } elseif {!$copy} {
            continue
        } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> part]} {
            puts $out $line
            set copy [expr {$part ne "END"}]
        } elseif {$part in {CAP RES} && [regexp {^(\d+ .*\s)(\S+)$} $line -> head value]} {
            puts $out "$head[format %.6g [expr {$value * ($part eq "CAP" ? 1e-3 : 1e3)}]]"
        } else {
            puts $out $line
        }
    }
    close $in
    close $out
    return [list $kept $added]
}

# Estimates for the changed signal nets, the base's extraction for the rest
proc read_timing_parasitics {} {
    set estimated [dict create]
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
            dict set estimated [plain $name] $name
        }
    }
    log_cmd estimate_parasitics -placement -spef_file $::work/estimate.spef
    foreach corner $::env(CORNERS) {
        lassign [write_timing_spef $::base/6_final.spef $::work/estimate_$corner.spef \
                     $::work/timing_$corner.spef $estimated] kept added
        log_cmd read_spef -corner $corner $::work/timing_$corner.spef
    }
    puts "eco: $kept nets timed on the base's extraction, $added on the placement estimate ([elapsed])"
    set ::estimated $estimated
}

proc new_pins {} {
    set patterns {}
    foreach inst $::new_insts {
        lappend patterns "[$inst getName]/*"
    }
    return [get_pins $patterns]
}

# Worst slack and endpoints under a margin, over paths through new cells
proc new_paths {side corner margin} {
    set worst {}
    set failing 0
    foreach end [sta::find_timing_paths -path_delay $side -through [new_pins] -scenes [sta::find_scene $corner] \
                     -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
        if {$slack < $margin} {
            incr failing
        }
    }
    return [list [expr {$worst eq {} ? "none" : [format %.1f $worst]}] $failing]
}

# Pins of a net over a fraction of their slew or capacitance limit at the
# slow corner, as text lines
proc over_limits {net fraction} {
    sta::with_output_to_variable text \
        [list report_check_types -max_slew -max_capacitance -net $net -max_count 1000 -scenes slow -digits 2]
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)} $line -> pin limit value]} {
            if {$value > $fraction * $limit} {
                lappend lines "$pin $value of $limit"
            }
        }
    }
    return $lines
}

proc figures {stage} {
    lassign [new_paths max slow 0] setup setup_failing
    set row "setup $setup ps ($setup_failing failing) at slow"
    foreach corner $::env(CORNERS) {
        lassign [new_paths min $corner 0] hold hold_failing
        append row ", hold $hold ps ($hold_failing failing) at $corner"
    }
    set over {}
    foreach net [get_nets -quiet [dict values $::estimated]] {
        lappend over {*}[over_limits $net 1.0]
    }
    puts "eco: $stage, paths through new cells: $row; [llength $over] pins of changed nets over their slew or capacitance limit at slow"
    foreach line $over {
        puts "eco:   $line"
    }
}

log_cmd read_timing_parasitics
figures "before sizing"

# ----------------------------------------------------------------------------
# Drive strengths
# ----------------------------------------------------------------------------

# Function, drive and Vt of an ASAP7 cell name (INVx3_ASAP7_75t_R)
proc cell_family {name} {
    if {![regexp {^(.+?)x(\d+)(?:p(\d+))?(f?)_ASAP7_75t_(R|L|SL)$} $name -> function whole fraction fast vt]} {
        return {}
    }
    return [list $function [expr {$whole + ($fraction eq "" ? 0.0 : double("0.$fraction"))}] $vt]
}

# Allowed masters by function
set sizes [dict create]
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set allowed [expr {[cell_family $name] ne {}}]
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set allowed 0
            }
        }
        if {$allowed} {
            dict lappend sizes [lindex [cell_family $name] 0] $name
        }
    }
}

# The six nearest masters of a gate's function at its drive or above, of
# its own Vt only when asked; the flow's DONT_USE_CELLS are left out
proc larger {name same_vt} {
    lassign [cell_family $name] function drive vt
    set found {}
    foreach candidate [dict get $::sizes $function] {
        lassign [cell_family $candidate] - candidate_drive candidate_vt
        if {$candidate ne $name && $candidate_drive >= $drive && (!$same_vt || $candidate_vt eq $vt)} {
            lappend found [list $candidate_drive $candidate]
        }
    }
    return [lmap entry [lrange [lsort -real -index 0 $found] 0 5] {lindex $entry 1}]
}

set gates [lmap inst $new_insts {expr {[[$inst getMaster] isSequential] || [cell_family [[$inst getMaster] getName]] eq {} ? [continue] : $inst}}]
set resized [dict create]
proc resize {inst master} {
    set before [[$inst getMaster] getName]
    replace_cell [$inst getName] $master
    if {![dict exists $::resized $inst]} {
        dict set ::resized $inst $before
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [get_nets [[$iterm getNet] getName]]
        }
    }
    return {}
}

# For slew and capacitance, each new gate takes the next drive of its Vt
# until every pin of its output net is within the flow's margins
proc size_for_limits {} {
    set fraction [expr {1.0 - max($::env(SLEW_MARGIN), $::env(CAP_MARGIN)) / 100.0}]
    foreach inst $::gates {
        set net [output_net $inst]
        if {$net eq {}} {
            continue
        }
        while {[llength [over_limits $net $fraction]]} {
            set next [lindex [larger [[$inst getMaster] getName] 1] 0]
            if {$next eq {}} {
                puts "eco: WARNING [$inst getName] at its largest drive, [lindex [over_limits $net $fraction] 0]"
                break
            }
            resize $inst $next
        }
    }
}

# For setup, each round takes the worst path through new cells at the slow
# corner and keeps the one change of a new gate's drive or Vt on it that
# raises that worst slack most, until ECO_SETUP_MARGIN is met or no change
# helps. On route_04 the placement estimate read the worst such path 40.8 ps
# better than the extraction after the ECO route (-8.0 against -48.8 ps),
# since changed nets are routed among wires that cannot move. The margin of
# 45 ps covers that.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 45}]

proc worst_setup {} {
    set end [lindex [sta::find_timing_paths -path_delay max -through [new_pins] -scenes [sta::find_scene slow] \
                         -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq {}} {
        return [list 1e9 {}]
    }
    return [list [sta::time_sta_ui [$end slack]] $end]
}

proc size_for_setup {margin} {
    for {set round 0} {$round < 50} {incr round} {
        lassign [worst_setup] slack end
        if {$slack >= $margin} {
            return
        }
        set on_path {}
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set inst [$iterm getInst]
            if {$inst in $::gates && $inst ni $on_path} {
                lappend on_path $inst
            }
        }
        set best $slack
        set choice {}
        foreach inst $on_path {
            set master [[$inst getMaster] getName]
            foreach candidate [larger $master 0] {
                replace_cell [$inst getName] $candidate
                set trial [lindex [worst_setup] 0]
                if {$trial > $best + 0.5} {
                    set best $trial
                    set choice [list $inst $candidate]
                }
            }
            replace_cell [$inst getName] $master
        }
        if {$choice eq {}} {
            puts [format "eco: WARNING setup %.1f ps through new cells, and no size of the new gates on the path raises it" $slack]
            return
        }
        lassign $choice inst candidate
        puts [format "eco: %s %s -> %s, worst setup through new cells %.1f -> %.1f ps" \
                  [$inst getName] [[$inst getMaster] getName] $candidate $slack $best]
        resize $inst $candidate
    }
}

size_for_limits
size_for_setup $setup_margin
size_for_limits
dict for {inst before} $resized {
    puts "eco: [$inst getName] $before -> [[$inst getMaster] getName]"
}
puts "eco: [dict size $resized] new gates resized ([elapsed])"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Each register data pin whose hold through new cells is under the flow's
# HOLD_SLACK_MARGIN at either corner gets a BUFx2 of RVT, the base's hold
# buffer, in front of it, one a round, while its setup slack stays 30 ps
# above the setup margin. A pin on a net that keeps its wires makes that net
# a changed one. The sizing above edited the netlist outside the resizer,
# whose estimate is then out of step (EST-0104), so the parasitics are read
# again first.
log_cmd read_timing_parasitics
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cell   BUFx2_ASAP7_75t_R
set hold_count  0
for {set round 0} {$round < 6} {incr round} {
    set pins [dict create]
    foreach corner $::env(CORNERS) {
        foreach end [sta::find_timing_paths -path_delay min -through [new_pins] -scenes [sta::find_scene $corner] \
                         -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
                         -slack_max $hold_margin] {
            set pin [$end pin]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential]} {
                continue
            }
            dict set pins [get_full_name $pin] $pin
        }
    }
    if {![dict size $pins]} {
        break
    }
    dict for {name pin} $pins {
        set setup [get_property $pin slack_max]
        if {$setup < $setup_margin + 30} {
            puts [format "eco: WARNING hold at %s left short, its setup slack is %.1f ps" $name $setup]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        touch [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        lappend new_insts $buffer
        touch [$iterm getNet]
        incr hold_count
    }
}
puts "eco: $hold_count hold buffers added ([elapsed])"

# New and resized cells are legalized again, every other cell locked
foreach inst $new_insts {
    if {$region ne "NULL" && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
    }
}
puts [format "eco: new cells legalized again, at most %.1f um moved ([elapsed])" [expr {[legalize] / 1000.0}]]

# ----------------------------------------------------------------------------
# Sites clear of kept wires
# ----------------------------------------------------------------------------

# The new cells took the place of fill, under wires that the router cannot
# move. Each new cell moves to the free site near its legal place where the
# fewest kept nets have a wire or via within 20 nm of its pins or
# obstructions on the same layer, or over its pins on the layer above, since
# every such net must be routed again. On route_04 the legal places alone
# left 139 such nets, and their route ended with markers among the kept
# wires.
set tech        [$db getTech]
set bloat       20
set kept_layers [dict create M1 1 M2 1 M3 1]
set above       [dict create M1 M2 M2 M3]
set row_list    [$block getRows]
set site_width  [[[lindex $row_list 0] getSite] getWidth]
set row_height  [[[lindex $row_list 0] getSite] getHeight]
set core_y      [[$block getCoreArea] yMin]
set reach_x     2500
set reach_rows  4

proc place_box {inst box} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set bbox [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0   { }
        MX   { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY   { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default { error "eco: [$inst getName] has orientation [$inst getOrient]" }
    }
    return [list [expr {[$bbox xMin] + $x0 - $::bloat}] [expr {[$bbox yMin] + $y0 - $::bloat}] \
                 [expr {[$bbox xMin] + $x1 + $::bloat}] [expr {[$bbox yMin] + $y1 + $::bloat}]]
}

# Shapes of a new cell that a kept wire must keep clear of: obstructions and
# pins on their own layer, pins again on the layer above
proc cell_geometry {inst} {
    set master [$inst getMaster]
    set geometry {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [dict exists $::above [$layer getName]]} {
            lappend geometry [list [$layer getName] {*}[place_box $inst $box]]
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || ![dict exists $::above [$layer getName]]} {
                    continue
                }
                set placed [place_box $inst $box]
                lappend geometry [list [$layer getName] {*}$placed]
                lappend geometry [list [dict get $::above [$layer getName]] {*}$placed]
            }
        }
    }
    return $geometry
}

proc row_of {y} {
    return [expr {int(floor(double($y - $::core_y) / $::row_height))}]
}

proc bin_of {x} {
    return [expr {int(floor($x / 1000.0))}]
}

# Kept wires and vias on M1 to M3 in reach of the new cells, by layer, row
# and micron of x
lassign [list 1e12 1e12 -1e12 -1e12] search_x0 search_y0 search_x1 search_y1
foreach inst $new_insts {
    set box [$inst getBBox]
    set search_x0 [expr {min($search_x0, [$box xMin] - $reach_x - $bloat)}]
    set search_x1 [expr {max($search_x1, [$box xMax] + $reach_x + $bloat)}]
    set search_y0 [expr {min($search_y0, [$box yMin] - $reach_rows * $row_height - $bloat)}]
    set search_y1 [expr {max($search_y1, [$box yMax] + $reach_rows * $row_height + $bloat)}]
}
set kept_shapes [dict create]
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    set name [$net getName]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape xMax] <= $search_x0 || [$shape xMin] >= $search_x1 ||
                [$shape yMax] <= $search_y0 || [$shape yMin] >= $search_y1} {
                continue
            }
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            set entry [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            foreach layer $layers {
                if {![dict exists $kept_layers $layer]} {
                    continue
                }
                for {set row [row_of [$shape yMin]]} {$row <= [row_of [$shape yMax]]} {incr row} {
                    for {set bin [bin_of [$shape xMin]]} {$bin <= [bin_of [$shape xMax]]} {incr bin} {
                        dict lappend kept_shapes $layer,$row,$bin $entry
                    }
                }
            }
        }
    }
}

# Kept nets that a new cell at its present place would need routed again
proc conflicts {inst} {
    set names [dict create]
    foreach shape [cell_geometry $inst] {
        lassign $shape layer x0 y0 x1 y1
        for {set row [row_of $y0]} {$row <= [row_of $y1]} {incr row} {
            for {set bin [bin_of $x0]} {$bin <= [bin_of $x1]} {incr bin} {
                if {![dict exists $::kept_shapes $layer,$row,$bin]} {
                    continue
                }
                foreach entry [dict get $::kept_shapes $layer,$row,$bin] {
                    lassign $entry name kx0 ky0 kx1 ky1
                    if {$kx1 > $x0 && $kx0 < $x1 && $ky1 > $y0 && $ky0 < $y1} {
                        dict set names $name 1
                    }
                }
            }
        }
    }
    return [dict size $names]
}

# Rows by index, and the cells in reach by row, with a site of room kept on
# each side of a new cell
set rows [dict create]
foreach row $row_list {
    lassign [$row getOrigin] row_x row_y
    dict set rows [row_of $row_y] [list $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMax] <= $search_x0 || [$box xMin] >= $search_x1 ||
        [$box yMax] <= $search_y0 || [$box yMin] >= $search_y1} {
        continue
    }
    for {set row [row_of [$box yMin]]} {$row < [row_of [$box yMax]]} {incr row} {
        dict lappend occupied $row [list $inst [$box xMin] [$box xMax]]
    }
}
proc site_free {inst row x} {
    set width [[$inst getMaster] getWidth]
    set x0 [expr {$x - $::site_width}]
    set x1 [expr {$x + $width + $::site_width}]
    if {![dict exists $::occupied $row]} {
        return 1
    }
    foreach entry [dict get $::occupied $row] {
        lassign $entry other ox0 ox1
        if {$other ne $inst && $ox1 > $x0 && $ox0 < $x1} {
            return 0
        }
    }
    return 1
}

set before 0
set after 0
set shifted 0
foreach inst $new_insts {
    if {[[$inst getMaster] getHeight] != $row_height} {
        continue
    }
    set cost [conflicts $inst]
    incr before $cost
    if {$cost == 0} {
        continue
    }
    lassign [$inst getLocation] start_x start_y
    set start_orient [$inst getOrient]
    set start_row [row_of $start_y]
    set best [list $cost 0 $start_x $start_y $start_orient]
    for {set row [expr {$start_row - $reach_rows}]} {$row <= $start_row + $reach_rows} {incr row} {
        if {![dict exists $rows $row]} {
            continue
        }
        lassign [dict get $rows $row] row_x0 row_x1 orient
        set y [expr {$core_y + $row * $row_height}]
        set width [[$inst getMaster] getWidth]
        set first [expr {$row_x0 + int(ceil(double(max($row_x0, $start_x - $reach_x, $x_min) - $row_x0) / $site_width)) * $site_width}]
        for {set x $first} {$x <= min($start_x + $reach_x, $x_max - $width, $row_x1 - $width)} {incr x $site_width} {
            if {$y < $y_min || $y + $row_height > $y_max || ![site_free $inst $row $x]} {
                continue
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            set candidate [list [conflicts $inst] [expr {abs($x - $start_x) + abs($y - $start_y)}] $x $y $orient]
            if {[lindex $candidate 0] < [lindex $best 0] ||
                ([lindex $candidate 0] == [lindex $best 0] && [lindex $candidate 1] < [lindex $best 1])} {
                set best $candidate
            }
        }
    }
    lassign $best cost distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    incr after $cost
    if {$distance > 0} {
        incr shifted
        foreach key [dict keys $occupied] {
            dict set occupied $key [lmap entry [dict get $occupied $key] {expr {[lindex $entry 0] eq $inst ? [continue] : $entry}}]
        }
        dict lappend occupied [row_of $y] [list $inst $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
}
puts "eco: $shifted new cells moved to sites clear of kept wires; kept nets in their way $before before, $after after ([elapsed])"

# Figures at the final places
log_cmd read_timing_parasitics
figures "at the final places"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The edited netlist, scan chains included, against the ECO netlist. Routing
# and fill change no logic connection after this point.
write_connectivity $work/final.tsv
set verifier [list python3 $::env(FLOW_DIR)/eco_patch.py verify \
    --database $work/final.tsv --eco $work/eco.json --liberty {*}$libraries --work $work/final_proof]
if {[catch {exec {*}$verifier >@ stdout 2>@ stderr}]} {
    error "eco: the edited database does not prove equal to the ECO netlist"
}

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# Every net whose pins changed or moved is routed again. So is every kept net
# whose wire or via still comes within 20 nm of a pin or obstruction of a new
# cell on the same layer, or over a pin on the layer above, after the sites
# were chosen. The router checks no fixed shape against another, so it does
# not see these; on route_03 they were 9 shorts at sign-off.
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# Shapes of the new cells that kept wires must keep clear of, by layer
set cell_shapes [dict create M1 {} M2 {} M3 {}]
set boxes {}
foreach inst $new_insts {
    foreach shape [cell_geometry $inst] {
        dict lappend cell_shapes [lindex $shape 0] [lrange $shape 1 4]
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [lindex $boxes 0] area_x0 area_y0 area_x1 area_y1
foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set area_x0 [expr {min($area_x0, $bx0 - $bloat)}]
    set area_y0 [expr {min($area_y0, $by0 - $bloat)}]
    set area_x1 [expr {max($area_x1, $bx1 + $bloat)}]
    set area_y1 [expr {max($area_y1, $by1 + $bloat)}]
}
set pin_layers [dict create [$tech findLayer M1] M1 [$tech findLayer M2] M2 [$tech findLayer M3] M3]

proc meets {shape layer} {
    foreach box [dict get $::cell_shapes $layer] {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            return 1
        }
    }
    return 0
}

set crossing 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    $path_itr begin $wire
    while {![dict exists $touched [$net getName]] && [$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape xMax] <= $area_x0 || [$shape xMin] >= $area_x1 ||
                [$shape yMax] <= $area_y0 || [$shape yMin] >= $area_y1} {
                continue
            }
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layers {}
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    if {[dict exists $pin_layers $layer]} {
                        lappend layers [dict get $pin_layers $layer]
                    }
                }
            } elseif {[dict exists $pin_layers [$shape getTechLayer]]} {
                set layers [list [dict get $pin_layers [$shape getTechLayer]]]
            } else {
                continue
            }
            foreach layer $layers {
                if {[meets $shape $layer]} {
                    touch $net
                    incr crossing
                    break
                }
            }
            if {[dict exists $touched [$net getName]]} {
                break
            }
        }
    }
}
puts "eco: $crossing kept nets come near a pin or obstruction of a new cell, or over a pin, and are routed again"

# Their wires are taken up; the changed nets are listed for the router
set channel [open $work/routed_nets.txt w]
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $channel $name
    incr rerouted
}
close $channel
puts "eco: $rerouted nets to route again ([elapsed])"
global_connect
write_db $work/placed.odb

# ----------------------------------------------------------------------------
# Kept wires as special nets
# ----------------------------------------------------------------------------

# A detailed route of the whole die needs about 46 GB, since the router
# takes up and routes every net in its first pass. The router's own session
# (eco_route.tcl) therefore reads a DEF in which every net that keeps its
# wires is a special net, with each wire segment and via as a special shape;
# the router treats those as fixed and routes the changed nets alone. Only
# the shapes inside a window around the changed nets are written: with every
# shape of the die, the router of route_04's ECO grew past 12 GB in its first
# pass. The window is the changed nets' pins and the new cells, widened by
# ECO_ROUTE_MARGIN (um, 10 by default), and eco_finish.tcl fails if a wire of
# a changed net leaves it.
proc via_origin {shape} {
    set point [$shape getViaXY]
    if {[llength $point] == 2} {
        return $point
    }
    return [list [$point getX] [$point getY]]
}

set margin_um [expr {[info exists ::env(ECO_ROUTE_MARGIN)] ? $::env(ECO_ROUTE_MARGIN) : 10}]
set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
set window {}
proc widen {box} {
    global window
    lassign $box x0 y0 x1 y1
    if {$window eq {}} {
        set window $box
    } else {
        lassign $window wx0 wy0 wx1 wy1
        set window [list [expr {min($wx0, $x0)}] [expr {min($wy0, $y0)}] [expr {max($wx1, $x1)}] [expr {max($wy1, $y1)}]]
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        widen [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        widen [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach box $boxes {
    widen $box
}
set die [$block getDieArea]
lassign $window wx0 wy0 wx1 wy1
set window [list [expr {max([$die xMin], $wx0 - $margin)}] [expr {max([$die yMin], $wy0 - $margin)}] \
                 [expr {min([$die xMax], $wx1 + $margin)}] [expr {min([$die yMax], $wy1 + $margin)}]]
lassign $window wx0 wy0 wx1 wy1
set channel [open $work/route_window.txt w]
puts $channel $window
close $channel
puts [format "eco: route window (%.1f %.1f) to (%.1f %.1f) um" \
    [expr {$wx0 / 1000.0}] [expr {$wy0 / 1000.0}] [expr {$wx1 / 1000.0}] [expr {$wy1 / 1000.0}]]

set held 0
set shapes 0
set patches_held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape xMax] < $wx0 || [$shape xMin] > $wx1 || [$shape yMax] < $wy0 || [$shape yMin] > $wy1} {
                continue
            }
            if {[$shape isVia]} {
                lassign [via_origin $shape] x y
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    # The router's patches go with the wire (wire_patches.tcl)
    foreach rect [patches $wire] {
        lassign $rect layer x0 y0 x1 y1
        if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} {
            continue
        }
        odb::dbSBox_create $swire {*}$rect NONE
        incr shapes
        incr patches_held
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
write_def $work/route_in.def
puts "eco: $held nets held, $shapes special shapes in the window ($patches_held of them patches), in route_in.def ([elapsed])"
