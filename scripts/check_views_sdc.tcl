# ----------------------------------------------------------------------------
# check_views_sdc.tcl    SDC view of a mode against the routed database
# ----------------------------------------------------------------------------

# openroad -no_init -exit scripts/check_views_sdc.tcl (from the project root)
# with DB (the routed database) and SDC (the one-file SDC of a mode). The SDC
# is read on the database at the typical corner, with the clock tree built,
# and must name nothing that the database lacks: no warning or error may
# come while it is read. Each clock must stand on a port of the database, and
# the SDC must not source another file of the repository.

foreach name {DB SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "VIEWS SDC CHECK FAIL: $name is not set or missing"
        exit 1
    }
}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
foreach line [split $text \n] {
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
set status [catch {source $::env(SDC)} message]
set log [utl::teeStringEnd]
if {$status} {
    fault "reading stops: $message"
}
foreach line [split $log \n] {
    if {[regexp {\[(WARNING|ERROR) [^\]]+\]} $line]} {
        fault "reading: $line"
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
puts "VIEWS SDC CHECK PASS: $::env(SDC) reads cleanly, clocks [join $clocks {, }]"
