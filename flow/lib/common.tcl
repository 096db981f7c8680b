source $::env(FLOW_BLOCK_DIR)/setup.tcl
source $::env(FLOW_BLOCK_DIR)/settings.tcl

set_thread_count $::env(NUM_THREADS)
set reports_dir $build_dir/reports
file mkdir $reports_dir

proc read_libraries {} {
    # The kit's own flow silences this one: timing groups on output pins.
    suppress_message STA 1212
    # Standard cells first: they set the ps and fF units of the SDC.
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::build_dir/$name.odb
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# CONSTRAINTS
# An SDC command that matches nothing only warns in OpenSTA. Such a warning
# stops the flow here instead.
proc read_constraints {} {
    utl::teeStringBegin
    set failed [catch {read_sdc $::sdc_file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "reading $::sdc_file: $message"
    }
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $log]
    if {$unmatched > 0} {
        utl::error FLW 2 "$unmatched constraints in $::sdc_file match nothing"
    }
    source $::stack_dir/set_rc.tcl
}

proc set_flow_dont_use {} {
    set_dont_use [concat $::synth(dont_use) $::place(dont_use)]
}

# CHECKS
proc rect_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inst_rect {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc die_polygon {} {
    set points [[[block] getDieAreaPolygon] getPoints]
    set corners {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend corners [$point getX] [$point getY]
    }
    return $corners
}

proc point_in_polygon {x y corners} {
    set inside 0
    set count [expr {[llength $corners] / 2}]
    for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
        set xi [lindex $corners [expr {2 * $i}]]
        set yi [lindex $corners [expr {2 * $i + 1}]]
        set xj [lindex $corners [expr {2 * $j}]]
        set yj [lindex $corners [expr {2 * $j + 1}]]
        if {($yi > $y) != ($yj > $y)
            && $x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

# A macro must be placed and fixed, lie inside the rectilinear die (all four
# corners and no die corner strictly inside it), sit on the manufacturing grid
# and overlap no other macro.
proc check_macros {} {
    set errors {}
    set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
    set corners [die_polygon]
    set macros {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend errors "$name is [$inst getPlacementStatus], not fixed"
            continue
        }
        lassign [inst_rect $inst] x0 y0 x1 y1
        foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
            set on_edge 0
            if {![point_in_polygon $x $y $corners]} {
                # Points exactly on the outline count as inside.
                set on_edge [point_in_polygon [expr {$x - 1}] [expr {$y - 1}] $corners]
                incr on_edge [point_in_polygon [expr {$x + 1}] [expr {$y + 1}] $corners]
                incr on_edge [point_in_polygon [expr {$x - 1}] [expr {$y + 1}] $corners]
                incr on_edge [point_in_polygon [expr {$x + 1}] [expr {$y - 1}] $corners]
                if {$on_edge == 0} {
                    lappend errors "$name corner ([microns $x], [microns $y]) outside the die"
                }
            }
        }
        foreach {x y} $corners {
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                lappend errors "$name covers the die corner ([microns $x], [microns $y])"
            }
        }
        lassign [$inst getOrigin] origin_x origin_y
        if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
            lappend errors "$name origin off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set a [lindex $macros $i]
            set b [lindex $macros $j]
            if {[rect_overlap [inst_rect $a] [inst_rect $b]]} {
                lappend errors "[$a getName] overlaps [$b getName]"
            }
        }
    }
    foreach error $errors {
        puts "macro check: $error"
    }
    if {[llength $errors] > 0} {
        utl::error FLW 3 "[llength $errors] macro placement errors"
    }
    puts "macro check: [llength $macros] macros legal"
}

# Every supply pin of every instance must be on VDD or VSS.
proc check_supplies {} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                if {$open < 20} {
                    puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 4 "$open supply pins unconnected"
    }
    puts "supply check: every supply pin connected"
}

# Unconstrained endpoints, unclocked registers, loops and the rest of
# check_setup fail the stage.
proc check_constrained {} {
    set clean [check_setup -verbose]
    if {!$clean} {
        utl::error FLW 5 "check_setup found unconstrained or unclocked paths"
    }
    puts "constraint check: check_setup clean"
}

# REPORTS
proc report_timing_summary {file} {
    set channel [open $file w]
    puts $channel "wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
    puts $channel "tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
    close $channel
    report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 \
        > [file rootname $file]_paths.rpt
    report_wns
    report_tns
}

proc write_stage {name} {
    write_db $::build_dir/$name.odb.part
    file rename -force $::build_dir/$name.odb.part $::build_dir/$name.odb
}
