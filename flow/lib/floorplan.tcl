source $::env(FLOW_LIB_DIR)/common.tcl

load_stage scan
source $::env(FLOW_BLOCK_DIR)/floorplan.tcl

# TAPS
set halo $floorplan(macro_halo)
tapcell -distance $floorplan(tap_distance) -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

# Every site of every row must lie within 30 um of a tap in that row.
set tap_reach [dbu 30.0]
set bad_rows 0
set rows_with_taps [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        lassign [inst_rect $inst] x0 y0 x1 y1
        dict lappend rows_with_taps $y0 [expr {($x0 + $x1) / 2}]
    }
}
foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set taps {}
    if {[dict exists $rows_with_taps $y]} {
        foreach x [dict get $rows_with_taps $y] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend taps $x
            }
        }
    }
    set taps [lsort -integer $taps]
    set reach_ok [expr {[llength $taps] > 0}]
    if {$reach_ok} {
        set gaps [list [expr {[lindex $taps 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $taps end]}]]
        for {set i 1} {$i < [llength $taps]} {incr i} {
            lappend gaps [expr {([lindex $taps $i] - [lindex $taps [expr {$i - 1}]]) / 2}]
        }
        foreach gap $gaps {
            if {$gap > $tap_reach} {
                set reach_ok 0
            }
        }
    }
    if {!$reach_ok} {
        if {$bad_rows < 10} {
            puts "tap check: row [$row getName] at ([microns [$box xMin]], [microns $y]) has sites beyond 30 um of a tap"
        }
        incr bad_rows
    }
}
if {$bad_rows > 0} {
    utl::error FLW 30 "$bad_rows rows have sites beyond 30 um of a tap"
}
puts "tap check: every row within 30 um of a tap"

check_macros
write_stage floorplan
