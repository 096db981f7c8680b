# ENVIRONMENT
# Outside make, the flow's variables point at the repository and at the
# database's own folder, which holds the stack that the SDC reads.
set database $::env(CHECK_DB)
foreach {name value} [list FLOW_LIB_DIR flow/lib FLOW_BLOCK_DIR flow/fafe_csp \
        FLOW_SDC constraints/fafe_csp_func.sdc FLOW_BUILD [file dirname $database] NUM_THREADS 1] {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source $::env(FLOW_LIB_DIR)/common.tcl
source $::env(FLOW_LIB_DIR)/corners.tcl

set clock_port clk_core
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file dirname $database]/eco.spef"}]
set driver_cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# LOAD
# The database and the parasitics are only read. Every what-if below changes
# the session's constraints alone.
foreach file [list $database $parasitics] {
    if {![file exists $file]} {
        utl::error FLW 150 "$file missing"
    }
}
suppress_message STA 1212
foreach lib [concat [corner_libs $corner $vt_tags] $macro_libs] {
    read_liberty $lib
}
read_db $database
read_spef $parasitics
read_stage_constraints
sta::worst_slack_cmd max

proc um {dbu} {
    return [format %.1f [microns $dbu]]
}

proc slew_ps {pin} {
    return [format %.1f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}

# Late clock arrival of the rising edge at the corner, in ps.
proc arrival_ps {pin} {
    set times {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        lappend times $time
    }
    if {![llength $times]} {
        return "-"
    }
    return [format %.1f [expr {1e12 * [tcl::mathfunc::max {*}$times]}]]
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Routed length per layer and via count of a net.
proc wire_lengths {net} {
    set wire [$net getWire]
    set lengths [dict create]
    set vias 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                incr vias
            } elseif {[$shape isSegment]} {
                dict incr lengths [[$path_shape cget -layer] getName] [$shape getLength]
            }
        }
    }
    return [list $lengths $vias]
}

proc wire_figures {net} {
    if {[$net getWire] eq "NULL"} {
        return "no routed wire"
    }
    lassign [wire_lengths $net] lengths vias
    set total 0
    set parts {}
    foreach layer [lsort [dict keys $lengths]] {
        set total [expr {$total + [dict get $lengths $layer]}]
        lappend parts "$layer [um [dict get $lengths $layer]]"
    }
    return "[um $total] um ([join $parts {, }]), $vias vias"
}

# PORT
set bterm [[block] findBTerm $clock_port]
set port_net [$bterm getNet]
set port_box [$bterm getBBox]
lassign [center $port_box] port_x port_y
set port_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
set die [[block] getDieArea]
set port [get_ports $clock_port]
puts "root: corner $corner, database $database, parasitics $parasitics"
puts "root: port $clock_port at ([um $port_x], [um $port_y]) on $port_layer, die ([um [$die xMin]], [um [$die yMin]]) to ([um [$die xMax]], [um [$die yMax]])"
puts "root: port slew [slew_ps $port] ps"

# PORT NET
puts "root: net [$port_net getName] [wire_figures $port_net]"
set root ""
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    lassign [center [$iterm getBBox]] x y
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set output_net [[$inst findITerm Y] getNet]
    set fanout [expr {[llength [$output_net getITerms]] - 1}]
    puts "root: load [$inst getName] [[$inst getMaster] getName] at ([um $x], [um $y]), [um [expr {abs($x - $port_x) + abs($y - $port_y)}]] um from the port, input slew [slew_ps $pin] ps, arrival [arrival_ps $pin] ps, drives [$output_net getName] with fanout $fanout"
    if {[$inst getName] eq "clkbuf_0_$clock_port"} {
        set root $inst
    }
}
sta::redirect_string_begin
report_net -digits 2 $clock_port
puts [string trim [sta::redirect_string_end]]

# ROOT
if {$root eq ""} {
    utl::error FLW 151 "no clkbuf_0_$clock_port on the port net"
}
set root_input [get_pins [$root getName]/A]
set root_output [get_pins [$root getName]/Y]
set root_net [[$root findITerm Y] getNet]
puts "root: [$root getName] output slew [slew_ps $root_output] ps, arrival [arrival_ps $root_output] ps"
puts "root: net [$root_net getName] [wire_figures $root_net]"
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [center [$iterm getBBox]] x y
    puts "root: root load [$inst getName] [[$inst getMaster] getName] at ([um $x], [um $y]), slew [slew_ps $pin] ps, arrival [arrival_ps $pin] ps"
}
sta::redirect_string_begin
report_dcalc -from $root_input -to $root_output -digits 1
puts [string trim [sta::redirect_string_end]]

# PORT DRIVER
# Each driver in turn on the clock port alone, then the SDC's driver again.
foreach cell $driver_cells {
    set_driving_cell -lib_cell $cell -pin Y $port
    sta::worst_slack_cmd max
    puts "root: driver $cell port slew [slew_ps $port] ps, root input slew [slew_ps $root_input] ps, root output arrival [arrival_ps $root_output] ps"
}
read_stage_constraints
sta::worst_slack_cmd max

# LAST SINKS
# Each clock stage from the port to the three latest register and SRAM clock
# pins and to those named in CLOCK_SINKS, with the late arrival of the
# rising edge.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set time [arrival_ps $pin]
    if {$time ne "-"} {
        lappend sinks [list $time $pin]
    }
}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend sinks [list [arrival_ps $pin] $pin]
            }
        }
    }
}
set sinks [lsort -real -decreasing -index 0 $sinks]
puts "root: [llength $sinks] clock sinks, latest [lindex $sinks 0 0] ps"
set chosen [lmap item [lrange $sinks 0 2] {lindex $item 1}]
if {[info exists ::env(CLOCK_SINKS)]} {
    foreach name $::env(CLOCK_SINKS) {
        lappend chosen [get_pins [string map {[ \\[ ] \\]} $name]]
    }
}
foreach sink $chosen {
    set stages {}
    set pin $sink
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set db_net [sta::sta_to_db_net $net]
        lappend stages [format "    %-60s %8s ps %7s ps %4d loads %7s um" [get_full_name $pin] [arrival_ps $pin] [slew_ps $pin] \
            [expr {[llength [$db_net getITerms]] - ($driver eq "" ? 0 : 1)}] \
            [expr {[$db_net getWire] eq "NULL" ? "-" : [um [tcl::mathop::+ 0 {*}[dict values [lindex [wire_lengths $db_net] 0]]]]}]]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set clock_inputs [lmap input $inputs {expr {[get_property $input is_clock] ? $input : [continue]}}]
        lappend stages [format "    %-60s %8s ps %7s ps  %s" [get_full_name $driver] [arrival_ps $driver] [slew_ps $driver] [get_property $cell ref_name]]
        set pin [lindex [expr {[llength $clock_inputs] ? $clock_inputs : $inputs}] 0]
    }
    puts "root: path to [get_full_name $sink] (pin, arrival, slew, loads and wire of its net)"
    puts [join [lreverse $stages] \n]
}
