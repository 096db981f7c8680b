source $::env(FLOW_LIB_DIR)/common.tcl
source $::env(FLOW_LIB_DIR)/corners.tcl

load_corners cts
read_stage_constraints
set_flow_dont_use

# LAYERS
# M1 to M7 only: the derived technology has no M8 or M9.
set_routing_layers -signal $grt(signal_layers) -clock $grt(clock_layers)
foreach {layer adjustment} $grt(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# With -verbose the router prints a congestion table whose last line is
# "Total ... H / V / total"; the last table of the run counts.
proc routed_overflow {command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 70 "global_route: $message"
    }
    set tables [regexp -all -inline -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log]
    if {![llength $tables]} {
        puts [join [lrange [split $log \n] end-40 end] \n]
        utl::error FLW 71 "global_route printed no congestion table"
    }
    return [lrange $tables end-3 end]
}

# GLOBAL ROUTE
pin_access
set overflow [routed_overflow {
    global_route -congestion_iterations $grt(congestion_iterations) -allow_congestion -verbose \
        -congestion_report_file $reports_dir/global_route_congestion.rpt
}]
puts "global route: overflow [lindex $overflow 3] (H [lindex $overflow 1], V [lindex $overflow 2])"

estimate_parasitics -global_routing
report_corner_timing global_route_initial

# TIMING REPAIR
# Repairs move and add cells, so every net is routed again afterwards. The
# incremental router wrapped an edge's usage to 65535 (GRT-0228) after the
# clock drivers were resized, so the second route is a full one.
protect_clock_gates
repair_electrical
repair_timing -setup -setup_margin $grt(setup_margin)
repair_hold $grt(hold_margin)
estimate_parasitics -global_routing
size_clock_drivers -global_routing
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 72 "check_placement: $message"
}
# Pin access follows the cells that detailed placement moved. With the
# access points of the first route, the estimate after the second route
# found no route to the pins of new and moved cells (EST-0026, runs r06 and
# r07). A repair on that estimate stopped on EST-0104 with or without fresh
# pin access, so grt(repair_rounds) stays at 1.
pin_access
set overflow [routed_overflow {
    global_route -congestion_iterations $grt(congestion_iterations) -allow_congestion -verbose \
        -congestion_report_file $reports_dir/global_route_congestion_repair.rpt
}]

# SECOND REPAIR ROUND
# Parasitics change with the full route above. In run r06, hold repaired to
# +5 ps on the first route's parasitics read -9.9 ps at FF after the second
# route and -17.1 ps after detailed routing. Setup and hold are repaired once
# more on the second route's parasitics, and a third full route follows.
for {set round 2} {$round <= $grt(repair_rounds)} {incr round} {
    estimate_parasitics -global_routing
    report_corner_timing global_route_round$round
    repair_electrical
    repair_timing -setup -setup_margin $grt(setup_margin)
    repair_hold $grt(hold_margin)
    global_connect
    detailed_placement
    if {[catch {check_placement -verbose} message]} {
        utl::error FLW 74 "check_placement: $message"
    }
    pin_access
    set overflow [routed_overflow {
        global_route -congestion_iterations $grt(congestion_iterations) -allow_congestion -verbose \
            -congestion_report_file $reports_dir/global_route_congestion_round$round.rpt
    }]
}

# REPORTS
estimate_parasitics -global_routing
report_corner_timing global_route
report_clock_tree global_route
report_stage_cells global_route
set channel [open $reports_dir/global_route.txt w]
puts $channel "overflow_total [lindex $overflow 3]"
puts $channel "overflow_horizontal [lindex $overflow 1]"
puts $channel "overflow_vertical [lindex $overflow 2]"
puts $channel "layer_adjustments $grt(layer_adjustments)"
close $channel
check_supplies

# Detailed routing starts only from a clean global route.
if {[lindex $overflow 3] != 0} {
    write_db $build_dir/global_route_overflow.odb
    utl::error FLW 73 "global route overflow [lindex $overflow 3], see $reports_dir/global_route_congestion_repair.rpt"
}
puts "global route: no overflow"
write_stage global_route
