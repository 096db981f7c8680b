// Set of one insert source under the hash shift, at 16 bins.
module set_point (
  input  logic [15:0] shader,
  input  logic [15:0] key,
  output logic [1:0]  set
);

  logic [15:0] shifted;

  assign shifted = shader >> key[9:8];
  assign set     = shifted[1:0] ^ shifted[9:8] ^ key[1:0];

endmodule
