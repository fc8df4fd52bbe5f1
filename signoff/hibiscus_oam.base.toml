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
# the 16 um bump pads, VDD and VSS alternating on a 30 um checkerboard, from
# flow/bumps.tcl (make -C flow bumps) on the base floorplan.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9",  20.360,  15.458],
    ["M9",   9.560,  15.458],
    ["M9",  20.360,  77.288],
    ["M9",   9.560,  77.288],
    ["M9",  20.360, 139.118],
    ["M9",   9.560, 139.118],
    ["M9",  41.960,  46.373],
    ["M9",  41.960, 108.203],
    ["M9",  41.960, 170.033],
    ["M9",  74.360,  15.458],
    ["M9",  74.360,  77.288],
    ["M9",  74.360, 139.118],
    ["M9", 106.760,  46.373],
    ["M9",  95.960,  46.373],
    ["M9", 106.760, 108.203],
    ["M9",  95.960, 108.203],
    ["M9", 106.760, 170.033],
    ["M9",  95.960, 170.033],
    ["M9", 139.160,  15.458],
    ["M9", 128.360,  15.458],
    ["M9", 139.160,  77.288],
    ["M9", 128.360,  77.288],
    ["M9", 139.160, 139.118],
    ["M9", 128.360, 139.118],
    ["M9", 160.760,  46.373],
    ["M9", 160.760, 108.203],
    ["M9", 160.760, 170.033],
    ["M9", 193.160,  15.458],
    ["M9", 193.160,  77.288],
    ["M9", 193.160, 139.118],
    ["M9", 225.560,  46.373],
    ["M9", 214.760,  46.373],
    ["M9", 225.560, 108.203],
    ["M9", 214.760, 108.203],
    ["M9", 225.560, 170.033],
    ["M9", 214.760, 170.033],
    ["M9", 257.960,  15.458],
    ["M9", 247.160,  15.458],
    ["M9", 257.960,  77.288],
    ["M9", 247.160,  77.288],
    ["M9", 257.960, 139.118],
    ["M9", 247.160, 139.118],
    ["M9", 279.560,  46.373],
    ["M9", 279.560, 108.203],
    ["M9", 279.560, 170.033],
]
sources.VSS = [
    ["M9",  14.960,  46.373],
    ["M9",  14.960, 108.203],
    ["M9",  14.960, 170.033],
    ["M9",  47.360,  15.458],
    ["M9",  36.560,  15.458],
    ["M9",  47.360,  77.288],
    ["M9",  36.560,  77.288],
    ["M9",  47.360, 139.118],
    ["M9",  36.560, 139.118],
    ["M9",  79.760,  46.373],
    ["M9",  68.960,  46.373],
    ["M9",  79.760, 108.203],
    ["M9",  68.960, 108.203],
    ["M9",  79.760, 170.033],
    ["M9",  68.960, 170.033],
    ["M9", 101.360,  15.458],
    ["M9", 101.360,  77.288],
    ["M9", 101.360, 139.118],
    ["M9", 133.760,  46.373],
    ["M9", 133.760, 108.203],
    ["M9", 133.760, 170.033],
    ["M9", 166.160,  15.458],
    ["M9", 155.360,  15.458],
    ["M9", 166.160,  77.288],
    ["M9", 155.360,  77.288],
    ["M9", 166.160, 139.118],
    ["M9", 155.360, 139.118],
    ["M9", 198.560,  46.373],
    ["M9", 187.760,  46.373],
    ["M9", 198.560, 108.203],
    ["M9", 187.760, 108.203],
    ["M9", 198.560, 170.033],
    ["M9", 187.760, 170.033],
    ["M9", 220.160,  15.458],
    ["M9", 220.160,  77.288],
    ["M9", 220.160, 139.118],
    ["M9", 252.560,  46.373],
    ["M9", 252.560, 108.203],
    ["M9", 252.560, 170.033],
    ["M9", 284.960,  15.458],
    ["M9", 274.160,  15.458],
    ["M9", 284.960,  77.288],
    ["M9", 274.160,  77.288],
    ["M9", 284.960, 139.118],
    ["M9", 274.160, 139.118],
]
