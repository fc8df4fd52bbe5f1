# ----------------------------------------------------------------------------
# scan_stitch.tcl    scan chains stitched by location per clock domain
# ----------------------------------------------------------------------------

# Works on the database of the current session, after detailed placement and
# before the clock tree. In the flow, place.tcl sources it first:
#   source [file join [file dirname [info script]] scan_stitch.tcl]
# Alone, from the project root:
#   openroad -no_init -exit -threads 4 STITCH.tcl
# where STITCH.tcl holds: read_db IN.odb, source flow/scan_stitch.tcl,
# write_db OUT.odb. The chain order goes to SCAN_CHAINS_FILE, else to
# RESULTS_DIR/scan_chains.tsv, else to scan_chains.tsv here.
#
# SDFHx* has only QN, so each flop inverts the bit that it passes on. A bit
# on scan_in[k] reaches scan_out[k] after L shift edges, where L is the
# chain's length, and arrives inverted when L is odd. The flop at position i
# (0 next to scan_in) holds that bit inverted i + 1 times. The script prints
# each chain's length and polarity.

set block [ord::get_db_block]

set chain_clocks {
    0 core_clk
    1 core_clk
    2 core_clk
    3 core_clk
    4 core_clk
    5 core_clk
    6 core_clk
    7 mgmt_clk
}

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# The clock net is traced back through clock gates, buffers and inverters
# to the port that drives it
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set flops_by_clock [dict create]
set port_of_net    [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan flop [$inst getName] is not placed"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan flop [$inst getName] has no clock"
    }
    if {![dict exists $port_of_net $clock_net]} {
        dict set port_of_net $clock_net [clock_port $clock_net]
    }
    set port [dict get $port_of_net $clock_net]
    if {$port ni {core_clk mgmt_clk}} {
        error "scan flop [$inst getName] is clocked from '$port', not core_clk or mgmt_clk"
    }
    dict lappend flops_by_clock $port $inst
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# Every oam_sync instance holds meta (first stage) and sync_out. The two
# stay next to each other in a chain, meta first, so that meta feeds its own
# second stage and nothing else, and neither stage starts or ends a chain.
set flop_by_name [dict create]
dict for {port flops} $flops_by_clock {
    foreach inst $flops {
        dict set flop_by_name [$inst getName] $inst
    }
}
set second_stage [dict create]
set first_stages {}
dict for {name inst} $flop_by_name {
    if {![regexp {^(.*)\.meta\$_DFF_P_$} $name -> path]} {
        continue
    }
    set sync_out "$path.sync_out\$_DFF_P_"
    if {![dict exists $flop_by_name $sync_out]} {
        error "first stage $name has no second stage $sync_out"
    }
    dict set second_stage $name [dict get $flop_by_name $sync_out]
    lappend first_stages $name
}
puts "scan stitch: [llength $first_stages] synchronizers"
foreach name [lsort $first_stages] {
    puts "  $name"
}

