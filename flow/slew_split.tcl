# ----------------------------------------------------------------------------
# slew_split.tcl    buffering of nets whose extracted slew is near the limit
# ----------------------------------------------------------------------------
# Sourced by close.tcl in its repair step, with the round's extraction read.
# The resizer can't estimate a net that it changes while a SPEF is read
# (EST-0104), so repair_design times each new net without wire: on close_08
# it put a BUFx3 beside the driver of a 113 um net with nine loads, and a
# BUFx16f at the head of a 87 um net with 45, and both nets read 480.2 and
# 338.6 ps after the route (19 pins of signoff_11, all on these two nets).
#
# slew_split buffers every net with a load over (100 - SLEW_MARGIN) percent
# of its slew limit at the slow corner before repair_design sees it, by its
# pins' places alone, so that no net it leaves spans more than
# CLOSE_SLEW_SPAN_UM (half perimeter of the driver's and the loads' pins):
#   - loads are halved along the longer side of their box until each half,
#     with the pin that drives it, spans no more than the bound; a half that
#     doesn't gets a buffer at its centre, which drives it and is split in
#     turn, and the buffers' inputs are then split as loads of the driver;
#   - a single load farther than the bound gets repeaters on the way, at
#     most the bound apart;
#   - a net within the bound whose loads still fail has a driver too weak
#     for them: a buffer smaller than the largest of CLOSE_SLEW_BUFFERS
#     becomes that one, any other driver takes the strongest master of its
#     function up to four times its drive, and a driver with none gets a
#     buffer beside it.
# A net whose loads are halved or repeated keeps its extraction on the
# driver's side, now with fewer loads on a shorter wire, so the repairs after
# the split time that side slower than it will be routed: a hold path
# through it reads better than it will.
# A buffer is sized by its loads (CLOSE_SLEW_BUFFERS: up to 4, 12 and more
# pins); a location inside a macro moves to the nearest point of its edge.

