# ----------------------------------------------------------------------------
# check_clock_tree.tcl    insertion delay, skew and slew per clock and corner
# ----------------------------------------------------------------------------

# openroad -no_init -exit -db DATABASE.odb scripts/check_clock_tree.tcl
# (from the project root). Reads the flow's slow and fast corners and the
# flow's SDC with propagated clocks, at the slow, fast and typical corners,
# with parasitics extracted on a routed database and estimated from
# placement before routing. Fails where a clock port still drives a register
# or clock gate, which is the case before the clock tree, where a register
# has no clock arrival, or where a pin of the tree has a slew over 60 ps at
# the typical corner.

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "CLOCK TREE FAIL: no database loaded"
    exit 1
}

set clocks {core_clk mgmt_clk}

# ----------------------------------------------------------------------------
# Corners as the flow reads them
# ----------------------------------------------------------------------------

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast typ
foreach {corner process} {slow SS fast FF typ TT} {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $libraries/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach memory {fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner $libraries/$memory.lib
    }
}

set clock_tree_built 1
read_sdc constraints/hibiscus_oam.sdc
source flow/layer_rc.tcl

# Parasitics: with SPEF_DIR set, its SS.spef, FF.spef and TT.spef for the
# slow, fast and typical corners (as a sign-off run writes them); else
# extracted from the wires where the database is routed, else estimated from
# placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF_DIR)]} {
    foreach {corner file} {slow SS fast FF typ TT} {
        set spef [file join $::env(SPEF_DIR) $file.spef]
        if {![file exists $spef]} {
            puts "CLOCK TREE FAIL: $spef is missing"
            exit 1
        }
        read_spef -corner $corner $spef
    }
    puts "parasitics: read from $::env(SPEF_DIR)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    puts "parasitics: extracted from the routed wires"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# ----------------------------------------------------------------------------
# Tree built
# ----------------------------------------------------------------------------

# A built tree leaves only buffers or inverters on each clock port's net
foreach clock $clocks {
    set net [[$block findBTerm $clock] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        set master [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$master getMaster] getName]]} {
            incr sinks
        }
    }
    puts "tree: $clock port net drives [llength [$net getITerms]] pins, $sinks of them registers or gates"
    if {$sinks} {
        fail "$clock drives $sinks registers or clock gates with no clock tree"
    }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Latency over every register clock pin, from report_clock_latency's
# rise-to-rise section
foreach corner {slow fast typ} {
    foreach clock $clocks {
        sta::redirect_string_begin
        report_clock_latency -clocks [get_clocks $clock] -scenes $corner -digits 1
        set report [sta::redirect_string_end]
        set section [lindex [regexp -inline {rise -> rise(.*?)(fall -> fall|$)} $report] 1]
        if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $section -> earliest latest] ||
            ![regexp -line {^\s*(-?[0-9.]+) skew$} $section -> skew]} {
            fail "no clock latency for $clock at $corner"
            continue
        }
        puts [format "latency: %-8s %-4s insertion %7.1f to %7.1f ps, skew %6.1f ps" \
            $clock $corner $earliest $latest $skew]
    }
}

# ----------------------------------------------------------------------------
# Clock slew at every pin of the tree
# ----------------------------------------------------------------------------

# The tree's pins are found from each clock port forward through buffers,
# inverters and clock gates: their inputs and outputs, the clock gates' and
# registers' clock pins, and the SRAMs' clock pins. The kit's clock slew
# limit is 60 ps at the typical corner; slow and fast are reported.
set clock_slew_limit 60.0
set tree_pins    {}
set open_outputs 0
set seen [dict create]
foreach clock $clocks {
    set queue [list [get_nets [[[$block findBTerm $clock] getNet] getName]]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -of_objects $net] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            lappend tree_pins $pin
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set ref  [get_property $cell ref_name]
            if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $ref]} {
                continue
            }
            if {[string match ICG* $ref] && [get_property $pin lib_pin_name] ne "CLK"} {
                continue
            }
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                set out_net [get_nets -quiet -of_objects $out]
                if {$out_net ne "" && $out_net ne "NULL"} {
                    lappend queue $out_net
                } else {
                    incr open_outputs
                }
                if {![dict exists $seen [get_full_name $out]]} {
                    dict set seen [get_full_name $out] 1
                    lappend tree_pins $out
                }
            }
        }
    }
}
puts "slew: [llength $tree_pins] pins in the clock trees, $open_outputs unconnected outputs in them (the tree builder's dummy loads)"
if {[llength $tree_pins] < 100} {
    fail "clock trees have only [llength $tree_pins] pins"
}

foreach corner {slow fast typ} {
    set scenes [list [sta::find_scene $corner]]
    set worst     0.0
    set worst_pin ""
    set over      0
    foreach pin $tree_pins {
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                set text [$vertex slew_scenes_string $rf $scenes max 0 3]
                if {![string is double -strict $text]} {
                    fail "no $rf slew at [get_full_name $pin] at $corner: '$text'"
                    continue
                }
                set slew [expr {max($slew, $text)}]
            }
        }
        if {$slew > $worst} {
            set worst     $slew
            set worst_pin [get_full_name $pin]
        }
        if {$corner eq "typ" && $slew > $clock_slew_limit} {
            incr over
            if {$over <= 10} {
                puts [format "slew: %.1f ps at %s at typ" $slew [get_full_name $pin]]
            }
        }
    }
    puts [format "slew: %-4s worst %.1f ps at %s" $corner $worst $worst_pin]
    if {$over} {
        fail "$over clock tree pins over $clock_slew_limit ps at the typical corner"
    }
}

# ----------------------------------------------------------------------------
# Registers without a clock
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [string trim [sta::redirect_string_end]]
if {$unclocked ne ""} {
    puts $unclocked
    fail "registers without a clock"
}

if {$failures} {
    puts "CLOCK TREE FAIL: $failures findings"
    exit 1
}
puts "CLOCK TREE PASS"
