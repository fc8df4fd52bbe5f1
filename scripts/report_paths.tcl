# ----------------------------------------------------------------------------
# report_paths.tcl    setup slack of loops and port interfaces at SS
# ----------------------------------------------------------------------------

# openroad -no_init -exit scripts/report_paths.tcl (from the project root)
# with DB (a routed database), SPEF (the slow corner's extraction of it) and
# OUT (the table). The worst path of each group is written in full beside OUT,
# with .paths.rpt in place of its extension. The figures are reported, not
# judged: the sign-off setup check judges them.

foreach name {DB SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "REPORT PATHS FAIL: $name is not set"
        exit 1
    }
}
foreach name {DB SPEF} {
    if {![file exists $::env($name)]} {
        puts "REPORT PATHS FAIL: $::env($name) is missing"
        exit 1
    }
}
set table_file $::env(OUT)
set paths_file [file rootname $table_file].paths.rpt
file mkdir [file dirname $table_file]

set_thread_count 3

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------

suppress_message STA 1212
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64} {
    read_liberty $libraries/$memory.lib
}
read_db $::env(DB)

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each group is a name, its startpoints and its endpoints. A cell pattern is a
# regular expression on the flat instance names: registers start a path, and
# the data pins of registers and the enable pins of clock gates end one. A
# port pattern matches port names, and any leaves that side open.
set groups {}

# Visited test-and-set. The W5 selects and the visited and flag rows run
# through the read multiplexers and qualify logic into W6, and the set decode
# runs from the W5 selects into the visited rows and their clock gates.
lappend groups visited_loop \
    {cell {u_walker\.(w5_.*|visited_clear.*|u_visited_(ais|lck)\.g_(visited|flag)\[[0-9]+\]\.bits\[[0-9]+\].*)}} \
    {cell {u_walker\.(w6_valid.*|w6_parent.*|w6_mark.*|first_valid.*|u_visited_(ais|lck)\.g_visited\[[0-9]+\]\.(bits\[[0-9]+\].*|u_gate\.u_icg))}}

# Frontier select. Queue flags and heads, pending ports, rebuild holds and
# the W6 and expansion pushes run through the W0 select and pop into the
# queues, the pending bits and the W1 job registers.
lappend groups frontier_loop \
    {cell {u_walker\.(pending|port_ready|next_|cur_|reserved|rebuild|w6_|first_type|first_level|u_frontier\.|u_roots\.|u_expand\.push_).*}} \
    {cell {u_walker\.(pending|port_ready|next_|cur_|u_frontier\.|u_roots\.g_order|u_roots\.g_type\[[0-9]\]\.g_level\[[0-9]\]\.(occupancy|read_pointer)).*}}

# Enqueue bus
lappend groups enq_in \
    {port {enq_in.*}} \
    {cell {u_enq_pipe\.stage1\[[0-9]+\].*}}
lappend groups enq_stage \
    {cell {u_enq_pipe\.stage1\[[0-9]+\].*}} \
    {cell {u_enq_pipe\.enq_out\[[0-9]+\].*}}
lappend groups enq_out \
    {cell {u_enq_pipe\.enq_out\[[0-9]+\].*}} \
    {port {enq_out.*}}

# North and south edges
lappend groups north_in  {port {(ccm_data.*|ccm_valid|port_status.*|timebase_tick)}} any
lappend groups north_out any {port {ccm_ready}}
lappend groups south_in  {port {desc_ready}} any
lappend groups south_out any {port {(desc_data.*|desc_valid|irq)}}

# Register port, management side
set management_side {cell {u_(mgmt_reset\.|reg_cdc\.(request|reg_ack|reg_rdata|core_reset_flag|req_we|req_addr|req_wdata|status_read|u_ack_sync\.|u_core_reset_sync\.)).*}}
lappend groups reg_in   {port {reg_(req|we|addr.*|wdata.*)}} any
lappend groups reg_out  any {port {reg_(ack|rdata.*)}}
lappend groups reg_mgmt $management_side $management_side

# Register port crossings, request level and word into the core, acknowledge
# level and read word back
lappend groups reg_to_core \
    {cell {u_reg_cdc\.(request|req_we|req_addr|req_wdata).*}} \
    {cell {u_(regs\.|reg_cdc\.u_request_sync\.).*}}
