source $::env(FLOW_LIB_DIR)/common.tcl

set results {}
set failures 0

proc result {name passed figure} {
    global results failures
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
        incr failures
    }
    lappend results [format "%-4s %-13s %s" $verdict $name $figure]
    puts "check_floorplan: $verdict $name $figure"
}

# A section that stops on an error fails with the error as its figure.
proc section {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "could not run: [lindex [split $message \n] 0]"
    }
}

proc finish {} {
    global results failures check_report
    set channel [open $check_report w]
    puts $channel [join $results \n]
    close $channel
    if {$failures > 0 || [llength $results] == 0} {
        puts "check_floorplan: $failures of [llength $results] checks failed"
        exit 1
    }
    puts "check_floorplan: all [llength $results] checks passed"
}

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc box_inside {inner outer} {
    lassign $inner x0 y0 x1 y1
    lassign $outer ox0 oy0 ox1 oy1
    return [expr {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}]
}

proc polygon_area {corners} {
    set area 0.0
    set count [expr {[llength $corners] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        set area [expr {$area + [lindex $corners [expr {2 * $i}]] * double([lindex $corners [expr {2 * $j + 1}]])
                                - [lindex $corners [expr {2 * $j}]] * double([lindex $corners [expr {2 * $i + 1}]])}]
    }
    return [expr {abs($area) / 2.0}]
}

proc polygon_corners {polygon} {
    set points [$polygon getPoints]
    set corners {}
    for {set i 0} {$i < [$points size]} {incr i} {
        lappend corners [[$points get $i] getX] [[$points get $i] getY]
    }
    return $corners
}

# DATABASE
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
set check_report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$reports_dir/check_floorplan.txt"}]
if {![file exists $database]} {
    result database 0 "$database missing"
    finish
}
read_libraries
read_db $database
result database 1 "$database"

# OUTLINE
# The die is the bounding box W x H less the northeast W/2 x 0.4H, and W and
# H are those of the settings.
set die [[block] getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [expr {round($width * (1.0 - $floorplan(notch_width)))}]
set notch_y [expr {round($height * (1.0 - $floorplan(notch_height)))}]
set notch [list $notch_x $notch_y $width $height]
section outline {
    set expected [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
    set corners [die_polygon]
    if {[lrange $corners 0 1] eq [lrange $corners end-1 end]} {
        set corners [lrange $corners 0 end-2]
    }
    set same_points [expr {[llength $corners] == 12}]
    foreach {x y} $expected {
        set found 0
        foreach {cx cy} $corners {
            if {abs($cx - $x) <= 1 && abs($cy - $y) <= 1} {
                set found 1
            }
        }
        set same_points [expr {$same_points && $found}]
    }
    set settings_size [expr {abs([microns $width] - $floorplan(width)) < 0.01
                             && abs([microns $height] - $floorplan(height)) < 0.01}]
    set notch_share [expr {$floorplan(notch_width) == 0.5 && $floorplan(notch_height) == 0.4}]
    result outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && $same_points && $settings_size && $notch_share}] \
        [format "L %.2f x %.2f um, notch %.2f x %.2f um at the northeast (%s W x %s H), settings %.2f x %.2f" \
            [microns $width] [microns $height] [microns [expr {$width - $notch_x}]] [microns [expr {$height - $notch_y}]] \
            $floorplan(notch_width) $floorplan(notch_height) $floorplan(width) $floorplan(height)]
}

# UTILISATION
# Standard cells, taps and macros over the core area of the L.
section utilisation {
    set core_area [expr {[polygon_area [polygon_corners [[block] getCoreAreaPolygon]]] / pow([[block] getDbUnitsPerMicron], 2)}]
    set used 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilisation [expr {100.0 * $used / $core_area}]
    result utilisation [expr {abs($utilisation - 46.0) <= 2.0}] \
        [format "%.1f%% (%.0f of %.0f um2), target 46 +- 2" $utilisation $used $core_area]
}

# KEEP-OUTS
section keep_outs {
    set problems {}
    set blocked 0
    foreach blockage [[block] getBlockages] {
        if {![$blockage isSoft] && [box_inside $notch [box_of [$blockage getBBox]]]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        lappend problems "no hard placement blockage over the notch"
    }
    set unblocked_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set covered 0
        foreach obstruction [[block] getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [box_inside $notch [box_of $box]]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend unblocked_layers [$layer getName]
        }
    }
    if {[llength $unblocked_layers] > 0} {
        lappend problems "no obstruction over the notch on [join $unblocked_layers {, }]"
    }
    # Macros count by their outline, standard cells by their centre with 1 um
    # of tolerance. Rows end at the notch, so a legal cell never reaches into
    # it, but the global placer leaves port buffers astride its edge beside
    # their pins until detailed placement moves them onto the rows.
    set intruders 0
    set cell_tolerance [dbu 1.0]
    foreach inst [[block] getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        lassign [inst_rect $inst] x0 y0 x1 y1
        if {![[$inst getMaster] isBlock]} {
            set x0 [expr {($x0 + $x1) / 2 - $cell_tolerance}]
            set y0 [expr {($y0 + $y1) / 2 - $cell_tolerance}]
            set x1 [expr {$x0 + 1}]
            set y1 [expr {$y0 + 1}]
        }
        if {[rect_overlap [list $x0 $y0 $x1 $y1] $notch]} {
            incr intruders
            if {$intruders <= 3} {
                lappend problems "[$inst getName] in the notch"
            }
        }
    }
    foreach row [[block] getRows] {
        if {[rect_overlap [box_of [$row getBBox]] $notch]} {
            lappend problems "row [$row getName] in the notch"
        }
    }
    set wires 0
    foreach net [[block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[rect_overlap [box_of $box] $notch]} {
                    incr wires
                }
            }
        }
    }
    if {$wires > 0} {
        lappend problems "$wires supply shapes in the notch"
    }
    result keep_outs [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? "notch blocked on every layer, $intruders instances, 0 rows, 0 wires in it" : [join $problems {; }]}]
}

