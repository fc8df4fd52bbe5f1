# ----------------------------------------------------------------------------
# write_views_slews.tcl    input port slews for the timing model
# ----------------------------------------------------------------------------

# openroad -no_init -exit scripts/write_views_slews.tcl (from the project
# root) with DB (the routed database), CORNER (SS, TT or FF), SPEF (that
# corner's extraction), SDC (the functional SDC view, with its drivers) and
# OUT (a .tsv file: port, then its rising and falling slew in ps at the
# maximum and at the minimum).
#
# The slew at each input pin is that of the SDC's driver on the port's own
# net. write_views_model.tcl gives it to the model as an input transition,
# since a driving cell there would add the driver's delay to every arc. The
# model's checks are scalar, so they hold at this slew.

foreach name {DB CORNER SPEF SDC OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "VIEWS SLEWS FAIL: $name is not set"
        exit 1
    }
}
foreach name {DB SPEF SDC} {
    if {![file exists $::env($name)]} {
        puts "VIEWS SLEWS FAIL: $::env($name) is missing"
        exit 1
    }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    puts "VIEWS SLEWS FAIL: corner $corner is not SS, TT or FF"
    exit 1
}

# ----------------------------------------------------------------------------
# Libraries of the corner, design, parasitics and constraints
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
read_spef $::env(SPEF)

set ::clock_tree_built 1
source $::env(SDC)

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

sta::worst_slack_cmd max
set rows {}
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $name] vertices] 0]
    set slews {}
    foreach side {max min} {
        foreach rf {rise fall} {
            lappend slews [format %.3f [expr {1e12 * [$vertex slew $rf $side]}]]
        }
    }
    lappend rows [join [list $name {*}$slews] \t]
}
if {![llength $rows]} {
    puts "VIEWS SLEWS FAIL: no input port"
    exit 1
}

file mkdir [file dirname $::env(OUT)]
set channel [open $::env(OUT) w]
puts $channel [join [list [join {port rise_max_ps fall_max_ps rise_min_ps fall_min_ps} \t] {*}[lsort $rows]] \n]
close $channel
puts "VIEWS SLEWS PASS: [llength $rows] input ports at $corner in $::env(OUT)"
