# ----------------------------------------------------------------------------
# check_floorplan.tcl    floorplan and scan targets on a placed database
# ----------------------------------------------------------------------------

# openroad -exit -db DATABASE.odb scripts/check_floorplan.tcl   (from the project root)
# Prints one line per finding and ends with FLOORPLAN CHECK PASS or FAIL.

if {[ord::get_db_block] eq "NULL"} {
    puts "FLOORPLAN CHECK FAIL: no database loaded"
    exit 1
}

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The specification's utilization at the start of placement is 52%. The
# outline is sized for it after the scan swap, so a floorplan must be within
# 1.5 points; placement repair may add buffers and upsize up to 8 points more.
set utilization_target    52.0
set utilization_tolerance 1.5
set placement_growth      8.0

set aspect_target    1.6
set aspect_tolerance 0.02

# Keep-out around each macro, and the narrowest row that still gets taps
set halo_x       1.0
set halo_y       1.08
set row_min_um   14.0

set channel_min_um [expr {$row_min_um + 2 * $halo_x}]

# Register columns of the enqueue bus, measured from the core edge
set column_depth_um 20.0

# Routing settings of the flow
set config [read [open flow/config.mk]]
set max_routing_layer [expr {[regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> layer] ? $layer : ""}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr {$die_width / $die_height}]
puts [format "outline: die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    fail [format "aspect %.3f is not %.1f:1 with the long side west to east" $aspect $aspect_target]
}

set cell_area  0.0
set macro_area 0.0
set placed     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match {TAPCELL*} [$master getName]] && ![string match {FILL*} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isPlaced]} {
            incr placed
        }
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set ceiling [expr {$utilization_target + $utilization_tolerance + ($placed ? $placement_growth : 0)}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2), allowed %.1f to %.1f%%" \
    $utilization $cell_area $macro_area [expr {$utilization_target - $utilization_tolerance}] $ceiling]
if {$utilization < $utilization_target - $utilization_tolerance || $utilization > $ceiling} {
    fail [format "utilization %.1f%% is off the %.0f%% target" $utilization $utilization_target]
}

# ----------------------------------------------------------------------------
# Macros: rows, orientation, keep-outs
# ----------------------------------------------------------------------------

# North row: rmep_cfg and rmep_state against the north core edge, west part.
# South row: svc_tab and child_list against the south core edge, east part.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    fail "[llength $macros] macros, not 12"
}

# Rows are 84 um tall, give or take the M4 pitch on which macro pins align.
# The stacked rmep_state pairs stand 2.16 um apart and reach that far lower.
set row_height 84.0
set stack_gap  2.16
set pitch_m4   [um [[$tech findLayer M4] getPitch]]
set north_east [um [$core xMin]]
set south_west [um [$core xMax]]
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {[regexp {u_(rmep_cfg|rmep_state)_\d} $name]} {
        if {[um [$core yMax]] - [um [$box yMin]] > $row_height + $stack_gap + $pitch_m4} {
            fail "$name is not in the 84 um row along the north edge"
        }
        set north_east [expr {max($north_east, [um [$box xMax]])}]
    } elseif {[regexp {u_(svc_tab|child_list)_\d} $name]} {
        if {[um [$box yMax]] - [um [$core yMin]] > $row_height + $pitch_m4} {
            fail "$name is not in the 84 um row along the south edge"
        }
        set south_west [expr {min($south_west, [um [$box xMin]])}]
    } else {
        fail "$name belongs to no macro row"
    }
    if {$orient ni {R0 MY}} {
        fail "$name is $orient; the rows use R0 and MY only"
    }
}
# Stacked macros must not abut: the upper one's lowest pin lies 48 nm above
# its edge, too close for an M4 wire beside the lower one's obstruction
foreach upper $macros {
    foreach lower $macros {
        set a [$upper getBBox]
        set b [$lower getBBox]
        if {$upper eq $lower || [$a xMin] != [$b xMin] || [$a yMin] <= [$b yMin]} {
            continue
        }
        if {[um [$a yMin]] - [um [$b yMax]] < 1.0} {
            fail "[$upper getName] stands [format %.2f [expr {[um [$a yMin]] - [um [$b yMax]]}]] um above [$lower getName]; stacked macros need 1 um"
        }
    }
}

if {$north_east > $south_west} {
    fail [format "north row (to %.1f um) and south row (from %.1f um) overlap west to east" $north_east $south_west]
}

# Pins are on the west edge in R0 and on the east edge in MY. Each pin edge
# faces the pin edge of its pair across a channel wide enough for tapped rows.
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MY"} {
        continue
    }
    set partner ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax] &&
            [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            if {$partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin]} {
                set partner $other
            }
        }
    }
    if {$partner eq ""} {
        fail "[$inst getName] faces no macro across its channel"
        continue
    }
    set channel [expr {[um [[$partner getBBox] xMin]] - [um [$box xMax]]}]
    if {$channel < $channel_min_um} {
        fail [format "channel between [$inst getName] and [$partner getName] is %.2f um, under %.2f" $channel $channel_min_um]
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set facing 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY" && [$other_box xMax] < [$box xMin] &&
            [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            set facing 1
        }
    }
    if {[$inst getOrient] eq "R0" && !$facing} {
        fail "[$inst getName] has its pin edge to no partner"
    }
}

