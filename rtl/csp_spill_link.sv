// Memory-clock side of the spill path, with the FIFOs and reset bridge between the clocks.
module csp_spill_link (
  input  logic           clk_core,
  input  logic           clk_mem,
  input  logic           rst_core_n,               // raw port resets
  input  logic           rst_mem_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic           core_rst_n,               // rst_core_n already synchronised to clk_core

  // CORE SIDE
  input  logic           link_req_valid,
  output logic           link_req_ready,
  input  logic           link_req_write,
  input  logic [31:5]    link_req_addr,
  input  logic [255:0]   link_req_data,
  input  logic           link_req_header,          // header beat: byte mask 0x000000FF
  output logic           link_rsp_valid,
  input  logic           link_rsp_ready,
  output logic [255:0]   link_rsp_data,
  output logic           link_ack_valid,
  output logic           link_flush,

  // SPILL PORT
  output logic           spl_req_valid,
  input  logic           spl_req_ready,
  output logic           spl_req_write,
  output logic [31:0]    spl_req_addr,
  output logic [255:0]   spl_req_data,
  output logic [31:0]    spl_req_mask,
  input  logic           spl_rsp_valid,
  output logic           spl_rsp_ready,
  input  logic [255:0]   spl_rsp_data
);

  localparam int REQUEST_DEPTH  = 4;
  localparam int RESPONSE_DEPTH = 4;
  localparam int REQUEST_BITS   = 1 + 1 + 27 + 256;
  localparam int ACK_BITS       = 5;               // covers every write beat between the FIFO and the core
  localparam int OWED_BITS      = 5;

  // RESET BRIDGE, CORE DOMAIN
  // A domain stops at once when it sees either reset, but clears its FIFO
  // halves only once the other domain has stopped too. A pointer that jumps
  // back to zero then reaches a synchroniser whose reader is already stopped.
  logic mem_rst_n_core;
  logic core_flush;
  logic mem_flush;
  logic mem_flush_seen;
  logic core_clear;

  csp_reset_sync u_mem_reset_core (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_n_in  (rst_mem_n),
    .rst_n_out (mem_rst_n_core)
  );

  always_ff @(posedge clk_core) begin
    core_flush <= !core_rst_n || !mem_rst_n_core;
  end

  csp_sync #(.WIDTH(1), .STAGES(2)) u_mem_flush_sync (
    .clk (clk_core),
    .d   (mem_flush),
    .q   (mem_flush_seen)
  );

  assign core_clear = core_flush && mem_flush_seen;
  assign link_flush = core_flush;

  // RESET BRIDGE, MEMORY DOMAIN
  logic mem_rst_n;
  logic core_rst_n_mem;
  logic mem_stop;
  logic mem_reset;
  logic core_reset_mem;
  logic core_flush_seen;
  logic mem_clear;

  csp_reset_sync u_mem_reset (
    .clk       (clk_mem),
    .test_mode (test_mode),
    .rst_n_in  (rst_mem_n),
    .rst_n_out (mem_rst_n)
  );

  csp_reset_sync u_core_reset_mem (
    .clk       (clk_mem),
    .test_mode (test_mode),
    .rst_n_in  (rst_core_n),
    .rst_n_out (core_rst_n_mem)
  );

  assign mem_stop = !mem_rst_n || !core_rst_n_mem;

  always_ff @(posedge clk_mem) begin
    mem_reset      <= !mem_rst_n;
    core_reset_mem <= !core_rst_n_mem;
    mem_flush      <= mem_stop;
  end

  csp_sync #(.WIDTH(1), .STAGES(2)) u_core_flush_sync (
    .clk (clk_mem),
    .d   (core_flush),
    .q   (core_flush_seen)
  );

  assign mem_clear = mem_flush && core_flush_seen;

  // REQUEST FIFO
  logic                    request_wr_ready;
  logic                    request_rd_valid;
  logic                    request_pop;
  logic [REQUEST_BITS-1:0] request_word;
  logic                    request_header;

  csp_async_fifo #(.WIDTH(REQUEST_BITS), .DEPTH(REQUEST_DEPTH)) u_request_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_flush (core_clear),
    .wr_valid (link_req_valid && !core_flush),
    .wr_ready (request_wr_ready),
    .wr_data  ({link_req_write, link_req_header, link_req_addr, link_req_data}),
    .wr_free  (),
    .rd_clk   (clk_mem),
    .rd_flush (mem_clear),
    .rd_valid (request_rd_valid),
    .rd_ready (request_pop),
    .rd_data  (request_word)
  );

  assign link_req_ready = request_wr_ready && !core_flush;

  // REQUEST PORT REGISTERS
  assign request_pop    = request_rd_valid && !mem_flush && (!spl_req_valid || spl_req_ready);
  assign request_header = request_word[REQUEST_BITS-2];

  always_ff @(posedge clk_mem) begin
    if (mem_stop || mem_flush) begin
      spl_req_valid <= 1'b0;
    end else if (!spl_req_valid || spl_req_ready) begin
      spl_req_valid <= request_rd_valid;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (request_pop) begin
      spl_req_write <= request_word[REQUEST_BITS-1];
      spl_req_addr  <= {request_word[REQUEST_BITS-3:256], 5'b0};
      spl_req_data  <= request_word[255:0];
      spl_req_mask  <= {{24{request_word[REQUEST_BITS-1] && !request_header}}, {8{request_word[REQUEST_BITS-1]}}};
    end
  end

  // WRITE ACKNOWLEDGEMENT
  logic                read_handshake;
  logic                write_handshake;
  logic [ACK_BITS-1:0] ack_bin;
  logic [ACK_BITS-1:0] ack_bin_next;
  logic [ACK_BITS-1:0] ack_gray;

  assign read_handshake  = spl_req_valid && spl_req_ready && !spl_req_write;
  assign write_handshake = spl_req_valid && spl_req_ready && spl_req_write;
  assign ack_bin_next    = ack_bin + ACK_BITS'(1);

  always_ff @(posedge clk_mem) begin
    if (mem_clear) begin
      ack_bin  <= '0;
      ack_gray <= '0;
    end else if (write_handshake) begin
      ack_bin  <= ack_bin_next;
      ack_gray <= ack_bin_next ^ (ack_bin_next >> 1);
    end
  end

  logic [ACK_BITS-1:0] ack_gray_synced;
  logic [ACK_BITS-1:0] ack_bin_synced;
  logic [ACK_BITS-1:0] ack_seen;
  logic                ack_take;

  csp_sync #(.WIDTH(ACK_BITS), .STAGES(2)) u_ack_sync (
    .clk (clk_core),
    .d   (ack_gray),
    .q   (ack_gray_synced)
  );

  always_comb begin
    ack_bin_synced[ACK_BITS-1] = ack_gray_synced[ACK_BITS-1];
    for (int b = ACK_BITS - 2; b >= 0; b--) begin
      ack_bin_synced[b] = ack_bin_synced[b+1] ^ ack_gray_synced[b];
    end
  end

  assign ack_take = !core_flush && ack_seen != ack_bin_synced;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      ack_seen <= '0;
    end else if (ack_take) begin
      ack_seen <= ack_seen + ACK_BITS'(1);
    end
    link_ack_valid <= ack_take;
  end

  // RESPONSE PORT REGISTERS
  // Read beats still owed by the L1 when the core was reset are counted here,
  // in logic that only rst_mem_n clears, and dropped before any new response.
  logic                          response_handshake;
  logic                          response_valid;
  logic [255:0]                  response_data;
  logic [OWED_BITS-1:0]          owed;
  logic [OWED_BITS-1:0]          owed_next;
  logic [OWED_BITS-1:0]          discard;
  logic [$clog2(RESPONSE_DEPTH):0] response_free;

  assign response_handshake = spl_rsp_valid && spl_rsp_ready;
  assign owed_next          = owed + OWED_BITS'(read_handshake) - OWED_BITS'(response_handshake);

  always_ff @(posedge clk_mem) begin
    if (mem_reset) begin
      owed    <= '0;
      discard <= '0;
    end else begin
      owed <= owed_next;
      if (core_reset_mem) begin
        discard <= owed_next;
      end else if (response_handshake && discard != '0) begin
        discard <= discard - OWED_BITS'(1);
      end
    end
  end

  // Three free words cover the beat in the input register and the one in flight.
  always_ff @(posedge clk_mem) begin
    response_data  <= spl_rsp_data;
    response_valid <= !mem_flush && response_handshake && discard == '0;
    spl_rsp_ready  <= !mem_stop && !mem_flush && response_free >= 3;
  end

  // RESPONSE FIFO
  logic response_rd_valid;
  logic response_wr_ready;

  csp_async_fifo #(.WIDTH(256), .DEPTH(RESPONSE_DEPTH)) u_response_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_mem),
    .wr_flush (mem_clear),
    .wr_valid (response_valid && !mem_flush),
    .wr_ready (response_wr_ready),
    .wr_data  (response_data),
    .wr_free  (response_free),
    .rd_clk   (clk_core),
    .rd_flush (core_clear),
    .rd_valid (response_rd_valid),
    .rd_ready (link_rsp_ready && !core_flush),
    .rd_data  (link_rsp_data)
  );

  assign link_rsp_valid = response_rd_valid && !core_flush;

  // spl_rsp_ready keeps room for every beat it lets in.
  always_ff @(posedge clk_mem) begin
    if (response_valid && !mem_flush) begin
      response_room: assert (response_wr_ready);
    end
  end

endmodule
