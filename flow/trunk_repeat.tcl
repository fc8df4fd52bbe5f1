# ----------------------------------------------------------------------------
# trunk_repeat.tcl    repeaters on the clock tree's slow trunk nets
# ----------------------------------------------------------------------------
# Sourced by close.tcl; trunk_repeat runs in the repair step of a round that
# changes the clock tree, with the round's extraction read, before the trunk
# drivers are upsized.
#
# On close_09's fourth round the project's clock tree check read 14 inputs
# of trunk buffers over 60 ps at TT, on six nets whose drivers the tree
# builder had placed 23 to 90 um from their loads (runs/close_09.rst). Their
# slew follows the Elmore delay of the wire to the pin, about 10 ps plus 4.5
# times that delay at TT, and the worst pins lay behind 12.3 to 30.9 ps,
# where about 11 ps meets the limit. Upsizing the drivers (close_08) leaves
# the wire's delay as it is; a repeater halfway to a load cuts the delay of
# each half to about a quarter.
#
# A trunk net is a clock net whose loads are all inputs of the tree's own
# buffers, inverters or clock gates. One whose loads include a pin over
# CLOSE_CLOCK_SLEW_PS at the slow corner has its loads grouped: halved along
# the longer side of their box until each group spans at most
# CLOSE_TRUNK_GROUP_UM (half perimeter). Every group then gets one
# CLOSE_TRUNK_REPEATER halfway from the driver to the group's centre, the
# near groups too, so that every load of the net is one buffer further from
# the root and the net's branches stay balanced against each other.
#
# The repairs of the round time the new nets without wire (EST-0104), and
# the driver's net keeps its extraction, now with fewer loads: the subtrees
# below the repeaters are timed later than they will be routed, by about
# the wire delay that the repeaters take off. The round that changes the
# tree is therefore followed by rounds that repair on the extraction of its
# route, as after the other changes of the tree.

proc trunk_repeat_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# Half perimeter of a list of items {pin x y}, in DBU
proc trunk_repeat_span {items} {
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    return [expr {([lindex $xs end] - [lindex $xs 0]) + ([lindex $ys end] - [lindex $ys 0])}]
}

# Groups of items, each within bound (DBU)
proc trunk_repeat_groups {items bound} {
    if {[llength $items] < 2 || [trunk_repeat_span $items] <= $bound} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [trunk_repeat_groups [lrange $sorted 0 [expr {$middle - 1}]] $bound] \
                   [trunk_repeat_groups [lrange $sorted $middle end] $bound]]
}

# A trunk net: every load an input of a buffer, inverter or clock gate
proc trunk_repeat_is_trunk {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

# Returns the count of nets repeated and of repeaters
proc trunk_repeat {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bound $::env(CLOSE_CLOCK_SLEW_PS)
    set group_bound [expr {round($::env(CLOSE_TRUNK_GROUP_UM) * $dbu)}]
    set cell $::env(CLOSE_TRUNK_REPEATER)
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
        error "close: CLOSE_TRUNK_REPEATER $cell is not in the libraries"
    }
    # Macro boxes, as slew_split keeps them, for repeaters that would land
    # inside one
    set ::slew_split_macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::slew_split_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    # Trunk nets with a load over the bound, with their worst load's slew
    set failing [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || ![trunk_repeat_is_trunk $net]} {
            continue
        }
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst > $bound} {
            dict set failing [$net getName] $worst
        }
    }
    set nets 0
    set repeaters 0
    dict for {name worst} $failing {
        set net [$block findNet $name]
        lassign [trunk_repeat_xy [$net getFirstOutput]] driver_x driver_y
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend items [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                                   {*}[trunk_repeat_xy $iterm]]
            }
        }
        set groups [trunk_repeat_groups $items $group_bound]
        foreach group $groups {
            set x 0.0
            set y 0.0
            foreach item $group {
                set x [expr {$x + double([lindex $item 1]) / [llength $group]}]
                set y [expr {$y + double([lindex $item 2]) / [llength $group]}]
            }
            set point [slew_split_clear [list [expr {round(($driver_x + $x) / 2)}] [expr {round(($driver_y + $y) / 2)}]]]
            set location [list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
            set pins [lmap item $group {lindex $item 0}]
            insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                -buffer_name close_trunk_$repeaters -net_name close_trunk_net_$repeaters
            # The repeater drives the group's loads now; both its nets are
            # clock nets, for the steps after it
            set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
            set inst [[sta::sta_to_db_pin $driver] getInst]
            if {[[$inst getMaster] getName] ne $cell} {
                error "close: no trunk repeater drives the loads of $name after insert_buffer"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    [$iterm getNet] setSigType CLOCK
                }
            }
            incr repeaters
        }
        incr nets
        puts [format "close: trunk net %s (%d loads, %.1f ps at its worst load): %d repeaters" $name \
                  [llength $items] $worst [llength $groups]]
    }
    puts "close: $nets trunk nets repeated, $repeaters repeaters"
    return [list $nets $repeaters]
}
