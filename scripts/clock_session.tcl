source $::env(FLOW_LIB_DIR)/common.tcl
source $::env(FLOW_LIB_DIR)/corners.tcl

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set database $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)
set check_report $::env(CHECK_REPORT)
set sdc_file constraints/${design_name}_$mode.sdc
file mkdir [file dirname $check_report]

# The part report holds the session's lines, each tagged with the table
# it joins in the combined report. A failure writes its reason there too.
proc verdict {passed line {rows {}}} {
    set channel [open $::check_report w]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    puts $channel "verdict\t$line"
    close $channel
    puts $line
    if {!$passed} {
        exit 1
    }
}

# ONE CORNER, ONE MODE
# The macros have a typical view only, which every corner reads. The SDC
# derates it.
proc load_session {title} {
    foreach file [list $::database $::parasitics $::sdc_file] {
        if {![file exists $file]} {
            verdict 0 "$title FAIL $::corner $::mode: $file missing"
        }
    }
    if {$::corner ni {SS TT FF}} {
        verdict 0 "$title FAIL $::corner $::mode: no such corner"
    }
    suppress_message STA 1212
    set failed [catch {
        foreach lib [concat [corner_libs $::corner $::vt_tags] $::macro_libs] {
            read_liberty $lib
        }
        read_db $::database
        read_spef $::parasitics
        read_stage_constraints
    } message]
    if {$failed} {
        verdict 0 "$title FAIL $::corner $::mode: load failed: [lindex [split $message \n] 0]"
    }
}

# REGISTER AND SRAM CLOCK PINS
# Registers are the timer's, less the clock gates. Every clock pin of a
# macro counts, so that a header macro gives two.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master] || $master in $::macro_masters} continue
        lappend sinks [list register $pin]
    }
    foreach master $::macro_masters {
        foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_clock]} {
                    lappend sinks [list sram $pin]
                }
            }
        }
    }
    return $sinks
}

proc ps {value} {
    return [format %.1f $value]
}
