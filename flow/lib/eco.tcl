source $::env(FLOW_LIB_DIR)/common.tcl
source $::env(FLOW_LIB_DIR)/corners.tcl

load_corners route
read_stage_constraints
set_flow_dont_use
set_routing_layers -signal $grt(signal_layers) -clock $grt(clock_layers)
read_spef -corner slow $build_dir/route.spef
read_spef -corner fast $build_dir/route.spef
report_corner_timing eco_initial

# The block's ECO script edits the routed database and sets eco_changed when
# any wire was routed again.
set eco_changed 0
set route_args [list -output_drc $reports_dir/eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1]
source $::env(FLOW_BLOCK_DIR)/eco.tcl

# An ECO whose routing ends with violations is not taken. The routed
# database and its parasitics then stand as the stage's output.
if {$eco_changed && [drt::detailed_route_num_drvs] > 0} {
    set channel [open $reports_dir/eco.txt a]
    puts $channel "rejected [drt::detailed_route_num_drvs] routing violations"
    close $channel
    file copy -force $build_dir/route.spef $build_dir/eco.spef
    file copy -force $build_dir/route.odb $build_dir/eco.odb
    puts "eco: [drt::detailed_route_num_drvs] routing violations left, the routed database stands"
    exit
}

check_supplies
write_stage eco

# PARASITICS
if {$eco_changed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/$route(rc_rules)
    write_spef $build_dir/eco.spef
    read_spef -corner slow $build_dir/eco.spef
    read_spef -corner fast $build_dir/eco.spef
} else {
    file copy -force $build_dir/route.spef $build_dir/eco.spef
}

# REPORTS
report_corner_timing eco
# Shift and capture time the test-mode reset bypass, which func holds off.
# With test_mode at 1, as capture has it, the same report shows that bypass.
if {[llength [get_ports -quiet test_mode]]} {
    set_case_analysis 1 [get_ports test_mode]
    report_corner_timing eco_test_mode
    set_case_analysis 0 [get_ports test_mode]
}
report_clock_tree eco
report_stage_cells eco