# MACROS
# Banks stand upright with their pin edges facing across the pair's channel,
# pairs 0 and 1 in the west arm (northwest) and pairs 2 and 3 in the south arm
# (east half of the lower 0.6H). Header macros stand at the elbow, within W/4
# and H/3 of the notch's inner corner.
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    lassign [inst_rect $inst] x0 y0 x1 y1
    return [expr {$count > 0 && $sum / $count > ($x0 + $x1) / 2.0 ? "east" : "west"}]
}

proc macro_pair {inst} {
    if {![regexp {(?:pair|header)(?:_|\\?\[)([0-3])} [$inst getName] -> pair]} {
        return ""
    }
    return $pair
}

section macros {
    set problems {}
    set core_box [box_of [[block] getCoreArea]]
    set west_arm [list 0 $notch_y $notch_x $height]
    set south_arm [list $notch_x 0 $width $notch_y]
    set elbow [list [expr {$notch_x - $width / 4}] [expr {$notch_y - $height / 3}] \
                    [expr {$notch_x + $width / 4}] $notch_y]
    set banks [dict create]
    set headers [dict create]
    set orientations {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        set pair [macro_pair $inst]
        set orientation [$inst getOrient]
        lappend orientations $orientation
        lassign [inst_rect $inst] x0 y0 x1 y1
        if {$orientation ni {R0 MY} || ($y1 - $y0) != [$master getHeight]} {
            lappend problems "$name not upright ($orientation, [format %.2f [microns [expr {$y1 - $y0}]]] um tall)"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name [$inst getPlacementStatus]"
        }
        if {$pair eq ""} {
            lappend problems "$name has no pair number"
        } elseif {[$master getName] eq "fakeram_256x128"} {
            set parity [expr {[string match *bank_even* $name] ? "even" : [string match *bank_odd* $name] ? "odd" : ""}]
            dict set banks $pair,$parity $inst
            set arm [expr {$pair < 2 ? $west_arm : $south_arm}]
            if {![box_inside [inst_rect $inst] $arm]} {
                lappend problems "$name outside the [expr {$pair < 2 ? "west" : "south"} ] arm"
            }
        } else {
            dict set headers $pair $inst
            if {![box_inside [inst_rect $inst] $elbow]} {
                lappend problems "$name away from the elbow"
            }
            set facing [expr {$pair < 2 ? "west" : "east"}]
            if {[pin_side $inst] ne $facing} {
                lappend problems "header $pair pins face [pin_side $inst], not $facing"
            }
        }
    }
    foreach pair {0 1 2 3} {
        if {![dict exists $banks $pair,even] || ![dict exists $banks $pair,odd]} {
            lappend problems "pair $pair lacks a bank"
            continue
        }
        set even [dict get $banks $pair,even]
        set odd [dict get $banks $pair,odd]
        if {[lindex [inst_rect $even] 2] > [lindex [inst_rect $odd] 0]
            || [pin_side $even] ne "east" || [pin_side $odd] ne "west"} {
            lappend problems "pair $pair banks do not face each other across the channel"
        }
        if {![dict exists $headers $pair]} {
            lappend problems "pair $pair has no header macro"
        }
    }
    if {[dict size $banks] != 8 || [dict size $headers] != 4} {
        lappend problems "[dict size $banks] banks and [dict size $headers] header macros, expected 8 and 4"
    }
    set counts {}
    foreach orientation [lsort -unique $orientations] {
        lappend counts "[llength [lsearch -all $orientations $orientation]] $orientation"
    }
    result macros [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? "[llength $orientations] upright ([join $counts {, }]), banks face their channels, pairs 0-1 west arm, 2-3 south arm, headers at the elbow" : [join $problems {; }]}]
}

