source $::env(FLOW_LIB_DIR)/common.tcl

set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUT)
# The parasitics of the last stage that routes, eco_clock (eco.spef before it).
set final_spef $build_dir/eco_clock.spef

# ABSTRACT
# The tool covers each occupied layer with one rectangle over the bounding
# box, which would also close the notch that the traversal unit's stack
# memory takes. Each cover is cut back to the rectangles of the L outline.
if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $output.bbox

    set points [[[block] getDieAreaPolygon] getPoints]
    set xs {}
    set ys {}
    set corners {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend xs [$point getX]
        lappend ys [$point getY]
        lappend corners [$point getX] [$point getY]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]

    # Outline rectangles, one per horizontal slab and run of inside columns
    set outline {}
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set run_start ""
        foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
            set inside [point_in_polygon [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $corners]
            if {$inside && $run_start eq ""} {
                set run_start $x0
            }
            if {!$inside && $run_start ne ""} {
                lappend outline [list $run_start $y0 $x0 $y1]
                set run_start ""
            }
        }
        if {$run_start ne ""} {
            lappend outline [list $run_start $y0 [lindex $xs end] $y1]
        }
    }
    set outline_lines [lmap rect $outline {
        format {     RECT  %s %s %s %s ;} {*}[lmap value $rect {format %g [microns $value]}]
    }]

    set box [[block] getBBox]
    set bbox [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    set channel [open $output.bbox r]
    set abstract [read $channel]
    close $channel
    set lines {}
    set in_obstruction 0
    set covers 0
    foreach line [split $abstract \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            foreach value [list $x0 $y0 $x1 $y1] expected $bbox {
                if {abs($value - $expected) > 1e-6} {
                    utl::error FLW 120 "abstract obstruction '[string trim $line]' is not the bounding box $bbox"
                }
            }
            lappend lines {*}$outline_lines
            incr covers
            continue
        }
        lappend lines $line
    }
    if {$covers == 0} {
        utl::error FLW 121 "the abstract has no obstruction to cut to the outline"
    }
    set channel [open $output w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    file delete $output.bbox
    puts "lef: $covers layer covers cut to [llength $outline] outline rectangles"
}

# MODE CONSTRAINTS
# Both corners are loaded, as in the flow's stages after placement, so that
# the port delays' reference register is the one nearest the mean at both.
if {$view eq "sdc"} {
    source $::env(FLOW_LIB_DIR)/corners.tcl
    load_corners final
    read_spef -corner slow $final_spef
    read_spef -corner fast $final_spef
    read_stage_constraints
    write_sdc -no_timestamp $output
}

# TIMING MODEL
# One corner per session. With both loaded, write_timing_model gives the fast
# model the slow clock-to-output, which hides hold misses at the top.
if {$view eq "liberty"} {
    set corner $::env(HANDOFF_CORNER)
    suppress_message STA 1212
    foreach lib [concat [set ${corner}_libs] $macro_libs] {
        read_liberty $lib
    }
    read_db $build_dir/final.odb
    read_spef $final_spef
    set ::clock_tree_built 1
    read_constraints
    write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $output
}
