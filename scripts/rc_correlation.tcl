# ----------------------------------------------------------------------------
# rc_correlation.tcl    flow wire estimates against extracted parasitics
# ----------------------------------------------------------------------------

# openroad -no_init -exit scripts/rc_correlation.tcl (from the project root)
# with DB (a routed database that keeps its global-route guides), SPEF (the
# slow corner's extraction of that database), OUT (a report folder) and,
# optionally, RC_FILE (the layer RC file for the estimates; default the
# platform's setRC.tcl). Writes nets.tsv, sample.tsv and summary.txt.

foreach name {DB SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "RC CORRELATION FAIL: $name is not set"
        exit 1
    }
}
foreach name {DB SPEF} {
    if {![file exists $::env($name)]} {
        puts "RC CORRELATION FAIL: $::env($name) is missing"
        exit 1
    }
}
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(RC_FILE)] && $::env(RC_FILE) ne ""} {
    set rc_file $::env(RC_FILE)
}
file mkdir $::env(OUT)

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------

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
set clock_tree_built 1
read_sdc constraints/hibiscus_oam.sdc
source $rc_file
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    puts "RC CORRELATION FAIL: $::env(DB) holds no global-route guides"
    exit 1
}

# ----------------------------------------------------------------------------
# Nets to compare
# ----------------------------------------------------------------------------

# The longest signal and clock nets by the half perimeter of their pins, and
# every tenth net of 20 um or more for the overall ratios
set block [ord::get_db_block]
set lengths {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[$net getWire] eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / 1000.0}]
    lappend lengths [list [$net getName] $length]
}
set lengths [lsort -real -decreasing -index 1 $lengths]

set long_data {}
set long_clock {}
foreach entry $lengths {
    lassign $entry name length
    if {[string match clknet_* $name]} {
        if {[llength $long_clock] < 8} { lappend long_clock $entry }
    } elseif {[llength $long_data] < 12} {
        lappend long_data $entry
    }
}
set sample {}
set index 0
foreach entry $lengths {
    if {[lindex $entry 1] < 20.0} {
        break
    }
    if {[incr index] % 10 == 0} {
        lappend sample $entry
    }
}

# ----------------------------------------------------------------------------
# Measures of one net
# ----------------------------------------------------------------------------

# Wire capacitance, the largest wire delay from the driver to a load (rise and
# fall), and the worst slew at a load
proc net_figures {name} {
    set net [get_nets $name]
    set wire_cap 0.0
    sta::redirect_string_begin
    report_net -digits 4 $name
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {Wire capacitance: *([0-9.e+]+)(-([0-9.e+]+))?} $line -> low range high]} {
            set wire_cap [expr {$high eq "" ? $low : $high}]
        }
    }
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            set driver $port
        } else {
            lappend loads $port
        }
    }
    set delay 0.0
    set slew 0.0
    if {$driver ne ""} {
        foreach edge {rise fall} {
            if {[catch {get_property $driver arrival_max_$edge} start]} {
                continue
            }
            foreach load $loads {
                if {[catch {get_property $load arrival_max_$edge} end]} {
                    continue
                }
                if {$start ne "" && $end ne "" && abs($start) < 1e9 && abs($end) < 1e9} {
                    set delay [expr {max($delay, $end - $start)}]
                }
                if {![catch {get_property $load slew_max} load_slew] && $load_slew ne ""} {
                    set slew [expr {max($slew, $load_slew)}]
                }
            }
        }
    }
    return [list $wire_cap $delay $slew]
}

proc clock_insertion {clock} {
    set low 1e9
    set high -1e9
    foreach pin [get_pins -quiet -hierarchical */CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e8} {
            continue
        }
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

# ----------------------------------------------------------------------------
# Three sources of parasitics
# ----------------------------------------------------------------------------

set figures [dict create]
set summary [dict create]
foreach source {placement global_route extracted} {
    switch $source {
        placement    { estimate_parasitics -placement }
        global_route { estimate_parasitics -global_routing }
        extracted    { read_spef $::env(SPEF) }
    }
    sta::find_timing
    foreach entry [concat $long_data $long_clock $sample] {
        set name [lindex $entry 0]
        dict set figures $name $source [net_figures $name]
    }
    dict set summary $source wns [sta::worst_slack -max]
    dict set summary $source tns [sta::total_negative_slack -max]
    dict set summary $source hold [sta::worst_slack -min]
    dict set summary $source insertion [clock_insertion core_clk]
    puts "$source: done"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set sources {placement global_route extracted}
proc write_table {path entries kind} {
    global figures sources
    set out [open $path w]
    puts $out [join {net kind hpwl_um cap_place cap_grt cap_ext delay_place delay_grt delay_ext slew_place slew_grt slew_ext} "\t"]
    foreach entry $entries {
        lassign $entry name length
        set row [list $name $kind [format %.1f $length]]
        foreach column {0 1 2} {
            foreach source $sources {
                lappend row [format %.3f [lindex [dict get $figures $name $source] $column]]
            }
        }
        puts $out [join $row "\t"]
    }
    close $out
}
set out [open $::env(OUT)/nets.tsv w]
close $out
write_table $::env(OUT)/nets_data.tsv $long_data data
write_table $::env(OUT)/nets_clock.tsv $long_clock clock
write_table $::env(OUT)/sample.tsv $sample sample
file delete $::env(OUT)/nets.tsv

set out [open $::env(OUT)/summary.txt w]
puts $out "rc_file $rc_file"
foreach source $sources {
    puts $out [format "%-13s wns %9.1f ps  tns %10.1f ps  hold %8.1f ps  core_clk insertion %6.1f to %6.1f ps" \
        $source [dict get $summary $source wns] [dict get $summary $source tns] \
        [dict get $summary $source hold] {*}[dict get $summary $source insertion]]
}
close $out
puts [exec cat $::env(OUT)/summary.txt]
