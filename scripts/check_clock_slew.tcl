source [file dirname [info script]]/clock_session.tcl

set title "CLOCK SLEW"
load_session $title
set session "$corner $mode"

# LIMITS
# The clock-path limit is read back from the loaded constraints, per clock.
# A limit without -clock_path or -data_path covers the clock path too.
set written [file rootname $check_report].sdc
write_sdc -no_timestamp $written
set channel [open $written r]
set limits [dict create]
foreach line [split [read $channel] \n] {
    if {![regexp {^set_max_transition((?:\s+-[a-z_]+)*)\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> flags value clocks]} continue
    if {"-data_path" in $flags} continue
    foreach clock $clocks {
        if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
            dict set limits $clock $value
        }
    }
}
close $channel
file delete $written
foreach clock [get_clocks *] {
    set name [get_property $clock full_name]
    if {![dict exists $limits $name]} {
        verdict 0 "$title FAIL $session: no clock-path slew limit for $name in the constraints"
    }
}

# EXPECTED SINKS
set expected [dict create]
set register_cells [dict create]
foreach sink [clock_sinks] {
    lassign $sink kind pin
    dict set expected $pin $kind
    if {$kind eq "register"} {
        dict set register_cells [get_cells -of_objects $pin] 1
    }
}

# TREE
# Every net from the clock ports is followed through buffers, inverters,
# clock gates and any other logic, down to the register and SRAM clock pins.
# A clock that reaches a pin of another kind (a data pin) is kept as other.
set tree [dict create]
proc record {pin kind clock} {
    if {[dict exists $::tree $pin]} {
        dict with ::tree $pin {
            lappend clocks $clock
        }
    } else {
        dict set ::tree $pin [dict create kind $kind clocks [list $clock]]
    }
}

foreach clock [get_clocks *] {
    set name [get_property $clock full_name]
    set queue {}
    foreach source [get_property $clock sources] {
        record $source port $name
        set bterm [[block] findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [get_nets [string map {[ \\[ ] \\] * \\* ? \\?} [[$bterm getNet] getName]]]
        }
    }
    set seen [dict create]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set lib_cell [get_lib_cells -of_objects $cell]
            set outputs {}
            if {$master in $macro_masters} {
                set kind [expr {[get_property $pin is_clock] ? "sram" : "other"}]
            } elseif {[string match ICG* $master]} {
                set kind other
                if {[get_property $pin is_clock]} {
                    set kind gate
                    set outputs [get_pins -of_objects $cell -filter "direction == output"]
                }
            } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                set kind buffer
                set outputs [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[dict exists $register_cells $cell]} {
                set kind [expr {[get_property $pin is_register_clock] ? "register" : "other"}]
            } else {
                set kind mux
                set outputs [get_pins -of_objects $cell -filter "direction == output"]
            }
            record $pin $kind $name
            foreach output $outputs {
                record $output $kind $name
                set load_net [get_nets -quiet -of_objects $output]
                if {$load_net ni {"" NULL}} {
                    lappend queue $load_net
                }
            }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            record $port other $name
        }
    }
}

# SLEWS
set kinds {port buffer gate mux register sram other}
set counts [dict create]
foreach kind $kinds {
    dict set counts $kind 0
}
set over {}
set worst ""
dict for {pin entry} $tree {
    set kind [dict get $entry kind]
    dict incr counts $kind
    set limit [tcl::mathfunc::min {*}[lmap clock [lsort -unique [dict get $entry clocks]] {dict get $limits $clock}]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set name [get_full_name $pin]
    if {$slew > $limit} {
        lappend over [list $slew $limit $name $kind]
    }
    if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew $limit $name $kind]
    }
}

# ROWS
lassign $worst worst_slew worst_limit worst_pin worst_kind
set rows {}
lappend rows [list worst [format "%-6s %-8s %8s %8s %6s %5s  %s" corner mode worst_ps limit_ps pins over "worst pin"]]
if {[dict size $tree]} {
    lappend rows [list worst [format "%-6s %-8s %8s %8s %6d %5d  %s (%s)" $corner $mode [ps $worst_slew] \
        [ps $worst_limit] [dict size $tree] [llength $over] $worst_pin $worst_kind]]
}
lappend rows [list counts [format "%-6s %-8s %s" corner mode [join [lmap kind $kinds {format " %8s" $kind}] ""]]]
lappend rows [list counts [format "%-6s %-8s %s" $corner $mode [join [lmap kind $kinds {format " %8d" [dict get $counts $kind]}] ""]]]
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $item slew limit name kind
    lappend rows [list over "$corner $mode over the limit: $name ($kind) [ps $slew] ps, limit [ps $limit] ps"]
}

# VERDICT
if {![dict size $tree]} {
    verdict 0 "$title FAIL $session: no clock pins found" $rows
}
set missing {}
dict for {pin kind} $expected {
    if {![dict exists $tree $pin] || [dict get $tree $pin kind] ne $kind} {
        lappend missing [get_full_name $pin]
    }
}
set register_pins [llength [lsearch -all -exact [dict values $expected] register]]
set sram_pins [llength [lsearch -all -exact [dict values $expected] sram]]
if {[llength $missing] || [dict get $counts register] != $register_pins || [dict get $counts sram] != $sram_pins} {
    set line "$title FAIL $session: the tree reaches [dict get $counts register] register and [dict get $counts sram] SRAM clock pins, the database has $register_pins registers and $sram_pins SRAM clock pins"
    if {[llength $missing]} {
        append line ", [llength $missing] off the tree (first [lindex [lsort $missing] 0])"
    }
    verdict 0 $line $rows
}
if {[llength $over]} {
    verdict 0 "$title FAIL $session: [llength $over] pins over the limit, worst [ps $worst_slew] ps at $worst_pin ($worst_kind), limit [ps $worst_limit] ps" $rows
}
verdict 1 "$title PASS $session: worst [ps $worst_slew] ps at $worst_pin ($worst_kind), limit [ps $worst_limit] ps, [dict size $tree] pins" $rows
