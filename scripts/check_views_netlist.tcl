# ----------------------------------------------------------------------------
# check_views_netlist.tcl    Verilog netlist against the routed database
# ----------------------------------------------------------------------------

# openroad -no_init -exit -db DATABASE.odb scripts/check_views_netlist.tcl
# with NETLIST set (the Verilog view). The module must have the block's name
# and exactly its signal ports, bus by bus and bit by bit, with their
# directions. Every instance of a cell with signal pins must appear with its
# master and the nets of all its connected signal pins, and no other
# instance may appear. Fill, taps and decaps are physical only and left out.
# Names are compared without the escapes of either format.

if {![info exists ::env(NETLIST)] || ![file exists $::env(NETLIST)]} {
    puts "VIEWS NETLIST CHECK FAIL: NETLIST is not set or missing"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "VIEWS NETLIST CHECK FAIL: no database loaded"
    exit 1
}

set faults {}
proc fault {text} {
    if {[string length $text] > 300} {
        set text "[string range $text 0 296]..."
    }
    lappend ::faults $text
    if {[llength $::faults] <= 20} {
        puts "fault: $text"
    }
}

proc plain {name} {
    return [string map {\\ {}} [string trim $name]]
}

# ----------------------------------------------------------------------------
# Netlist text: ports and instances of the block's module
# ----------------------------------------------------------------------------

set channel [open $::env(NETLIST)]
set text [read $channel]
close $channel

set module ""
set ports {}
set instances {}
set statement ""
foreach line [split $text \n] {
    append statement " " $line
    if {![string match *\;* $line]} continue
    set current [string trim $statement]
    set statement ""
    if {[regexp {^module\s+(\S+)\s*\(} $current -> name]} {
        if {$module ne ""} {
            fault "the netlist holds a second module $name"
        }
        set module $name
        continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;$} $current -> direction high low name]} {
        if {$high eq ""} {
            dict set ports [plain $name] $direction
        } else {
            for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
                dict set ports "[plain $name]\[$bit\]" $direction
            }
        }
        continue
    }
    if {[regexp {^(wire|assign|endmodule)\M} $current]} continue
    if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$} $current -> master name connections]} {
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
            set net [string trim $net]
            if {$net eq ""} continue

            # A bus pin takes a concatenation, most significant bit first
            if {[regexp {^\{(.*)\}$} $net -> items]} {
                set items [split $items ,]
                set bit [llength $items]
                foreach item $items {
                    dict set pins "$pin\[[incr bit -1]\]" [plain $item]
                }
                continue
            }
            dict set pins $pin [plain $net]
        }
        dict set instances [plain $name] [list $master $pins]
    }
}

if {$module ne [$block getName]} {
    fault "module '$module', the block is [$block getName]"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain [$bterm getName]]
    incr port_count
    set direction [string tolower [$bterm getIoType]]
    if {![dict exists $ports $name]} {
        fault "port $name is not declared"
    } elseif {[dict get $ports $name] ne $direction} {
        fault "port $name is declared [dict get $ports $name], the database has $direction"
    }
    dict unset ports $name
}
foreach name [dict keys $ports] {
    fault "declared port $name is no port of the database"
}

# ----------------------------------------------------------------------------
# Instances and connections
# ----------------------------------------------------------------------------

set physical {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set checked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    set skipped [expr {!$signal}]
    foreach pattern $physical {
        if {[string match $pattern [$master getType]]} {
            set skipped 1
        }
    }
    if {$skipped} continue
    set name [plain [$inst getName]]
    if {![dict exists $instances $name]} {
        fault "instance $name ([$master getName]) is not in the netlist"
        continue
    }
    lassign [dict get $instances $name] netlist_master netlist_pins
    if {$netlist_master ne [$master getName]} {
        fault "instance $name is $netlist_master in the netlist, [$master getName] in the database"
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set pins [plain [[$iterm getMTerm] getName]] [plain [$net getName]]
    }
    if {[lsort -stride 2 $pins] ne [lsort -stride 2 $netlist_pins]} {
        fault "instance $name connects {[lsort -stride 2 $netlist_pins]} in the netlist, {[lsort -stride 2 $pins]} in the database"
    }
    dict unset instances $name
    incr checked
}
foreach name [dict keys $instances] {
    fault "netlist instance $name is not in the database"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {[llength $faults]} {
    puts "VIEWS NETLIST CHECK FAIL: [llength $faults] fault(s), first: [lindex $faults 0]"
    exit 1
}
puts "VIEWS NETLIST CHECK PASS: $port_count ports and $checked instances with their connections, in $::env(NETLIST)"
