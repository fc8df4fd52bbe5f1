# ----------------------------------------------------------------------------
# eco_route.tcl    routes the changed nets of the ECO
# ----------------------------------------------------------------------------

# Second session of eco.mk, run once for each pass (ECO_ROUTE_PASS, up to
# ECO_ROUTE_PASSES). The first pass reads route_in.def, in which eco.tcl made every net
# that keeps its wires a special net, so that the router takes those wires as
# fixed shapes and routes the changed nets alone. The shapes reach the router
# through the DEF reader, as any special wiring does. A later pass reads the
# DEF of the pass before it and routes again only the nets at its markers,
# with every other wire held. The wires go back into the edited database in
# eco_finish.tcl, each net's from the last pass that routed it.

source $::env(SCRIPTS_DIR)/util.tcl

set work    $::env(ECO_WORK)
set started [clock seconds]

proc elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

set pass      [expr {[info exists ::env(ECO_ROUTE_PASS)] ? $::env(ECO_ROUTE_PASS) : 1}]
set last_pass [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 5}]
set previous  [expr {$pass - 1}]

# ----------------------------------------------------------------------------
# Markers and held wires
# ----------------------------------------------------------------------------

# Nets of the router's markers, from the sources of each marker
proc marker_nets {path} {
    set names {}
    if {![file exists $path]} {
        return $names
    }
    set block [ord::get_db_block]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            continue
        }
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                # The report escapes brackets whether or not the database does
                foreach candidate [list $name [string map {\\ {}} $name] [regsub -all {([][])} $name {\\\1}]] {
                    set net [$block findNet $candidate]
                    if {$net ne "NULL"} {
                        lappend names [$net getName]
                        break
                    }
                }
                if {$net eq "NULL"} {
                    error "eco: net $name of a marker is not in the design"
                }
            } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name pin]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
                    lappend names [[[$inst findITerm $pin] getNet] getName]
                }
            }
        }
    }
    close $channel
    return [lsort -unique $names]
}

# Boxes of the router's markers, widened by margin (database units)
proc marker_boxes {path margin} {
    set boxes {}
    if {![file exists $path]} {
        return $boxes
    }
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [expr {round($x0 * $scale) - $margin}] [expr {round($y0 * $scale) - $margin}] \
                                [expr {round($x1 * $scale) + $margin}] [expr {round($y1 * $scale) + $margin}]]
        }
    }
    close $channel
    return $boxes
}

proc read_list {path} {
    set channel [open $path]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# The route window of eco.tcl, outside which the router sees no kept wire
lassign [read_list $work/route_window.txt] window
lassign $window window_x0 window_y0 window_x1 window_y1

# A kept net at a marker is routed again with the changed nets, but only if
# all its pins lie inside the route window. A clock net is routed again too:
# its cells and pins stay as they are, and only its wire moves.
proc free_kept {net} {
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK"} {
        puts "eco: clock net $name at a marker is routed again"
    }
    if {[llength [$net getBTerms]]} {
        puts "eco: $name at a marker reaches a port and keeps its wires"
        return 0
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$box xMin] < $::window_x0 || [$box xMax] > $::window_x1 ||
            [$box yMin] < $::window_y0 || [$box yMax] > $::window_y1} {
            puts "eco: $name at a marker reaches outside the route window and keeps its wires"
            return 0
        }
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    return 1
}

proc via_origin {shape} {
    set point [$shape getViaXY]
    if {[llength $point] == 2} {
        return $point
    }
    return [list [$point getX] [$point getY]]
}

