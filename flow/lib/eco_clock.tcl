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
# have it. No cell moves.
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
        lappend unmoved "[get_full_name $pin] [ps $slew] ps: no buffer on [$net getName]"
        continue
    }
    lappend moves [list $iterm $net $best [[$best findITerm Y] getNet] $slew $best_distance]
}

set rerouted [dict create]
if {[llength $moves]} {
    global_route -start_incremental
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
puts $channel "access_retries [expr {[llength $moves] ? $retries : 0}]"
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
if {[llength $moves]} {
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
