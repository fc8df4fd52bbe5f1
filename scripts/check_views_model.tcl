# ----------------------------------------------------------------------------
# check_views_model.tcl    port timing through the Liberty model alone
# ----------------------------------------------------------------------------

# openroad -no_init -exit scripts/check_views_model.tcl, run by
# check_views_liberty.tcl with LIB (the model), LEF (the abstract, which the
# database of the wrapper needs), CORNER, DRIVER (the SDC's
# driving cell and pin), CLOCKS (name, period and port of each clock),
# SAMPLES (port, check, edge and clock a line, with the output load in fF)
# and OUT. The model is instantiated alone, as the chip's timing would see
# it, with the SDC's driver on every input, the load on each output, port
# delays of 0 and propagated clocks. Each sample's figure is written with
# the formulas of the flat timing, so that the two differ only by the model,
# and beside it the driver's delay into the model's data and clock pins.

foreach name {LIB LEF CORNER DRIVER CLOCKS SAMPLES OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "VIEWS MODEL TIMING FAIL: $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
lassign $::env(DRIVER) driver_cell driver_pin

# ----------------------------------------------------------------------------
# Driver library and model
# ----------------------------------------------------------------------------

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)

suppress_message STA 1212
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
read_liberty $::env(LIB)

set cell [get_lib_cells */hibiscus_oam]
if {[llength $cell] != 1} {
    puts "VIEWS MODEL TIMING FAIL: $::env(LIB) holds no single hibiscus_oam cell"
    exit 1
}

# ----------------------------------------------------------------------------
# Wrapper around one instance of the model
# ----------------------------------------------------------------------------

set ranges {}
set singles {}
foreach lib_pin [get_lib_pins */hibiscus_oam/*] {
    set name [get_property $lib_pin name]
    set direction [get_property $lib_pin direction]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        if {[dict exists $ranges $bus]} {
            lassign [dict get $ranges $bus] low high
            dict set ranges $bus [list [expr {min($low, $bit)}] [expr {max($high, $bit)}] $direction]
        } else {
            dict set ranges $bus [list $bit $bit $direction]
        }
    } else {
        dict set singles $name $direction
    }
}
set declarations {}
set connections {}
dict for {bus range} $ranges {
    lassign $range low high direction
    lappend declarations "  $direction \[$high:$low\] $bus;"
    lappend connections ".$bus\($bus\)"
    dict unset singles $bus
}
dict for {name direction} $singles {
    lappend declarations "  $direction $name;"
    lappend connections ".$name\($name\)"
}
set wrapper [file rootname $::env(OUT)].v
set channel [open $wrapper w]
puts $channel "module hibiscus_oam_model ([join [concat [dict keys $ranges] [dict keys $singles]] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  hibiscus_oam u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design hibiscus_oam_model

# ----------------------------------------------------------------------------
# Constraints: the SDC's clocks, driver and load, port delays of 0
# ----------------------------------------------------------------------------

foreach {clock period port} $::env(CLOCKS) {
    create_clock -name $clock -period $period [get_ports $port]
}

# Propagated, as on the chip after its tree: the model's arcs then count from
# its clock pins, with its own clock tree path inside them. An ideal clock
# would take the model's tree as ideal too.
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]

set channel [open $::env(SAMPLES)]
set samples [lmap line [split [string trim [read $channel]] \n] { split $line \t }]
close $channel
foreach sample $samples {
    lassign $sample port check edge clock load
    if {$check eq "clock_to_output"} {
        set_load $load [get_ports $port]
        set_output_delay 0 -clock $clock [get_ports $port]
    } else {
        set_input_delay 0 -clock $clock [get_ports $port]
    }
}

# ----------------------------------------------------------------------------
# Figures, as check_views_liberty.tcl takes them flat
# ----------------------------------------------------------------------------

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Arrival at a pin of the model: the SDC driver's delay into the pin's
# capacitance, which the model gives as one lump
proc block_arrival {pin edge side} {
    set name [string map {[ \[ ] \]} u_block/$pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] $edge $side]
    return [ps [$path arrival]]
}

set rows {}
foreach sample $samples {
    lassign $sample port check edge clock load
    switch $check {
        setup           { set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] }
        hold            { set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay min] }
        clock_to_output { set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] }
    }
    set end [lindex $ends 0]
    if {$end eq "" || [$end is_unconstrained]} {
        lappend rows [join [list $port $check $edge -] \t]
        continue
    }
    set start [ps [[[$end path] start_path] arrival]]
    set clock_port [sta::get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
    set clock_drive [block_arrival $clock_port rise max]
    set data_drive 0
    switch $check {
        setup {
            set figure [expr {[ps [$end data_arrival_time]] - $start - [ps [$end target_clk_delay]] + [ps [$end margin]]}]
            set data_drive [expr {[block_arrival $port $edge max] - $start}]
        }
        hold {
            set figure [expr {[ps [$end target_clk_delay]] - ([ps [$end data_arrival_time]] - $start) + [ps [$end margin]]}]
            set data_drive [expr {[block_arrival $port $edge min] - $start}]
        }
        clock_to_output {
            set figure [ps [$end data_arrival_time]]
        }
    }
    lappend rows [join [list $port $check $edge [format %.3f $figure] [format %.3f $data_drive] [format %.3f $clock_drive]] \t]
}

set channel [open $::env(OUT) w]
puts $channel [join $rows \n]
close $channel
puts "VIEWS MODEL TIMING PASS: [llength $rows] figures in $::env(OUT)"