# Wires of a net routed in the pass before become special shapes, which the
# router holds as they are
proc hold_wires {net} {
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set swire [odb::dbSWire_create $net ROUTED]
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [via_origin $shape] x y
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [lsort -unique [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] {
    read_lef $lef
}

# Nets that an earlier pass of this run routed
set routed_before [dict create]
for {set index 1} {$index < $pass} {incr index} {
    if {[file exists $work/routed_pass$index.txt]} {
        foreach name [read_list $work/routed_pass$index.txt] {
            dict set routed_before $name 1
        }
    }
}

if {$pass == 1 || ![file exists $work/route_pass$previous.def]} {
    # Every changed net, and the kept nets at the markers of earlier passes
    if {$pass == 1} {
        file delete -force {*}[glob -nocomplain $work/route_pass*.def $work/routed_pass*.txt $work/route_drc_*.rpt]
    }
    read_def $work/route_in.def
    set block [ord::get_db_block]
    set changed [read_list $work/routed_nets.txt]
    foreach name $changed {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
            error "eco: $name is not a changed net without wires in route_in.def"
        }
    }
    set to_route $changed
    for {set index 1} {$index < $pass} {incr index} {
        foreach name [marker_nets $work/route_drc_$index.rpt] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [free_kept $net]} {
                lappend to_route $name
            }
        }
    }
} else {
    # The nets at the markers of the pass before, every other wire held
    read_def $work/route_pass$previous.def
    set block [ord::get_db_block]
    set at_markers [dict create]
    foreach name [marker_nets $work/route_drc_$previous.rpt] {
        dict set at_markers $name 1
    }

    # Routing the two nets of a marker again among held wires can repeat
    # it (route_04, pass 2), so every local net with a wire or via within
    # ECO_MARKER_MARGIN (um, 0.5 by default) of a marker is routed again with
    # them: one whose pins all lie within 5 um of the marker, and no clock
    # net, whose wires set the frozen tree's delays. With every net within
    # 1 um, 163 nets came with one marker on route_04, mostly long ones, and
    # their route took 11 GB and left 31 markers.
    set margin_um [expr {[info exists ::env(ECO_MARKER_MARGIN)] ? $::env(ECO_MARKER_MARGIN) : 0.5}]
    set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
    set boxes [marker_boxes $work/route_drc_$previous.rpt $margin]
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    proc near_marker {shape} {
        foreach box $::boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                return 1
            }
        }
        return 0
    }
    set reach [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
    proc local {net} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getInst] getBBox]
            set inside 0
            foreach box $::boxes {
                lassign $box x0 y0 x1 y1
                if {[$pin xMin] >= $x0 - $::reach && [$pin xMax] <= $x1 + $::reach &&
                    [$pin yMin] >= $y0 - $::reach && [$pin yMax] <= $y1 + $::reach} {
                    set inside 1
                }
            }
            if {!$inside} {
                return 0
            }
        }
        return 1
    }
    set neighbours 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $at_markers [$net getName]] || ![local $net]} {
            continue
        }
        set near 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[near_marker $sbox]} {
                    set near 1
                    break
                }
            }
        }
        if {!$near && [$net getWire] ne "NULL"} {
            $path_itr begin [$net getWire]
            while {!$near && [$path_itr getNextPath $path]} {
                while {[$path_itr getNextShape $path_shape]} {
                    if {[near_marker [$path_shape cget -shape]]} {
                        set near 1
                        break
                    }
                }
            }
        }
        if {$near} {
            dict set at_markers [$net getName] 1
            incr neighbours
        }
    }
    puts "eco: [llength $boxes] markers of pass $previous, $neighbours more local nets within $margin_um um of them"
    set held 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $at_markers [$net getName]]} {
            hold_wires $net
            incr held
        }
    }
    set to_route {}
    foreach name [dict keys $at_markers] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![$net isSpecial]} {
            odb::dbWire_destroy [$net getWire]
            lappend to_route $name
        } elseif {[dict exists $routed_before $name]} {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            $net clearSpecial
            lappend to_route $name
        } elseif {[free_kept $net]} {
            lappend to_route $name
        }
    }
    puts "eco: wires of $held nets from pass $previous held"
}
set to_route [lsort -unique $to_route]
puts "eco: route pass $pass, [llength $to_route] nets to route ([elapsed])"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# Layers and reserve as in the base
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[env_var_exists_and_non_empty MIN_CLK_ROUTING_LAYER]} {
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
source $::env(FLOW_DIR)/grt_setup.tcl

set route_args [list -output_drc $work/route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

global_route -congestion_iterations 12 -allow_congestion -verbose
file delete -force $work/route_drc.rpt
detailed_route {*}$route_args

# Each pass keeps its markers, its DEF and the nets it routed
set markers 0
if {[file exists $work/route_drc.rpt]} {
    file copy -force $work/route_drc.rpt $work/route_drc_$pass.rpt
    set channel [open $work/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
write_def $work/route_pass$pass.def
set channel [open $work/routed_pass$pass.txt w]
puts $channel [join $to_route \n]
close $channel
puts "eco: pass $pass routed [llength $to_route] nets and left $markers markers ([elapsed])"

if {$markers > 0 && $pass < $last_pass} {
    puts "eco: the nets at the markers are routed again in pass [expr {$pass + 1}]"
    exit
}
file copy -force $work/route_pass$pass.def $work/route_out.def
