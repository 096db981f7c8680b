# OUTLINE
# The traversal unit's stack memory takes the northeast corner, so the die is
# an L: a rectilinear die area, rows only inside it.
set width $floorplan(width)
set height $floorplan(height)
set notch_x [expr {$width * (1.0 - $floorplan(notch_width))}]
set notch_y [expr {$height * (1.0 - $floorplan(notch_height))}]
set margin $floorplan(core_margin)

set die_outline [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set core_outline [list $margin $margin \
    [expr {$width - $margin}] $margin \
    [expr {$width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$height - $margin}] \
    $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $place_site
source $stack_dir/make_tracks.tcl

# Core edges as the rows came out, snapped to the site grid.
set core_left [microns [[[block] getCoreArea] xMin]]
set core_right [microns [[[block] getCoreArea] xMax]]
set core_top [microns [[[block] getCoreArea] yMax]]
set core_notch_x $core_left
set core_notch_y 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] > $notch_y} {
        set core_notch_x [expr {max($core_notch_x, [microns [$box xMax]])}]
    } elseif {[microns [$box xMax]] > $notch_x} {
        set core_notch_y [expr {max($core_notch_y, [microns [$box yMax]])}]
    }
}

# NOTCH
# Rows already stop at the outline. The hard blockage and the obstructions
# keep placement and routing out even where a tool reads only the bounding box.
set notch_box [list $notch_x $notch_y $width $height]
create_blockage -region $notch_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
        [dbu $notch_x] [dbu $notch_y] [dbu $width] [dbu $height]
}

