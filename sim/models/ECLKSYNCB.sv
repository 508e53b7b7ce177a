`timescale 1ps/1ps
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  // STOP passes two falling edges before it gates the clock, so no pulse is cut short
  reg [1:0] stop_stages;

  initial stop_stages = 2'b00;

  always @(negedge ECLKI) stop_stages <= {stop_stages[0], STOP};

  assign ECLKO = ECLKI && !stop_stages[1];

endmodule
