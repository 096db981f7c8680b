# CLOCKS
set core_period 10000
set mem_period 10000
source constraints/fafe_csp_clocks.tcl

# CASE ANALYSIS
# scan_en stays free, so that its network to every scan mux and clock gate
# test enable is timed against the shift clocks like any other input.
# Test mode: the reset synchronisers are bypassed, so the tester drives both resets directly.
set_case_analysis 1 [get_ports test_mode]

# PORTS
# Every port, the functional interfaces too, gets 40% of the shift period.
set test_share 0.40
set suspend_delay [expr {$test_share * $core_period}]
set resume_delay $suspend_delay
set notify_delay $suspend_delay
set spill_delay [expr {$test_share * $mem_period}]
source constraints/fafe_csp_ports.tcl

# CROSSINGS
source constraints/fafe_csp_crossings.tcl
