set scan_block [block]
set chain_domains {clk_core clk_core clk_core clk_core clk_core clk_core clk_core
                   clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_mem clk_mem}
set band_widths {2.0 3.0 4.0 6.0}                  ;# um, radial bands tried inside each region

# NETLIST QUERIES
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[$iterm isInputSignal] && ($type eq "SIGNAL" || $type eq "CLOCK")} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# The clock pin is followed back through buffers, inverters and the clock
# input of each clock gate until a port is reached.
proc clock_port {net} {
    global clock_port_of
    set id [$net getId]
    if {[info exists clock_port_of($id)]} {
        return $clock_port_of($id)
    }
    set port [input_port_of $net]
    if {$port eq ""} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            utl::error FLW 51 "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set next ""
        foreach iterm [signal_inputs $inst] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set next $iterm
            }
        }
        if {$next eq "" && [llength [signal_inputs $inst]] == 1} {
            set next [lindex [signal_inputs $inst] 0]
        }
        if {$next eq "" || [$next getNet] eq "NULL"} {
            utl::error FLW 52 "clock net [$net getName] is driven through logic by [$inst getName]"
        }
        set port [clock_port [$next getNet]]
    }
    set clock_port_of($id) $port
    return $port
}

# Registers and input ports in the combinational fan-in of a pin.
proc fanin_sources {iterm} {
    set sources {}
    set visited [dict create]
    set pending [list $iterm]
    while {[llength $pending] > 0 && [dict size $visited] < 500} {
        set pending [lassign $pending pin]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        set port [input_port_of $net]
        if {$port ne ""} {
            lappend sources port $port
            continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $visited [$inst getId]]} {
            continue
        }
        dict set visited [$inst getId] 1
        if {[is_register $inst]} {
            lappend sources register $inst
        } else {
            lappend pending {*}[signal_inputs $inst]
        }
    }
    return $sources
}

# Flip-flops whose D pin is reached from a net through buffers and inverters.
proc following_flops {net} {
    set flops {}
    set pending [list $net]
    set steps 0
    while {[llength $pending] > 0 && [incr steps] < 50} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend flops $inst
                }
            } elseif {[llength [signal_inputs $inst]] == 1} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

# SCAN FLOPS BY DOMAIN
set flops_of [dict create clk_core {} clk_mem {}]
set domain_of [dict create]
foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        utl::error FLW 53 "scan flop [$inst getName] has no clock"
    }
    set domain [clock_port $clock_net]
    if {![dict exists $flops_of $domain]} {
        utl::error FLW 54 "scan flop [$inst getName] is clocked from port $domain"
    }
    dict lappend flops_of $domain $inst
    dict set domain_of [$inst getName] $domain
}

# SYNCHRONISER FIRST STAGES
# A first stage samples a port or a register of the other domain. It is
# followed in its chain by its own second stage, so that its output drives
# nothing else and a chain never ends on it.
set first_stages [dict create]
set second_stage_of [dict create]
foreach inst [$scan_block getInsts] {
    set name [$inst getName]
    if {![string match *sync_stage* $name] || ![dict exists $domain_of $name]} {
        continue
    }
    set foreign 0
    foreach {kind source} [fanin_sources [$inst findITerm D]] {
        if {$kind eq "port" || ($kind eq "register" && [$source getName] ne $name
                && [dict exists $domain_of [$source getName]]
                && [dict get $domain_of [$source getName]] ne [dict get $domain_of $name])} {
            set foreign 1
        }
    }
    if {!$foreign} {
        continue
    }
    dict set first_stages $name 1
    set next [following_flops [[$inst findITerm QN] getNet]]
    if {[llength $next] == 1 && [dict get $domain_of [[lindex $next 0] getName]] eq [dict get $domain_of $name]} {
        dict set second_stage_of $name [lindex $next 0]
    }
}
puts "scan chains: [dict size $first_stages] synchroniser first stages, [dict size $second_stage_of] paired with their second stage"

