# SETUP
set setup(top_layer) M7

# SYNTHESIS
set synth(vt_tags) {L}                          ;# SLVT comes in later, through repair
set synth(clock_period_ps) 909
set synth(abc_script) abc_area.script           ;# the kit flow's delay-oriented mapping
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set synth(driver_cell) BUFx2_ASAP7_75t_L
set synth(load_ff) 3.898
set synth(max_slvt_pct) 25

# SCAN
set scan(twins) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan(enable) scan_en

# FLOORPLAN
set floorplan(width) 306.0                      ;# bounding box of the L, um: 46% of the L from the first synthesis
set floorplan(height) 270.0
set floorplan(notch_width) 0.5                  ;# of the width, northeast corner
set floorplan(notch_height) 0.4                 ;# of the height
set floorplan(core_margin) 1.08
set floorplan(macro_halo) 1.0
set floorplan(channel_width) 24.0               ;# between the two banks of a pair
set floorplan(corridor_width) 25.0              ;# south arm, along the notch
set floorplan(header_gap) 15.0                  ;# free rows between headers and pair 2
set floorplan(header_drop) 10.0                 ;# room under the notch edge for the ntf_ registers
set floorplan(mouth_depth) 5.0
set floorplan(tap_distance) 25.0
set floorplan(pin_layers_horizontal) {M4 M6}
set floorplan(pin_layers_vertical) {M5 M7}
set floorplan(pin_corner_clearance) 2.0
set floorplan(south_pins_to) 190.0
set floorplan(notch_pin_pitch) 0.5

# POWER GRID
set pdn(rail_width) 0.018
set pdn(m5_width) 0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 5.4
set pdn(m5_bank_pitch) 2.16                     ;# over the banks
set pdn(m5_offset) 0.3
set pdn(m6_width) 0.288
set pdn(m6_spacing) 0.096
set pdn(m6_pitch) 5.4
set pdn(m6_offset) 0.513
set pdn(m7_width) 0.544
set pdn(m7_spacing) 0.096
set pdn(m7_pitch) 10.8
set pdn(m7_offset) 2.0
set pdn(m67_cut_pitch) {0.34 0.08}

# PLACEMENT
set place(signal_layers) M2-M7
set place(clock_layers) M4-M7
set place(layer_adjustment) 0.25
set place(port_buffer) BUFx4_ASAP7_75t_L
set place(dont_use) {*_ASAP7_75t_R}                ;# RVT only for the clock gate and the SDC's port driver
set place(density) 0.60
set place(pad_global) 0
set place(pad_detail) 0
set place(image_width) 1100

# SPARE CELLS
set spare(pitch) 30.0                           ;# um, over both arms and the hub
set spare(register_reach) 20.0                  ;# um, farthest register from a group
set spare(reach_margin) 2.0                     ;# um, kept for cells moved by legalisation and repair
set spare(cells) {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L AO22x1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set spare(tie_low) TIELOx1_ASAP7_75t_L

# ELECTRICAL REPAIR (placement, clock tree, global route, ECO)
set repair(slew_margin_pct) 20                  ;# r04 lost up to 67 ps of slew from global to detailed route
set repair(cap_margin_pct) 20

# CLOCK TREE
set cts(wire_layer) M5                          ;# kit estimate 51 ohm/um, M5 has 19
set cts(buffers) {BUFx12_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(entry_buffers) {clk_core BUFx24_ASAP7_75t_L clk_mem BUFx24_ASAP7_75t_L}
set cts(cluster_size) 14                        ;# 20 gave 59.4 ps at the worst clock pin at TT (run r10)
set cts(cluster_diameter) 24                    ;# um
set cts(gate_cluster_size) 4
set cts(gate_cell) ICGx4_ASAP7_75t_R
# Release 1.0's latency from each clock pin to the port registers after the
# tree, ps, as report_clock_tree measures it on release 1.0's placement
set cts(port_latency_ps) {clk_core {slow 404.1 fast 248.9} clk_mem {slow 183.0 fast 109.9}}
set cts(macro_clock_pins) {clk rclk wclk}
set cts(sram_lead_ps) 20                        ;# SRAM clock ahead of the register mean; the mean rose 20 ps at global route
set cts(sram_buffer_ps) 30                      ;# one BUFx12 stage at SS
set cts(sram_wire_ps) 0.4                       ;# per um of M5 at SS
set cts(sram_segment) 25                        ;# um between SRAM clock buffers
set cts(sram_tap_reach) 100                     ;# um
set cts(sram_early_ps) 15
set cts(sram_added) 4
set cts(sram_extra_ps) 15
set cts(sizes) {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts(max_slew_ps) 60
set cts(slew_margin_ps) 8
set cts(test_ports) {scan_en test_mode}
set cts(setup_margin) 10
set cts(hold_margin) 5
set cts(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set cts(hold_buffer_pct) 30
set cts(repair_tns) 100
set cts(trunk_rule) clock_trunk                 ;# double spacing, default width

# GLOBAL ROUTE
set grt(signal_layers) M2-M7
set grt(clock_layers) M4-M7
set grt(layer_adjustments) {M2 0.30 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set grt(congestion_iterations) 100
set grt(setup_margin) 20                        ;# r04: -16.6 ps at global route, -33.2 after detailed route
set grt(hold_margin) 5                          ;# 12 ps kept hold repair at 4,792 endpoints for over 100 minutes (r05)
set grt(repair_rounds) 1                        ;# a second round stopped on EST-0104 at its first repair (two attempts of r07); r06: hold +5 ps before the second route, -9.9 after it

# DETAILED ROUTE
set route(end_iteration) 64
set route(antenna_iterations) 3
set route(rc_rules) rcx_patterns.rules
set route(image_width) 1100

# ECO
set eco(setup_margin) 12                        ;# release margin +5 ps at SS; r07: 0 read -0.8 ps once routed again
set eco(hold_margin) 10                         ;# release margin +5 ps at FF; r09: 5 read -1.6 ps once routed again
set eco(hold_setup_margin) 10                   ;# setup slack that hold buffers leave on their paths
set eco(access_retries) 10
set eco(pad_sites) 1                            ;# free sites each side of a new cell
set eco(latency_buffers) {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set eco(reroute) all                            ;# r06: "changed" stalled at 651 violations after DRT-1231

# THRESHOLD SWAPS AFTER THE ECO
set eco_vt(setup_margin) 7
set eco_vt(hold_margin) 6                       ;# release margin +5 ps at FF; swaps need no new routing
set eco_vt(hold_endpoints) 100

# CLOCK PIN ECO
set eco_clock(max_slew_ps) 60                   ;# sign-off's clock-pin limit at TT, read at SS and FF; r14: one register at 65.9 ps SS, 63.2 ps TT
set eco_clock(access_retries) 10
set eco_clock(reroute) all                      ;# "changed" on r14's layout: 4,900 violations kept, DRT-1231 three times
set eco_clock(threads) 14                       ;# pinned for this stage: a whole reroute took 92 min on 8 threads in r14's ECO

# FINISH
set finish(fill_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set finish(gds_allow_empty) {fake.*}            ;# the kit ships no layout for its SRAM models
