# ----------------------------------------------------------------------------
# check_views_liberty.tcl    timing model against the layout and sign-off
# ----------------------------------------------------------------------------

# openroad -no_init -exit scripts/check_views_liberty.tcl (from the project
# root) with DB (the routed database), CORNER (SS, TT or FF), SPEF (the SPEF
# view of that corner), SDC (the functional SDC view, drivers and loads in),
# LIB (the model of that corner), LEF (the abstract), SIGNOFF (sign-off's
# timing facts, sta.tsv, of func at that corner) and OUT (the table of
# compared figures).
#
# The model must read in the timer and name exactly the ports of the
# database with their directions, and every SPEF net with a wire must
# annotate the database. The design is then timed flat with the SPEF and the
# SDC, once as sign-off reads it and once with the derates set to 1, since
# the model carries none (write_timing_model sets them aside). For each port
# family (a bus, or a single port) the model's worst setup, worst hold and
# worst clock to output arc is timed flat and through the model alone
# (check_views_model.tcl), for a rising and a falling port, with the SDC's
# driver on the inputs and its load on the outputs in both. The input of
# each family with the largest pin capacitance is timed too.
#
# A Liberty pin has one capacitance, so the chip's timing drives an input's
# whole wire as one lump, where the flat timing sees its resistance shield
# part of it. The model's figure can thus differ from the flat one by up to
# the driver's delay into the pin, for the data pin and for the clock pin.
# The two figures must lie within that delay plus TOLERANCE_PS (5 ps unless
# set), which covers the slope and waveform at the pins.
#
# Each figure counts from the input delay's point, ahead of the driver, and
# from the clock's edge at its port, ahead of the clock's driver:
#   setup            data delay less the capture clock's delay, plus the
#                    library setup time
#   hold             capture clock delay less data delay, plus hold time
#   clock to output  output arrival after the launch edge
# The flat clock to output at the minimum is listed beside it, not judged,
# since the model holds only the maximum. Ports whose worst path ends on a
# path delay (the resets' bound to their synchronizers) have no check to
# compare and are listed as such.
#
# The worst derated flat slack at each sample's endpoint must equal sign-off's
# slack there within SIGNOFF_TOLERANCE_PS (1 ps unless set). Both time the
# same database, parasitics, libraries and SDC, so only rounding may part
# them. The model's figure plus the derates' share is listed beside the
# figure that sign-off's slack gives, where the sample's path is the worst.

foreach name {DB CORNER SPEF SDC LIB LEF SIGNOFF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "VIEWS LIBERTY FAIL: $name is not set"
        exit 1
    }
}
foreach name {DB SPEF SDC LIB LEF SIGNOFF} {
    if {![file exists $::env($name)]} {
        puts "VIEWS LIBERTY FAIL: $::env($name) is missing"
        exit 1
    }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    puts "VIEWS LIBERTY FAIL: corner $corner is not SS, TT or FF"
    exit 1
}
set tolerance 5.0
if {[info exists ::env(TOLERANCE_PS)] && $::env(TOLERANCE_PS) ne ""} {
    set tolerance $::env(TOLERANCE_PS)
}
set signoff_tolerance 1.0
if {[info exists ::env(SIGNOFF_TOLERANCE_PS)] && $::env(SIGNOFF_TOLERANCE_PS) ne ""} {
    set signoff_tolerance $::env(SIGNOFF_TOLERANCE_PS)
}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

# ----------------------------------------------------------------------------
# Model text
# ----------------------------------------------------------------------------

# The writer's own layout: one group or attribute a line. Each arc is
# {pin related_pin timing_type table index values}, in ps and fF.
set channel [open $::env(LIB)]
set lines [split [read $channel] \n]
close $channel

set model_cell ""
set time_unit ""
set cap_unit ""
set arcs {}
set capacitances {}
set pin ""
set related ""
set type ""
set table ""
set index {}
foreach line $lines {
    if {[regexp {^\s*time_unit\s*:\s*"?([^";]+)"?\s*;} $line -> time_unit]} continue
    if {[regexp {^\s*capacitive_load_unit\s*\(\s*([^)]+)\)} $line -> cap_unit]} continue
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> model_cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} continue
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set related ""
        set type ""
        continue
    }
    if {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
        dict set capacitances $pin $value
        continue
    }
    if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} continue
    if {[regexp {^\s*timing_type\s*:\s*([^;\s]+)\s*;} $line -> type]} continue
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(} $line -> table]} {
        set index {}
        continue
    }
    if {[regexp {^\s*(rise_transition|fall_transition)\s*\(} $line]} {
        set table ""
        continue
    }
    if {$table ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> values]} {
        set index [split [string map {" " ""} $values] ,]
        continue
    }
    if {$table ne "" && [regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> values]} {
        lappend arcs [list $pin $related $type $table $index [split [string map {" " ""} $values] ,]]
        set table ""
    }
}
if {$time_unit ne "1ps" || [string map {" " ""} $cap_unit] ne "1,fF"} {
    puts "VIEWS LIBERTY FAIL: $::env(LIB) is in '$time_unit' and '$cap_unit', not 1ps and 1,fF"
    exit 1
}

