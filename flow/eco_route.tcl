# ----------------------------------------------------------------------------
# eco_route.tcl    routes the changed nets of the ECO
# ----------------------------------------------------------------------------

# Second session of eco.mk. It reads route_in.def, in which eco.tcl made every
# net that keeps its wires a special net, so that the router takes those
# wires as fixed shapes and routes the changed nets alone. The shapes reach
# the router through the DEF reader, as any special wiring does. The wires of
# the changed nets go back into the edited database in eco_finish.tcl.

source $::env(SCRIPTS_DIR)/util.tcl

set work    $::env(ECO_WORK)
set started [clock seconds]

proc elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [lsort -unique [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] {
    read_lef $lef
}
read_def $work/route_in.def

set block [ord::get_db_block]
set channel [open $work/routed_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
        error "eco: $name is not a changed net without wires in route_in.def"
    }
}
puts "eco: [llength $changed] changed nets to route ([elapsed])"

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
                lappend names $name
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

# A marker against a kept wire that the router cannot move is cleared by
# routing that net again too. eco.mk runs this session up to three times
# (ECO_ROUTE_PASS); each pass frees the kept nets that the markers of the
# passes before named, taking off their special shapes ahead of the route.
set pass [expr {[info exists ::env(ECO_ROUTE_PASS)] ? $::env(ECO_ROUTE_PASS) : 1}]
set last_pass 3
set freed_file $work/route_freed.txt
if {$pass == 1} {
    file delete -force $freed_file
} elseif {[file exists $freed_file]} {
    set channel [open $freed_file]
    foreach name [split [string trim [read $channel]] \n] {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        lappend changed $name
    }
    close $channel
}
puts "eco: route pass $pass, [llength $changed] nets to route"

global_route -congestion_iterations 12 -allow_congestion -verbose
file delete -force $work/route_drc.rpt
detailed_route {*}$route_args
puts "eco: detailed route done ([elapsed])"

# A kept net is freed only if all its pins lie inside the route window of
# eco.tcl, outside which the router sees no kept wire
set channel [open $work/route_window.txt]
lassign [string trim [read $channel]] window_x0 window_y0 window_x1 window_y1
close $channel
set held {}
foreach name [marker_nets $work/route_drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set inside 1
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$box xMin] < $window_x0 || [$box xMax] > $window_x1 || [$box yMin] < $window_y0 || [$box yMax] > $window_y1} {
            set inside 0
        }
    }
    if {$inside && [llength [$net getBTerms]] == 0} {
        lappend held $name
    } else {
        puts "eco: $name at a marker reaches outside the route window and stays"
    }
}
if {[llength $held] && $pass < $last_pass} {
    set channel [open $freed_file a]
    puts $channel [join $held \n]
    close $channel
    puts "eco: [llength $held] kept nets at the markers are routed again in the next pass: $held"
    exit
}

set channel [open $work/routed_nets.txt w]
puts $channel [join $changed \n]
close $channel
write_def $work/route_out.def
puts "eco: wires of [llength $changed] changed nets in route_out.def ([elapsed])"
