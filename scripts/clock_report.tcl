source [file dirname [info script]]/clock_session.tcl

set title "CLOCK REPORT"
load_session $title
set session "$corner $mode"

# LOCAL SKEW
# report_clock_skew gives, per clock, the worst difference between the
# launching and the capturing clock pin of a timed check, with the clock
# uncertainty and CRPR. The clock gates' enable checks count as capturing
# pins. It runs before the arrivals below are read, because it crashed when
# called after them.
proc skew_rows {} {
    set rows {}
    foreach check {setup hold} {
        sta::redirect_string_begin
        report_clock_skew -$check -digits 1
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[regexp {^Clock (\S+)} $line -> clock]} {
                set source ""
                set target ""
                set uncertainty 0.0
            } elseif {[regexp {^\s*\S+ source latency (\S+)} $line -> source]} {
            } elseif {[regexp {^\s*\S+ target latency (\S+)} $line -> target]} {
            } elseif {[regexp {^\s*(\S+) clock uncertainty} $line -> uncertainty]} {
            } elseif {[regexp {^\s*(\S+) (setup|hold) skew} $line -> skew]} {
                lappend rows [list skew [format "%-6s %-8s %-9s %-5s %8s %9s  %s -> %s" $::corner $::mode $clock \
                    $check $skew $uncertainty $source $target]]
            }
        }
    }
    return $rows
}

set skews [list [list skew [format "%-6s %-8s %-9s %-5s %8s %9s  %s" corner mode clock check skew_ps uncert_ps "launch -> capture"]]]
lappend skews {*}[skew_rows]

# INSERTION DELAY
# As the SDC measures the mean arrival, with the clock_arrival procedures it
# loads: at the active edge of every register and SRAM clock pin, midway
# between the early and the late arrival, with the SDC's derates.
sta::worst_slack_cmd max
set unclocked {}
set delays [dict create]
foreach sink [clock_sinks] {
    lassign $sink kind pin
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        set edge rise
    }
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {![dict size $arrivals]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict for {clock corners} $arrivals {
        foreach time [dict values $corners] {
            dict lappend delays $clock [list [expr {1e12 * $time}] [get_full_name $pin] $kind]
        }
    }
}

set rows {}
lappend rows [list latency [format "%-6s %-8s %-9s %6s %8s %8s %8s  %s" corner mode clock sinks min_ps mean_ps max_ps "min pin / max pin"]]
foreach clock [lsort [dict keys $delays]] {
    set sorted [lsort -real -index 0 [dict get $delays $clock]]
    set total 0.0
    foreach item $sorted {
        set total [expr {$total + [lindex $item 0]}]
    }
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    lappend rows [list latency [format "%-6s %-8s %-9s %6d %8s %8s %8s  %s / %s" $corner $mode $clock [llength $sorted] \
        [ps $low] [ps [expr {$total / [llength $sorted]}]] [ps $high] $low_pin $high_pin]]
}

lappend rows {*}$skews

# VERDICT
if {[llength $unclocked]} {
    foreach name [lrange [lsort $unclocked] 0 9] {
        lappend rows [list unclocked "$corner $mode unclocked: $name"]
    }
    verdict 0 "$title FAIL $session: [llength $unclocked] register or SRAM clock pins unclocked (first [lindex [lsort $unclocked] 0])" $rows
}
if {![dict size $delays]} {
    verdict 0 "$title FAIL $session: no clock reaches a register" $rows
}
if {[llength $skews] < 2} {
    verdict 0 "$title FAIL $session: report_clock_skew gave no figure" $rows
}
verdict 1 "$title PASS $session: [join [lmap clock [lsort [dict keys $delays]] {format "%s %d sinks" $clock [llength [dict get $delays $clock]]}] {, }]" $rows