# Units are what the ordering moves: a flop, or a synchronizer's two stages
proc build_units {flops second_stage} {
    set seconds [lmap inst [dict values $second_stage] {$inst getName}]
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {$name in $seconds} {
            continue
        }
        if {[dict exists $second_stage $name]} {
            lappend units [list $inst [dict get $second_stage $name]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc is_synchronizer {unit} {
    expr {[llength $unit] > 1}
}

# ----------------------------------------------------------------------------
# Ordering by location
# ----------------------------------------------------------------------------

proc unit_x {unit} {
    lindex [[lindex $unit 0] getLocation] 0
}

proc unit_y {unit} {
    lindex [[lindex $unit 0] getLocation] 1
}

proc unit_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    return $count
}

# Cuts units sorted by x into groups of near-equal flop count
proc split_by_x {units groups} {
    set keyed  [lmap unit $units {list [unit_x $unit] $unit}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set total  [unit_count $sorted]
    set result {}
    set group  {}
    set count  0
    foreach unit $sorted {
        lappend group $unit
        incr count [llength $unit]
        set target [expr {round(double($total) * ([llength $result] + 1) / $groups)}]
        if {$count >= $target && [llength $result] < $groups - 1} {
            lappend result $group
            set group {}
        }
    }
    lappend result $group
    return $result
}

# Serpentine from south to north in bands of rows, over items of the form
# {x y units}. The band height that gives the least wire is about
# sqrt(3 W H / n) for n items in a W x H area: a band's sweep costs W, and
# each item's detour within the band h/3. Returns the items' units in order.
proc serpentine_up {items row_height} {
    if {![llength $items]} {
        return {}
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set band   [expr {max($row_height, sqrt(3.0 * $width * $height / [llength $items]))}]

    set keyed {}
    foreach item $items {
        lassign $item x y units
        set index [expr {int(($y - $bottom) / $band)}]
        lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $units]
    }
    # lsort is stable, so x order holds within each band
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [concat {*}[lmap entry $keyed {lindex $entry 2}]]
}

proc unit_item {unit} {
    list [unit_x $unit] [unit_y $unit] [list $unit]
}

# Clock-aware order. The flops behind one clock gate share that gate's own
# sub-tree, so they follow each other in the chain, in their own serpentine:
# a shift path inside the group then sees only the skew below the gate, and
# the skew between a gate's registers and the ungated ones (the tree's
# separate branches, with the derate on each) only where the chain enters
# and leaves the group. The group moves as one item at its centroid.
# Registers on the clock port's own net are ordered one by one.
proc clock_items {units row_height} {
    set groups [dict create]
    set items  {}
    foreach unit $units {
        set net [[[lindex $unit 0] findITerm CLK] getNet]
        if {[llength [$net getBTerms]]} {
            lappend items [unit_item $unit]
        } else {
            dict lappend groups [$net getName] $unit
        }
    }
    dict for {name members} $groups {
        set xs [lmap unit $members {unit_x $unit}]
        set ys [lmap unit $members {unit_y $unit}]
        set cx [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set cy [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        set ordered [serpentine_up [lmap unit $members {unit_item $unit}] $row_height]
        lappend items [list $cx $cy $ordered]
    }
    return $items
}

# A chain climbs its strip's west half and comes back down the east half,
# so that it starts and ends near the south edge, where the scan ports are
proc order_strip {units row_height} {
    lassign [split_by_x $units 2] west east
    concat [serpentine_up [clock_items $west $row_height] $row_height] \
           [lreverse [serpentine_up [clock_items $east $row_height] $row_height]]
}

# Moves synchronizers away from both ends of a chain
proc clear_ends {units} {
    for {set index 0} {$index < [llength $units]} {incr index} {
        if {![is_synchronizer [lindex $units $index]]} {
            break
        }
    }
    set units [linsert [lreplace $units $index $index] 0 [lindex $units $index]]
    for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_synchronizer [lindex $units $index]]} {
            break
        }
    }
    lappend units [lindex $units $index]
    return [lreplace $units $index $index]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains     [dict create]
foreach port {core_clk mgmt_clk} {
    set chain_numbers {}
    foreach {chain clock} $chain_clocks {
        if {$clock eq $port} {
            lappend chain_numbers $chain
        }
    }
    set strips [split_by_x [build_units [dict get $flops_by_clock $port] $second_stage] [llength $chain_numbers]]
    foreach chain $chain_numbers strip $strips {
        set units [clear_ends [order_strip $strip $row_height]]
        dict set chains $chain [concat {*}$units]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Follows an output port back through its buffers to the net that feeds
# them. Returns that net and the pin or port that it drives on the way.
proc port_source {bterm} {
    set net  [$bterm getNet]
    set load $bterm
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return [list $net $load]
        }
        set load [$driver findITerm A]
        set net  [$load getNet]
    }
    error "scan port [$bterm getName] has over 16 buffers"
}

foreach {chain clock} $chain_clocks {
    set flops [dict get $chains $chain]

    # Scan input to the first SI
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    if {[llength [$net getITerms]]} {
        error "scan_in\[$chain\] already has loads: the chains are stitched"
    }

    # Each SI takes the previous flop's QN
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # Last QN to the scan output, whose constant driver goes
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lassign [port_source $scan_out] constant load
    $load disconnect
    $load connect $net
    set drivers [$constant getITerms]
    if {[llength $drivers] == 1 && ![llength [$constant getBTerms]] &&
        [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $drivers 0] getInst]
        odb::dbNet_destroy $constant
    }

    set length   [llength $flops]
    set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
    set first    [[lindex $flops 0] getName]
    set last     [[lindex $flops end] getName]
    dict set chain_length $chain $length
    puts [format "scan stitch: chain %d on %-8s %5d flops, %-13s first %s, last %s" \
        $chain $clock $length $polarity $first $last]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

if {[info exists ::env(SCAN_CHAINS_FILE)]} {
    set chains_file $::env(SCAN_CHAINS_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
    set chains_file $::env(RESULTS_DIR)/scan_chains.tsv
} else {
    set chains_file scan_chains.tsv
}

# Names as write_verilog gives them, without the escape
set channel [open $chains_file w]
puts $channel "# chain\tclock\tposition\tflop"
foreach {chain clock} $chain_clocks {
    set position 0
    foreach inst [dict get $chains $chain] {
        puts $channel "$chain\t$clock\t$position\t[string map {\\ {}} [$inst getName]]"
        incr position
    }
}
close $channel

set stitched 0
dict for {chain length} $chain_length {
    incr stitched $length
}
set total [llength [dict keys $flop_by_name]]
puts "scan stitch: $stitched of $total scan flops in [dict size $chain_length] chains, order in $chains_file"
if {$stitched != $total} {
    error "[expr {$total - $stitched}] scan flops are in no chain"
}
