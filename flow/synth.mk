# ----------------------------------------------------------------------------
# synth.mk    synthesis settings for hibiscus_oam
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang

# The stock adder map (FAx1, HAxp5) gives slow carry chains at 800 MHz
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Register arrays are mapped to flops ahead of the memory passes, and equal
# flops are not merged, so every RTL register keeps a flop of its own name
# and the RTL proof still pairs them once the scan chains are stitched
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# Synthesis maps at the slow corner; the platform default is the fast one
export CORNER = WC

