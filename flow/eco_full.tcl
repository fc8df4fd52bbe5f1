# ----------------------------------------------------------------------------
# eco_full.tcl    the ECO's database routed again over the whole die
# ----------------------------------------------------------------------------
# Second session of eco.mk when ECO_ROUTE = full, in place of eco_route.tcl
# and eco_finish.tcl. It reads the edited database that eco.tcl left in
# placed.odb, routes the changed nets globally with the flow's settings,
# takes every signal wire off and routes the whole die along the guides, as
# the closing stage's full step does (close.tcl), then fills the rows and
# writes 6_1_fill.odb of the eco variant.
#
# The ECO route of eco_route.tcl routes the changed nets with every kept
# wire held as special wiring. The router does not see corner-to-corner
# spacings against wiring that it reads from the database (runs/close_07.rst):
# the closing stage's window passes, which held wires in the same way, made
# about 0.7 of them for each net they routed, while a route of the whole die
# from the guides left none that sign-off counts (close_08). A full route
# lays every net anew, clock nets too, so the base's timing moves as it did
# between close_08's rounds; the ECO revision's sign-off judges it.

source $::env(SCRIPTS_DIR)/load.tcl

set base    $::env(ECO_BASE)
set work    $::env(ECO_WORK)
set results $::env(RESULTS_DIR)
set started [clock seconds]
if {![info exists ::env(ECO_FULL_THREADS)]} {
    set ::env(ECO_FULL_THREADS) 8
}

proc elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

log_cmd read_db $work/placed.odb
set block [ord::get_db_block]

# Guides, with the flow's layer adjustments; non-default rules go as in the
# flow's global route (grt_setup.tcl). The global router routes only the
# nets without wires, which eco.tcl took up (routed_nets.txt), and every
# kept net keeps the base's guides: on close_08's second round it routed the
# 361 changed nets (11,166 um) and left no signal net without a guide.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/grt_setup.tcl
global_connect
log_cmd global_route -congestion_iterations 12 -allow_congestion -verbose
puts "eco: global route of the changed nets done ([elapsed])"

# Every signal wire off, and the access points of the base's route, over
# which the router crashes writing its own (runs/close_03.rst)
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}
set cleared 0
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "eco: [llength $unguided] signal nets have no guide to route along: [lrange $unguided 0 9]"
}
puts "eco: $cleared signal wires taken off ([elapsed])"

set_thread_count $::env(ECO_FULL_THREADS)
set report $work/route_full.rpt
file delete $report
log_cmd detailed_route -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $report

# The router must leave no marker, as in eco_finish.tcl
set markers 0
if {[file exists $report]} {
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$markers > 0} {
    error "eco: the full route left $markers markers, see $report"
}
puts "eco: whole die routed with no marker ([elapsed])"

# ----------------------------------------------------------------------------
# Fill and result, as in eco_finish.tcl
# ----------------------------------------------------------------------------

log_cmd filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $results/6_1_fill.odb
file copy -force $base/6_final.sdc $results/6_1_fill.sdc
file copy -force $base/6_final.sdc $results/5_route.sdc
puts "eco: done ([elapsed])"
