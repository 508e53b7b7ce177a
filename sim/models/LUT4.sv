`timescale 1ps/1ps
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  wire A,
  input  wire B,
  input  wire C,
  input  wire D,
  output wire Z
);

  // select by D first, as the LUT's mux tree does, so an unknown input whose two
  // candidate values agree still gives a known output
  wire [7:0] by_d = D ? INIT[15:8] : INIT[7:0];
  wire [3:0] by_c = C ? by_d[7:4] : by_d[3:0];
  wire [1:0] by_b = B ? by_c[3:2] : by_c[1:0];

  assign Z = A ? by_b[1] : by_b[0];

endmodule