# ORDERING BY REGION
# Each domain is cut into fan-shaped regions of equal flop count around its
# scan pins on the south edge. A chain runs outwards through one half of its
# region and back through the other, in radial bands of alternating
# direction, so both ends stay near the pins.
proc port_centre {name} {
    set bterm [[block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    utl::error FLW 55 "port $name is not placed"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Units are {angle radius x y flops}, sorted into a serpentine over bands of
# the given width, outwards or inwards.
proc serpentine {units band outwards} {
    set band_dbu [dbu $band]
    set keyed {}
    foreach unit $units {
        lappend keyed [list [expr {int([lindex $unit 1] / $band_dbu)}] [lindex $unit 0] $unit]
    }
    set bands [dict create]
    foreach item $keyed {
        dict lappend bands [lindex $item 0] $item
    }
    set order [lsort -integer [dict keys $bands]]
    if {!$outwards} {
        set order [lreverse $order]
    }
    # The band at the far end always runs towards the middle of the region,
    # so the outward and inward halves meet there.
    set result {}
    set last [expr {[llength $order] - 1}]
    set index 0
    foreach key $order {
        set rising [expr {($last - $index) % 2 == 0}]
        if {!$outwards} {
            set rising [expr {$index % 2 == 0}]
        }
        set sorted [lsort -real -index 1 [dict get $bands $key]]
        if {!$rising} {
            set sorted [lreverse $sorted]
        }
        foreach item $sorted {
            lappend result [lindex $item 2]
        }
        incr index
    }
    return $result
}

proc hop_length {units} {
    set total 0
    set previous ""
    foreach unit $units {
        if {$previous ne ""} {
            set total [expr {$total + abs([lindex $unit 2] - [lindex $previous 2])
                                     + abs([lindex $unit 3] - [lindex $previous 3])}]
        }
        set previous $unit
    }
    return $total
}

set chains [dict create]
dict for {domain flops} $flops_of {
    set chain_ids {}
    for {set chain 0} {$chain < [llength $chain_domains]} {incr chain} {
        if {[lindex $chain_domains $chain] eq $domain} {
            lappend chain_ids $chain
        }
    }
    if {[llength $chain_ids] == 0 || [llength $flops] < 2 * [llength $chain_ids]} {
        utl::error FLW 56 "[llength $flops] $domain flops for [llength $chain_ids] chains"
    }

    set origin_x 0.0
    set origin_y 0.0
    foreach chain $chain_ids {
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            lassign [port_centre $port] x y
            set origin_x [expr {$origin_x + $x / (2.0 * [llength $chain_ids])}]
            set origin_y [expr {$origin_y + $y / (2.0 * [llength $chain_ids])}]
        }
    }

    set paired {}
    dict for {first second} $second_stage_of {
        lappend paired [$second getName]
    }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[lsearch -exact $paired $name] >= 0} {
            continue
        }
        set members [list $inst]
        if {[dict exists $second_stage_of $name]} {
            lappend members [dict get $second_stage_of $name]
        }
        lassign [inst_centre $inst] x y
        set dx [expr {$x - $origin_x}]
        set dy [expr {$y - $origin_y}]
        lappend units [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $x $y $members]
    }
    set units [lsort -real -index 0 $units]

    # Regions by angle, cut at equal flop counts.
    set total [llength $flops]
    set region 0
    set count 0
    set regions [dict create]
    foreach unit $units {
        set limit [expr {round(($region + 1) * double($total) / [llength $chain_ids])}]
        if {$count >= $limit && $region < [llength $chain_ids] - 1} {
            incr region
        }
        dict lappend regions $region $unit
        incr count [llength [lindex $unit 4]]
    }

    for {set region 0} {$region < [llength $chain_ids]} {incr region} {
        set region_units [dict get $regions $region]
        set half [expr {[llength $region_units] / 2}]
        set outward [lrange $region_units 0 [expr {$half - 1}]]
        set inward [lrange $region_units $half end]
        set best ""
        foreach band $band_widths {
            set ordered [concat [serpentine $outward $band 1] [serpentine $inward $band 0]]
            set length [hop_length $ordered]
            if {$best eq "" || $length < $best} {
                set best $length
                set best_order $ordered
            }
        }
        set chain_flops {}
        foreach unit $best_order {
            lappend chain_flops {*}[lindex $unit 4]
        }
        # An unpaired first stage is moved back from the end of the chain.
        set position [expr {[llength $chain_flops] - 1}]
        while {$position > 0 && [dict exists $first_stages [[lindex $chain_flops $position] getName]]} {
            incr position -1
        }
        if {$position < [llength $chain_flops] - 1} {
            set last [lindex $chain_flops $position]
            set chain_flops [concat [lreplace $chain_flops $position $position] [list $last]]
        }
        dict set chains [lindex $chain_ids $region] $chain_flops
    }
}

# STITCHING
# Every SI pin is taken off its own QN and joined to the QN of the flop before
# it. Each chain has a port buffer at either end, placed at its end flop, as
# buffer_ports gave every other port.
set buffer_master [[ord::get_db] findMaster $place(port_buffer)]
proc add_port_buffer {name input_net output_net location} {
    global buffer_master
    set buffer [odb::dbInst_create [block] $buffer_master $name]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        }
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc new_net {name} {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
        utl::error FLW 57 "net $name exists already"
    }
    return [odb::dbNet_create [block] $name]
}

