source $::env(FLOW_LIB_DIR)/common.tcl
source $::env(FLOW_LIB_DIR)/corners.tcl

load_corners cts_legal
read_stage_constraints
set_flow_dont_use
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# MIRRORING
# Run in the session that built and repaired the tree, optimize_mirroring
# flipped two flops differently in two builds from the same placement
# (51,565 and 51,563 cells mirrored). On a database read afresh it gave the
# same result in every trial, so it runs here.
optimize_mirroring

# The two flops are flips of equal wire length. Run r10, the layout of
# release 1.0, took the other choice for both, so they are set as r10 has
# them and make rebuilds that layout.
foreach {name orientation} $cts(release_orientations) {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 64 "no instance $name to orient"
    }
    if {[$inst getOrient] ne $orientation} {
        # A flip keeps the cell's origin, so the cell is moved back onto its
        # own sites.
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient $orientation
        set box [$inst getBBox]
        lassign [$inst getLocation] origin_x origin_y
        $inst setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
        puts "mirroring: $name set to $orientation"
    }
}
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 63 "check_placement: $message"
}

# REPORTS
estimate_parasitics -placement
report_corner_timing cts
report_clock_tree cts
report_stage_cells cts
check_supplies
write_stage cts
