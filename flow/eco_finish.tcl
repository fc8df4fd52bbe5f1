# ----------------------------------------------------------------------------
# eco_finish.tcl    routed wires, fill and result of the ECO
# ----------------------------------------------------------------------------

# Third session of eco.mk. It reads the edited database that eco.tcl left in
# placed.odb, takes the wires of the changed nets from the router's DEF,
# fills the rows again and writes 6_1_fill.odb of the eco variant.

source $::env(SCRIPTS_DIR)/load.tcl

set base    $::env(ECO_BASE)
set work    $::env(ECO_WORK)
set results $::env(RESULTS_DIR)
set started [clock seconds]

proc elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

log_cmd read_db $work/placed.odb
set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Router result
# ----------------------------------------------------------------------------

# The router must leave no marker
set markers 0
if {[file exists $work/route_drc.rpt]} {
    set channel [open $work/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$markers > 0} {
    error "eco: the router left $markers markers, see $work/route_drc.rpt"
}

# Nets that each routing pass routed; a net's wires come from the DEF of the
# last pass that routed it
proc read_list {path} {
    set channel [open $path]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}
set source [dict create]
set passes [lsort -integer [lmap path [glob -nocomplain $work/routed_pass*.txt] {
    regsub {^.*routed_pass(\d+)\.txt$} $path {\1}
}]]
if {![llength $passes]} {
    error "eco: no routing pass left its list of routed nets in $work"
}
foreach pass $passes {
    foreach name [read_list $work/routed_pass$pass.txt] {
        dict set source $name $pass
    }
}

# The NETS section of each pass's DEF, each net's text after ROUTED
set changed [dict create]
foreach pass $passes {
    set channel [open $work/route_pass$pass.def]
    set in_nets 0
    set name {}
    set text {}
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set text {}
        }
        if {[dict exists $source $name] && [dict get $source $name] == $pass} {
            append text " " $line
            if {[string match "*;" [string trimright $line]]} {
                dict set changed $name $text
            }
        }
    }
    close $channel
}
dict for {name pass} $source {
    if {![dict exists $changed $name]} {
        error "eco: $name is not among the nets of route_pass$pass.def"
    }
}
puts "eco: wires of [dict size $changed] nets from routing passes $passes"

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Each NEW statement of the DEF wiring becomes a path of the net's wire:
# points with '*' for a repeated coordinate, vias, which change the layer,
# and patches (RECT). A kept net that the router took up at a marker loses
# its old wire. Nets lose a non-default rule that the router did not keep, as
# the flow's global route setup takes it off.
proc find_via {name} {
    set via [[[ord::get_db] getTech] findVia $name]
    if {$via ne "NULL"} {
        return [list tech $via]
    }
    set via [[ord::get_db_block] findVia $name]
    if {$via ne "NULL"} {
        return [list block $via]
    }
    error "eco: via $name of the router is not in the database"
}

# The router saw the kept wires only inside the route window of eco.tcl, so
# every wire of a changed net must lie inside it
set channel [open $work/route_window.txt]
lassign [string trim [read $channel]] window_x0 window_y0 window_x1 window_y1
close $channel
set outside {}

set encoder [odb::dbWireEncoder]
set wires 0
set no_route {}
dict for {name text} $changed {
    set net [$block findNet $name]
    if {![regexp {\+ (?:ROUTED|FIXED|COVER) (.*?)\s*(?:\+ [A-Z]+|;)} $text -> routing]} {
        lappend no_route $name
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL" && ![string match "*+ NONDEFAULTRULE*" $text]} {
        $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach statement [split [regsub -all {\s+NEW\s+} $routing "\n"] \n] {
        set statement [string map {( " ( " ) " ) "} $statement]
        set tokens [regexp -all -inline {\S+} $statement]
        set layer [$tech findLayer [lindex $tokens 0]]
        if {$layer eq "NULL"} {
            error "eco: $name is routed on an unknown layer [lindex $tokens 0]"
        }
        $encoder newPath $layer ROUTED
        set x {}
        set y {}
        set index 1
        while {$index < [llength $tokens]} {
            set token [lindex $tokens $index]
            if {$token eq "("} {
                set end [lsearch -start $index $tokens ")"]
                set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                if {$x < $window_x0 || $x > $window_x1 || $y < $window_y0 || $y > $window_y1} {
                    dict set outside $name 1
                }
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    $encoder addPoint $x $y
                }
                set index [expr {$end + 1}]
            } elseif {$token eq "RECT"} {
                lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx1 dy1 dx2 dy2
                $encoder addRect $dx1 $dy1 $dx2 $dy2
                incr index 7
            } elseif {$token in {TAPER TAPERRULE STYLE VIRTUAL MASK}} {
                error "eco: $name uses $token, which this import does not read"
            } else {
                lassign [find_via $token] kind via
                if {$kind eq "tech"} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia $via
                }
                incr index
            }
        }
    }
    $encoder end
    incr wires
}
if {[llength $no_route]} {
    puts "eco: [llength $no_route] changed nets have no wires: [lrange $no_route 0 9]"
    foreach name $no_route {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco: $name connects several pins and the router gave it no wires"
        }
    }
}
if {[dict size $outside]} {
    error "eco: [dict size $outside] changed nets leave the route window: [lrange [dict keys $outside] 0 9]"
}
puts "eco: wires of $wires changed nets taken from the router, all inside the route window ([elapsed])"

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

log_cmd filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $results/6_1_fill.odb
file copy -force $base/6_final.sdc $results/6_1_fill.sdc
file copy -force $base/6_final.sdc $results/5_route.sdc
puts "eco: done ([elapsed])"
