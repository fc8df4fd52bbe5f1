# ----------------------------------------------------------------------------
# hibiscus_oam.limits.toml    specification limits of hibiscus_oam
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling for synthesis, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = "mgmt_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.038]

# ----------------------------------------------------------------------------
# Ports, functional mode
# ----------------------------------------------------------------------------

# Enqueue bus, west to east
[[timing.port]]
name      = ["enq_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.688]

[[timing.port]]
name      = ["enq_out*"]
modes     = ["func"]
output_ns = [0.0, 0.688]

# North edge
[[timing.port]]
name      = ["ccm_*", "port_status*", "timebase_*"]
modes     = ["func"]
input_ns  = [0.0, 0.563]
output_ns = [0.0, 0.563]

# South edge, core clock
[[timing.port]]
name      = ["desc_*", "irq*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# South edge, register port on the management clock
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports on the south edge, where the functional SDC times them
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------------
# Ports, scan shift mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Drivers and loads, every mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------------

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64  = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Walk rate, one service per cycle, from the bench's FIGURE walk_per_kcycle
[[goal]]
figure = "bench_walk_per_kcycle"
min    = 1000

# CCM rate, one record per cycle when the records spread over at least three
# banks: 960 records for three banks in turn within 984 cycles, from the
# bench's FIGURE ccm_three_bank_per_kcycle
[[goal]]
figure = "bench_ccm_three_bank_per_kcycle"
min    = 975

# Die outline fixed at RTL freeze: 1.6:1, long side west to east, 52%
# starting utilization after the scan swap (296.62 x 185.49 um)
[[goal]]
figure = "die_area_um2"
max    = 55021
