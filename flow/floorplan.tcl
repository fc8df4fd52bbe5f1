# ----------------------------------------------------------------------------
# floorplan.tcl    macro rows, enqueue bus columns, walker region
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
lassign [plan::get core] core_llx core_lly core_urx core_ury
lassign [plan::get halo] halo_x halo_y

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

foreach place [plan::get places] {
    lassign $place memory index x y orient
    set inst [lindex [plan::macros $memory] $index]
    if {$inst eq ""} {
        error "no macro found for $memory $index"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Enqueue bus columns
# ----------------------------------------------------------------------------

# Stage one stands in a fenced column near the west edge under the north row,
# and enq_out's registers in one near the east edge over the south row. Each
# port segment then stays at its edge, and the full cycle between the stages
# crosses the die. A lane at the edge stays free for the port buffers.
# Fence edges fall on site and row boundaries, so legal cells lie wholly inside
proc fence {name insts x_from x_to y_from y_to} {
    set block  [ord::get_db_block]
    lassign [plan::get core] core_llx core_lly
    set site   [plan::um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set row    [plan::um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set x_from [expr {$core_llx + ceil(($x_from - $core_llx) / $site - 1e-6) * $site}]
    set x_to   [expr {$core_llx + floor(($x_to - $core_llx) / $site + 1e-6) * $site}]
    set y_from [expr {$core_lly + ceil(($y_from - $core_lly) / $row - 1e-6) * $row}]
    set y_to   [expr {$core_lly + floor(($y_to - $core_lly) / $row + 1e-6) * $row}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [plan::dbu $x_from] [plan::dbu $y_from] [plan::dbu $x_to] [plan::dbu $y_to]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "%-14s %5d cells in x %.1f to %.1f, y %.1f to %.1f um" $name [llength $insts] $x_from $x_to $y_from $y_to]
}

set density $::env(ENQ_COLUMN_DENSITY)
set lane    3.0

set stage_one [plan::port_registers enq_in* in]
set bottom    $core_lly
set top       [expr {[plan::get north_low] - $halo_y}]
set width     [expr {[plan::area $stage_one] / ($top - $bottom) / $density}]
set west      [expr {$core_llx + $lane}]
fence enq_stage_one $stage_one $west [expr {$west + $width}] $bottom $top

set stage_two [plan::port_registers enq_out* out]
set bottom    [expr {[plan::get south_top] + $halo_y}]
set top       $core_ury
set width     [expr {[plan::area $stage_two] / ($top - $bottom) / $density}]
set east      [expr {$core_urx - $lane}]
fence enq_stage_two $stage_two [expr {$east - $width}] $east $bottom $top

# ----------------------------------------------------------------------------
# Walker region
# ----------------------------------------------------------------------------

# The frontier select and its input logic stand in a fence below the east end
# of the north row, between the macro rows. The fence is sized for a lower
# density than the rest, which leaves room for the functional ECO there.
set density $::env(ECO_REGION_DENSITY)
set select  [plan::cone $::env(ECO_REGION_PATTERN)]
if {[llength $select] == 0} {
    puts "WARNING: no registers match $::env(ECO_REGION_PATTERN); the walker region is left out"
} else {
    set side   [expr {sqrt([plan::area $select] / $density)}]
    set middle [expr {([plan::get north_east] + [plan::get south_west]) / 2}]
    set top    [expr {[plan::get north_low] - $halo_y}]
    fence walker_select $select [expr {$middle - $side / 2}] [expr {$middle + $side / 2}] [expr {$top - $side}] $top
}
