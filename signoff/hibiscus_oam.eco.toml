# ----------------------------------------------------------------------------
# hibiscus_oam.eco.toml    files, power feed and frozen base of the ECO
# ----------------------------------------------------------------------------

# signoff run signoff/hibiscus_oam.toml -D variant=eco. The limits are the
# base's, from the same limits file.

# Results of flow/eco.mk: the patched RTL's synthesis, and the base's routed
# database with the ECO applied by flow/eco.tcl
[files]
synth = "build/flow/results/asap7/hibiscus_oam/eco/1_2_yosys.v"
odb   = "build/flow/results/asap7/hibiscus_oam/eco/6_final.odb"
gds   = "build/flow/results/asap7/hibiscus_oam/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# The ECO is a script on the base's routed database. Its clock tree, ports,
# pins and outline stay as they are. The new LCK-pending flops are the only
# sinks added to the tree, each on the leaf net of a register that shares its
# clock in the ECO netlist. The base keeps every register, so the arrival tag
# flops (g_order) stay in both revisions.
# Placement is not kept whole, because the dead gates of the former select
# are removed and the fill of the changed area is placed anew; the goals
# below bound the cells added, moved and resized instead.
[frozen]
start  = "build/flow/results/asap7/hibiscus_oam/base/6_final.odb"
keep   = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_walker.u_roots.lck_pending*"]
reason = "the ECO adds one LCK-pending flop per level on existing leaves of the core_clk register tree"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# At most 300 cells added or moved, with resized cells counted as changed
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved + cells_resized"
max    = 300

# No cell of the base moves
[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bench run and feed points as in the base: the ECO keeps the floorplan, the
# grid and the bumps of flow/bumps.tcl
[power]
workload = "test=workload,eco"
sources.VDD = [
    ["M9",   9.560,  13.249],
    ["M9",   9.560,  66.246],
    ["M9",   9.560, 119.244],
    ["M9",   9.560, 172.241],
    ["M9",  41.960,  39.748],
    ["M9",  31.160,  39.748],
    ["M9",  41.960,  92.745],
    ["M9",  31.160,  92.745],
    ["M9",  41.960, 145.742],
    ["M9",  31.160, 145.742],
    ["M9",  63.560,  13.249],
    ["M9",  63.560,  66.246],
    ["M9",  63.560, 119.244],
    ["M9",  63.560, 172.241],
    ["M9",  85.160,  39.748],
    ["M9",  85.160,  92.745],
    ["M9",  85.160, 145.742],
    ["M9", 117.560,  13.249],
    ["M9", 106.760,  13.249],
    ["M9", 117.560,  66.246],
    ["M9", 106.760,  66.246],
    ["M9", 117.560, 119.244],
    ["M9", 106.760, 119.244],
    ["M9", 117.560, 172.241],
    ["M9", 106.760, 172.241],
    ["M9", 139.160,  39.748],
    ["M9", 128.360,  39.748],
    ["M9", 139.160,  92.745],
    ["M9", 128.360,  92.745],
    ["M9", 139.160, 145.742],
    ["M9", 128.360, 145.742],
    ["M9", 160.760,  13.249],
    ["M9", 160.760,  66.246],
    ["M9", 160.760, 119.244],
    ["M9", 160.760, 172.241],
    ["M9", 193.160,  39.748],
    ["M9", 182.360,  39.748],
    ["M9", 193.160,  92.745],
    ["M9", 182.360,  92.745],
    ["M9", 193.160, 145.742],
    ["M9", 182.360, 145.742],
    ["M9", 214.760,  13.249],
    ["M9", 203.960,  13.249],
    ["M9", 214.760,  66.246],
    ["M9", 203.960,  66.246],
    ["M9", 214.760, 119.244],
    ["M9", 203.960, 119.244],
    ["M9", 214.760, 172.241],
    ["M9", 203.960, 172.241],
    ["M9", 236.360,  39.748],
    ["M9", 236.360,  92.745],
    ["M9", 236.360, 145.742],
    ["M9", 257.960,  13.249],
    ["M9", 257.960,  66.246],
    ["M9", 257.960, 119.244],
    ["M9", 257.960, 172.241],
    ["M9", 290.360,  39.748],
    ["M9", 279.560,  39.748],
    ["M9", 290.360,  92.745],
    ["M9", 279.560,  92.745],
    ["M9", 290.360, 145.742],
    ["M9", 279.560, 145.742],
]
sources.VSS = [
    ["M9",  14.960,  39.748],
    ["M9",  14.960,  92.745],
    ["M9",  14.960, 145.742],
    ["M9",  36.560,  13.249],
    ["M9",  36.560,  66.246],
    ["M9",  36.560, 119.244],
    ["M9",  36.560, 172.241],
    ["M9",  68.960,  39.748],
    ["M9",  58.160,  39.748],
    ["M9",  68.960,  92.745],
    ["M9",  58.160,  92.745],
    ["M9",  68.960, 145.742],
    ["M9",  58.160, 145.742],
    ["M9",  90.560,  13.249],
    ["M9",  79.760,  13.249],
    ["M9",  90.560,  66.246],
    ["M9",  79.760,  66.246],
    ["M9",  90.560, 119.244],
    ["M9",  79.760, 119.244],
    ["M9",  90.560, 172.241],
    ["M9",  79.760, 172.241],
    ["M9", 112.160,  39.748],
    ["M9", 112.160,  92.745],
    ["M9", 112.160, 145.742],
    ["M9", 133.760,  13.249],
    ["M9", 133.760,  66.246],
    ["M9", 133.760, 119.244],
    ["M9", 133.760, 172.241],
    ["M9", 166.160,  39.748],
    ["M9", 155.360,  39.748],
    ["M9", 166.160,  92.745],
    ["M9", 155.360,  92.745],
    ["M9", 166.160, 145.742],
    ["M9", 155.360, 145.742],
    ["M9", 187.760,  13.249],
    ["M9", 187.760,  66.246],
    ["M9", 187.760, 119.244],
    ["M9", 187.760, 172.241],
    ["M9", 209.360,  39.748],
    ["M9", 209.360,  92.745],
    ["M9", 209.360, 145.742],
    ["M9", 241.760,  13.249],
    ["M9", 230.960,  13.249],
    ["M9", 241.760,  66.246],
    ["M9", 230.960,  66.246],
    ["M9", 241.760, 119.244],
    ["M9", 230.960, 119.244],
    ["M9", 241.760, 172.241],
    ["M9", 230.960, 172.241],
    ["M9", 263.360,  39.748],
    ["M9", 252.560,  39.748],
    ["M9", 263.360,  92.745],
    ["M9", 252.560,  92.745],
    ["M9", 263.360, 145.742],
    ["M9", 252.560, 145.742],
    ["M9", 284.960,  13.249],
    ["M9", 284.960,  66.246],
    ["M9", 284.960, 119.244],
    ["M9", 284.960, 172.241],
]

# ----------------------------------------------------------------------------
# Design file
# ----------------------------------------------------------------------------

# The patched RTL and bench, written by 'make eco-src' into build/eco: the rtl
# check proves the ECO database against the patched RTL, and every bench run
# expects the ECO revision (+eco). The configuration reads it where it names
# its design file as "$design".
[vars]
design = "build/eco/design.json"
