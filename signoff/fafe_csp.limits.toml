kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.2 }

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_mem"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "sus_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ntf_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "spl_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_suspend_wave_cycles"
max = 32

[[goal]]
figure = "bench_resume_wave_cycles"
max = 32

[[goal]]
figure = "bench_resume_latency_cycles"
max = 9

[[goal]]
figure = "suspend_gbps"
value = "16384 / (bench_suspend_wave_cycles * period_ns)"
min = 563

[[goal]]
figure = "resume_gbps"
value = "16384 / (bench_resume_wave_cycles * period_ns)"
min = 563

# Outline frozen at RTL freeze: the L's bounding box, 306 x 270 um.
[[goal]]
figure = "die_area_um2"
max = 82620
