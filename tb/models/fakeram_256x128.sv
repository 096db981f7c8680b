// Simulation model of the 256 x 128 single-port SRAM macro.
package fakeram_256x128_pkg;
  longint unsigned enables;                          // edges with ce_in high, all instances
endpackage

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  import fakeram_256x128_pkg::*;

  logic [127:0] mem [256];

  // ENABLE COUNT
  always @(posedge clk) begin
    if (ce_in) begin
      enables = enables + 1;
    end
  end

  // A write returns the old word on rd_out, and a cycle without ce_in keeps rd_out.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
