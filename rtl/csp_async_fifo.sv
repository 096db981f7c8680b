// Asynchronous FIFO with Gray-coded pointers and a flush in each clock domain.
module csp_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8                          // power of two, at least 4
) (
  input  logic                       scan_en,

  // WRITE SIDE
  input  logic                       wr_clk,
  input  logic                       wr_flush,
  input  logic                       wr_valid,
  output logic                       wr_ready,
  input  logic [WIDTH-1:0]           wr_data,
  output logic [$clog2(DEPTH):0]     wr_free,      // entries free as the write side sees them

  // READ SIDE
  input  logic                       rd_clk,
  input  logic                       rd_flush,
  output logic                       rd_valid,
  input  logic                       rd_ready,
  output logic [WIDTH-1:0]           rd_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  // WRITE POINTER
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_gray_synced;
  logic [ADDR_BITS:0] rd_bin_synced;
  logic               push;

  csp_sync #(.WIDTH(ADDR_BITS + 1), .STAGES(2)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_synced)
  );

  always_comb begin
    rd_bin_synced[ADDR_BITS] = rd_gray_synced[ADDR_BITS];
    for (int b = ADDR_BITS - 1; b >= 0; b--) begin
      rd_bin_synced[b] = rd_bin_synced[b+1] ^ rd_gray_synced[b];
    end
  end

  assign wr_free     = (ADDR_BITS + 1)'(DEPTH) - (wr_bin - rd_bin_synced);
  assign wr_ready    = !wr_flush && (wr_gray != {~rd_gray_synced[ADDR_BITS:ADDR_BITS-1], rd_gray_synced[ADDR_BITS-2:0]});
  assign push        = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + (ADDR_BITS + 1)'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // STORAGE
  // Each word sits behind its own clock gate, which replaces the load mux of every bit.
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    csp_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (push && wr_bin[ADDR_BITS-1:0] == ADDR_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign storage[i] = word;
  end

  // READ POINTER
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] wr_gray_synced;
  logic               pop;

  csp_sync #(.WIDTH(ADDR_BITS + 1), .STAGES(2)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_synced)
  );

  assign rd_valid    = !rd_flush && (rd_gray != wr_gray_synced);
  assign pop         = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin + (ADDR_BITS + 1)'(1);
  assign rd_data     = storage[rd_bin[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
