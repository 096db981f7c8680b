# HOLD BY THRESHOLD SWAPS
# A hold miss left after the ECO's routing is repaired by moving cells of its
# path to a slower threshold voltage, from the endpoint back towards the
# start, while the cell's setup slack at SS stays above eco_vt(setup_margin).
# Run r09 read -1.6 ps at FF on two input paths from sus_wave[1] after the
# ECO had kept 5 ps on its own estimate. The launching register, the clock
# network and the ports are never touched.

proc slower_master {master_name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master_name]} {
            set slower [string range $master_name 0 end-[string length $from]]$to
            set master [[ord::get_db] findMaster $slower]
            if {$master ne "NULL"} {
                return $master
            }
        }
    }
    return NULL
}

proc worst_setup_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Path objects do not survive a change of the netlist, so every endpoint's
# cells are named first and its slack is read again after each swap.
proc hold_slack {endpoint} {
    set path_end [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0]
    return [get_property $path_end slack]
}

set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $eco_vt(hold_margin) \
        -group_path_count $eco_vt(hold_endpoints) -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} continue
        if {[lsearch -exact -index 0 $cells $inst] < 0} {
            lappend cells [list $inst $cell]
        }
    }
    lappend hold_ends [list [get_property $path_end endpoint] [lreverse $cells]]
}

set hold_swaps 0
set hold_left {}
foreach end $hold_ends {
    lassign $end endpoint cells
    foreach pair $cells {
        lassign $pair inst cell
        if {[hold_slack $endpoint] >= $eco_vt(hold_margin)} break
        set before [$inst getMaster]
        set master [slower_master [$before getName]]
        if {$master eq "NULL" || [$master getWidth] != [$before getWidth]} continue
        $inst swapMaster $master
        if {[worst_setup_slack $cell] < $eco_vt(setup_margin)} {
            $inst swapMaster $before
            continue
        }
        incr hold_swaps
    }
    set slack [hold_slack $endpoint]
    puts [format "eco_vt: hold at %s %.1f ps" [get_full_name $endpoint] $slack]
    if {$slack < $eco_vt(hold_margin)} {
        lappend hold_left [get_full_name $endpoint]
    }
}
puts "eco_vt: $hold_swaps swaps for hold, [llength $hold_left] endpoints still under $eco_vt(hold_margin) ps"
