# Every crossing gets the same bound, one clk_core period, in every mode. It limits the skew between the bits of a
# Gray pointer and the age of a FIFO word, which do not depend on the 10 ns shift clocks.
set crossing_bound 909

# RESETS
# rst_core_n and rst_mem_n are asynchronous and enter two-stage reset synchronisers in both domains. The zero input
# delays only give each reset a launching clock, so that the timer counts the synchroniser inputs as constrained.
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$mem_clock 0 [get_ports rst_mem_n]
# The bound limits the reset wires, and hold is cut because the synchroniser resolves a release on either side of
# an edge. In the test modes the bypass passes both resets straight to the local reset registers, and the tester
# changes them only while the clocks are stopped.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n}]
# Hold of both resets, cut as above.
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]

# SPILL LINK FLUSH
# core_flush is a single bit held for the whole reset, sampled in clk_mem by u_core_flush_sync. The bound covers
# the wire to the first stage and hold is cut because the stage samples it asynchronously.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_spill_link.u_core_flush_sync.sync_stage*/D]
# Hold of core_flush into u_core_flush_sync, cut as above.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_spill_link.u_core_flush_sync.sync_stage*/D]
# mem_flush is the clk_mem mirror of core_flush, sampled in clk_core by u_mem_flush_sync.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_mem] -to [get_pins u_spill_link.u_mem_flush_sync.sync_stage*/D]
# Hold of mem_flush into u_mem_flush_sync, cut as above.
set_false_path -hold -from [get_clocks clk_mem] -to [get_pins u_spill_link.u_mem_flush_sync.sync_stage*/D]

# REQUEST FIFO, CLK_CORE TO CLK_MEM
# The pointers are named by the clock that launches them, not by register, because synthesis merges the top bit of
# each Gray pointer with the same bit of its binary count and either name can survive.
# wr_gray changes one bit per push. Its bits must reach u_wr_gray_sync within one period of each other, so that
# the reader never sees a pointer that was not written. Hold is cut because the synchroniser samples it asynchronously.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_spill_link.u_request_fifo.u_wr_gray_sync.sync_stage*/D]
# Hold of wr_gray into u_wr_gray_sync, cut as above.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_spill_link.u_request_fifo.u_wr_gray_sync.sync_stage*/D]
# rd_gray returns the read pointer to clk_core through u_rd_gray_sync, with the same one-bit rule.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_mem] -to [get_pins u_spill_link.u_request_fifo.u_rd_gray_sync.sync_stage*/D]
# Hold of rd_gray into u_rd_gray_sync, cut as above.
set_false_path -hold -from [get_clocks clk_mem] -to [get_pins u_spill_link.u_request_fifo.u_rd_gray_sync.sync_stage*/D]
# A storage word is written at the clk_core edge that advances wr_gray, and is read only after wr_gray has passed
# both synchroniser stages, so the bound leaves more than a period of margin. The word holds still until rd_gray
# frees it, so hold is cut.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_spill_link.u_request_fifo.g_word*.word*/CLK] -to [get_clocks clk_mem]
# Hold of the request words into the clk_mem port registers, cut as above.
set_false_path -hold -from [get_pins u_spill_link.u_request_fifo.g_word*.word*/CLK] -to [get_clocks clk_mem]

# RESPONSE FIFO, CLK_MEM TO CLK_CORE
# wr_gray of the response FIFO, into u_wr_gray_sync in clk_core, as for the request FIFO.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_mem] -to [get_pins u_spill_link.u_response_fifo.u_wr_gray_sync.sync_stage*/D]
# Hold of wr_gray into u_wr_gray_sync, cut as above.
set_false_path -hold -from [get_clocks clk_mem] -to [get_pins u_spill_link.u_response_fifo.u_wr_gray_sync.sync_stage*/D]
# rd_gray of the response FIFO, into u_rd_gray_sync in clk_mem.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_spill_link.u_response_fifo.u_rd_gray_sync.sync_stage*/D]
# Hold of rd_gray into u_rd_gray_sync, cut as above.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_spill_link.u_response_fifo.u_rd_gray_sync.sync_stage*/D]
# Response words, written in clk_mem and read in clk_core, with the same margin as the request words.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_spill_link.u_response_fifo.g_word*.word*/CLK] -to [get_clocks clk_core]
# Hold of the response words into clk_core, cut as above.
set_false_path -hold -from [get_pins u_spill_link.u_response_fifo.g_word*.word*/CLK] -to [get_clocks clk_core]

# WRITE ACKNOWLEDGEMENT
# ack_gray counts handshaked write beats in Gray code and reaches clk_core through u_ack_sync, one bit per beat.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_mem] -to [get_pins u_spill_link.u_ack_sync.sync_stage*/D]
# Hold of ack_gray into u_ack_sync, cut as above.
set_false_path -hold -from [get_clocks clk_mem] -to [get_pins u_spill_link.u_ack_sync.sync_stage*/D]