lappend groups reg_to_mgmt \
    {cell {u_regs\.(ack|rdata).*}} \
    {cell {u_reg_cdc\..*}}

# Pins or ports of one side of a group; a start takes the clock pins of the
# registers, an end their data pins and the clock gates' enables
proc side_objects {side end} {
    lassign $side kind pattern
    if {$kind eq "port"} {
        return [get_ports -quiet -regexp $pattern]
    }
    set cells [get_cells -quiet -regexp $pattern]
    if {$cells eq ""} {
        return {}
    }
    if {$end} {
        return [get_pins -quiet -of_objects $cells -filter {lib_pin_name == D || lib_pin_name == ENA}]
    }
    set registers [get_cells -quiet -of_objects [get_pins -quiet -of_objects $cells -filter {lib_pin_name == Q || lib_pin_name == QN}]]
    if {$registers eq ""} {
        return {}
    }
    return [get_pins -quiet -of_objects $registers -filter {lib_pin_name == CLK}]
}

# Every side of every group must match, checked before the parasitics load
set failures {}
set group_options [dict create]
foreach {name from to} $groups {
    set options {}
    foreach {side end flag} [list $from 0 -from $to 1 -to] {
        if {$side eq "any"} {
            continue
        }
        set objects [side_objects $side $end]
        if {[llength $objects] == 0} {
            lappend failures "$name: [lindex $side 1] matches no [lindex $side 0]"
            continue
        }
        lappend options $flag $objects
        puts "$name: [llength $objects] [expr {$end ? "end" : "start"}] pins or ports"
    }
    dict set group_options $name $options
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    puts "REPORT PATHS FAIL: [llength $failures] group patterns match nothing"
    exit 1
}

# ----------------------------------------------------------------------------
# Parasitics and functional mode
# ----------------------------------------------------------------------------

# The parasitics go in ahead of the SDC, since the port delays are set against
# the mean clock arrival at the registers as the SDC reads it
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc constraints/hibiscus_oam.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst setup path per group
# ----------------------------------------------------------------------------

set rows {}
set paths [open $paths_file w]
dict for {name options} $group_options {
    # One path per endpoint; an endpoint in two path groups keeps its worse
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay max {*}$options -sort_by_slack \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path_end slack]
        set end_pin [get_property $path_end endpoint]
        set endpoint [get_full_name $end_pin]
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
            dict set worst $endpoint [list $slack [get_full_name [get_property $path_end startpoint]] $end_pin]
        }
    }
    if {[dict size $worst] == 0} {
        lappend failures "$name: no constrained path"
        continue
    }
    set ranked {}
    dict for {endpoint entry} $worst {
        lappend ranked [list $endpoint {*}$entry]
    }
    lassign [lindex [lsort -real -index 1 $ranked] 0] endpoint slack startpoint end_pin
    lappend rows [list $name [dict size $worst] $slack $startpoint $endpoint]

    # Worst path in full
    set end_options [lrange $options 0 1]
    if {[lindex $options 0] ne "-from"} {
        set end_options {}
    }
    sta::redirect_string_begin
    report_checks -path_delay max {*}$end_options -to $end_pin -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1
    set report [sta::redirect_string_end]
    puts $paths [string repeat = 77]
    puts $paths "Group $name, [dict size $worst] endpoints, worst setup slack [format %.1f $slack] ps"
    puts $paths [string repeat = 77]
    puts $paths $report
}
close $paths

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    puts "REPORT PATHS FAIL: [llength $failures] groups without a constrained path"
    exit 1
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set out [open $table_file w]
set line [format "%-14s %9s %10s  %-44s %s" group endpoints slack_ps startpoint endpoint]
puts $out "# setup at SS, func mode, database $::env(DB), parasitics $::env(SPEF)"
puts $out $line
puts $line
foreach row $rows {
    lassign $row name count slack startpoint endpoint
    set line [format "%-14s %9d %10.1f  %-44s %s" $name $count $slack $startpoint $endpoint]
    puts $out $line
    puts $line
}
close $out
puts "report_paths: wrote $table_file and $paths_file"
