source $::env(FLOW_BLOCK_DIR)/setup.tcl
source $::env(FLOW_BLOCK_DIR)/settings.tcl

read_db $::env(EDIT_DB_IN)
set block [ord::get_db_block]
set fault $::env(CLOCK_FAULT)

# TREE BUFFER DOWNSIZED
# The clk_core tree buffer with the largest fanout becomes the kit's weakest
# buffer, since a BUFx2 there left the check passing at SS. The pins keep
# their names, so the parasitics still fit.
if {$fault eq "downsize"} {
    set weakest HB1xp67_ASAP7_75t_$primary_vt
    set chosen ""
    set fanout 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $cts(sizes) || ![string match *clk_core* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $fanout} {
            set chosen $inst
            set fanout $loads
        }
    }
    if {$chosen eq ""} {
        puts "clock_fault: no clk_core tree buffer"
        exit 1
    }
    set before [[$chosen getMaster] getName]
    $chosen swapMaster [[ord::get_db] findMaster $weakest]
    puts "clock_fault: [$chosen getName] ($fanout loads) $before to $weakest"
}

# REGISTER CLOCK CUT
# The first register on a clk_core leaf net, by name, loses its clock.
if {$fault eq "unclock"} {
    set names {}
    foreach net [$block getNets] {
        if {![string match clknet_*clk_core* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend names [[$iterm getInst] getName]
            }
        }
    }
    if {![llength $names]} {
        puts "clock_fault: no register on a clk_core net"
        exit 1
    }
    set register [$block findInst [lindex [lsort $names] 0]]
    [$register findITerm CLK] disconnect
    puts "clock_fault: [$register getName]/CLK disconnected"
}

write_db $::env(EDIT_DB_OUT)
