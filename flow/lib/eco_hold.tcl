source $::env(FLOW_LIB_DIR)/common.tcl
source $::env(FLOW_LIB_DIR)/corners.tcl
source $::env(FLOW_LIB_DIR)/wires.tcl

# HOLD AFTER THE CLOCK PIN ECO
# The clock-pin ECO moves registers to new leaf nets and routes the block
# again, so their clocks come earlier and some hold paths get shorter. In
# run r17 five write-entry registers of pair 2, moved behind a new leaf
# buffer, missed hold at their bank's write data by up to 6.5 ps at FF.
# The misses are repaired by threshold swaps alone, as in the threshold
# stage, so the wires and the extraction of eco_clock.spef stand. No router
# runs in this session, so a swap removes no wire.
load_corners eco_clock
read_stage_constraints
set_flow_dont_use
read_spef -corner slow $build_dir/eco_clock.spef
read_spef -corner fast $build_dir/eco_clock.spef
report_corner_timing eco_hold_initial

set masters_before [dict create]
foreach inst [[block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

source $::env(FLOW_LIB_DIR)/eco_vt_hold.tcl

# LAUNCH REGISTERS
# A scan path from a moved register can have no cell between the two flops
# (r17: g_write_entry[4].entry[13] QN straight to an SI, -1.9 ps at FF). For
# an endpoint still under the margin, the launching register goes to the
# slower threshold, which lengthens its clock-to-output, while the setup
# slack at its output stays above eco_vt(setup_margin).
set launch_swaps 0
foreach endpoint_name $hold_left {
    set endpoint [get_pins $endpoint_name]
    set path_end [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0]
    set start_pin [get_property $path_end startpoint]
    if {[get_property $start_pin is_port]} continue
    set cell [get_cells -of_objects $start_pin]
    set inst [sta::sta_to_db_inst $cell]
    set before [$inst getMaster]
    if {![$before isSequential]} continue
    set master [slower_master [$before getName]]
    if {$master eq "NULL" || [$master getWidth] != [$before getWidth]} continue
    $inst swapMaster $master
    if {[worst_setup_slack $cell] < $eco_vt(setup_margin)} {
        $inst swapMaster $before
        continue
    }
    incr launch_swaps
    puts [format "eco_hold: launch %s for %s, hold %.1f ps" [$inst getName] $endpoint_name [hold_slack $endpoint]]
}
puts "eco_hold: $launch_swaps launch registers swapped"

set swapped 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set after [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
        utl::error FLW 160 "$name was added by the hold swaps"
    }
    if {[dict get $masters_before $name] ne $after} {
        puts "eco_hold: $name [dict get $masters_before $name] -> $after"
        incr swapped
    }
}
if {[llength [[block] getInsts]] != [dict size $masters_before]} {
    utl::error FLW 161 "the hold swaps removed cells"
}
set channel [open $reports_dir/eco_hold.txt w]
puts $channel "swapped_cells $swapped"
puts $channel "launch_swaps $launch_swaps"
close $channel
puts "eco_hold: $swapped cells swapped"

check_wires eco_hold
write_stage eco_hold

# REPORTS
# The swaps by odb leave some arrival times stale until the next full update,
# which a change of case analysis forces, so the test-mode report comes first.
if {[llength [get_ports -quiet test_mode]]} {
    set_case_analysis 1 [get_ports test_mode]
    report_corner_timing eco_hold_test_mode
    set_case_analysis 0 [get_ports test_mode]
}
report_corner_timing eco_hold
report_clock_tree eco_hold
report_stage_cells eco_hold
