source $::env(FLOW_LIB_DIR)/common.tcl
source $::env(FLOW_LIB_DIR)/wires.tcl

load_stage eco_hold

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires.
filler_placement $finish(fill_cells)
global_connect
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 100 "check_placement: $message"
}
check_supplies
check_wires final

# VIEWS
write_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $finish(fill_cells) $build_dir/final.v.part
file rename -force $build_dir/final.v.part $build_dir/final.v
