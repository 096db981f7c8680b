# UNROUTED NETS
# Every signal net with two or more pins must carry a wire. The detailed
# router's own check reads only the wires that exist, so a net that a later
# stage left without its wire would reach the GDS as an open.
proc check_wires {stage} {
    set unrouted {}
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    set channel [open $::reports_dir/${stage}_wires.txt w]
    puts $channel "unrouted_nets [llength $unrouted]"
    foreach name $unrouted {
        puts $channel "unrouted $name"
    }
    close $channel
    if {[llength $unrouted]} {
        utl::error FLW 140 "$stage: [llength $unrouted] nets with two or more pins have no wire: [lrange $unrouted 0 9]"
    }
    puts "$stage: every net with two or more pins has a wire"
}
