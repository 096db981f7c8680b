source $::env(FLOW_LIB_DIR)/common.tcl

load_stage pdn
read_constraints
set_flow_dont_use
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_global_routing_layer_adjustment $place(signal_layers) $place(layer_adjustment)

# BUFFERS
# Synthesis buffers go before timing-driven placement, which buffers again
# where the placement needs it; with them kept it ran four times longer.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place(density) \
    -pad_left $place(pad_global) -pad_right $place(pad_global)
global_connect
estimate_parasitics -placement
report_timing_summary $reports_dir/global_place_timing.txt

check_macros
check_supplies
write_stage global_place