# Value of an arc's table at a load, linear between and beyond its points
proc lookup {index values load} {
    if {![llength $index]} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    set at 0
    while {$at < $last && $load > [lindex $index $at+1]} {
        incr at
    }
    lassign [lrange $index $at $at+1] low high
    lassign [lrange $values $at $at+1] below above
    return [expr {$below + ($above - $below) * ($load - $low) / ($high - $low)}]
}

# ----------------------------------------------------------------------------
# Libraries, design and parasitics
# ----------------------------------------------------------------------------

suppress_message STA 1212
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64} {
    read_liberty $libraries/$memory.lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]

utl::teeStringBegin
read_spef $::env(SPEF)
set spef_log [utl::teeStringEnd]
# Drivers of nets without a load or a wire (unread inputs, clock tree dummy
# loads) have nothing to annotate
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    fault "SPEF: cannot read report_parasitic_annotation"
}
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set name [string map {\\ {}} $name]
    if {[set bterm [$block findBTerm $name]] ne "NULL"} {
        set net [$bterm getNet]
    } elseif {[regexp {^(.*)/([^/]+)$} $name -> instance_name terminal]
              && [set instance [$block findInst $instance_name]] ne "NULL"} {
        set net [[$instance findITerm $terminal] getNet]
    } else {
        fault "SPEF: unannotated driver $name is not in the database"
        continue
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend bare $name
}
if {[llength $bare]} {
    fault "SPEF: [llength $bare] driver(s) of wired nets without parasitics, first: [lindex $bare 0]"
}

set channel [open $::env(SDC)]
set sdc_text [read $channel]
close $channel

set ::clock_tree_built 1
utl::teeStringBegin
source $::env(SDC)
set sdc_log [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [^\]]+\][^\n]*} $sdc_log line]} {
    fault "SDC: $line"
}

# Sign-off's analysis settings, so that the derated pass below times as it does
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Pins of the model against the ports
# ----------------------------------------------------------------------------

utl::teeStringBegin
set read_error [catch {read_liberty $::env(LIB)} message]
set lib_log [utl::teeStringEnd]
if {$read_error} {
    fault "model: read_liberty stops: $message"
} elseif {[regexp {\[(WARNING|ERROR) [^\]]+\][^\n]*} $lib_log line]} {
    fault "model: $line"
}
if {$model_cell ne $design} {
    fault "model: cell $model_cell, the database's block is $design"
}

