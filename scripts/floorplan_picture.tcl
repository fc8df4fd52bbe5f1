# ----------------------------------------------------------------------------
# floorplan_picture.tcl    floorplan objects of a database as boxes
# ----------------------------------------------------------------------------

# openroad -no_init -exit scripts/floorplan_picture.tcl with DATABASE, BOXES
# and ECO_REGION_PATTERN in the environment. Writes one line per box, in um,
# as class, corners and name.

proc fail {message} {
    puts "FLOORPLAN PICTURE FAIL: $message"
    exit 1
}

if {![file readable $::env(DATABASE)]} {
    fail "$::env(DATABASE) cannot be read"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(DATABASE) holds no block"
}

set out [open $::env(BOXES) w]
set scale [$block getDbUnitsPerMicron]
proc box {class rect {name ""}} {
    global out scale
    puts $out [format "%s %.3f %.3f %.3f %.3f %s" $class \
        [expr {[$rect xMin] / double($scale)}] [expr {[$rect yMin] / double($scale)}] \
        [expr {[$rect xMax] / double($scale)}] [expr {[$rect yMax] / double($scale)}] $name]
}

box die [$block getDieArea]
box core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Instances by class
# ----------------------------------------------------------------------------

# The enqueue stages are named after the RTL registers of oam_enq_pipe, and
# the walker cells are the members of the region that holds the read
# pointers named by ECO_REGION_PATTERN.
set count [dict create macro 0 enq_west 0 enq_east 0 clock_cell 0 clock_gate 0 cell 0]
set walker_region NULL
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type ne "BLOCK" && ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }

    if {[$master isBlock]} {
        set class macro
        regsub {\.u_macro$} $name {} name
        regsub {^u_} $name {} name
    } elseif {[string match u_enq_pipe.stage1* $name]} {
        set class enq_west
    } elseif {[string match u_enq_pipe.enq_out* $name]} {
        set class enq_east
    } else {
        set class cell
        if {![regexp {^(DFF|SDF)} [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set class [expr {[string match ICG* [$master getName]] ? "clock_gate" : "clock_cell"}]
                    break
                }
            }
        }
    }

    if {$walker_region eq "NULL" && [$inst getGroup] ne "NULL"} {
        foreach pattern $::env(ECO_REGION_PATTERN) {
            if {[string match $pattern $name]} {
                set walker_region [[$inst getGroup] getRegion]
            }
        }
    }
    dict incr count $class
    box $class [$inst getBBox] [expr {$class eq "macro" ? $name : ""}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set regions 0
foreach region [$block getRegions] {
    set class fence
    if {$region eq $walker_region} {
        set class walker_fence
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                box walker_cell [$inst getBBox]
            }
        }
    }
    foreach boundary [$region getBoundaries] {
        box $class $boundary [$region getName]
    }
    incr regions
}

# ----------------------------------------------------------------------------
# Clock tree wires
# ----------------------------------------------------------------------------

# Only nets between tree cells are drawn. The leaf nets down to the
# registers would cover the whole die.
set wires 0
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {$leaf} {
        continue
    }
    set walk [odb::dbWirePathItr]
    $walk begin [$net getWire]
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia]} {
                box clock_wire $shape
                incr wires
            }
        }
    }
}
close $out

# ----------------------------------------------------------------------------
# Expected classes
# ----------------------------------------------------------------------------

puts [format "macros %d, enqueue registers %d west and %d east, regions %d, clock cells %d, clock gates %d, clock wire segments %d, cells %d" \
    [dict get $count macro] [dict get $count enq_west] [dict get $count enq_east] $regions \
    [dict get $count clock_cell] [dict get $count clock_gate] $wires [dict get $count cell]]
foreach {class what} {macro "SRAM macros" enq_west "west enqueue registers" enq_east "east enqueue registers" clock_cell "clock tree cells" cell "standard cells"} {
    if {[dict get $count $class] == 0} {
        fail "no $what in $::env(DATABASE)"
    }
}
if {$regions == 0} {
    fail "no regions in $::env(DATABASE)"
}
if {$walker_region eq "NULL"} {
    fail "no region holds a register matching $::env(ECO_REGION_PATTERN)"
}