set released_nets {}
dict for {chain chain_flops} $chains {
    set in_port [$scan_block findBTerm "scan_in\[$chain\]"]
    set out_port [$scan_block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        utl::error FLW 58 "no scan_in or scan_out port for chain $chain"
    }
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [new_net "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set first [lindex $chain_flops 0]
    set last [lindex $chain_flops end]
    set buffered [new_net scan_in_buffered_$chain]
    add_port_buffer scan_in_buffer_$chain $in_net $buffered [$first getLocation]

    set previous $buffered
    foreach inst $chain_flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [new_net "[$inst getName]_scan"]
        }
        set previous [$qn getNet]
    }

    # The RTL ties every scan_out low, on a net shared with other constants.
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        lappend released_nets $tie_net
    }
    set out_net [new_net scan_out_$chain]
    $out_port connect $out_net
    add_port_buffer scan_out_buffer_$chain $previous $out_net [$last getLocation]
}

# A tie cell left with no load goes too.
foreach net [lsort -unique $released_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver ne ""} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $net
    }
}

# Nothing may still loop SI back to its own QN.
foreach {domain flops} $flops_of {
    foreach inst $flops {
        if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
            utl::error FLW 59 "[$inst getName] is on no chain"
        }
    }
}

# DRIVE OF CRITICAL LAUNCH FLOPS
# The SI pin and its wire add about 0.6 fF to every QN, about 3 ps on an
# SDFHx1. Flops that launch paths with less than upsize_margin of slack get the
# next drive strength of their scan twin, so the chains cost func mode nothing.
set upsize_margin 20.0                             ;# ps
estimate_parasitics -placement
set upsized {}
foreach {domain flops} $flops_of {
    foreach inst $flops {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(SDF[HL])x1(_.*)$} $master_name -> family suffix]} {
            continue
        }
        set stronger [[ord::get_db] findMaster ${family}x2$suffix]
        set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        set slack [get_property $output slack_max]
        if {$stronger ne "NULL" && $slack < $upsize_margin} {
            $inst swapMaster $stronger
            lappend upsized "[$inst getName] ([format %.1f $slack] ps)"
        }
    }
}
puts "scan chains: [llength $upsized] launch flops upsized"

# REPORTS
# Each chain flop inverts (SDFH has QN only), so a chain of odd length returns
# scan_in inverted at scan_out.
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set report [open $reports_dir/scan_chains.txt w]
set json [open $build_dir/scan_chains.json w]
puts $report [format "%-6s %-9s %7s %11s %-9s %9s  %s" chain domain length inversions scan_out wire_um "first flop / last flop"]
puts $json "\{\n  \"chains\": \["
set lengths_of [dict create]
dict for {chain chain_flops} [lsort -stride 2 -integer -index 0 $chains] {
    set domain [lindex $chain_domains $chain]
    set length [llength $chain_flops]
    dict lappend lengths_of $domain $length
    set wire 0
    set points {}
    lappend points [port_centre "scan_in\[$chain\]"]
    foreach inst $chain_flops {
        lappend points [inst_centre $inst]
    }
    lappend points [port_centre "scan_out\[$chain\]"]
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set first [[lindex $chain_flops 0] getName]
    set last [[lindex $chain_flops end] getName]
    set polarity [expr {$length % 2 ? "inverted" : "direct"}]
    puts $report [format "%-6d %-9s %7d %11d %-9s %9.0f  %s / %s" $chain $domain $length $length $polarity [microns $wire] $first $last]

    set names [lmap inst $chain_flops {json_string [$inst getName]}]
    puts $json "    \{\"chain\": $chain, \"domain\": \"$domain\", \"scan_in\": \"scan_in\[$chain\]\",\
        \"scan_out\": \"scan_out\[$chain\]\", \"length\": $length, \"inversions\": $length,\
        \"inverted\": [expr {$length % 2 ? "true" : "false"}],\n     \"flops\": \[[join $names {, }]\]\}[expr {$chain < [llength $chain_domains] - 1 ? "," : ""}]"
}
puts $json "  \]\n\}"
close $json

puts $report ""
dict for {domain lengths} $lengths_of {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts $report [format "%s: %d chains, %d flops, length %d to %d, spread %.2f%%" $domain [llength $lengths] \
        [tcl::mathop::+ {*}$lengths] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
}
puts $report "synchroniser first stages: [dict size $first_stages], each followed by its second stage: [dict size $second_stage_of]"
puts $report "launch flops upsized for the SI load: [llength $upsized]"
foreach item $upsized {
    puts $report "  $item"
}
close $report
puts "scan chains: [dict size $chains] chains, see $reports_dir/scan_chains.txt"
