source $::env(FLOW_LIB_DIR)/common.tcl
source $::env(FLOW_LIB_DIR)/corners.tcl
source $::env(FLOW_LIB_DIR)/wires.tcl

# CLOCK PIN ECO
# The tree builder can hang a register on a net that also drives leaf
# buffers. In run r14, g_pair[3].u_pair.read_word[0][4] sat on a BUFx24 net
# that spans 80 um to its leaf buffers; its clock pin read 65.9 ps at SS in
# the flow and 63.2 ps at TT at sign-off, over the 60 ps limit of the
# clock-pin slew.
# A register whose clock pin reads more than eco_clock(max_slew_ps) at either
# corner, on a net that also drives a buffer, moves to the output net of the
# nearest such buffer (a tree buffer: hold buffers never sit on clock nets): the same clock, one buffer later, as its neighbours
# have it.
# On a leaf net that drives only registers, the registers over the limit
# are the far ones. A second buffer of the driver's master goes in beside
# them, fed by the driver's own input, and every register of the net that
# lies nearer to it than to the driver moves to its new net. Only the new
# buffers are placed, with every other cell locked. In run r16, gated leaf
# nets of eight or nine registers spanned up to 40 um from a BUFx24 at one
# corner and read up to 70.8 ps at SS after the ECO.
set_thread_count $eco_clock(threads)
load_corners eco_vt
read_stage_constraints
set_flow_dont_use
set_routing_layers -signal $grt(signal_layers) -clock $grt(clock_layers)
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each move: register pin, old net, buffer, new net.
set moves {}
set unmoved {}
set split_nets [dict create]
set split_sinks [dict create]
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $eco_clock(max_slew_ps)} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        lappend unmoved "[get_full_name $pin] [ps $slew] ps: not a register"
        continue
    }
    set pin_name [get_full_name $pin]
    set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
    set net [$iterm getNet]
    lassign [inst_center $inst] x y
    set best ""
    set best_distance 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        if {![string match BUF* [[$load_inst getMaster] getName]]} continue
        lassign [inst_center $load_inst] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $load_inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            lappend unmoved "[get_full_name $pin] [ps $slew] ps: no buffer on [$net getName]"
            continue
        }
        dict lappend split_sinks [$net getName] [list $x $y]
        dict set split_nets [$net getName] [list $net $driver]
        continue
    }
    lappend moves [list $iterm $net $best [[$best findITerm Y] getNet] $slew $best_distance]
}

set incremental [expr {[llength $moves] || [dict size $split_nets]}]
if {$incremental} {
    global_route -start_incremental
}

