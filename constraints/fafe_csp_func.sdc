# CLOCKS
set core_period 909
set mem_period 1000
source constraints/fafe_csp_clocks.tcl

# CASE ANALYSIS
# Scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronisers in use, test bypass off.
set_case_analysis 0 [get_ports test_mode]

# PORTS
set suspend_delay 410
set resume_delay 410
set notify_delay 320
set spill_delay 550
set test_share 0.45
source constraints/fafe_csp_ports.tcl

# CROSSINGS
source constraints/fafe_csp_crossings.tcl
