source $::env(FLOW_LIB_DIR)/common.tcl

load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 and M6 straps, and M7 straps that are
# also the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
    -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) \
    -pitch $pdn(m7_pitch) -offset $pdn(m7_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the kit's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m67_cut_pitch)

# MACRO GRIDS
# The banks draw most of the current, so they get M5 straps at a finer
# pitch across their M4 supply pins. The header macros take the core straps.
set halo $floorplan(macro_halo)
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid banks -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_bank_pitch) -offset $pdn(m5_offset)
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name headers -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid headers -layers {M4 M5}

pdngen

# CHECKS
check_supplies
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $reports_dir/pdn_$net.rpt]} {
        utl::error FLW 40 "$net grid has unconnected parts, see $reports_dir/pdn_$net.rpt"
    }
}
check_macros
write_stage pdn
