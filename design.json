{
  "top": "fafe_csp",
  "files": [
    "rtl/csp_pkg.sv",
    "rtl/csp_clock_gate.sv",
    "rtl/csp_sync.sv",
    "rtl/csp_reset_sync.sv",
    "rtl/csp_bank_ram.sv",
    "rtl/csp_header_ram.sv",
    "rtl/csp_async_fifo.sv",
    "rtl/csp_suspend_in.sv",
    "rtl/csp_config.sv",
    "rtl/csp_allocator.sv",
    "rtl/csp_suspend_xbar.sv",
    "rtl/csp_pair.sv",
    "rtl/csp_header_port.sv",
    "rtl/csp_notify_in.sv",
    "rtl/csp_gather.sv",
    "rtl/csp_resume.sv",
    "rtl/csp_spill.sv",
    "rtl/csp_spill_link.sv",
    "rtl/fafe_csp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_mem", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_mem_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fafe_csp_tb",
    "files": ["tb/csp_ref_model.sv", "tb/fafe_csp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=directed", "+test=cases", "+test=spill", "+test=reset_core", "+test=reset_mem", "+test=reset_both", "+test=reset_sweep", "+test=pairs", "+test=capture", "+test=hash", "+test=ways,all_live_resume,ring_full,age_limit,ring_stuck"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/csp_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fafe_csp/settings.tcl", "sdc": ["constraints/fafe_csp_func.sdc"]},
  "goal": {"figure": "bench_resume_wave_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
