# ----------------------------------------------------------------------------
# check_views_pins.tcl    pin order table against database and LEF
# ----------------------------------------------------------------------------

# openroad -no_init -exit -db DATABASE.odb scripts/check_views_pins.tcl with
# TABLE (the pin order table of pin_order.tcl) and LEF (the abstract). Every
# signal port must have one row, with its direction, the die edge that its pin
# touches, its layer and its centre as in the database. Along each side the
# order must run from 1 without a gap, with the coordinate rising. The LEF
# must have a shape of the pin on that layer with that centre, on that edge.

foreach name {TABLE LEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "VIEWS PINS CHECK FAIL: $name is not set or missing"
        exit 1
    }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "VIEWS PINS CHECK FAIL: no database loaded"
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
# Table
# ----------------------------------------------------------------------------

set channel [open $::env(TABLE)]
set lines [split [string trim [read $channel]] \n]
close $channel
set header [join {port direction side layer x_um y_um order} \t]
if {[lindex $lines 0] ne $header} {
    fault "the header is '[lindex $lines 0]', not '$header'"
}
set rows {}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 7} {
        fault "row '$line' has [llength $fields] fields"
        continue
    }
    if {[dict exists $rows [lindex $fields 0]]} {
        fault "port [lindex $fields 0] has two rows"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
}

# ----------------------------------------------------------------------------
# Against the database
# ----------------------------------------------------------------------------

set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr ports
    if {![dict exists $rows $name]} {
        fault "port $name has no row"
        continue
    }
    lassign [dict get $rows $name] direction side layer x y order
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set sides {}
    if {[$box yMax] == [$die yMax]} { lappend sides N }
    if {[$box xMax] == [$die xMax]} { lappend sides E }
    if {[$box yMin] == [$die yMin]} { lappend sides S }
    if {[$box xMin] == [$die xMin]} { lappend sides W }
    set expected [list [string tolower [$bterm getIoType]] [join $sides /] [[$box getTechLayer] getName] \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
    if {[list $direction $side $layer $x $y] ne $expected} {
        fault "port $name: row {$direction $side $layer $x $y}, database {$expected}"
    }
}
foreach name [dict keys $rows] {
    if {[$block findBTerm $name] eq "NULL"} {
        fault "row $name is no port of the database"
    }
}

# ----------------------------------------------------------------------------
# Order along each side
# ----------------------------------------------------------------------------

foreach side {N E S W} {
    set entries {}
    dict for {name fields} $rows {
        lassign $fields direction row_side layer x y order
        if {$row_side ne $side} continue
        lappend entries [list $order [expr {$side in {N S} ? $x : $y}] $name]
    }
    set expected 0
    set last ""
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry order along name
        if {$order != [incr expected]} {
            fault "side $side: $name has order $order where $expected is due"
            break
        }
        if {$last ne "" && $along <= $last} {
            fault "side $side: $name at $along um does not follow $last um"
        }
        set last $along
    }
}

# ----------------------------------------------------------------------------
# Against the LEF
# ----------------------------------------------------------------------------

# Centre and edge of each pin shape, {pin {layer x y edges} ...}
set channel [open $::env(LEF)]
set lef_lines [split [read $channel] \n]
close $channel
set size {}
set shapes {}
set pin ""
set layer ""
foreach line $lef_lines {
    set words [regexp -all -inline {\S+} [string map {; " "} $line]]
    switch -- [lindex $words 0] {
        SIZE  { set size [list [lindex $words 1] [lindex $words 3]] }
        PIN   { set pin [lindex $words 1] }
        OBS   { set pin "" }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$pin eq ""} continue
            lassign [lrange $words 1 4] xl yl xh yh
            lassign $size width height
            set edges {}
            if {$yh == $height} { lappend edges N }
            if {$xh == $width} { lappend edges E }
            if {$yl == 0} { lappend edges S }
            if {$xl == 0} { lappend edges W }
            dict lappend shapes $pin [list $layer [format %.3f [expr {($xl + $xh) / 2.0}]] \
                [format %.3f [expr {($yl + $yh) / 2.0}]] [join $edges /]]
        }
    }
}
set offset_x [expr {[$die xMin] / double($dbu)}]
set offset_y [expr {[$die yMin] / double($dbu)}]
dict for {name fields} $rows {
    lassign $fields direction side layer x y order
    set shape [list $layer [format %.3f [expr {$x - $offset_x}]] [format %.3f [expr {$y - $offset_y}]] $side]
    if {![dict exists $shapes $name]} {
        fault "row $name has no pin in the LEF"
    } elseif {$shape ni [dict get $shapes $name]} {
        fault "row $name {$shape} matches no LEF shape of the pin {[dict get $shapes $name]}"
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {[llength $faults]} {
    puts "VIEWS PINS CHECK FAIL: [llength $faults] fault(s), first: [lindex $faults 0]"
    exit 1
}
puts "VIEWS PINS CHECK PASS: $ports ports in $::env(TABLE), as in the database and the LEF"
