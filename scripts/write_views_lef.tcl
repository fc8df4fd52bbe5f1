# ----------------------------------------------------------------------------
# write_views_lef.tcl    abstract LEF of the routed block
# ----------------------------------------------------------------------------

# openroad -no_init -exit -db DATABASE.odb scripts/write_views_lef.tcl with
# OUT set (the .lef file). Every layer that the block uses is obstructed over
# the whole die, as for a hardened block whose signals fill M1 to M7 and whose
# grid fills M8 and M9. The pins keep their own shapes.

if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
    puts "VIEWS LEF FAIL: OUT is not set"
    exit 1
}
if {[ord::get_db_block] eq "NULL"} {
    puts "VIEWS LEF FAIL: no database loaded"
    exit 1
}

file mkdir [file dirname $::env(OUT)]
write_abstract_lef -bloat_occupied_layers $::env(OUT)

if {![file exists $::env(OUT)] || [file size $::env(OUT)] == 0} {
    puts "VIEWS LEF FAIL: $::env(OUT) was not written"
    exit 1
}
puts "VIEWS LEF PASS: $::env(OUT)"