# PIN SIDES
section pins {
    set problems {}
    set counts [dict create west 0 notch 0 south 0]
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[regexp {^(sus_|res_)|^(clk_core|rst_core_n)$} $name]} {
            set side west
        } elseif {[regexp {^ntf_} $name]} {
            set side notch
        } elseif {[regexp {^(spl_|scan_)|^(clk_mem|rst_mem_n|test_mode)$} $name]} {
            set side south
        } else {
            lappend problems "$name belongs to no edge"
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [box_of $box]
            }
        }
        if {[llength $boxes] == 0} {
            lappend problems "$name not placed"
            continue
        }
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            switch $side {
                west {
                    set ok [expr {$x0 == 0 && $y0 >= 0 && $y1 <= $height}]
                }
                south {
                    set ok [expr {$y0 == 0 && $x0 >= 0 && $x1 <= $width}]
                }
                notch {
                    set vertical [expr {$x1 == $notch_x && $y0 >= $notch_y && $y1 <= $height}]
                    set horizontal [expr {$y1 == $notch_y && $x0 >= $notch_x && $x1 <= $width}]
                    set ok [expr {$vertical || $horizontal}]
                }
            }
            if {!$ok} {
                lappend problems "$name off the $side edge at ([microns $x0], [microns $y0])"
            }
        }
        dict incr counts $side
    }
    set shown [lrange $problems 0 4]
    if {[llength $problems] > 5} {
        lappend shown "[expr {[llength $problems] - 5}] more"
    }
    result pins [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? "[dict get $counts west] west, [dict get $counts notch] on the notch's inner edges, [dict get $counts south] south" : [join $shown {; }]}]
}

# ROUTING LAYERS
# The derived stack ends at M7, and the flow's settings, the stack file and
# every shape in the database stay on it.
section layers {
    set problems {}
    set tech [ord::get_db_tech]
    set top_level 0
    set top_name ""
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            set top_level [$layer getRoutingLevel]
            set top_name [$layer getName]
        }
        if {[$layer getName] in {M8 M9 V7 V8 Pad}} {
            lappend problems "database technology has [$layer getName]"
        }
    }
    if {$top_name ne "M7"} {
        lappend problems "top routing layer $top_name"
    }
    set channel [open $tech_lef r]
    set lef [read $channel]
    close $channel
    if {[regexp -line {^\s*(LAYER|VIA|VIARULE)\s+\S*(M8|M9|V7|V8)\S*} $lef line]} {
        lappend problems "[file tail $tech_lef]: $line"
    }
    if {$setup(top_layer) ne "M7"} {
        lappend problems "setup(top_layer) is $setup(top_layer)"
    }
    set settings_layers 0
    foreach array {setup synth scan floorplan pdn place cts grt route eco finish} {
        if {![array exists ::$array]} {
            continue
        }
        foreach {key value} [array get ::$array] {
            foreach {token level} [regexp -all -inline {\mM([0-9]+)\M} $value] {
                incr settings_layers
                if {$level > 7} {
                    lappend problems "${array}($key) names $token"
                }
            }
        }
    }
    foreach key [concat $floorplan(pin_layers_horizontal) $floorplan(pin_layers_vertical)] {
        if {[$tech findLayer $key] eq "NULL"} {
            lappend problems "pin layer $key is not in the stack"
        }
    }
    set shapes 0
    foreach net [[block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                incr shapes
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                    lappend problems "[$net getName] strap on [$layer getName]"
                }
            }
        }
    }
    foreach bterm [[block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr shapes
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    lappend problems "[$bterm getName] pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    result layers [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] == 0 ? "top routing layer $top_name, settings top $setup(top_layer), signals $place(signal_layers), clocks $place(clock_layers), $settings_layers layer names in the settings and $shapes straps and pins all on M1-M7" : [join [lrange $problems 0 4] {; }]}]
}

# SCAN CHAINS
# Chains are stitched after global placement. On a database from before that
# step, the flow's own stitching script is applied in memory, with its report
# and chain file written to a scratch folder, so CI holds the same script to
# the same targets.
proc clock_port {net} {
    global clock_port_of
    set id [$net getId]
    if {![info exists clock_port_of($id)]} {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port eq ""} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                error "clock net [$net getName] has no driver"
            }
            set inputs {}
            set clock_input ""
            foreach iterm [[$driver getInst] getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {[$iterm isInputSignal] && ($type eq "SIGNAL" || $type eq "CLOCK")} {
                    lappend inputs $iterm
                    if {$type eq "CLOCK"} {
                        set clock_input $iterm
                    }
                }
            }
            if {$clock_input eq "" && [llength $inputs] == 1} {
                set clock_input [lindex $inputs 0]
            }
            if {$clock_input eq ""} {
                error "clock net [$net getName] is driven through logic"
            }
            set port [clock_port [$clock_input getNet]]
        }
        set clock_port_of($id) $port
    }
    return $clock_port_of($id)
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]}]
}

