{
  "top": "fafe_csp",
  "files": [
    "build/eco/src/rtl/csp_pkg.sv",
    "build/eco/src/rtl/csp_clock_gate.sv",
    "build/eco/src/rtl/csp_sync.sv",
    "build/eco/src/rtl/csp_reset_sync.sv",
    "build/eco/src/rtl/csp_bank_ram.sv",
    "build/eco/src/rtl/csp_header_ram.sv",
    "build/eco/src/rtl/csp_async_fifo.sv",
    "build/eco/src/rtl/csp_suspend_in.sv",
    "build/eco/src/rtl/csp_config.sv",
    "build/eco/src/rtl/csp_allocator.sv",
    "build/eco/src/rtl/csp_suspend_xbar.sv",
    "build/eco/src/rtl/csp_pair.sv",
    "build/eco/src/rtl/csp_header_port.sv",
    "build/eco/src/rtl/csp_notify_in.sv",
    "build/eco/src/rtl/csp_gather.sv",
    "build/eco/src/rtl/csp_resume.sv",
    "build/eco/src/rtl/csp_spill.sv",
    "build/eco/src/rtl/csp_spill_link.sv",
    "build/eco/src/rtl/fafe_csp.sv"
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
    "files": ["build/eco/src/tb/csp_ref_model.sv", "build/eco/src/tb/fafe_csp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=directed", "+test=cases", "+test=spill", "+test=reset_core", "+test=reset_mem", "+test=reset_both", "+test=reset_sweep", "+test=pairs", "+test=capture", "+test=hash", "+test=ways"]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/csp_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/fafe_csp/settings.tcl", "sdc": ["constraints/fafe_csp_func.sdc"]},
  "goal": {"figure": "bench_resume_wave_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