# MACRO QUERIES
# Banks are found by master and by the pair number and parity in their path
# (u_pair_<p> or g_pair[<p>], then u_bank_even or u_bank_odd), header macros
# by master and pair.
proc macros_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc pair_of {inst} {
    if {![regexp {(?:pair|header)(?:_|\\?\[)([0-3])} [$inst getName] -> pair]} {
        utl::error FLW 20 "no pair number in [$inst getName]"
    }
    return $pair
}

proc find_bank {pair parity} {
    set found {}
    foreach inst [macros_of fakeram_256x128] {
        if {[pair_of $inst] == $pair && [string match "*bank_$parity*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 21 "[llength $found] banks match pair $pair $parity"
    }
    return [lindex $found 0]
}

proc find_header {pair} {
    set found {}
    foreach inst [macros_of fakeregfile_128x64] {
        if {[pair_of $inst] == $pair} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 22 "[llength $found] header macros match pair $pair"
    }
    return [lindex $found 0]
}

# Macro origins sit on a 2.16 um grid in y (rows of 0.27 and M4 tracks of
# 0.048, so every bank pin lands on a track) and on the site grid in x.
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc put_macro {inst x y orientation} {
    set x [snap_down $x 0.054]
    set y [snap_down $y 2.16]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set bank_master [[ord::get_db] findMaster fakeram_256x128]
set header_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set header_width [microns [$header_master getWidth]]
set header_height [microns [$header_master getHeight]]
set channel $floorplan(channel_width)

# BANK PAIRS
# The even bank is mirrored (MY) so that the pin edges of both banks face the
# pair's channel. The two pairs of an arm stand back to back, and the outer
# bank of the arm sits flush with the core edge so that no narrow row is left.
proc place_pair {pair east_edge bottom} {
    global bank_width channel
    set odd_x [expr {$east_edge - $bank_width}]
    set even_x [expr {$odd_x - $channel - $bank_width}]
    put_macro [find_bank $pair odd] $odd_x $bottom R0
    set even [find_bank $pair even]
    put_macro $even $even_x $bottom MY
    return [microns [lindex [inst_rect $even] 0]]
}

# West arm: banks flush with the top edge, channels open south to the hub.
set west_bottom [snap_down [expr {$core_top - $bank_height}] 2.16]
set next_edge [place_pair 1 $core_notch_x $west_bottom]
place_pair 0 $next_edge $west_bottom

# South arm: channels open north into the corridor along the notch.
set south_bottom [snap_down [expr {$core_notch_y - $floorplan(corridor_width) - $bank_height}] 2.16]
set next_edge [place_pair 3 $core_right $south_bottom]
set south_arm_left [place_pair 2 $next_edge $south_bottom]

# HEADER MACROS
# Two rows of two at the elbow, below the notch's inner corner and west of
# the south arm, standing back to back: headers 0 and 1 face west towards the
# hub, headers 2 and 3 east towards the south arm.
set header_right [expr {$south_arm_left - 2 * $floorplan(macro_halo) - $floorplan(header_gap)}]
set header_top [expr {$core_notch_y - $floorplan(header_drop)}]
foreach {west_pair east_pair} {0 2 1 3} row {0 1} {
    set y [expr {$header_top - ($row + 1) * $header_height}]
    put_macro [find_header $west_pair] [expr {$header_right - 2 * $header_width}] $y R0
    put_macro [find_header $east_pair] [expr {$header_right - $header_width}] $y MY
}

# HALOS AND CHANNEL MOUTHS
# A hard blockage around each macro keeps cells off its pins. A soft blockage
# over each channel mouth stops the global placer from filling the opening
# through which the pair's wires leave.
set halo $floorplan(macro_halo)
foreach inst [concat [macros_of fakeram_256x128] [macros_of fakeregfile_128x64]] {
    lassign [inst_rect $inst] x0 y0 x1 y1
    create_blockage -region [list [expr {[microns $x0] - $halo}] [expr {[microns $y0] - $halo}] \
        [expr {[microns $x1] + $halo}] [expr {[microns $y1] + $halo}]]
}
set mouth $floorplan(mouth_depth)
foreach pair {0 1 2 3} {
    lassign [inst_rect [find_bank $pair even]] - y0 channel_left y1
    lassign [inst_rect [find_bank $pair odd]] channel_right
    set channel_left [expr {[microns $channel_left] + $halo}]
    set channel_right [expr {[microns $channel_right] - $halo}]
    set mouth_y [microns [expr {$pair < 2 ? $y0 : $y1}]]
    create_blockage -soft -region [list $channel_left [expr {$mouth_y - $mouth}] $channel_right [expr {$mouth_y + $mouth}]]
}

# PINS BY INTERFACE
# The resume lanes of pairs 0 and 1 leave from the upper west edge beside
# those pairs, lanes 2 and 3 from the lower west edge, and the suspend port
# with clk_core from the middle. The pins of an edge are spread at one even
# pitch, in bit order, alternating between two layers. place_pins cannot
# take regions on a rectilinear die here (it stops on a range error), so the
# order is set by this script.
proc port_names {patterns} {
    set names {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[regexp "^(?:$pattern)$" $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc lane_bits {lanes} {
    set names {}
    foreach lane $lanes {
        foreach {port width} {res_data 128 res_origin_wave 8 res_origin_lane 5} {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend names "$port\[[expr {$lane * $width + $bit}]\]"
            }
        }
    }
    return $names
}

proc insert_middle {names inserted} {
    set middle [expr {[llength $names] / 2}]
    return [concat [lrange $names 0 [expr {$middle - 1}]] $inserted [lrange $names $middle end]]
}

# Pins on one layer must stay at least two routing tracks apart.
proc place_edge {names edge from to layers} {
    set pitch [expr {($to - $from) / double([llength $names])}]
    foreach layer_name $layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set track [microns [$layer getPitch]]
        if {$pitch * [llength $layers] < 2 * $track} {
            utl::error FLW 24 "[llength $names] pins on the $edge edge leave less than two $layer_name tracks between pins"
        }
    }
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        if {$edge eq "west"} {
            set location [list 0 $position]
        } else {
            set location [list $position 0]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "pins: [llength $names] on the $edge edge, pitch [format %.3f $pitch] um"
}

set west_lower [lane_bits {3 2}]
set west_upper [lane_bits {1 0}]
set west_middle [insert_middle \
    [port_names {sus_.* res_valid res_ready res_lane_valid.* res_group.* res_last res_wave_.*}] \
    {rst_core_n clk_core}]
set south [concat [port_names {scan_in.* scan_en test_mode scan_out.*}] \
    [insert_middle [port_names {spl_.*}] {rst_mem_n clk_mem}]]
set notch [port_names {ntf_.*}]

set assigned [concat $west_lower $west_middle $west_upper $south $notch]
set all_ports [port_names {.*}]
if {[lsort -dictionary $assigned] ne $all_ports} {
    utl::error FLW 23 "[llength $all_ports] ports, [llength $assigned] assigned to an edge"
}

set clearance $floorplan(pin_corner_clearance)
place_edge [concat $west_lower $west_middle $west_upper] west $clearance [expr {$height - $clearance}] \
    $floorplan(pin_layers_horizontal)
place_edge $south south $clearance $floorplan(south_pins_to) $floorplan(pin_layers_vertical)

# Notification pins go on the two inner edges of the notch, from its inner
# corner outwards: the data's upper half up the west edge of the notch, the
# rest along its south edge.
set pitch $floorplan(notch_pin_pitch)
set vertical_edge {}
set horizontal_edge {}
foreach name $notch {
    if {[regexp {ntf_data\[(1[6-9]|2[0-9]|3[01])\]} $name] || $name eq "ntf_ready"} {
        lappend vertical_edge $name
    } else {
        lappend horizontal_edge $name
    }
}
# place_pin snaps to the bounding box, so these pins are drawn directly, on
# the routing tracks, reaching 0.4 um into the die from the notch edge.
proc draw_pin {name layer_name x0 y0 x1 y1} {
    set bterm [[block] findBTerm $name]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $pin setPlacementStatus FIRM
}

set offset [expr {$notch_y + 1.0}]
foreach name $vertical_edge {
    set y [expr {[snap_down [expr {$offset - 0.012}] 0.048] + 0.012}]
    draw_pin $name M4 [expr {$notch_x - 0.4}] [expr {$y - 0.012}] $notch_x [expr {$y + 0.012}]
    set offset [expr {$offset + $pitch}]
}
set offset [expr {$notch_x + 1.0}]
foreach name $horizontal_edge {
    set x [expr {[snap_down [expr {$offset - 0.012}] 0.048] + 0.012}]
    draw_pin $name M5 [expr {$x - 0.012}] [expr {$notch_y - 0.4}] [expr {$x + 0.012}] $notch_y
    set offset [expr {$offset + $pitch}]
}

