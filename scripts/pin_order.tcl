# ----------------------------------------------------------------------------
# pin_order.tcl    pin order table of every signal port
# ----------------------------------------------------------------------------

# openroad -no_init -exit -db DATABASE.odb scripts/pin_order.tcl with OUT set
# (a .tsv file). One row a signal port: its side of the die, layer, pin centre
# in um, and its place along that side, counted from 1 at the west end of the
# north and south edges and at the south end of the west and east edges. VDD
# and VSS are straps over the whole die, not edge pins, and are left out.

if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
    puts "PIN ORDER FAIL: OUT is not set"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "PIN ORDER FAIL: no database loaded"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Side and centre of each pin
# ----------------------------------------------------------------------------

set rows {}
set faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        lappend faults "$name has [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    set sides {}
    if {[$box yMax] == [$die yMax]} { lappend sides N }
    if {[$box xMax] == [$die xMax]} { lappend sides E }
    if {[$box yMin] == [$die yMin]} { lappend sides S }
    if {[$box xMin] == [$die xMin]} { lappend sides W }
    if {[llength $sides] != 1} {
        lappend faults "$name touches [expr {[llength $sides] ? [join $sides {, }] : {no edge}}] of the die"
        continue
    }
    set side [lindex $sides 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set along [expr {$side in {N S} ? $x : $y}]
    lappend rows [list $name [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] $x $y $along]
}
if {[llength $faults]} {
    puts "PIN ORDER FAIL: [llength $faults] port(s) without one edge pin, first: [lindex $faults 0]"
    exit 1
}

# ----------------------------------------------------------------------------
# Order along each side
# ----------------------------------------------------------------------------

set table [list [join {port direction side layer x_um y_um order} \t]]
foreach side {N E S W} {
    set order 0
    foreach row [lsort -real -index 6 [lsearch -all -inline -index 2 $rows $side]] {
        lassign $row name direction side layer x y
        lappend table [join [list $name $direction $side $layer [format %.3f $x] [format %.3f $y] [incr order]] \t]
    }
}

file mkdir [file dirname $::env(OUT)]
set channel [open $::env(OUT) w]
puts $channel [join $table \n]
close $channel
puts "PIN ORDER PASS: [llength $rows] ports in $::env(OUT)"
