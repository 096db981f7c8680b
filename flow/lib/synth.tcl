yosys -import
source $::env(FLOW_BLOCK_DIR)/setup.tcl
source $::env(FLOW_BLOCK_DIR)/settings.tcl

set synth_libs [corner_libs SS $synth(vt_tags)]
set sequential_lib [lsearch -inline -glob $synth_libs *_SEQ_*]
set dont_use_args {}
foreach pattern $synth(dont_use) {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $synth_libs {
    lappend liberty_args -liberty $lib
}

# CELLS AND MACROS AS BLACK BOXES
foreach lib [concat [corner_libs SS $vt_tags] $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --top $design_name --compat=vcs --ignore-assertions]
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
yosys read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name

# GENERIC SYNTHESIS
# Flattening keeps the instance path in each name, as in
# g_pair[0].u_pair.u_bank_even.u_ram. Adders take the Kogge-Stone map and no
# full-adder cells, and ABC runs once, on the mapped netlist below.
# Registers are held as they are written, bit by bit, until ABC has mapped
# the logic, state machines keep their encoding, and no register moves into
# a memory's read port (-nordff). The RTL comparison pairs the final
# netlist's registers with the RTL's; with equal registers merged (the copies
# of each local reset, the spill mask bits) it found no partner for 299 of
# them, and 12,214 next states that read them did not match on run r06. The
# head pointer of the allocator's quad queue, moved into the queue's read
# port, left 1,137. With all three holds, the netlist after scan insertion
# matched the RTL in every output, register and macro input. Dead registers
# are removed once the hold is lifted.
yosys proc
yosys flatten
setattr -set keep 1 t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$sdffe t:\$sdffce t:\$adffe
synth -top $design_name -flatten -noabc -nofsm -nordff -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
setattr -set keep 1 t:\$_*DFF*
opt -fast
synth -top $design_name -run check:
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
# Flops take the name of the register bit they hold, so equivalence and scan
# scripts find them by their RTL names.
splitnets
yosys rename -wire t:*DFF*
opt_clean

# LATCHES AND FLOPS
techmap -map $platform_dir/yoSys/cells_latch_[lindex $synth(vt_tags) 0].v
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt
setundef -zero

# MAPPING
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $synth(driver_cell)"
puts $channel "set_load $synth(load_ff)"
close $channel
abc -script $::env(FLOW_HOME)/scripts/$synth(abc_script) {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $synth(clock_period_ps)
splitnets
setattr -unset keep t:*DFF*
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# CHECKS
tee -o $build_dir/reports/synth_check.txt check
check -assert -mapped

# CELL COUNT
set area_args {}
foreach lib [concat [corner_libs SS $vt_tags] $macro_libs] {
    lappend area_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$area_args
tee -q -o $build_dir/reports/synth_stat.json stat -json
package require json
set channel [open $build_dir/reports/synth_stat.json r]
set statistics [json::json2dict [read $channel]]
close $channel
set by_type [dict get [lindex [dict values [dict get $statistics modules]] 0] num_cells_by_type]
set counts [dict create cells 0 macros 0 flops 0 clock_gates 0 buffers_and_ties 0 slvt 0]
dict for {type count} $by_type {
    if {$type in $macro_masters} {
        dict incr counts macros $count
        continue
    }
    dict incr counts cells $count
    if {[regexp {^(DFF|SDF)} $type]} {
        dict incr counts flops $count
    } elseif {[regexp {^ICG} $type]} {
        dict incr counts clock_gates $count
    } elseif {[regexp {^(BUF|TIE)} $type]} {
        dict incr counts buffers_and_ties $count
    }
    if {[string match *_SL $type]} {
        dict incr counts slvt $count
    }
}
set cells [dict get $counts cells]
set slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, $cells)}]
set channel [open $build_dir/reports/synth_cells.txt w]
dict for {name count} $counts {
    puts $channel "$name $count"
}
puts $channel "logic_cells [expr {$cells - [dict get $counts buffers_and_ties]}]"
puts $channel "slvt_pct [format %.1f $slvt_pct]"
close $channel
if {$slvt_pct > $synth(max_slvt_pct)} {
    error "SLVT cells are [format %.1f $slvt_pct]% of the netlist, above $synth(max_slvt_pct)%"
}

write_verilog -noexpr -nohex -nodec -noattr $build_dir/synth.v.part
file rename -force $build_dir/synth.v.part $build_dir/synth.v
