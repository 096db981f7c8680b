source $::env(FLOW_LIB_DIR)/common.tcl
source $::env(FLOW_LIB_DIR)/corners.tcl
source $::env(FLOW_LIB_DIR)/wires.tcl

# RELEASE DATABASE
# The release layout is read from its own build folder, and every output of
# this stage goes to the ECO's.
set eco_dir $build_dir
set base_dir [file normalize $::env(ECO_BASE_BUILD)]
set build_dir $base_dir
load_corners final
set build_dir $eco_dir
read_stage_constraints
set_flow_dont_use
set_routing_layers -signal $grt(signal_layers) -clock $grt(clock_layers)
read_spef -corner slow $base_dir/eco.spef
read_spef -corner fast $base_dir/eco.spef
report_corner_timing eco_hash_before

remove_fillers
set start_places [dict create]
foreach inst [[block] getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# PATCH
set new_cells {}
set new_names [dict create]
set removed_cells {}
set new_nets {}
set changed_nets [dict create]
set net_sources [dict create new_cells {} reconnected {} removed_cells {}]

proc find_object {kind name} {
    set object [[block] find$kind $name]
    if {$object eq "NULL"} {
        utl::error FLW 200 "eco patch: no [string tolower $kind] $name"
    }
    return $object
}

proc eco_add_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        utl::error FLW 201 "eco patch: net $name exists already"
    }
    lappend ::new_nets [odb::dbNet_create [block] $name]
}

