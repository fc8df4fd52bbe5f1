# ----------------------------------------------------------------------------
# grt_setup.tcl    global route capacity and clock wire rules
# ----------------------------------------------------------------------------

# Sourced by the flow ahead of global route (PRE_GLOBAL_ROUTE_TCL)

# The platform keeps a quarter of every layer's tracks in reserve, set once
# at the floorplan. Route_01 kept a tenth on each, under the 12,763 hold
# buffers of its tree, and its detailed route then left most of its markers
# on M2 (17,973 end-of-line keep-outs of 62,355), where every cell pin is
# reached. M2 and M3 keep more in reserve here. A trial with 0.40, 0.30 and
# 0.25 on M2 to M4 and 0.15 above ended with 107 overflows, all on the
# horizontal layers (72 on M4, 20 on M6, 14 on M2), since the die is wide
# and the enqueue bus runs west to east; M5 and M7 were 35% and 6% used.
# The upper horizontal layers therefore keep less. In route_02, at 0.30 on
# M2, the first detailed route pass still left 29,482 of its 54,179 markers
# on M2 (14,907 end-of-line keep-outs), so M2 alone keeps 0.40.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# Under overflow the router drops the tree's double-spacing rule one net at
# a time and starts its extra iterations again for each, so the rule is
# taken off every clock net here
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
