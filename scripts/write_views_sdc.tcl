# ----------------------------------------------------------------------------
# write_views_sdc.tcl    one-file SDC of a mode for the views
# ----------------------------------------------------------------------------

# tclsh scripts/write_views_sdc.tcl MODE.sdc OUT.sdc ?-strip COMMAND ...?
# Every file that MODE.sdc sources from the repository is written in its
# place, once, in the order sourced. Sources from outside the repository
# (the sign-off command's sdc.tcl) stay as source lines, since they are
# installed tools. With -strip, each named command is left out, whole with its
# continuation lines, and the result fails if one is still there.

if {[llength $argv] < 2 || [llength $argv] % 2} {
    puts "VIEWS SDC FAIL: usage: write_views_sdc.tcl MODE.sdc OUT.sdc ?-strip COMMAND ...?"
    exit 1
}
lassign $argv input output
set stripped {}
foreach {flag command} [lrange $argv 2 end] {
    if {$flag ne "-strip"} {
        puts "VIEWS SDC FAIL: unknown option $flag"
        exit 1
    }
    lappend stripped $command
}

set root [file normalize [file join [file dirname [info script]] ..]]

# ----------------------------------------------------------------------------
# Commands, with continuation lines joined
# ----------------------------------------------------------------------------

proc commands {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    set pending ""
    foreach line $lines {
        if {$pending ne ""} {
            set pending "$pending\n$line"
        } else {
            set pending $line
        }
        if {[regexp {\\$} $line]} continue
        lappend found $pending
        set pending ""
    }
    if {$pending ne ""} {
        lappend found $pending
    }
    return $found
}

# ----------------------------------------------------------------------------
# Resolution of sources
# ----------------------------------------------------------------------------

# The argument of a source line is evaluated as the tools do, with
# [info script] naming the file that holds it.
proc resolve {file depth} {
    global root stripped
    if {$depth > 8} {
        error "sources nest deeper than 8 files at $file"
    }
    set text "# file [string map [list $root/ {}] $file]\n"
    foreach command [commands $file] {
        set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
        if {$word in $stripped} continue
        if {$word eq "source" && [regexp {^\s*source\s+(.+?)\s*$} $command -> argument]} {
            info script $file
            set target [file normalize [subst $argument]]
            if {![file exists $target]} {
                error "$file sources $target, which is missing"
            }
            if {[string first $root/ $target] == 0} {
                append text [resolve $target [expr {$depth + 1}]]
                append text "# file [string map [list $root/ {}] $file], continued\n"
                continue
            }
            set command "source $target"
        }
        append text $command\n
    }
    return $text
}

if {[catch {resolve [file normalize $input] 0} text]} {
    puts "VIEWS SDC FAIL: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set left {}
foreach command [split $text \n] {
    if {[regexp {^\s*#} $command]} continue
    foreach name $stripped {
        if {[regexp [format {(^|[\s;\[])%s(\s|$)} $name] $command]} {
            lappend left $command
        }
    }
}
if {[llength $left]} {
    puts "VIEWS SDC FAIL: [llength $left] line(s) of $output still hold [join $stripped {, }]: [lindex $left 0]"
    exit 1
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "VIEWS SDC PASS: $output from $input[expr {[llength $stripped] ? " without [join $stripped {, }]" : ""}]"
