# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set mem_clock [at_mean_arrival clk_mem]

proc constrain_ports {clock delay ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {![llength $inputs] && ![llength $outputs]} {
    error "constrain_ports: no port matches $ports"
  }
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $delay $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $delay $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# SUSPEND AND SLOT RESPONSE
constrain_ports $core_clock $suspend_delay sus_*

# RESUME
constrain_ports $core_clock $resume_delay res_*

# NOTIFICATION
constrain_ports $core_clock $notify_delay ntf_*

# SPILL
constrain_ports $mem_clock $spill_delay spl_*

# TEST
# Chains 14 and 15 hold the clk_mem flops. scan_en and test_mode are timed on clk_core, which has the other 14
# chains. Every mode holds test_mode by case analysis, and func and capture hold scan_en too.
set core_chains {}
set mem_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 14} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend mem_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
constrain_ports $core_clock [expr {$test_share * $core_period}] [list scan_en test_mode {*}$core_chains]
constrain_ports $mem_clock [expr {$test_share * $mem_period}] $mem_chains