# Keep-outs: no row and no cell within the halo, and no short row beside a macro
foreach inst $macros {
    set box [$inst getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
                  [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
    set intruders 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders rows enter the keep-out of [$inst getName]"
    }
}
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $row_min_um} {
        incr short_rows
    }
}
if {$short_rows} {
    fail "$short_rows rows beside macros are under $row_min_um um and get no taps"
}
# Cells are judged against the macros once they are legalized on the rows
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set legal     1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        if {([lindex [$inst getLocation] 1] - [$core yMin]) % $row_pitch} {
            set legal 0
            break
        }
    }
}
set covered 0
foreach inst [$block getInsts] {
    if {!$legal || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        if {[overlaps $box [$macro getBBox]]} {
            incr covered
        }
    }
}
if {!$legal} {
    puts "keep-outs: cells are not legalized yet, so only the rows are judged"
}
if {$covered} {
    fail "$covered cells overlap macros"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge of each port group, first pattern first
set sides {
    enq_in*        west
    enq_out*       east
    ccm_*          north
    port_status*   north
    timebase_*     north
    desc_*         south
    irq*           south
    reg_*          south
    scan_*         south
    test_mode      south
    core_clk       south
    mgmt_clk       south
    core_rst_n     south
    mgmt_rst_n     south
}
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    if {$side eq ""} {
        fail "port $name belongs to no port group"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [$box getTechLayer]
        switch $side {
            west  {set ok [expr {[$box xMin] == [$die xMin]}]}
            east  {set ok [expr {[$box xMax] == [$die xMax]}]}
            north {set ok [expr {[$box yMax] == [$die yMax] && [um [$box xMin]] >= $north_east}]}
            south {set ok [expr {[$box yMin] == [$die yMin] && [um [$box xMax]] <= $south_west}]}
        }
        if {!$ok} {
            fail [format "port $name at %.2f %.2f is not on its $side stretch" [um [$box xMin]] [um [$box yMin]]]
        }
        if {[$layer getRoutingLevel] > $max_level} {
            fail "port $name is on [$layer getName], above $max_routing_layer"
        }
    }
}

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------

if {$max_routing_layer ne "M7"} {
    fail "the flow routes signals up to '$max_routing_layer', not M7"
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    foreach layer {M1 M2 M5 M6 M8 M9} {
        if {$layer ni $layers} {
            fail "$net_name has no straps on $layer"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        fail "signal net [$net getName] has special wiring"
        break
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flop is a scan flop whose enable comes from scan_en through repeaters
proc driver_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return ""
        }
        set net $input
    }
    return ""
}

set flops 0
set plain 0
set loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {DFF*} $master]} {
        incr plain
    } elseif {[string match {SDF*} $master]} {
        incr flops
        set enable [[$inst findITerm SE] getNet]
        set input  [[$inst findITerm SI] getNet]
        if {$enable eq "NULL" || [driver_root $enable] ne "scan_en" || $input eq "NULL"} {
            incr loose
        }
    }
}
puts "scan: $flops scan flops, $plain plain flops, $loose with SE off scan_en or SI open"
if {$plain} {
    fail "$plain flops are not scan flops"
}
if {$loose} {
    fail "$loose scan flops have SE off scan_en or SI open"
}

# ----------------------------------------------------------------------------
# Enqueue bus columns
# ----------------------------------------------------------------------------

# Registers one repeater chain from enq_in are stage one; from enq_out, stage two
proc port_registers {pattern direction} {
    set found [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match {SDF*} $master] || [string match {DFF*} $master]} {
                    dict set found [$inst getName] $inst
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    foreach term [$inst getITerms] {
                        if {$term ne $iterm && [$term getSigType] eq "SIGNAL"} {
                            set next [$term getNet]
                        }
                    }
                }
            }
            set net $next
        }
    }
    return [dict values $found]
}

foreach {pattern direction edge} {enq_in* in west enq_out* out east} {
    set registers [port_registers $pattern $direction]
    set far 0
    foreach inst $registers {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set depth [expr {$edge eq "west" ? [um [$box xMin]] - [um [$core xMin]] : [um [$core xMax]] - [um [$box xMax]]}]
        if {$depth > $column_depth_um} {
            incr far
        }
    }
    puts "enqueue: [llength $registers] registers on $pattern, $far beyond $column_depth_um um of the $edge edge"
    if {[llength $registers] != 576} {
        fail "$pattern reaches [llength $registers] registers, not 576"
    }
    if {$far} {
        fail "$far registers on $pattern stand beyond $column_depth_um um of the $edge edge"
    }
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures findings"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
