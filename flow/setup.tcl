# ----------------------------------------------------------------------------
# setup.tcl    floorplan geometry and object queries
# ----------------------------------------------------------------------------

# Sizes are in um. Every stage script sources this file after the design is
# loaded; the geometry follows from the core box and the macro masters alone.

namespace eval plan {}

proc plan::um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan::dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan::env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Macro instances of one memory, in index order (u_rmep_cfg_0 .. _3)
proc plan::macros {memory} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[regexp "(^|\[./\])u_${memory}_(\\d+)\[./\]" [$inst getName] -> lead index]} {
            lappend found [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc plan::master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "master $name is not loaded"
    }
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc plan::is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Buffers and inverters: one signal input and one output
proc plan::is_repeater {inst} {
    set signals 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            incr signals
        }
    }
    return [expr {$signals == 2 && ![is_register $inst] && ![[$inst getMaster] isBlock]}]
}

# Registers reached from ports through buffers and inverters only: the
# enqueue bus stages, found by their connection to enq_in and enq_out.
proc plan::port_registers {port_pattern direction} {
    set found [dict create]
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $port_pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                if {[is_register $inst]} {
                    dict set found [$inst getName] $inst
                } elseif {[is_repeater $inst]} {
                    foreach term [$inst getITerms] {
                        if {$term ne $iterm && [$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
                            lappend next [$term getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $found]
}

# Registers whose names match one of the patterns, with their fan-in logic
# back to the registers and macros that feed it
proc plan::cone {patterns} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {![is_register $inst]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set members [$inst getName] $inst
            }
        }
    }
    set frontier [dict values $members]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    continue
                }
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    set name [$source getName]
                    if {[dict exists $members $name] || [is_register $source]} {
                        continue
                    }
                    if {[[$source getMaster] isBlock]} {
                        continue
                    }
                    dict set members $name $source
                    lappend next $source
                }
            }
        }
        set frontier $next
    }
    return [dict values $members]
}

proc plan::area {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $total
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# The CCM memories stand in one row along the north edge from the west corner:
# rmep_cfg 0 to 3, then rmep_state 0 to 3 in two columns of two. The walker
# memories stand in one row along the south edge up to the east corner:
# svc_tab 0 and 1, then child_list 0 and 1. Each pair faces its pin edges
# across a channel (MY on the west, R0 on the east); pairs abut back to back.
proc plan::compute {} {
    variable geometry
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die  [$block getDieArea]
    dict set geometry core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
    dict set geometry die  [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    lassign [dict get $geometry core] core_llx core_lly core_urx core_ury

    lassign [master_size fakeram_256x128] wide tall
    lassign [master_size fakeram_256x64]  wide_small tall_small
    set halo_x  [env_or MACRO_ROWS_HALO_X 1.0]
    set halo_y  [env_or MACRO_ROWS_HALO_Y 1.08]
    set channel [expr {[env_or CHANNEL_ROW_UM 14.04] + 2 * $halo_x}]
    dict set geometry halo    [list $halo_x $halo_y]
    dict set geometry channel $channel

    # The macro pins sit on M4 tracks when a macro's origin is on the M4
    # pitch, so the north row starts that far below the core edge
    set pitch   [um [[[$block getTech] findLayer M4] getPitch]]
    set north_y [expr {floor(($core_ury - $tall) / $pitch) * $pitch}]

    # North row, west to east: {memory index column_x y orientation}
    set x $core_llx
    set places {}
    foreach {memory first orient} {rmep_cfg 0 MY rmep_cfg 1 R0 rmep_cfg 2 MY rmep_cfg 3 R0} {
        lappend places [list $memory $first $x $north_y $orient]
        set x [expr {$x + $wide + ($orient eq "MY" ? $channel : 0)}]
    }
    # A stacked pair stands apart by the first common multiple of the row
    # height and the M4 pitch above 1 um: abutted, the upper macro's lowest
    # pin (rd_out[0], 48 nm above its edge) leaves a wire no M4 spacing to
    # the lower macro's obstruction.
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set stack_gap  $row_height
    while {$stack_gap < 1.0 || abs($stack_gap / $pitch - round($stack_gap / $pitch)) > 1e-6} {
        set stack_gap [expr {$stack_gap + $row_height}]
    }
    set north_low [expr {$north_y - $stack_gap}]
    foreach {top bottom orient} {0 1 MY 2 3 R0} {
        lappend places [list rmep_state $top    $x [expr {$north_y + $tall_small}] $orient]
        lappend places [list rmep_state $bottom $x [expr {$north_y - $stack_gap}] $orient]
        set x [expr {$x + $wide_small + ($orient eq "MY" ? $channel : 0)}]
    }
    set north_east $x

    # South row, west to east, ending at the east corner
    set x [expr {$core_urx - 4 * $wide - 2 * $channel}]
    set south_west $x
    foreach {memory index orient} {svc_tab 0 MY svc_tab 1 R0 child_list 0 MY child_list 1 R0} {
        lappend places [list $memory $index $x $core_lly $orient]
        set x [expr {$x + $wide + ($orient eq "MY" ? $channel : 0)}]
    }

    if {$south_west < $north_east} {
        error "core [format %.1f [expr {$core_urx - $core_llx}]] um wide is too narrow for the macro rows ([format %.1f [expr {$north_east - $core_llx + $core_urx - $south_west}]] um)"
    }
    dict set geometry places     $places
    dict set geometry north_east $north_east
    dict set geometry north_y    $north_y
    dict set geometry north_low  $north_low
    dict set geometry south_west $south_west
    dict set geometry south_top  [expr {$core_lly + $tall}]
    return $geometry
}

proc plan::get {key} {
    variable geometry
    if {![info exists geometry]} {
        compute
    }
    return [dict get $geometry $key]
}
