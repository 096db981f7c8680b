// Write and read arbitration of one pair's header macro.
module csp_header_port
(
  input  logic        clk,
  input  logic        rst_n,

  // WRITES
  input  logic        hinit_valid,
  output logic        hinit_ready,
  input  logic [6:0]  hinit_index,
  input  logic [63:0] hinit_data,

  input  logic        hgw_valid,
  output logic        hgw_ready,
  input  logic [6:0]  hgw_index,
  input  logic [63:0] hgw_data,
  input  logic [63:0] hgw_mask,

  input  logic        hrw_valid,
  output logic        hrw_ready,
  input  logic [6:0]  hrw_index,
  input  logic [63:0] hrw_data,

  // READS
  input  logic        hgr_valid,
  output logic        hgr_ready,
  input  logic [6:0]  hgr_index,
  output logic        hgr_data_valid,
  output logic [63:0] hgr_data,

  input  logic        hwr_valid,
  output logic        hwr_ready,
  input  logic [6:0]  hwr_index,
  output logic        hwr_data_valid,
  output logic [63:0] hwr_data
);

  localparam int SOURCES = 3;                      // init, gather, refill
  localparam int DEPTH   = 2;

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // WRITE QUEUES
  // Each source has a two-entry queue behind a registered ready, because the
  // allocator and the spill engine sit far from the header macro.
  logic [SOURCES-1:0]       in_valid;
  logic [SOURCES-1:0]       in_ready;
  logic [SOURCES-1:0][6:0]  in_index;
  logic [SOURCES-1:0][63:0] in_data;

  assign in_valid = {hrw_valid, hgw_valid, hinit_valid};
  assign in_index = {hrw_index, hgw_index, hinit_index};
  assign in_data  = {hrw_data, hgw_data, hinit_data};

  assign hinit_ready = in_ready[0];
  assign hgw_ready   = in_ready[1];
  assign hrw_ready   = in_ready[2];

  logic [SOURCES-1:0]                  queue_push;
  logic [SOURCES-1:0]                  queue_pop;
  logic [SOURCES-1:0][1:0]             queue_count;
  logic [SOURCES-1:0]                  queue_read;
  logic [SOURCES-1:0]                  queue_write;
  logic [SOURCES-1:0][DEPTH-1:0][6:0]  queue_index;
  logic [SOURCES-1:0][DEPTH-1:0][63:0] queue_data;
  logic [DEPTH-1:0][63:0]              gather_mask;  // only the gather writes are masked
  logic [SOURCES-1:0][DEPTH-1:0]       entry_valid;

  for (genvar s = 0; s < SOURCES; s++) begin : g_queue
    logic [1:0] count_next;

    assign queue_push[s] = in_valid[s] && in_ready[s];
    assign count_next    = queue_count[s] + 2'(queue_push[s]) - 2'(queue_pop[s]);

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        queue_count[s] <= '0;
        queue_read[s]  <= 1'b0;
        queue_write[s] <= 1'b0;
        in_ready[s]    <= 1'b0;
      end else begin
        queue_count[s] <= count_next;
        queue_read[s]  <= queue_read[s] ^ queue_pop[s];
        queue_write[s] <= queue_write[s] ^ queue_push[s];
        in_ready[s]    <= (count_next != 2'(DEPTH));
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push[s]) begin
        queue_index[s][queue_write[s]] <= in_index[s];
        queue_data[s][queue_write[s]]  <= in_data[s];
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      assign entry_valid[s][e] = (queue_count[s] == 2'd2) || ((queue_count[s] == 2'd1) && (queue_read[s] == 1'(e)));
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push[1]) begin
      gather_mask[queue_write[1]] <= hgw_mask;
    end
  end

  // WRITE ARBITRATION
  // Round robin over the three queue heads, one macro write per cycle.
  logic [SOURCES-1:0] head_valid;
  logic [SOURCES-1:0] grant;
  logic [1:0]         last_grant;

  assign head_valid = {queue_count[2] != 2'd0, queue_count[1] != 2'd0, queue_count[0] != 2'd0};

  always_comb begin
    grant = '0;
    case (last_grant)
      2'd0: begin
        if (head_valid[1]) grant = 3'b010;
        else if (head_valid[2]) grant = 3'b100;
        else if (head_valid[0]) grant = 3'b001;
      end
      2'd1: begin
        if (head_valid[2]) grant = 3'b100;
        else if (head_valid[0]) grant = 3'b001;
        else if (head_valid[1]) grant = 3'b010;
      end
      default: begin
        if (head_valid[0]) grant = 3'b001;
        else if (head_valid[1]) grant = 3'b010;
        else if (head_valid[2]) grant = 3'b100;
      end
    endcase
  end

  assign queue_pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      last_grant <= 2'd0;
    end else if (grant[0]) begin
      last_grant <= 2'd0;
    end else if (grant[1]) begin
      last_grant <= 2'd1;
    end else if (grant[2]) begin
      last_grant <= 2'd2;
    end
  end

  logic        write_enable;
  logic [6:0]  write_index;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_comb begin
    write_enable = |grant;
    write_index  = queue_index[0][queue_read[0]];
    write_data   = queue_data[0][queue_read[0]];
    write_mask   = '1;
    if (grant[1]) begin
      write_index = queue_index[1][queue_read[1]];
      write_data  = queue_data[1][queue_read[1]];
      write_mask  = gather_mask[queue_read[1]];
    end else if (grant[2]) begin
      write_index = queue_index[2][queue_read[2]];
      write_data  = queue_data[2][queue_read[2]];
    end
  end

  // READ ARBITRATION
  // A read waits while any queued write, the one in the macro this cycle
  // included, targets its index. Every write accepted before the read is
  // then in the macro when it is read, and the macro never sees a read and
  // a write of one word on the same edge.
  function automatic logic write_hazard(input logic [6:0] index,
                                        input logic [SOURCES-1:0][DEPTH-1:0] valid,
                                        input logic [SOURCES-1:0][DEPTH-1:0][6:0] queued);
    logic hit;
    hit = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int e = 0; e < DEPTH; e++) begin
        hit = hit | (valid[s][e] && (queued[s][e] == index));
      end
    end
    return hit;
  endfunction

  // The walker follows links one read per cycle, so it goes first.
  assign hwr_ready = rst_local_n && !write_hazard(hwr_index, entry_valid, queue_index);
  assign hgr_ready = rst_local_n && !hwr_valid && !write_hazard(hgr_index, entry_valid, queue_index);

  logic       read_enable;
  logic [6:0] read_index;

  assign read_enable = (hwr_valid && hwr_ready) || (hgr_valid && hgr_ready);
  assign read_index  = hwr_valid ? hwr_index : hgr_index;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      hwr_data_valid <= 1'b0;
      hgr_data_valid <= 1'b0;
    end else begin
      hwr_data_valid <= hwr_valid && hwr_ready;
      hgr_data_valid <= hgr_valid && hgr_ready;
    end
  end

  // MACRO
  logic [63:0] read_data;

  csp_header_ram u_ram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_index   (read_index),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  assign hwr_data = read_data;
  assign hgr_data = read_data;

endmodule
