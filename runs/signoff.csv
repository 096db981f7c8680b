name,figure,value
fafe_csp,bench_hash_evictions,0
fafe_csp,bench_hash_set_load,4
fafe_csp,bench_resume_latency_cycles,8
fafe_csp,bench_resume_wave_cycles,32
fafe_csp,bench_suspend_wave_cycles,32
fafe_csp,cell_area_um2,19903.4
fafe_csp,core_area_um2,81370.9
fafe_csp,die_area_um2,82620
fafe_csp,excepted_endpoints,3026
fafe_csp,exceptions,25
fafe_csp,hold_slack_ns,0.005377
fafe_csp,max_delays_ns,0.909
fafe_csp,period_ns,0.909
fafe_csp,power_mw,133.464
fafe_csp,resume_gbps,563.256
fafe_csp,setup_slack_ns,0.007473
fafe_csp,suspend_gbps,563.256
fafe_csp,synth_cells,111926
fafe_csp,timed_endpoints,181327
fafe_csp,wire_length_um,994836
fafe_csp_eco,bench_hash_evictions,0
fafe_csp_eco,bench_hash_set_load,4
fafe_csp_eco,bench_resume_latency_cycles,8
fafe_csp_eco,bench_resume_wave_cycles,32
fafe_csp_eco,bench_suspend_wave_cycles,32
fafe_csp_eco,cell_area_um2,19429
fafe_csp_eco,core_area_um2,81370.9
fafe_csp_eco,die_area_um2,82620
fafe_csp_eco,excepted_endpoints,3026
fafe_csp_eco,exceptions,25
fafe_csp_eco,hold_slack_ns,0.002594
fafe_csp_eco,max_delays_ns,0.909
fafe_csp_eco,period_ns,0.909
fafe_csp_eco,power_mw,131.129
fafe_csp_eco,resume_gbps,563.256
fafe_csp_eco,setup_slack_ns,0.005306
fafe_csp_eco,suspend_gbps,563.256
fafe_csp_eco,synth_cells,112385
fafe_csp_eco,timed_endpoints,180167
fafe_csp_eco,wire_length_um,988206
