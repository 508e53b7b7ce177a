`timescale 1ps/1ps
// tri-state buffer that yosys leaves in the netlist for the SDRAM data pins
module \$_TBUF_ (
  input  wire A,
  input  wire E,
  output wire Y
);

  assign Y = E ? A : 1'bz;

endmodule
