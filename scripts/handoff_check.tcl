#!/usr/bin/env tclsh
# usage: handoff_check.tcl DESIGN NETLIST LEF LIBERTY...

if {[llength $argv] < 4} {
    puts stderr "usage: handoff_check.tcl DESIGN NETLIST LEF LIBERTY..."
    exit 2
}
set libraries [lassign $argv design netlist_file lef_file]

proc read_text {path} {
    if {![file exists $path] || [file size $path] == 0} {
        puts "HANDOFF PINS FAIL $path is missing or empty"
        exit 1
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc fail {message} {
    puts "HANDOFF PINS FAIL $message"
    exit 1
}

# NETLIST PORTS
# {name direction}, one entry per bit
set netlist {}
set module ""
foreach line [split [read_text $netlist_file] \n] {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} continue
    if {$module ne $design} continue
    if {[regexp {^\s*endmodule} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[([0-9]+):([0-9]+)\])?\s*([^;]+);} $line -> direction high low names]} continue
    foreach name [split $names ,] {
        set name [string trim $name]
        if {$high eq ""} {
            dict set netlist $name $direction
            continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set netlist "$name\[$bit\]" $direction
        }
    }
}
if {![dict size $netlist]} {
    fail "$netlist_file declares no ports in module $design"
}

# LEF PINS
# Supply pins are kept apart: the netlist has no supply ports.
set lef {}
set supplies {}
set macro ""
set pin ""
foreach line [split [read_text $lef_file] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {$macro ne $design} continue
    if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
        set direction ""
        set use SIGNAL
        continue
    }
    if {$pin eq ""} continue
    regexp {^\s*DIRECTION\s+(\w+)\s*;} $line -> direction
    regexp {^\s*USE\s+(\w+)\s*;} $line -> use
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
        if {$use in {POWER GROUND}} {
            lappend supplies $pin
        } else {
            if {$direction eq ""} {
                fail "$lef_file pin $pin has no direction"
            }
            dict set lef $pin [string tolower $direction]
        }
        set pin ""
    }
}
if {![dict size $lef]} {
    fail "$lef_file has no signal pins in macro $design"
}

# LIBERTY PINS
# Groups are followed by brace depth. A bus without bit pins is expanded from
# its bus type.
proc liberty_pins {path design} {
    set text [read_text $path]
    set types {}
    set pins {}
    set stack {}
    set in_cell 0
    set found_cell 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
            lappend stack [list $group $name]
            if {$group eq "cell"} {
                set in_cell [expr {$name eq $design}]
                incr found_cell $in_cell
            }
            if {$in_cell && $group eq "bus"} {
                dict set pins $name [dict create kind bus bits {} direction "" type ""]
                set bus $name
            }
            if {$in_cell && $group eq "pin"} {
                set parent [lindex $stack end-1 0]
                if {$parent eq "bus"} {
                    dict with pins $bus {
                        lappend bits $name
                    }
                } else {
                    dict set pins $name [dict create kind pin direction ""]
                }
            }
            if {[string index $line end] eq "\}"} {
                set stack [lrange $stack 0 end-1]
            }
            continue
        }
        if {[regexp {^\}} $line]} {
            if {[lindex $stack end 0] eq "cell"} {
                set in_cell 0
            }
            set stack [lrange $stack 0 end-1]
            continue
        }
        lassign [lindex $stack end] group name
        if {$group eq "type" && [regexp {^(bit_from|bit_to)\s*:\s*([0-9]+)} $line -> key value]} {
            dict set types $name $key $value
        }
        if {$in_cell && $group in {bus pin} && [regexp {^direction\s*:\s*"?(\w+)"?} $line -> direction]} {
            if {[dict exists $pins $name]} {
                dict set pins $name direction $direction
            }
        }
        if {$in_cell && $group eq "bus" && [regexp {^bus_type\s*:\s*"?(\w+)"?} $line -> type]} {
            dict set pins $name type $type
        }
    }
    if {!$found_cell} {
        fail "$path has no cell $design"
    }

    set bits {}
    dict for {name pin} $pins {
        set direction [dict get $pin direction]
        if {[dict get $pin kind] eq "pin"} {
            dict set bits $name $direction
            continue
        }
        set members [dict get $pin bits]
        if {![llength $members]} {
            set type [dict get $pin type]
            if {![dict exists $types $type bit_from] || ![dict exists $types $type bit_to]} {
                fail "$path bus $name has no bus type with its width"
            }
            set from [dict get $types $type bit_from]
            set to [dict get $types $type bit_to]
            for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
                lappend members "$name\[$bit\]"
            }
        }
        foreach member $members {
            dict set bits $member $direction
        }
    }
    return $bits
}

# COMPARISON
# The LEF against the netlist and against every Liberty model
proc compare {reference reference_name view view_name} {
    set mismatches 0
    dict for {name direction} $view {
        if {![dict exists $reference $name]} {
            puts "mismatch: $view_name has $name, $reference_name has not"
            incr mismatches
        } elseif {[dict get $reference $name] ne $direction} {
            puts "mismatch: $name is $direction in $view_name, [dict get $reference $name] in $reference_name"
            incr mismatches
        }
    }
    dict for {name direction} $reference {
        if {![dict exists $view $name]} {
            puts "mismatch: $reference_name has $name, $view_name has not"
            incr mismatches
        }
    }
    puts "pins: $view_name [dict size $view], $reference_name [dict size $reference], $mismatches mismatches"
    return $mismatches
}

# write_timing_model takes every port of the database, so the models also
# list the supplies, as input pins without arcs.
set lef_name [file tail $lef_file]
set mismatches [compare $netlist [file tail $netlist_file] $lef $lef_name]
foreach library $libraries {
    set pins [liberty_pins $library $design]
    foreach supply $supplies {
        dict unset pins $supply
    }
    incr mismatches [compare $pins [file tail $library] $lef $lef_name]
}
if {$mismatches} {
    fail "$mismatches pin mismatches"
}
puts "HANDOFF PINS PASS [dict size $lef] signal pins agree in [llength [concat $netlist_file $lef_file $libraries]] views"