proc eco_add_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 202 "eco patch: no master $master_name"
    }
    set inst [odb::dbInst_create [block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    dict set ::new_names $name 1
}

proc eco_connect {inst_name pin_name net_name} {
    set inst [find_object Inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 203 "eco patch: $inst_name has no pin $pin_name"
    }
    set net [find_object Net $net_name]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::changed_nets [[$iterm getNet] getName] 1
        dict lappend ::net_sources reconnected [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed_nets $net_name 1
    set source [expr {[dict exists $::new_names $inst_name] ? "new_cells" : "reconnected"}]
    dict lappend ::net_sources $source $net_name
}

proc eco_remove_cell {name} {
    set inst [find_object Inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set ::changed_nets [[$iterm getNet] getName] 1
            dict lappend ::net_sources removed_cells [[$iterm getNet] getName]
        }
    }
    lappend ::removed_cells [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

proc eco_remove_net {name} {
    set net [find_object Net $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        utl::error FLW 204 "eco patch: net $name still has pins"
    }
    dict unset ::changed_nets $name
    odb::dbNet_destroy $net
}

global_route -start_incremental
source $build_dir/eco_patch.tcl
global_connect
foreach net $new_nets {
    dict unset changed_nets [$net getName]
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed, [dict size $changed_nets] nets changed"

# PLACEMENT
# Only the new cells move, from the mean of their neighbours to the nearest
# free sites, with one site free on each side as the release ECO keeps it.
foreach inst $new_cells {
    dpl::set_padding_inst $inst $eco(pad_sites) $eco(pad_sites)
}
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    dpl::set_padding_inst $inst 0 0
}
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 205 "check_placement: $message"
}

set moved 0
dict for {name start} $start_places {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $start} {
        puts "eco: start cell $name moved"
        incr moved
    }
}
if {$moved} {
    utl::error FLW 206 "$moved start cells moved"
}

# ROUTING
# Only nets whose pins changed lose their wires. The new nets have none yet.
dict for {name _} $changed_nets {
    set net [find_object Net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A pin can lose its access point (DRT-1231) on a net that was not touched,
# also far from the new cells. The router then stops, and a second
# detailed_route in the same session keeps the first one's markers, so the
# stage fails and lists the net in eco_access_nets.txt. Make runs the stage
# again, and every net listed there loses its wires as well.
set access_file $build_dir/eco_access_nets.txt
set retried_nets {}
if {[file exists $access_file]} {
    set channel [open $access_file r]
    foreach name [split [string trim [read $channel]] \n] {
        set net [find_object Net $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend retried_nets $name
    }
    close $channel
}
global_route -end_incremental

# CONE SIZING
# A new cell on a path that misses setup at SS, on global-route parasitics,
# takes the SLVT version of its master. Its outline and pins are those of the
# LVT cell, so placement and routes stand. The release cells stay as they are.
estimate_parasitics -global_routing
report_corner_timing eco_hash_global_route
set resized {}
for {set round 0} {$round < 4} {incr round} {
    set swaps 0
    foreach inst $new_cells {
        set master_name [[$inst getMaster] getName]
        if {![string match *_L $master_name]} continue
        set worst 1.0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin]} {
                set worst [expr {min($worst, [get_property $pin slack_max])}]
            }
        }
        if {$worst >= 0} continue
        set faster [[ord::get_db] findMaster [string range $master_name 0 end-1]SL]
        if {$faster eq "NULL"} continue
        $inst swapMaster $faster
        lappend resized [list [$inst getName] $master_name [$faster getName]]
        incr swaps
    }
    puts "eco: round $round, $swaps new cells swapped to SLVT"
    if {!$swaps} break
}
report_corner_timing eco_hash_sized

# DETAILED ROUTE
set route_args [list -output_drc $reports_dir/eco_hash_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set log [utl::teeStringEnd]
if {$failed && [regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    set slash [string last / $pin_name]
    set inst [find_object Inst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set channel [open $access_file a]
    puts $channel [$net getName]
    close $channel
    utl::error FLW 207 "$pin_name has no access point, [$net getName] added to $access_file"
} elseif {$failed} {
    utl::error FLW 210 "detailed_route: $message"
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 208 "detailed_route left $violations violations"
}

# FILL
filler_placement $finish(fill_cells)
global_connect
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 209 "check_placement: $message"
}
check_supplies
check_wires eco_hash

# VIEWS
# Written before extraction, which drops the router's patches.
write_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $finish(fill_cells) $build_dir/final.v.part
file rename -force $build_dir/final.v.part $build_dir/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/$route(rc_rules)
write_spef $build_dir/eco.spef
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
report_corner_timing eco_hash_routed

# REPORT
set channel [open $reports_dir/eco_hash.txt w]
puts $channel "cells_added [llength $new_cells]"
puts $channel "cells_removed [llength $removed_cells]"
puts $channel "cells_resized [llength $resized]"
puts $channel "cells_moved $moved"
puts $channel "nets_added [llength $new_nets]"
puts $channel "nets_changed [dict size $changed_nets]"
puts $channel "nets_retried [llength $retried_nets]"
# Nets that remain in the layout, by the edit that touched them; a net can
# be counted under more than one.
dict for {source names} $net_sources {
    set count 0
    foreach name [lsort -unique $names] {
        if {[[block] findNet $name] ne "NULL"} {
            incr count
        }
    }
    puts $channel "nets_on_${source} $count"
}
puts $channel "nets_rerouted [expr {[llength $new_nets] + [dict size $changed_nets] + [llength $retried_nets]}]"
puts $channel "drc_violations $violations"
foreach inst $new_cells {
    puts $channel "added [$inst getName] [[$inst getMaster] getName] [join [$inst getLocation] { }]"
}
foreach entry $removed_cells {
    puts $channel "removed [join $entry { }]"
}
foreach entry $resized {
    puts $channel "resized [join $entry { }]"
}
foreach net $new_nets {
    puts $channel "new_net [$net getName]"
}
dict for {name _} $changed_nets {
    puts $channel "changed_net $name"
}
foreach name $retried_nets {
    puts $channel "retried_net $name"
}
close $channel
puts "eco: [llength $new_cells] added, [llength $removed_cells] removed, [llength $resized] resized,\
    [expr {[llength $new_nets] + [dict size $changed_nets] + [llength $retried_nets]}] nets routed again"
