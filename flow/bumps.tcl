# ----------------------------------------------------------------------------
# bumps.tcl    power feed points under the bumps, for the IR analysis
# ----------------------------------------------------------------------------

# VDD and VSS bumps alternate on one checkerboard over the die, about 25 um
# apart, so both rails have the same number of bumps and each edge has bumps
# of both rails within half a pitch. A bump's pad is 16 um wide, so each M9
# strap of its net under the pad is fed at the bump's height. Writes the
# [power] sources for the sign-off configuration to the file in BUMPS_FILE.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pitch 25.0
set pad   16.0
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {max(2, round($die_width / $pitch))}]
set rows    [expr {max(2, round($die_height / $pitch))}]
set step_x  [expr {$die_width / $columns}]
set step_y  [expr {$die_height / $rows}]
puts [format "bumps: %d x %d checkerboard, %.2f x %.2f um" $columns $rows $step_x $step_y]

set lines {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # M9 straps of the net, as {x_low x_high y_low y_high} in um
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                                     [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }

    set points {}
    set bumps 0
    set parity [expr {$net_name eq "VDD" ? 0 : 1}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {($column + $row) % 2 != $parity} {
                continue
            }
            set x [expr {($column + 0.5) * $step_x}]
            set y [expr {($row + 0.5) * $step_y}]
            incr bumps
            foreach strap $straps {
                lassign $strap x_low x_high y_low y_high
                set middle [expr {($x_low + $x_high) / 2}]
                if {abs($middle - $x) <= $pad / 2 && $y >= $y_low && $y <= $y_high} {
                    lappend points [format {["M9", %.3f, %.3f]} $middle $y]
                }
            }
        }
    }
    puts "$net_name: $bumps bumps, [llength $points] feed points"
    if {[llength $points] < $bumps} {
        error "bumps: $net_name has fewer feed points than bumps; a pad misses its straps"
    }
    lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

set out [open $::env(BUMPS_FILE) w]
puts $out "\[power\]"
puts $out [join $lines "\n"]
close $out
