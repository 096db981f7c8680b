set design_name fafe_csp
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [file normalize $::env(FLOW_BUILD)]
set stack_dir $build_dir/stack

# RTL
# design.json lists the sources in compile order. FLOW_RTL_FILES overrides it
# while the design list is not there yet.
if {[info exists ::env(FLOW_RTL_FILES)] && $::env(FLOW_RTL_FILES) ne ""} {
    set rtl_files $::env(FLOW_RTL_FILES)
} else {
    package require json
    set channel [open design.json r]
    set rtl_files [dict get [json::json2dict [read $channel]] files]
    close $channel
}

# CONSTRAINTS
set sdc_file $::env(FLOW_SDC)

# MACROS
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# STANDARD CELLS
# LVT gives flops, ties and buffers, SLVT is allowed for speed, and RVT is read
# for the clock gate that csp_clock_gate instantiates and for the port
# driver that the SDC names.
set vt_tags {L SL R}
set primary_vt [lindex $vt_tags 0]
set tech_lef $stack_dir/tech.lef
set cell_lefs {}
foreach vt $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Keep the kit's order of groups. With INVBUF first, the merged view that
# Yosys hands to ABC loses the buffers and ABC crashes.
proc corner_libs {corner vt_list} {
    set kit_dir $::platform_dir/lib/NLDM
    set libs {}
    foreach vt $vt_list {
        set flavour ${vt}VT
        lappend libs $kit_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libs $kit_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        lappend libs $kit_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libs $kit_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        lappend libs $kit_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    }
    return $libs
}
set slow_libs [corner_libs SS $vt_tags]
set fast_libs [corner_libs FF $vt_tags]

# NAMED CELLS
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tie_high [list TIEHIx1_ASAP7_75t_$primary_vt H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_vt L]
set buffer_cell BUFx2_ASAP7_75t_$primary_vt
set place_site asap7sc7p5t
