# ----------------------------------------------------------------------------
# write_views_model.tcl    Liberty timing model of one corner
# ----------------------------------------------------------------------------

# openroad -no_init -exit scripts/write_views_model.tcl (from the project
# root) with DB (the routed database), CORNER (SS, TT or FF), SPEF (that
# corner's extraction), SDC (the functional SDC without set_driving_cell and
# set_load, from write_views_sdc.tcl), SLEWS (the input slews of that corner,
# from write_views_slews.tcl) and OUT (the .lib file).
#
# One corner a session: with several corners loaded, the fast model gets the
# slow corner's clock to output. The SDC has no driving cell, because the
# model would count the clock port's driver into every arc, and no load,
# because the timer keeps each net's reduced load from the SDC's first
# arrival, which would count the load twice in every clock to output table.
# The driver's slew at each input is given as an input transition, ahead of
# the SDC for the same reason. The model holds the functional mode only. Its
# arcs carry no derate, uncertainty or port budget, which the model leaves to
# the timing of the chip.

foreach name {DB CORNER SPEF SDC SLEWS OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "VIEWS MODEL FAIL: $name is not set"
        exit 1
    }
}
foreach name {DB SPEF SDC SLEWS} {
    if {![file exists $::env($name)]} {
        puts "VIEWS MODEL FAIL: $::env($name) is missing"
        exit 1
    }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    puts "VIEWS MODEL FAIL: corner $corner is not SS, TT or FF"
    exit 1
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

suppress_message STA 1212
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view only
foreach memory {fakeram_256x128 fakeram_256x64} {
    read_liberty $libraries/$memory.lib
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

read_db $::env(DB)
read_spef $::env(SPEF)

set channel [open $::env(SLEWS)]
set given 0
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line \t] port rise_max fall_max rise_min fall_min
    set_input_transition -rise -max $rise_max [get_ports $port]
    set_input_transition -fall -max $fall_max [get_ports $port]
    set_input_transition -rise -min $rise_min [get_ports $port]
    set_input_transition -fall -min $fall_min [get_ports $port]
    incr given
}
close $channel
if {$given == 0} {
    puts "VIEWS MODEL FAIL: $::env(SLEWS) gives no slew"
    exit 1
}

set ::clock_tree_built 1
source $::env(SDC)

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set design [[ord::get_db_block] getName]
file mkdir [file dirname $::env(OUT)]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT)

if {![file exists $::env(OUT)] || [file size $::env(OUT)] == 0} {
    puts "VIEWS MODEL FAIL: $::env(OUT) was not written"
    exit 1
}
puts "VIEWS MODEL PASS: $::env(OUT) at $corner"
