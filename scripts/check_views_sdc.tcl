# ----------------------------------------------------------------------------
# check_views_sdc.tcl    SDC view of a mode against the routed database
# ----------------------------------------------------------------------------

# openroad -no_init -exit scripts/check_views_sdc.tcl (from the project root)
# with DB (the routed database), SDC (the one-file SDC of a mode), REFERENCE
# (the mode's SDC in constraints/) and OUT (prefix of the constraints that
# the timer holds). The SDC is read on the database at the typical corner,
# with the clock tree built, and must name nothing that the database lacks:
# no warning or error may come while it is read. Each clock must stand on a
# port of the database, and the SDC must not source another file of the
# repository. The constraints that the timer then holds, as write_sdc gives
# them, must equal those of REFERENCE read the same way in a session of its
# own, line for line, so that no command of the mode (a case analysis, a
# port delay, an exception) is lost or added in the view.

foreach name {DB SDC REFERENCE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "VIEWS SDC CHECK FAIL: $name is not set or missing"
        exit 1
    }
}
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
    puts "VIEWS SDC CHECK FAIL: OUT is not set"
    exit 1
}

# Reference session: the mode's own SDC, written back and nothing else
set reference [expr {[info exists ::env(ROLE)] && $::env(ROLE) eq "reference"}]

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
set source_file [expr {$reference ? $::env(REFERENCE) : $::env(SDC)}]
set channel [open $source_file]
set text [read $channel]
close $channel
foreach line [split $text \n] {
    if {$reference} break
    if {[regexp {^\s*source\s+(\S+)} $line -> target] && [string first $root/ [file normalize $target]] == 0} {
        fault "the SDC still sources $target"
    }
}

# ----------------------------------------------------------------------------
# Read on the database
# ----------------------------------------------------------------------------

suppress_message STA 1212
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libraries/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib.gz
    }
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64} {
    read_liberty $libraries/$memory.lib
}
read_db $::env(DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
utl::teeStringBegin
set status [catch {source $source_file} message]
set log [utl::teeStringEnd]
if {$status} {
    fault "reading stops: $message"
}
foreach line [split $log \n] {
    if {[regexp {\[(WARNING|ERROR) [^\]]+\]} $line]} {
        fault "reading: $line"
    }
}

if {$reference} {
    if {[llength $faults]} {
        puts "VIEWS SDC REFERENCE FAIL: [llength $faults] fault(s), first: [lindex $faults 0]"
        exit 1
    }
    write_sdc -no_timestamp -digits 6 $::env(OUT).reference.sdc
    puts "VIEWS SDC REFERENCE PASS: $::env(OUT).reference.sdc"
    exit 0
}

# ----------------------------------------------------------------------------
# Constraints held, against the mode's own SDC
# ----------------------------------------------------------------------------

proc held_lines {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not -regexp $lines {^\s*(#.*)?$}]
}

file mkdir [file dirname $::env(OUT)]
write_sdc -no_timestamp -digits 6 $::env(OUT).view.sdc
file delete $::env(OUT).reference.sdc
set status [catch {
    exec env ROLE=reference OUT=$::env(OUT) openroad -no_init -no_splash -exit -threads 1 [info script] \
        > $::env(OUT).reference.log 2>@1
} message]
if {$status || ![file exists $::env(OUT).reference.sdc]} {
    fault "reference: reading $::env(REFERENCE) failed, see $::env(OUT).reference.log"
} else {
    set view_lines [held_lines $::env(OUT).view.sdc]
    set reference_lines [held_lines $::env(OUT).reference.sdc]
    set view_set [dict create]
    foreach line $view_lines { dict set view_set $line 1 }
    set reference_set [dict create]
    foreach line $reference_lines { dict set reference_set $line 1 }
    set missing [lmap line $reference_lines { if {[dict exists $view_set $line]} continue; set line }]
    set extra [lmap line $view_lines { if {[dict exists $reference_set $line]} continue; set line }]
    # One fault for each command, since a changed mean arrival moves every port delay
    foreach {lines where} [list $missing "from $::env(REFERENCE) but not from the view" \
                                $extra "from the view but not from $::env(REFERENCE)"] {
        set commands {}
        foreach line $lines {
            dict lappend commands [lindex [regexp -inline {^\s*(\S+)} $line] 1] $line
        }
        dict for {command held} $commands {
            fault "$command: [llength $held] line(s) held $where, first: [string range [lindex $held 0] 0 200]"
        }
    }
    if {![llength $reference_lines]} {
        fault "reference: $::env(OUT).reference.sdc holds no constraint"
    }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clocks {}
foreach clock [all_clocks] {
    set sources [lmap pin [$clock sources] { sta::get_full_name $pin }]
    foreach source $sources {
        if {[$block findBTerm $source] eq "NULL"} {
            fault "clock [sta::get_name $clock] stands on $source, which is no port"
        }
    }
    lappend clocks "[sta::get_name $clock] [format %g [expr {1e12 * [$clock period]}]] ps"
}
if {![llength $clocks]} {
    fault "the SDC defines no clock"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {[llength $faults]} {
    puts "VIEWS SDC CHECK FAIL: [llength $faults] fault(s), first: [lindex $faults 0]"
    exit 1
}
puts "VIEWS SDC CHECK PASS: $::env(SDC) reads cleanly, [llength $view_lines] constraint lines as from $::env(REFERENCE),\
      clocks [join $clocks {, }]"
