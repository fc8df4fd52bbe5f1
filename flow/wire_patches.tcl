# ----------------------------------------------------------------------------
# wire_patches.tcl    the router's patch rectangles of a routed wire
# ----------------------------------------------------------------------------

# Sourced by close.tcl and eco.tcl, which hold kept wires as special wiring
# for a router session: the patches go with them, so that the router sees
# every shape of a kept wire.

# The router's patch rectangles of a wire, as {layer x_low y_low x_high
# y_high} lists. The path iterator leaves them out, so they are read from the
# wire's own code: a RECT (opcode 14 under the mask 31) holds four offsets
# from the point before it, on the layer of that point, and the decoder
# gives the point and layer at its k-th RECT.
proc patches {wire} {
    set offsets {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }
    if {[llength $offsets] == 0} {
        return {}
    }
    if {![info exists ::patch_decoder]} {
        set ::patch_decoder [odb::dbWireDecoder]
    }
    set rects {}
    $::patch_decoder begin $wire
    set count 0
    while {1} {
        set opcode [$::patch_decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $::odb::dbWireDecoder_RECT} {
            lassign [$::patch_decoder getPoint] x y
            lassign [lindex $offsets $count] x_low y_low x_high y_high
            lappend rects [list [$::patch_decoder getLayer] [expr {$x + $x_low}] [expr {$y + $y_low}] \
                [expr {$x + $x_high}] [expr {$y + $y_high}]]
            incr count
        }
    }
    if {$count != [llength $offsets]} {
        error "patches: [[$wire getNet] getName]: the decoder gave $count patches, the wire's code [llength $offsets]"
    }
    return $rects
}
