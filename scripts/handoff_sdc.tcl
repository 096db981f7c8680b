#!/usr/bin/env tclsh
# usage: handoff_sdc.tcl SDC OUTPUT

if {[llength $argv] != 2} {
    puts stderr "usage: handoff_sdc.tcl SDC OUTPUT"
    exit 2
}
lassign $argv sdc_file output

# The timing models are written from a copy of the SDC without
# set_driving_cell. write_timing_model counts the driving cell into every arc,
# the clock port's too, and the top level adds its own driver on top of that.

proc expand {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel

    set lines {}
    set command ""
    foreach line [split $text \n] {
        append command $line
        if {[string index $line end] eq "\\"} {
            append command \n
            continue
        }
        if {[regexp {^\s*source\s+(\S+)\s*$} $command -> sourced] && [file pathtype $sourced] eq "relative"} {
            if {![file exists $sourced]} {
                error "$path sources $sourced, which does not exist"
            }
            lappend lines "# $sourced" {*}[expand $sourced]
        } elseif {[regexp {^\s*set_driving_cell\M} $command]} {
            incr ::removed
        } else {
            lappend lines $command
        }
        set command ""
    }
    return $lines
}

set removed 0
set lines [expand $sdc_file]

# A relative source left in the copy would bring its commands back unfiltered.
foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
        error "$sdc_file: '$line' could not be inlined"
    }
    if {[regexp {\mset_driving_cell\M} $line] && ![regexp {^\s*#} $line]} {
        error "$sdc_file: set_driving_cell left in '$line'"
    }
}

file mkdir [file dirname $output]
set channel [open $output.part w]
puts $channel [join $lines \n]
close $channel
file rename -force $output.part $output
puts "handoff_sdc: $output, $removed set_driving_cell commands left out"
