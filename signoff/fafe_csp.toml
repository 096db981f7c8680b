include = "signoff/fafe_csp.limits.toml"
design = "design.json"

[files]
synth = "build/fafe_csp/synth.v"
odb = "build/fafe_csp/final.odb"
gds = "build/fafe_csp/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fafe_csp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fafe_csp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fafe_csp_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[timing]
max_delay_ns = 0.909

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n"]
modes = ["func"]
reason = "each reset enters a two-stage csp_reset_sync in clk_core and another in clk_mem, which assert and release it on the local clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_mem_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronisers, so the tester drives both resets straight to the local reset registers and changes them only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_spill_link.core_flush", "u_spill_link.mem_flush"]
reason = "the flush state of each domain is one bit, held for the whole reset and sampled by a two-stage csp_sync in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_spill_link.u_request_fifo.wr_*", "u_spill_link.u_request_fifo.rd_*", "u_spill_link.u_response_fifo.wr_*", "u_spill_link.u_response_fifo.rd_*", "u_spill_link.ack_*"]
reason = "Gray-coded FIFO pointers and write acknowledge count, one bit changing per step, each into a two-stage csp_sync. The names end in a wildcard because the top bit of a Gray count equals that of its binary count, and synthesis keeps the shared flop under either name"

[[crossing]]
scheme = "qualified"
from = ["u_spill_link.u_request_fifo.g_word[*].word", "u_spill_link.u_response_fifo.g_word[*].word"]
reason = "FIFO words are read only after the write pointer that covers them has passed the reader's synchroniser, and stay unchanged until the read pointer frees them"
