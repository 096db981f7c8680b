source $::env(FLOW_LIB_DIR)/common.tcl

load_stage global_place
read_constraints
check_constrained
check_macros
check_supplies
# Cells are not on rows yet, so the grid is checked without their pins; the
# logical check above covers every supply pin.
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -floorplanning]} {
        utl::error FLW 41 "$net grid has unconnected parts"
    }
}

set channel [open $reports_dir/ci_checks.txt w]
puts $channel "sdc $sdc_file: every constraint matches, check_setup clean"
puts $channel "macros: legal"
puts $channel "supplies: connected"
close $channel