# LEAF SPLITS
set splits {}
set split_index 0
foreach net_name [dict keys $split_nets] {
    lassign [dict get $split_nets $net_name] net driver
    set sum_x 0
    set sum_y 0
    set far [dict get $split_sinks $net_name]
    foreach point $far {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set target_x [expr {$sum_x / [llength $far]}]
    set target_y [expr {$sum_y / [llength $far]}]
    lassign [inst_center $driver] driver_x driver_y
    set input NULL
    foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
            set input $term
        }
    }
    set master [$driver getMaster]
    set buffer [odb::dbInst_create [block] $master eco_clock_split_$split_index]
    set new_net [odb::dbNet_create [block] eco_clock_split_net_$split_index]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $new_net setNonDefaultRule [$net getNonDefaultRule]
    }
    set buffer_input NULL
    set buffer_output NULL
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            set buffer_input $term
        } elseif {[$term isOutputSignal]} {
            set buffer_output $term
        }
    }
    $buffer_input connect [$input getNet]
    $buffer_output connect $new_net
    $buffer setLocation [expr {$target_x - [$master getWidth] / 2}] [expr {$target_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set moved 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set sink [$term getInst]
        if {![[$sink getMaster] isSequential]} continue
        lassign [inst_center $sink] sink_x sink_y
        set to_new [expr {abs($sink_x - $target_x) + abs($sink_y - $target_y)}]
        set to_old [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}]
        if {$to_new < $to_old} {
            $term disconnect
            $term connect $new_net
            incr moved
        }
    }
    puts "eco_clock: [$buffer getName] [$master getName] on [[$input getNet] getName] takes $moved of the registers of $net_name from [$driver getName]"
    lappend splits $buffer [$input getNet] $net $new_net
    incr split_index
}
if {[llength $splits]} {
    set new_cells {}
    foreach {buffer input_net net new_net} $splits {
        lappend new_cells $buffer
        dpl::set_padding_inst $buffer $eco(pad_sites) $eco(pad_sites)
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_connect
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach buffer $new_cells {
        dpl::set_padding_inst $buffer 0 0
    }
    if {[catch {check_placement -verbose} message]} {
        utl::error FLW 155 "eco_clock: check_placement: $message"
    }
}

set rerouted [dict create]
if {$incremental} {
    foreach {buffer input_net net new_net} $splits {
        foreach changed_net [list $input_net $net $new_net] {
            if {[$changed_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed_net getWire]
            }
            dict set rerouted [$changed_net getName] 1
        }
    }
    foreach move $moves {
        lassign $move iterm old_net buffer new_net slew distance
        $iterm disconnect
        $iterm connect $new_net
        puts "eco_clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([ps $slew] ps) from [$old_net getName] to [$new_net getName], behind [$buffer getName] [format %.1f [microns $distance]] um away"
        foreach net [list $old_net $new_net] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set rerouted [$net getName] 1
        }
    }
    # With eco_clock(reroute) "all", every signal and clock wire is removed
    # and routed again along the incremental global route, as in the ECO
    # stage. With only the changed nets removed, the router on r14's layout
    # read about 4,900 spacing violations on M1 and M2 in its first
    # iteration, kept them through the second, and stopped three times on
    # pins without an access point (DRT-1231) on nets that it had not
    # touched.
    if {$eco_clock(reroute) eq "all"} {
        foreach net [[block] getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            dict set rerouted [$net getName] 1
        }
    } elseif {$eco_clock(reroute) ne "changed"} {
        utl::error FLW 154 "eco_clock(reroute) is $eco_clock(reroute), not all or changed"
    }
    global_route -end_incremental
    set route_args [list -output_drc $reports_dir/eco_clock_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1]
    # A pin far from the change can lose its access point (DRT-1231) although
    # its net was not touched. Every such net named in the log loses its wires
    # as well, and the router runs again, up to eco_clock(access_retries) times.
    set retries 0
    while 1 {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![llength $pins] || [incr retries] > $eco_clock(access_retries)} {
            utl::error FLW 152 "eco_clock: detailed_route: $message"
        }
        foreach {match pin_name} $pins {
            set slash [string last / $pin_name]
            set inst [[block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 153 "eco_clock: no instance for pin $pin_name"
            }
            set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            if {$net ne "NULL"} {
                dict set rerouted [$net getName] 1
            }
            puts "eco_clock: $pin_name had no access point, [expr {$net eq "NULL" ? "no net" : [$net getName]}] routed again"
        }
    }
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
        utl::error FLW 150 "eco_clock: $violations routing violations left, see $reports_dir/eco_clock_drc.rpt"
    }
}

set channel [open $reports_dir/eco_clock.txt w]
puts $channel "moved_registers [llength $moves]"
puts $channel "rerouted_nets [dict size $rerouted]"
puts $channel "split_nets [llength [dict keys $split_nets]]"
puts $channel "access_retries [expr {$incremental ? $retries : 0}]"
foreach line $unmoved {
    puts $channel "unmoved $line"
}
close $channel
foreach line $unmoved {
    utl::warn FLW 151 "eco_clock: over $eco_clock(max_slew_ps) ps and left: $line"
}

check_supplies
check_wires eco_clock
write_stage eco_clock

# PARASITICS
if {$incremental} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/$route(rc_rules)
    write_spef $build_dir/eco_clock.spef
    read_spef -corner slow $build_dir/eco_clock.spef
    read_spef -corner fast $build_dir/eco_clock.spef
} else {
    file copy -force $build_dir/eco.spef $build_dir/eco_clock.spef
}

# REPORTS
report_corner_timing eco_clock
if {[llength [get_ports -quiet test_mode]]} {
    set_case_analysis 1 [get_ports test_mode]
    report_corner_timing eco_clock_test_mode
    set_case_analysis 0 [get_ports test_mode]
}
report_clock_tree eco_clock
report_stage_cells eco_clock
