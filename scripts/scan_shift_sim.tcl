source $::env(FLOW_LIB_DIR)/common.tcl
package require json

set database $::env(SIM_DB)
set chain_file $::env(SIM_CHAINS)
set sim_dir $::env(SIM_DIR)
file mkdir $sim_dir

read_libraries
read_db $database

# NETLIST
# Cells without a Liberty view (taps) carry no logic and stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $sim_dir/netlist.v

# CHAINS
# One line per chain for the testbench: index, length and whether scan_out
# returns scan_in inverted.
set channel [open $chain_file r]
set chains [dict get [json::json2dict [read $channel]] chains]
close $channel
if {[llength $chains] != 16} {
    utl::error FLW 110 "$chain_file holds [llength $chains] chains"
}
set channel [open $sim_dir/chains.txt w]
foreach chain $chains {
    set inverted [expr {[dict get $chain inverted] eq "true" ? 1 : 0}]
    puts $channel "[dict get $chain chain] [dict get $chain length] $inverted"
}
close $channel
puts "scan_shift_sim: netlist and [llength $chains] chains written to $sim_dir"
