# ----------------------------------------------------------------------------
# eco_keep.tcl    wires of the patched modules kept through synthesis
# ----------------------------------------------------------------------------

# Canonicalize hook of the reference syntheses that eco.mk runs on the frozen
# and the patched RTL. The flow's own hook runs first, so that registers are
# named as in the base. Every wire that the modules touched by the RTL patch
# drive then keeps a net of its own name, and eco_patch.py compares the two
# references wire by wire to find where the change enters. Input ports and
# register outputs stay free: a kept wire on a register would keep it apart
# from an equal register that the base merged it with, or keep a register
# that the base's synthesis removed.

if {[info exists ::env(ECO_FLOW_CANONICALIZE_TCL)] && $::env(ECO_FLOW_CANONICALIZE_TCL) ne ""} {
    source $::env(ECO_FLOW_CANONICALIZE_TCL)
}

foreach module $::env(ECO_KEEP_MODULES) {
    setattr -set keep 1 $module/w:* $module/i:* %d $module/t:*dff* %co:+\[Q\] $module/t:*dff* %d %d
}
