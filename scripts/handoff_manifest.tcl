#!/usr/bin/env tclsh
# usage: handoff_manifest.tcl write MANIFEST RUN VIEW...
#        handoff_manifest.tcl check MANIFEST VIEW...

proc fail {message} {
    puts "HANDOFF MANIFEST FAIL $message"
    exit 1
}

proc digest {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    if {[catch {exec sha256sum -- $path} result]} {
        fail "cannot hash $path: $result"
    }
    return [lindex $result 0]
}

proc git {args} {
    if {[catch {exec git {*}$args} result]} {
        fail "git $args failed: $result"
    }
    return $result
}

set usage "usage: handoff_manifest.tcl write MANIFEST RUN VIEW... | check MANIFEST VIEW..."
set views [lassign $argv action manifest]
if {$action ni {write check} || $manifest eq ""} {
    puts stderr $usage
    exit 2
}

# WRITE
# The header lines start with #, so sha256sum -c reads the file as it is.
if {$action eq "write"} {
    set views [lassign $views run]
    if {$run eq "" || ![llength $views]} {
        puts stderr $usage
        exit 2
    }
    set commit [git rev-parse HEAD]
    if {[git status --porcelain] ne ""} {
        append commit " with uncommitted changes"
    }
    set lines [list "# run $run" "# commit $commit" \
        "# written [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"]
    foreach view $views {
        lappend lines "[digest $view]  [file tail $view]"
    }
    set channel [open $manifest.part w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $manifest.part $manifest
    puts "manifest: run $run, commit $commit, [llength $views] views"
    exit 0
}

# CHECK
# Views are matched to entries by file name, so a changed copy of a view can
# be checked in place of the original.
if {![llength $views]} {
    puts stderr $usage
    exit 2
}
if {![file isfile $manifest] || [file size $manifest] == 0} {
    fail "$manifest is missing or empty"
}
set channel [open $manifest r]
set text [read $channel]
close $channel

set header {}
set entries {}
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^# (run|commit) (.+)$} $line -> key value]} {
        dict set header $key $value
    } elseif {[regexp {^#} $line]} {
        continue
    } elseif {[regexp {^([0-9a-f]{64})  (\S+)$} $line -> sum name]} {
        dict set entries $name $sum
    } else {
        fail "$manifest has a line that is neither a header nor a checksum: $line"
    }
}
foreach key {run commit} {
    if {![dict exists $header $key]} {
        fail "$manifest names no $key"
    }
}

set mismatches 0
set names {}
foreach view $views {
    set name [file tail $view]
    lappend names $name
    if {![dict exists $entries $name]} {
        puts "mismatch: $name is not in the manifest"
        incr mismatches
        continue
    }
    set sum [digest $view]
    if {$sum ne [dict get $entries $name]} {
        puts "mismatch: $name has sha256 $sum, the manifest [dict get $entries $name]"
        incr mismatches
    }
}
dict for {name sum} $entries {
    if {$name ni $names} {
        puts "mismatch: the manifest lists $name, which is not a view"
        incr mismatches
    }
}
if {$mismatches} {
    fail "$mismatches mismatches against $manifest"
}
puts "HANDOFF MANIFEST PASS [llength $views] views agree with the manifest of run [dict get $header run], commit [dict get $header commit]"