proc is_inverter {inst} {
    return [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_inverter]
}

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each with the number of inverters passed.
proc scan_loads {net} {
    set found {}
    set pending [list $net 0]
    set steps 0
    while {[llength $pending] > 0 && [incr steps] < 200} {
        set pending [lassign $pending net inversions]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[single_input $inst]} {
                set next_inversions [expr {$inversions + [is_inverter $inst]}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet] $next_inversions
                    }
                }
            }
        }
    }
    return $found
}

proc fanin_foreign {inst domain_of} {
    set name [$inst getName]
    set pending [list [$inst findITerm D]]
    set visited [dict create]
    while {[llength $pending] > 0 && [dict size $visited] < 500} {
        set pending [lassign $pending pin]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[dict exists $visited [$driver getId]]} {
                continue
            }
            dict set visited [$driver getId] 1
            set driver_name [$driver getName]
            if {[dict exists $domain_of $driver_name]} {
                if {[dict get $domain_of $driver_name] ne [dict get $domain_of $name]} {
                    return 1
                }
            } elseif {![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending $input
                    }
                }
            }
        }
    }
    return 0
}

proc json_chains {file} {
    package require json
    set channel [open $file r]
    set data [json::json2dict [read $channel]]
    close $channel
    set chains [dict create]
    foreach chain [dict get $data chains] {
        dict set chains [dict get $chain chain] $chain
    }
    return $chains
}

