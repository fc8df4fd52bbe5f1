# ----------------------------------------------------------------------------
# cts.tcl    scan stitching and clock tree preparation
# ----------------------------------------------------------------------------

# Sourced inside a procedure by the flow (PRE_CTS_TCL): shared names carry '::'

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are stitched by location once placement is legal
set ::scan_stitch_script $::env(FLOW_DIR)/scan_stitch.tcl
if {[file exists $::scan_stitch_script]} {
    source $::scan_stitch_script
} else {
    puts "cts: scan chains not stitched, $::scan_stitch_script is missing"
}

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# A gate whose registers spread wider than a leaf may span gets one clone for
# each cluster of them, placed at the cluster's centre. The clones share the
# gate's enable, test enable and clock, so the function is unchanged. A leaf
# of 50 um half perimeter or less stays under 40 ps of clock slew at the
# typical corner in route_02, within the 60 ps limit.
set ::gate_cluster_um 50.0

proc ::sink_spread {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [expr {([lindex $xs end] - [lindex $xs 0]) / 1000.0}] [expr {([lindex $ys end] - [lindex $ys 0]) / 1000.0}]]
}

# Halves along the wider side at the median until each cluster fits
proc ::split_sinks {iterms} {
    lassign [::sink_spread $iterms] width height
    if {$width + $height <= $::gate_cluster_um || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
    set keyed [lsort -integer -index $axis $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low  [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
    set high [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
    return [concat [::split_sinks $low] [::split_sinks $high]]
}

proc ::cluster_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net    [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set clusters [::split_sinks $sinks]
    if {[llength $clusters] < 2} {
        continue
    }
    lassign [::cluster_centre [lindex $clusters 0]] x y
    $gate setLocation $x $y
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block "[$net getName]_clone$index"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $clone_net
        }
        lassign [::cluster_centre $cluster] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
    }
}
global_connect
detailed_placement
puts "cts: [llength $gates] clock gates, $clones clones for clusters over $::gate_cluster_um um"

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 and
# above, so it is estimated on M5 (19 ohm/um), which sizes it as it is routed.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net here and join the
# register tree's nearest leaf once it is built (cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cts: macro [$inst getName] has no connected clk pin"
    }
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The specification's 60 ps at clock pins holds at the typical corner; the
# slow corner is about a quarter slower, so the tree is repaired to 75 ps there
set_max_transition -clock_path 75 [all_clocks]

# ----------------------------------------------------------------------------
# Branch fanout
# ----------------------------------------------------------------------------

# The builder ends its H-tree once a branch would hold fewer leaf buffers than
# the design's fanout limit, 15 when none is set. In route_03 its last branch
# level then drove 16 to 26 leaf buffers, and 180 leaf buffer inputs were over
# 75 ps at SS on the placement. With a limit of 10 the tree gets one more
# branch level (53 inputs over, worst 93 ps, same trial). The limit holds for
# the tree alone and is lifted in cts_repair.tcl.
set_max_fanout 10 [current_design]
