// Lane-to-pair crossbar for suspend writes, with per-pair write credits.
module csp_suspend_xbar
  import csp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // SLOTTED BEATS
  input  logic              slotted_valid,
  output logic              slotted_ready,
  input  logic [3:0]        slotted_lane_valid,
  input  logic [1:0]        slotted_rotation,
  input  logic [1:0]        slotted_group,
  input  logic              slotted_quad_last,
  input  logic [3:0][6:0]   slotted_index,
  input  logic [511:0]      slotted_data,

  // PAIR WRITES
  output logic [3:0]        wr_valid,
  output logic [3:0]        wr_bank,
  output logic [3:0][7:0]   wr_word,
  output logic [3:0][127:0] wr_data,
  output logic [3:0]        wr_quad_last,
  input  logic [3:0][1:0]   wr_credit                // entries freed by each pair
);

  localparam int WRITE_QUEUE = 5;                  // entries of each pair's write queue

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // CREDITS
  logic [3:0]      need;
  logic [3:0]      pair_ok;
  logic [3:0][2:0] credits;
  logic            send;

  for (genvar p = 0; p < PAIRS; p++) begin : g_credit
    assign need[p]    = slotted_lane_valid[2'(p) - slotted_rotation];
    assign pair_ok[p] = !need[p] || (credits[p] != 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        credits[p] <= 3'(WRITE_QUEUE);
      end else begin
        credits[p] <= credits[p] - 3'(send && need[p]) + 3'(wr_credit[p]);
      end
    end
  end

  assign slotted_ready = &pair_ok;
  assign send          = slotted_valid && slotted_ready;

  // PAIR WRITE REGISTERS
  // Data registers load every cycle because wr_valid qualifies them.
  for (genvar p = 0; p < PAIRS; p++) begin : g_route
    logic [1:0] lane;

    assign lane = 2'(p) - slotted_rotation;

    always_ff @(posedge clk) begin
      wr_bank[p]      <= slotted_group[0];
      wr_word[p]      <= {slotted_index[lane], slotted_group[1]};
      wr_data[p]      <= slotted_data[128*lane +: 128];
      wr_quad_last[p] <= slotted_quad_last;
    end

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        wr_valid[p] <= 1'b0;
      end else begin
        wr_valid[p] <= send && need[p];
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_local_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        assert (credits[p] <= 3'(WRITE_QUEUE));
      end
    end
  end

endmodule