proc slew_split_xy {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

# Half perimeter of a point and a list of items {pin x y}, in DBU
proc slew_split_span {point items} {
    lassign $point x_low y_low
    set x_high $x_low
    set y_high $y_low
    foreach item $items {
        lassign $item pin x y
        set x_low  [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low  [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
    }
    return [expr {($x_high - $x_low) + ($y_high - $y_low)}]
}

proc slew_split_centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# A point inside a macro moves to the nearest point of the macro's edge
proc slew_split_clear {point} {
    lassign $point x y
    foreach box $::slew_split_macros {
        lassign $box x_low y_low x_high y_high
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
            set moves [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
                           [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# A buffer at point that drives items (all on one net); returns the item of
# its input
proc slew_split_buffer {items point} {
    lassign $::env(CLOSE_SLEW_BUFFERS) small medium large
    set count [llength $items]
    set cell [expr {$count <= 4 ? $small : ($count <= 12 ? $medium : $large)}]
    set point [slew_split_clear $point]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pins [lmap item $items {lindex $item 0}]
    set name close_slew_$::slew_split_count
    set result [insert_buffer -buffer_cell $cell -load_pins $pins \
                    -location [list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]] \
                    -buffer_name $name -net_name close_slew_net_$::slew_split_count]
    incr ::slew_split_count
    # The new buffer drives the first load now
    set net [get_nets -of_objects [lindex $pins 0]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set input [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    return [list $input {*}$point]
}

# A repeater on the way from point to a single far item, at most the bound
# from point, and the repeaters after it; returns the repeater's input
proc slew_split_chain {point item depth} {
    set bound $::slew_split_bound
    lassign $point x0 y0
    lassign $item pin x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    set share [expr {$distance <= 2 * $bound ? 0.5 : double($bound) / $distance}]
    set at [list [expr {round($x0 + $share * ($x - $x0))}] [expr {round($y0 + $share * ($y - $y0))}]]
    set input [slew_split_buffer [list $item] $at]
    slew_split_fan [lrange $input 1 2] [list $item] [expr {$depth + 1}]
    return $input
}

# The strongest master of a cell's function up to four times its drive, of
# its Vt, outside DONT_USE_CELLS ("" for none). A resized driver keeps its
# net and the net's extraction, so the repairs after the split time it as it
# will be routed. A buffer beside it would not: insert_buffer leaves the
# driver on the extracted net and moves the loads to a new one, so the
# repairs still see the driver load the whole wire. close_09's third round
# put a BUFx4f so beside a flop (SDFHx1) whose output read 305.5 ps: its
# repairs read +26.1 ps of hold on a scan path from it, which the route
# left at -21.4 ps at FF.
proc slew_split_stronger {master} {
    if {![regexp {^(.*x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem drive fast suffix]} {
        return ""
    }
    set best ""
    foreach size {2 3 4 5 6 8 10 12 16} {
        if {$size <= $drive || $size > 4 * $drive} {
            continue
        }
        foreach f [list $fast "" f] {
            set name $stem$size$f$suffix
            if {[[ord::get_db] findMaster $name] eq "NULL"} {
                continue
            }
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                set best $name
                break
            }
        }
    }
    return $best
}

# Splits the loads (items) of the net that the pin at point drives
proc slew_split_fan {point items depth} {
    set bound $::slew_split_bound
    if {[llength $items] == 0 || [slew_split_span $point $items] <= $bound} {
        return
    }
    if {$depth >= $::env(CLOSE_SLEW_DEPTH)} {
        incr ::slew_split_left
        return
    }
    if {[llength $items] == 1} {
        slew_split_chain $point [lindex $items 0] $depth
        return
    }
    # Halves along the longer side of the loads' box
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set middle [expr {[llength $sorted] / 2}]
    set kept {}
    set changed 0
    foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
        if {[slew_split_span $point $half] <= $bound} {
            lappend kept {*}$half
        } elseif {[llength $half] == 1} {
            lappend kept [slew_split_chain $point [lindex $half 0] $depth]
            set changed 1
        } else {
            set centre [slew_split_centre $half]
            set input [slew_split_buffer $half $centre]
            slew_split_fan [lrange $input 1 2] $half [expr {$depth + 1}]
            lappend kept $input
            set changed 1
        }
    }
    # Halves each within the bound on either side of the pin make a star,
    # whose branches are within it. A net over the margin must still change,
    # or repair_design buffers it without wire (close_09's fourth round: a
    # 40.1 um net with 44 loads at 288.4 ps), so at the first level each half
    # gets a buffer at its centre
    if {!$changed} {
        if {$depth == 0} {
            foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
                slew_split_buffer $half [slew_split_centre $half]
            }
        }
        return
    }
    slew_split_fan $point $kept [expr {$depth + 1}]
}

# Nets with a load over the margin at the slow corner; returns the count of
# nets split and buffers
proc slew_split {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::slew_split_bound [expr {round($::env(CLOSE_SLEW_SPAN_UM) * $dbu)}]
    set ::slew_split_count 0
    set ::slew_split_left 0
    set ::slew_split_macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::slew_split_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    # The design's limit at the margin of Liberty's 320 ps for the listing,
    # then one of a second, far above every Liberty limit, which leaves those
    # in force (a design limit tightens a pin's, never loosens it). The SDC's
    # unit of time is the picosecond, so the limits go through sta's units
    set limit [expr {320e-12 * (100 - $::env(SLEW_MARGIN)) / 100.0}]
    set_max_transition [sta::time_sta_ui $limit] [current_design]
    sta::with_output_to_variable text {report_check_types -max_slew -scenes slow -violators -digits 1}
    set_max_transition [sta::time_sta_ui 1.0] [current_design]
    set failing [dict create]
    foreach line [split $text \n] {
        if {![string match "*(VIOLATED)" [string trim $line]]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -of_objects $pin]
        dict set failing [get_full_name $net] [lindex $line 2]
    }
    set nets 0
    dict for {net_name slew} $failing {
        set net [get_nets $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set db_driver [expr {[llength $driver] == 1 ? [sta::sta_to_db_pin $driver] : "NULL"}]
        if {$db_driver eq "NULL" || [[$db_driver getNet] getSigType] eq "CLOCK"} {
            puts "close: slew split skips $net_name ($slew ps at its worst load): clock net or no driving cell"
            continue
        }
        set point [slew_split_xy $driver]
        set items {}
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            lappend items [list $pin {*}[slew_split_xy $pin]]
        }
        set before $::slew_split_count
        set master [[[$db_driver getInst] getMaster] getName]
        set bigger [lindex $::env(CLOSE_SLEW_BUFFERS) end]
        if {[slew_split_span $point $items] <= $::slew_split_bound} {
            # A buffer smaller than the largest of CLOSE_SLEW_BUFFERS takes its
            # place; any other driver gets one beside it
            set stronger [slew_split_stronger $master]
            if {[regexp {^BUFx([0-9]+)} $master -> drive] && [regexp {^BUFx([0-9]+)} $bigger -> largest] && $drive < $largest} {
                [$db_driver getInst] swapMaster [[ord::get_db] findMaster $bigger]
                puts "close: slew split resizes [[$db_driver getInst] getName] from $master to $bigger"
            } elseif {$stronger ne ""} {
                [$db_driver getInst] swapMaster [[ord::get_db] findMaster $stronger]
                puts "close: slew split resizes [[$db_driver getInst] getName] from $master to $stronger"
            } else {
                slew_split_buffer $items $point
            }
        } else {
            slew_split_fan $point $items 0
        }
        incr nets
        puts [format "close: slew split %s (%d loads, %.1f um, %s ps at its worst load): %d buffers" $net_name \
                  [llength $items] [expr {double([slew_split_span $point $items]) / $dbu}] $slew \
                  [expr {$::slew_split_count - $before}]]
    }
    if {$::slew_split_left} {
        puts "close: slew split stopped at CLOSE_SLEW_DEPTH on $::slew_split_left nets or halves"
    }
    return [list $nets $::slew_split_count]
}
