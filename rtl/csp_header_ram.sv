// One 128 x 64 two-port header store with a bit write mask.
module csp_header_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_index,
  output logic [63:0] read_data,                   // valid the cycle after a read
  input  logic        write_enable,
  input  logic [6:0]  write_index,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask                   // 1 writes the bit
);

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_index),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_index),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
