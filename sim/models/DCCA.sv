`timescale 1ps/1ps
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  // CE is taken while the clock is low, so the output never carries a cut pulse
  reg enable;

  initial enable = 1'b1;

  always @(negedge CLKI) enable <= CE;

  assign CLKO = CLKI && enable;

endmodule
