# ----------------------------------------------------------------------------
# check_views_lef.tcl    abstract LEF against the routed database
# ----------------------------------------------------------------------------

# openroad -no_init -exit -db DATABASE.odb scripts/check_views_lef.tcl with
# LEF set (the abstract written from that database). The macro must have the
# block's name, class BLOCK and the die's size. Every port must be a pin with
# the port's direction and use, and its shapes must be the port's pin shapes,
# layer and rectangle alike, with no pin beyond the ports. Every routing layer
# up to the highest pin layer must be obstructed over the whole die.

if {![info exists ::env(LEF)] || ![file exists $::env(LEF)]} {
    puts "VIEWS LEF CHECK FAIL: LEF is not set or missing"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "VIEWS LEF CHECK FAIL: no database loaded"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set faults {}
proc fault {text} {
    lappend ::faults $text
    if {[llength $::faults] <= 20} {
        puts "fault: $text"
    }
}

# ----------------------------------------------------------------------------
# LEF text
# ----------------------------------------------------------------------------

# Coordinates in database units, so that they compare exactly
proc dbu {um} {
    return [expr {round($um * $::dbu)}]
}

set channel [open $::env(LEF)]
set lines [split [read $channel] \n]
close $channel

set macro ""
set class ""
set size {}
set pins {}
set obstructions {}
set section ""
set pin ""
set layer ""
foreach line $lines {
    set words [regexp -all -inline {\S+} [string map {; " "} $line]]
    switch -- [lindex $words 0] {
        MACRO     { set macro [lindex $words 1] }
        CLASS     { if {$section eq ""} { set class [lindex $words 1] } }
        SIZE      { set size [list [dbu [lindex $words 1]] [dbu [lindex $words 3]]] }
        PIN {
            set section pin
            set pin [lindex $words 1]
            dict set pins $pin {direction "" use "" shapes {}}
        }
        DIRECTION { if {$section eq "pin"} { dict set pins $pin direction [lindex $words 1] } }
        USE       { if {$section eq "pin"} { dict set pins $pin use [lindex $words 1] } }
        OBS       { set section obs }
        LAYER     { set layer [lindex $words 1] }
        RECT {
            set box [list $layer {*}[lmap value [lrange $words 1 4] { dbu $value }]]
            if {$section eq "pin"} {
                dict with pins $pin { lappend shapes $box }
            } elseif {$section eq "obs"} {
                lappend obstructions $box
            }
        }
        END {
            if {$section eq "pin" && [lindex $words 1] eq $pin} {
                set section ""
            } elseif {$section eq "obs" && [llength $words] == 1} {
                set section ""
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------

if {$macro ne [$block getName]} {
    fault "macro '$macro', the block is [$block getName]"
}
if {$class ne "BLOCK"} {
    fault "class '$class', not BLOCK"
}
if {$size ne [list [$die dx] [$die dy]]} {
    fault "size [join $size { by }] dbu, the die is [$die dx] by [$die dy]"
}

# ----------------------------------------------------------------------------
# Pins against the ports
# ----------------------------------------------------------------------------

set uses {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND ANALOG ANALOG RESET SIGNAL SCAN SIGNAL TIEOFF SIGNAL}
set top_layer 0
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    incr ports
    if {![dict exists $pins $name]} {
        fault "port $name has no pin"
        continue
    }
    set direction [$bterm getIoType]
    if {[dict get $pins $name direction] ne $direction} {
        fault "pin $name is [dict get $pins $name direction], the port is $direction"
    }
    set use [dict get $uses [$bterm getSigType]]
    if {[dict get $pins $name use] ne $use} {
        fault "pin $name has use [dict get $pins $name use], the port is $use"
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set top_layer [expr {max($top_layer, [$layer getRoutingLevel])}]
            lappend expected [list [$layer getName] \
                [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    set found [dict get $pins $name shapes]
    if {[lsort $expected] ne [lsort $found]} {
        fault "pin $name has shapes {[lrange [lsort $found] 0 1]}, the port has {[lrange [lsort $expected] 0 1]}\
               ([llength $found] against [llength $expected])"
    }
    dict unset pins $name
}
foreach name [dict keys $pins] {
    fault "pin $name is no port of the database"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

set whole [list 0 0 [$die dx] [$die dy]]
set layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_layer} continue
    incr layers
    if {[list [$layer getName] {*}$whole] ni $obstructions} {
        fault "layer [$layer getName] is not obstructed over the whole die"
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {[llength $faults]} {
    puts "VIEWS LEF CHECK FAIL: [llength $faults] fault(s), first: [lindex $faults 0]"
    exit 1
}
puts "VIEWS LEF CHECK PASS: $ports ports as pins, shapes equal, $layers routing layers obstructed, in $::env(LEF)"
