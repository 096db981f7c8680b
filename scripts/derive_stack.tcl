#!/usr/bin/env tclsh
# usage: derive_stack.tcl PLATFORM_DIR TOP_LAYER OUT_DIR

if {[llength $argv] != 3} {
    puts stderr "usage: derive_stack.tcl PLATFORM_DIR TOP_LAYER OUT_DIR"
    exit 2
}
lassign $argv platform_dir top_layer out_dir

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc fail {message} {
    puts stderr "derive_stack: $message"
    exit 1
}

# SPLIT TECHNOLOGY LEF INTO STATEMENTS
# A block opens with LAYER, VIA or VIARULE in the first column and closes with
# "END name". Everything else is kept as loose text between blocks.
set kit_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set statements {}
set block {}
set block_kind {}
set block_name {}
foreach line [split [string trimright [read_file $kit_lef] \n] \n] {
    if {$block_kind eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set block_kind $kind
            set block_name $name
            set block [list $line]
        } else {
            lappend statements [list TEXT {} [list $line]]
        }
        continue
    }
    lappend block $line
    if {[regexp "^END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
        lappend statements [list $block_kind $block_name $block]
        set block_kind {}
    }
}
if {$block_kind ne ""} {
    fail "$kit_lef: block $block_name has no END"
}

# LAYERS ABOVE THE TOP ROUTING LAYER
set layer_order {}
set routing_layers {}
foreach statement $statements {
    lassign $statement kind name lines
    if {$kind ne "LAYER"} continue
    lappend layer_order $name
    if {[regexp {TYPE\s+ROUTING} [join $lines \n]]} {
        lappend routing_layers $name
    }
}
set top_index [lsearch -exact $layer_order $top_layer]
if {$top_index < 0 || [lsearch -exact $routing_layers $top_layer] < 0} {
    fail "$top_layer is not a routing layer of $kit_lef"
}
set removed [lrange $layer_order [expr {$top_index + 1}] end]
if {[llength $removed] == 0} {
    fail "nothing above $top_layer in $kit_lef"
}

proc names_removed_layer {lines removed} {
    foreach line $lines {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} {
            return 1
        }
    }
    return 0
}

# WRITE SEVEN-LAYER LEF
set kept {}
set dropped {}
foreach statement $statements {
    lassign $statement kind name lines
    switch $kind {
        LAYER {
            if {$name in $removed} {
                lappend dropped "LAYER $name"
                continue
            }
        }
        VIA - VIARULE {
            if {[names_removed_layer $lines $removed]} {
                lappend dropped "$kind $name"
                continue
            }
        }
    }
    lappend kept {*}$lines
}
file mkdir $out_dir
set tech_lef [file join $out_dir tech.lef]
write_file $tech_lef "[join $kept \n]\n"

# TRACKS AND LAYER RC
# Lines of the kit's track and RC scripts that name a removed layer or via go.
proc filter_script {path removed} {
    set kept {}
    foreach line [split [read_file $path] \n] {
        set hit 0
        foreach layer $removed {
            if {[regexp "(^|\\s)${layer}(\\s|$)" $line]} {
                set hit 1
            }
        }
        if {!$hit} {
            lappend kept $line
        }
    }
    return [join $kept \n]
}
write_file [file join $out_dir make_tracks.tcl] \
    [filter_script [file join $platform_dir openRoad make_tracks.tcl] $removed]
write_file [file join $out_dir set_rc.tcl] \
    [filter_script [file join $platform_dir setRC.tcl] $removed]

# CHECK RESULT
set text [read_file $tech_lef]
foreach layer $removed {
    if {[regexp "\\m$layer\\M" $text]} {
        fail "$tech_lef still names $layer"
    }
}
foreach name {make_tracks.tcl set_rc.tcl} {
    set script [read_file [file join $out_dir $name]]
    foreach layer $removed {
        if {[regexp "(^|\\s)${layer}(\\s|$)" $script]} {
            fail "$name still names $layer"
        }
    }
}
set expected [lrange $routing_layers 0 [lsearch -exact $routing_layers $top_layer]]
set found {}
foreach statement $statements {
    lassign $statement kind name lines
    if {$kind eq "LAYER" && $name in $routing_layers && $name ni $removed} {
        lappend found $name
    }
}
if {$found ne $expected} {
    fail "routing layers $found, expected $expected"
}
foreach layer $expected {
    if {![regexp "make_tracks $layer " [read_file [file join $out_dir make_tracks.tcl]]]} {
        fail "make_tracks.tcl has no tracks for $layer"
    }
}

set channel [open [file join $out_dir stack.txt] w]
puts $channel "source $kit_lef"
puts $channel "routing $found"
puts $channel "removed [join $dropped {, }]"
close $channel
puts "derive_stack: routing layers $found"
puts "derive_stack: removed [join $dropped {, }]"
