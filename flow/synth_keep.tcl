# ----------------------------------------------------------------------------
# synth_keep.tcl    RTL register names kept through synthesis
# ----------------------------------------------------------------------------

# Register arrays
# Mapped here, one flop word per RTL word. The synth script would widen their
# write ports to four words and fold read registers into them, which leaves
# flops named after other words or after nothing.
memory_collect
memory_map

# Equal flops
# Kept apart. A merged flop leaves its twin's RTL register without a partner
# in the RTL proof, and would share the SRAM wrappers' input registers across
# banks.
setattr -set keep 1 {t:$*dff*}
