source $::env(FLOW_LIB_DIR)/common.tcl
source $::env(FLOW_LIB_DIR)/wires.tcl

load_stage eco

# SWAPS
# Made on the database alone, with no router or resizer in the session, so
# that every wire of the ECO stays as it was routed.
set channel [open $build_dir/eco_vt_swaps.txt r]
set lines [split [string trim [read $channel]] \n]
close $channel

set swapped 0
foreach line $lines {
    if {$line eq ""} {
        continue
    }
    lassign $line name master_name
    set inst [[block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 141 "eco_vt_swaps.txt: no cell $name or master $master_name"
    }
    set before [$inst getMaster]
    if {[$before getWidth] != [$master getWidth] || [$before getHeight] != [$master getHeight]} {
        utl::error FLW 142 "$name: [$before getName] and $master_name differ in outline"
    }
    if {![$inst swapMaster $master]} {
        utl::error FLW 143 "$name: swap from [$before getName] to $master_name refused"
    }
    incr swapped
}
puts "eco_vt_apply: $swapped cells swapped"

check_wires eco_vt
write_stage eco_vt
