# ----------------------------------------------------------------------------
# count_eco_cells.tcl    cells the ECO added, removed, moved or resized
# ----------------------------------------------------------------------------

# openroad -no_init -exit scripts/count_eco_cells.tcl, with
#   BASE_ODB   routed database of the base revision
#   ECO_ODB    routed database of the ECO revision
#   ECO_LIMIT  most logic cells added, moved or resized (default 300)
# Cells pair by name. Fill, decap and tap cells are counted apart and not
# against the limit, since the fill of a changed area is placed anew.
# Ends with ECO CELLS PASS or FAIL.

proc fail {message} {
    puts "ECO CELLS FAIL: $message"
    exit 1
}

foreach variable {BASE_ODB ECO_ODB} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        fail "$variable must name a database"
    }
}
set limit 300
if {[info exists ::env(ECO_LIMIT)]} {
    set limit $::env(ECO_LIMIT)
}

proc open_block {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set chip [$database getChip]
    if {$chip eq "NULL"} {
        fail "$path holds no design"
    }
    return [$chip getBlock]
}

proc physical {master} {
    expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

set base_block [open_block $::env(BASE_ODB)]
set eco_block  [open_block $::env(ECO_ODB)]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set base_cells [dict create]
foreach inst [$base_block getInsts] {
    dict set base_cells [$inst getName] $inst
}

set counts [dict create]
foreach kind {added removed moved resized} {
    foreach class {logic physical} {
        dict set counts $kind $class 0
    }
}
set examples [dict create added {} removed {} moved {} resized {}]
proc count {kind master name} {
    set class [expr {[physical $master] ? "physical" : "logic"}]
    dict set ::counts $kind $class [expr {[dict get $::counts $kind $class] + 1}]
    if {$class eq "logic" && [llength [dict get $::examples $kind]] < 5} {
        dict lappend ::examples $kind $name
    }
}

foreach inst [$eco_block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $base_cells $name]} {
        count added $master $name
        continue
    }
    set before [dict get $base_cells $name]
    dict unset base_cells $name
    if {[[$before getMaster] getName] ne [$master getName]} {
        count resized $master $name
    }
    if {[$before getLocation] ne [$inst getLocation] || [$before getOrient] ne [$inst getOrient]} {
        count moved $master $name
    }
}
dict for {name inst} $base_cells {
    count removed [$inst getMaster] $name
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts [format "%-10s %8s %10s   %s" change logic "fill/tap" "first logic cells"]
foreach kind {added removed moved resized} {
    set logic    [dict get $counts $kind logic]
    set physical [dict get $counts $kind physical]
    set first    [join [dict get $examples $kind] " "]
    puts [format "%-10s %8d %10d   %s" $kind $logic $physical $first]
}
set changed [expr {[dict get $counts added logic] + [dict get $counts moved logic] + [dict get $counts resized logic]}]
puts "logic cells added, moved or resized: $changed (limit $limit); removed: [dict get $counts removed logic]"
if {$changed > $limit} {
    fail "$changed logic cells added, moved or resized, over the limit of $limit"
}
puts "ECO CELLS PASS"