section scan {
    set problems {}
    set chain_domains {clk_core clk_core clk_core clk_core clk_core clk_core clk_core
                       clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_mem clk_mem}
    set scan_flops {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            lappend scan_flops $inst
        }
    }
    set driving 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [[block] findBTerm "scan_in\[$chain\]"]
        if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] > 0} {
            incr driving
        }
    }
    set report_file $reports_dir/scan_chains.txt
    set chain_file $build_dir/scan_chains.json
    set stitched_here 0
    if {$driving == 0 && [llength $scan_flops] > 0} {
        set scratch $build_dir/check_floorplan
        file mkdir $scratch/reports
        read_constraints
        set_flow_dont_use
        set flow_reports_dir $reports_dir
        set flow_build_dir $build_dir
        set reports_dir $scratch/reports
        set build_dir $scratch
        source $::env(FLOW_BLOCK_DIR)/scan_chains.tcl
        set reports_dir $flow_reports_dir
        set build_dir $flow_build_dir
        set report_file $scratch/reports/scan_chains.txt
        set chain_file $scratch/scan_chains.json
        set stitched_here 1
        set scan_flops {}
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
                lappend scan_flops $inst
            }
        }
    }

    set domain_of [dict create]
    foreach inst $scan_flops {
        dict set domain_of [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
    }

    # Trace every chain from its scan_in port.
    set on_chain [dict create]
    set traced [dict create]
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [[block] findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "scan_in\[$chain\] drives nothing"
            continue
        }
        set net [$port getNet]
        set flops {}
        set inversions 0
        set end ""
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                lappend problems "chain $chain splits or stops after [llength $flops] flops ([llength $loads] scan loads)"
                break
            }
            lassign [lindex $loads 0] kind target passed
            incr inversions $passed
            if {$kind eq "port"} {
                set end $target
                break
            }
            if {[dict exists $on_chain [$target getName]]} {
                lappend problems "[$target getName] is on two chains or a loop"
                break
            }
            dict set on_chain [$target getName] $chain
            lappend flops $target
            incr inversions
            set net [[$target findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$chain\]"} {
            lappend problems "chain $chain ends at [expr {$end eq "" ? "no port" : $end}]"
        }
        dict set traced $chain [list $flops $inversions]
    }

    set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$off_chain != 0} {
        lappend problems "$off_chain scan flops on no chain"
    }

    # Domains, balance and chain ends.
    set lengths [dict create]
    set first_stage_ends 0
    dict for {chain item} $traced {
        lassign $item flops inversions
        set domain [lindex $chain_domains $chain]
        set domains [lsort -unique [lmap inst $flops {dict get $domain_of [$inst getName]}]]
        if {$domains ne [list $domain]} {
            lappend problems "chain $chain holds [join $domains {, }], expected $domain"
        }
        dict lappend lengths $domain [llength $flops]
        if {[llength $flops] > 0} {
            set last [lindex $flops end]
            if {[string match *sync_stage* [$last getName]] && [fanin_foreign $last $domain_of]} {
                lappend problems "chain $chain ends on the synchroniser first stage [$last getName]"
                incr first_stage_ends
            }
        }
    }
    set balance {}
    dict for {domain domain_lengths} $lengths {
        set shortest [tcl::mathfunc::min {*}$domain_lengths]
        set longest [tcl::mathfunc::max {*}$domain_lengths]
        set spread [expr {100.0 * ($longest - $shortest) / max($longest, 1)}]
        if {$spread > 1.0} {
            lappend problems [format "%s chains %d to %d long (%.2f%%)" $domain $shortest $longest $spread]
        }
        lappend balance [format "%s %d x %d-%d (%.2f%%)" $domain [llength $domain_lengths] $shortest $longest $spread]
    }

    # The report and the chain file must describe the chains as traced.
    if {![file exists $report_file]} {
        lappend problems "[file tail $report_file] missing"
    } else {
        set channel [open $report_file r]
        set rows [regexp -all -line {^[0-9]+\s+clk_(core|mem)\s} [read $channel]]
        close $channel
        if {$rows != 16} {
            lappend problems "[file tail $report_file] lists $rows chains"
        }
    }
    if {![file exists $chain_file]} {
        lappend problems "[file tail $chain_file] missing"
    } else {
        set recorded [json_chains $chain_file]
        dict for {chain item} $traced {
            lassign $item flops inversions
            if {![dict exists $recorded $chain]} {
                lappend problems "chain $chain missing from [file tail $chain_file]"
                continue
            }
            set entry [dict get $recorded $chain]
            if {[dict get $entry flops] ne [lmap inst $flops {$inst getName}]} {
                lappend problems "chain $chain differs from [file tail $chain_file]"
            }
            set inverted [expr {[dict get $entry inverted] eq "true" || [dict get $entry inverted] eq "1"}]
            if {$inverted != $inversions % 2} {
                lappend problems "chain $chain inverts [expr {$inversions % 2 ? "" : "not "}]as traced, against [file tail $chain_file]"
            }
        }
    }

    set shown [lrange $problems 0 4]
    if {[llength $problems] > 5} {
        lappend shown "[expr {[llength $problems] - 5}] more"
    }
    set source [expr {$stitched_here ? "stitched in memory by the flow's script" : "as stitched in the database"}]
    result scan [expr {[llength $problems] == 0 && [dict size $traced] == 16}] \
        [expr {[llength $problems] == 0 ? "16 chains $source, scan_in\[i\] to scan_out\[i\], [dict size $on_chain] flops, [join $balance {, }], limit 1%, domains unmixed, no chain ends on a synchroniser first stage" : [join $shown {; }]}]
}

finish
