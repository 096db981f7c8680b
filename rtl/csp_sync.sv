// Flip-flop synchroniser chain for independent single-bit signals.
module csp_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The chain has no reset, so each stage loads only the next one.
  logic [STAGES-1:0][WIDTH-1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[STAGES-2:0], d};
  end

  assign q = sync_stage[STAGES-1];

endmodule
