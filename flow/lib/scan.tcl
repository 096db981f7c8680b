source $::env(FLOW_LIB_DIR)/common.tcl

read_libraries
read_physical
read_verilog $build_dir/synth.v
link_design $design_name

# SCAN ENABLE NET
set block [block]
set enable_port [$block findBTerm $scan(enable)]
if {$enable_port eq "NULL"} {
    utl::error FLW 10 "no port $scan(enable)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan(enable)]
    $enable_port connect $enable_net
}

# FLOP SWAP
# scan_replace crashes on this kit, so each flop is rebuilt on its scan twin
# by hand. SI loops back to the flop's own QN until the chains are stitched
# after global placement.
set twin_of [dict create]
foreach {plain scan_master} $scan(twins) {
    dict set twin_of ${plain}_ASAP7_75t_$primary_vt ${scan_master}_ASAP7_75t_$primary_vt
}
set db [ord::get_db]
set swapped [dict create]
set unmatched {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $twin_of $master_name]} {
        set new_master [$db findMaster [dict get $twin_of $master_name]]
        set name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $new_master $name]
        foreach pin {CLK D QN} {
            [$twin findITerm $pin] connect [dict get $nets $pin]
        }
        [$twin findITerm SE] connect $enable_net
        [$twin findITerm SI] connect [dict get $nets QN]
        dict incr swapped $master_name
    } elseif {[regexp {^(DFF|DLL|DHL|SDF)} $master_name]} {
        lappend unmatched "[$inst getName] ($master_name)"
    }
}
if {[llength $unmatched] > 0} {
    foreach item [lrange $unmatched 0 19] {
        puts "scan: no scan twin for $item"
    }
    utl::error FLW 11 "[llength $unmatched] sequential cells have no scan twin"
}

# REPORT
set flops 0
dict for {master count} $swapped {
    incr flops $count
}
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set l_area [expr {($cell_area + $macro_area) / 0.46}]
set channel [open $reports_dir/scan.txt w]
puts $channel "scan_flops $flops"
dict for {master count} $swapped {
    puts $channel "swapped $master $count"
}
puts $channel "cells $cells"
puts $channel "cell_area_um2 [format %.1f $cell_area]"
puts $channel "macro_area_um2 [format %.1f $macro_area]"
puts $channel "outline_area_at_46pct_um2 [format %.0f $l_area]"
puts $channel "bounding_box_at_46pct_um2 [format %.0f [expr {$l_area / (1.0 - $floorplan(notch_width) * $floorplan(notch_height))}]]"
close $channel
puts "scan: $flops flops on scan twins, cell area [format %.1f $cell_area] um2"

write_stage scan
