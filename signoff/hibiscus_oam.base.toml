# ----------------------------------------------------------------------------
# hibiscus_oam.base.toml    files and power feed of the base revision
# ----------------------------------------------------------------------------

# Results of flow/Makefile in its build folder
[files]
synth = "build/flow/results/asap7/hibiscus_oam/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/hibiscus_oam/base/6_final.odb"
gds   = "build/flow/results/asap7/hibiscus_oam/base/6_final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bench run whose activity gives power. Feed points are the M9 straps under
# the 16 um bump pads, VDD and VSS alternating on a 25 um checkerboard, from
# flow/bumps.tcl (make -C flow bumps) on the base floorplan.
[power]
workload = "test=workload"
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

# The frozen RTL and bench. The configuration reads it where it names its
# design file as "$design"; the ECO revision names its own.
[vars]
design = "design.json"
