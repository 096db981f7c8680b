source $::env(FLOW_LIB_DIR)/common.tcl
source $::env(FLOW_LIB_DIR)/corners.tcl

# One mode a session, on the database and parasitics of ECO_TIMING_BUILD,
# with the reports in the ECO's folder under ECO_TIMING_NAME.
set eco_dir $build_dir
set build_dir [file normalize $::env(ECO_TIMING_BUILD)]
load_corners final
read_stage_constraints
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
set build_dir $eco_dir
report_corner_timing $::env(ECO_TIMING_NAME)
