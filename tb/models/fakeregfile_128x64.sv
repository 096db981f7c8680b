// Simulation model of the 128 x 64 two-port register file macro with a bit write mask.
package fakeregfile_128x64_pkg;
  longint unsigned enables;                          // edges with ren_in or wen_in high, all instances
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import fakeregfile_128x64_pkg::*;

  logic [63:0] mem [128];

  // ENABLE COUNT
  always @(posedge wclk) begin
    if (wen_in) begin
      enables = enables + 1;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      enables = enables + 1;
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the word written on the same edge returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