set model_pins {}
if {!$read_error} {
    foreach lib_pin [get_lib_pins -quiet */$design/*] {
        dict set model_pins [get_property $lib_pin name] [get_property $lib_pin direction]
    }
}
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getSigType]
    set direction [string tolower [$bterm getIoType]]
    if {![dict exists $model_pins [$bterm getName]]} {
        fault "model: port [$bterm getName] has no pin"
    } elseif {[$bterm getSigType] ni {POWER GROUND} && [dict get $model_pins [$bterm getName]] ne $direction} {
        fault "model: pin [$bterm getName] is [dict get $model_pins [$bterm getName]], the port is $direction"
    }
}
set buses [lsort -unique [lmap name [dict keys $ports] {
    if {![regexp {^(.*)\[\d+\]$} $name -> bus]} continue
    set bus
}]]
foreach name [dict keys $model_pins] {
    if {![dict exists $ports $name] && $name ni $buses} {
        fault "model: pin $name is no port of the database"
    }
}

# ----------------------------------------------------------------------------
# Samples: worst arcs of each port family
# ----------------------------------------------------------------------------

# {family kind} -> {value port related}, the largest model value
set worst {}
foreach arc $arcs {
    lassign $arc pin related type table index values
    switch $type {
        setup_rising    { set kind setup }
        hold_rising     { set kind hold }
        rising_edge     { set kind clock_to_output }
        default         { continue }
    }
    set family [regsub {\[\d+\]$} $pin {}]
    set value [tcl::mathfunc::max {*}$values]
    if {![dict exists $worst [list $family $kind]] || $value > [lindex [dict get $worst [list $family $kind]] 0]} {
        dict set worst [list $family $kind] [list $value $pin $related]
    }
}
if {![dict size $worst]} {
    fault "model: no setup, hold or clock to output arc"
}

# {family check} -> {capacitance port related}, the input with the largest pin capacitance
set heaviest {}
foreach arc $arcs {
    lassign $arc pin related type table index values
    switch $type {
        setup_rising    { set check setup }
        hold_rising     { set check hold }
        default         { continue }
    }
    set family [regsub {\[\d+\]$} $pin {}]
    set capacitance [dict get $capacitances $pin]
    if {![dict exists $heaviest [list $family $check]] || $capacitance > [lindex [dict get $heaviest [list $family $check]] 0]} {
        dict set heaviest [list $family $check] [list $capacitance $pin $related]
    }
}
set picks {}
foreach key [lsort [dict keys $worst]] {
    lappend picks [list {*}[lrange [dict get $worst $key] 1 2] [lindex $key 1]]
    if {[dict exists $heaviest $key] && [lindex [dict get $heaviest $key] 1] ne [lindex [dict get $worst $key] 1]} {
        lappend picks [list {*}[lrange [dict get $heaviest $key] 1 2] [lindex $key 1]]
    }
}

# ----------------------------------------------------------------------------
# Flat timing of the samples
# ----------------------------------------------------------------------------

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc model_value {pin related type table load} {
    foreach arc $::arcs {
        lassign $arc arc_pin arc_related arc_type arc_table index values
        if {$arc_pin eq $pin && $arc_related eq $related && $arc_type eq $type && $arc_table eq $table} {
            return [lookup $index $values $load]
        }
    }
    return ""
}

# One sample timed flat: {status figure slack endpoint clock load minimum},
# status ok, none or path_delay
proc time_flat {port check edge} {
    switch $check {
        setup           { set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] }
        hold            { set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay min] }
        clock_to_output { set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] }
    }
    set end [lindex $ends 0]
    if {$end eq "" || [$end is_unconstrained]} {
        return {none}
    }
    if {[$end is_path_delay]} {
        return {path_delay}
    }
    set start [ps [[[$end path] start_path] arrival]]
    set slack [ps [$end slack]]
    set endpoint [sta::get_full_name [$end pin]]
    set load 0
    set minimum ""
    switch $check {
        setup {
            set clock [$end target_clk]
            set figure [expr {[ps [$end data_arrival_time]] - $start - [ps [$end target_clk_delay]] + [ps [$end margin]]}]
        }
        hold {
            set clock [$end target_clk]
            set figure [expr {[ps [$end target_clk_delay]] - ([ps [$end data_arrival_time]] - $start) + [ps [$end margin]]}]
        }
        clock_to_output {
            set clock [get_property $end startpoint_clock]
            set figure [ps [$end data_arrival_time]]
            set load [expr {1e15 * ([sta::port_ext_pin_cap [get_ports $port] max] + [sta::port_ext_wire_cap [get_ports $port] max])}]

            # A new search frees the path ends of the last, so $end is not used after it
            set early [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay min] 0]
            set minimum [expr {$early eq "" ? "" : [ps [$early data_arrival_time]]}]
        }
    }

    # Worst path at the endpoint from any start, as sign-off lists it
    set side [expr {$check eq "hold" ? "min" : "max"}]
    set target [expr {$check eq "clock_to_output" ? [get_ports $port] : [sta::get_port_pin_error pin $endpoint]}]
    set worst [lindex [find_timing_paths -to $target -path_delay $side] 0]
    set worst_slack [ps [$worst slack]]
    set worst_start [sta::get_full_name [get_property $worst startpoint]]
    set own [expr {abs($worst_slack - $slack) < 0.001 && ($check eq "clock_to_output" || $worst_start eq $port)}]
    return [list ok $figure $slack $endpoint $clock $load $minimum $worst_slack $own]
}

sta::worst_slack_cmd max

# With the SDC's derates, as sign-off times the layout
set derated {}
foreach pick $picks {
    lassign $pick port related check
    foreach edge {rise fall} {
        dict set derated [list $port $check $edge] [time_flat $port $check $edge]
    }
}

# Without them, as the model is written
unset_timing_derate
set samples {}
set figures {}
set uncompared {}
foreach pick $picks {
    lassign $pick port related check
    foreach edge {rise fall} {
        lassign [time_flat $port $check $edge] status flat slack endpoint clock load minimum
        if {$status eq "none"} {
            fault "$port $check $edge: no flat path"
            continue
        }
        if {$status eq "path_delay"} {
            lappend uncompared [list $port $check $edge $related]
            continue
        }
        switch $check {
            setup           { set arc [model_value $port $related setup_rising ${edge}_constraint 0] }
            hold            { set arc [model_value $port $related hold_rising ${edge}_constraint 0] }
            clock_to_output { set arc [model_value $port $related rising_edge cell_$edge $load] }
        }
        set clock_port [sta::get_full_name [lindex [$clock sources] 0]]
        if {$clock_port ne $related} {
            fault "$port $check $edge: flat path on $clock_port, model arc on $related"
            continue
        }
        if {$arc eq ""} {
            fault "$port $check $edge: the model has no arc to $related"
            continue
        }
        if {[lindex [dict get $derated [list $port $check $edge]] 0] ne "ok"} {
            fault "$port $check $edge: no flat path with the SDC's derates"
            continue
        }
        lappend samples [list $port $check $edge [sta::get_name $clock] [format %.3f $load]]
        dict set figures [list $port $check $edge] [list $flat $arc $minimum]
    }
}

# ----------------------------------------------------------------------------
# The same samples through the model alone
# ----------------------------------------------------------------------------

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [sta::get_name $clock] [expr {[ps [$clock period]]}] [sta::get_full_name [lindex [$clock sources] 0]]
}
set driver {}
foreach command [split $sdc_text \n] {
    if {[regexp {^\s*set_driving_cell\s.*-lib_cell\s+(\S+).*-pin\s+(\S+)} $command -> cell pin]} {
        set driver [list $cell $pin]
    }
}
if {![llength $driver]} {
    fault "SDC: no set_driving_cell -lib_cell CELL -pin PIN to drive the model's inputs"
}

set work [file rootname $::env(OUT)]
set channel [open $work.samples.tsv w]
puts $channel [join [lmap sample $samples { join $sample \t }] \n]
close $channel
set model_figures {}
if {[llength $driver] && [llength $samples]} {
    set status [catch {
        exec env LIB=$::env(LIB) LEF=$::env(LEF) CORNER=$corner DRIVER=$driver CLOCKS=$clocks SAMPLES=$work.samples.tsv OUT=$work.model.tsv \
            openroad -no_init -no_splash -exit -threads 1 [file join [file dirname [info script]] check_views_model.tcl] > $work.model.log 2>@1
    } message]
    if {$status || ![file exists $work.model.tsv]} {
        fault "model timing: check_views_model.tcl failed, see $work.model.log"
    } else {
        set channel [open $work.model.tsv]
        foreach line [split [string trim [read $channel]] \n] {
            lassign [split $line \t] port check edge figure data_drive clock_drive
            dict set model_figures [list $port $check $edge] [list $figure $data_drive $clock_drive]
        }
        close $channel
    }
}

# ----------------------------------------------------------------------------
# Sign-off's slack at the endpoints of the samples
# ----------------------------------------------------------------------------

# Sign-off's facts hold one line for each endpoint and side:
# slack, side, role, port flag, slack in ns, endpoint, startpoint
set wanted {}
dict for {key entry} $derated {
    lassign $entry status figure slack endpoint
    if {$status ne "ok"} continue
    set side [expr {[lindex $key 1] eq "hold" ? "min" : "max"}]
    dict set wanted [list $side $endpoint] 1
}
set signoff {}
set channel [open $::env(SIGNOFF)]
while {[gets $channel line] >= 0} {
    if {![string match "slack\t*" $line]} continue
    lassign [split $line \t] - side role is_port value endpoint startpoint
    if {![dict exists $wanted [list $side $endpoint]]} continue
    set value [expr {1e3 * $value}]
    if {![dict exists $signoff [list $side $endpoint]] || $value < [lindex [dict get $signoff [list $side $endpoint]] 0]} {
        dict set signoff [list $side $endpoint] [list $value $startpoint]
    }
}
close $channel
if {![dict size $signoff]} {
    fault "sign-off: $::env(SIGNOFF) gives no slack at the samples' endpoints"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Model against flat timing without derates, each within the drivers' delay
# and the tolerance. Worst flat slack with the SDC's derates at the sample's
# endpoint against sign-off's there, within the sign-off tolerance. Where the
# sample's own path is that worst path, the model's figure plus the derates'
# share is set beside the figure that sign-off's slack gives (derated figure
# plus the derated flat slack less sign-off's).
set rows [list [join {corner port check edge clock load_ff flat_ps model_ps difference_ps allowed_ps arc_ps flat_min_ps \
                      derate_ps signoff_ps model_derated_ps signoff_difference_ps flat_slack_ps worst_slack_ps signoff_slack_ps endpoint result} \t]]
set compared 0
set matched 0
foreach sample $samples {
    lassign $sample port check edge clock load
    lassign [dict get $figures [list $port $check $edge]] flat arc minimum
    set model ""
    if {[dict exists $model_figures [list $port $check $edge]]} {
        lassign [dict get $model_figures [list $port $check $edge]] model data_drive clock_drive
    }
    if {![string is double -strict $model]} {
        if {[dict size $model_figures]} {
            fault "$port $check $edge: no path through the model"
        }
        continue
    }
    set allowed [expr {$tolerance + $data_drive + $clock_drive}]
    set difference [expr {$flat - $model}]
    set result [expr {abs($difference) <= $allowed ? "pass" : "FAIL"}]
    if {$result ne "pass"} {
        fault [format "%s %s %s: flat %.1f ps, through the model %.1f ps, %+.1f ps beyond %.1f ps" \
            $port $check $edge $flat $model $difference $allowed]
    }

    # Against sign-off
    lassign [dict get $derated [list $port $check $edge]] - figure_derated slack_derated endpoint - - - worst_slack own
    set side [expr {$check eq "hold" ? "min" : "max"}]
    set derate [expr {$figure_derated - $flat}]
    set signoff_figure "-"
    set model_derated [expr {$model + $derate}]
    set signoff_difference "-"
    set signoff_slack "-"
    if {![dict exists $signoff [list $side $endpoint]]} {
        fault "$port $check $edge: sign-off has no $side slack at $endpoint"
        set result FAIL
    } else {
        set signoff_slack [lindex [dict get $signoff [list $side $endpoint]] 0]
        if {abs($worst_slack - $signoff_slack) > $signoff_tolerance} {
            fault [format "%s %s %s: worst flat slack with the SDC's derates %.2f ps at %s, sign-off %.2f ps, beyond %.1f ps" \
                $port $check $edge $worst_slack $endpoint $signoff_slack $signoff_tolerance]
            set result FAIL
        }
        if {$own} {
            set signoff_figure [expr {$figure_derated + $slack_derated - $signoff_slack}]
            set signoff_difference [expr {$model_derated - $signoff_figure}]
            if {abs($signoff_difference) > $allowed + $signoff_tolerance} {
                fault [format "%s %s %s: model with derates %.1f ps, sign-off %.1f ps, %+.1f ps beyond %.1f ps" \
                    $port $check $edge $model_derated $signoff_figure $signoff_difference [expr {$allowed + $signoff_tolerance}]]
                set result FAIL
            }
            incr matched
        }
    }
    lappend rows [join [list $corner $port $check $edge $clock $load [format %.2f $flat] [format %.2f $model] \
        [format %+.2f $difference] [format %.2f $allowed] [format %.2f $arc] \
        [expr {$minimum eq "" ? "-" : [format %.2f $minimum]}] [format %+.2f $derate] \
        [expr {$signoff_figure eq "-" ? "-" : [format %.2f $signoff_figure]}] [format %.2f $model_derated] \
        [expr {$signoff_difference eq "-" ? "-" : [format %+.2f $signoff_difference]}] \
        [format %.2f $slack_derated] [format %.2f $worst_slack] [expr {$signoff_slack eq "-" ? "-" : [format %.2f $signoff_slack]}] \
        $endpoint $result] \t]
    incr compared
}
foreach entry $uncompared {
    lassign $entry port check edge related
    lappend rows [join [list $corner $port $check $edge $related {*}[lrepeat 15 -] "path delay, not compared"] \t]
}

file mkdir [file dirname $::env(OUT)]
set channel [open $::env(OUT) w]
puts $channel [join $rows \n]
close $channel

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {!$compared} {
    fault "no sample was compared"
}
if {!$matched} {
    fault "no sample is the worst path at its endpoint"
}
if {[llength $faults]} {
    puts "VIEWS LIBERTY FAIL: $corner, [llength $faults] fault(s), first: [lindex $faults 0]"
    exit 1
}
puts "VIEWS LIBERTY PASS: $corner, [dict size $ports] ports and pins, $compared figures within the drivers' delay\
      and $tolerance ps, $matched of them the worst path at their endpoint, every endpoint within\
      $signoff_tolerance ps of sign-off's slack\
      ([llength $uncompared] path delay samples not compared), table in $::env(OUT)"
