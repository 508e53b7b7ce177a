`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
module DCSC #(
  parameter DCSMODE = "POS"
) (
  input  wire CLK0,
  input  wire CLK1,
  input  wire SEL0,
  input  wire SEL1,
  input  wire MODESEL,
  output wire DCSOUT
);

  // Behavioural model: SEL1 picks CLK1, otherwise CLK0, and SEL0 is ignored. With
  // MODESEL high it is a plain multiplexer. Otherwise each enable changes only while its
  // clock is low, after the other enable has dropped. The static modes drive a constant
  // or one clock.
  reg [1:0] stages0;
  reg [1:0] stages1;
  wire pick1 = SEL1;
  wire unused = SEL0;

  initial begin
    stages0 = 2'b00;
    stages1 = 2'b00;
  end

  always @(negedge CLK0) stages0 <= {stages0[0], !pick1 && !stages1[1]};
  always @(negedge CLK1) stages1 <= {stages1[0], pick1 && !stages0[1]};

  assign DCSOUT = DCSMODE == "CLK0" ? CLK0 :
                  DCSMODE == "CLK1" ? CLK1 :
                  DCSMODE == "LOW" ? 1'b0 :
                  DCSMODE == "HIGH" ? 1'b1 :
                  MODESEL ? (pick1 ? CLK1 : CLK0) :
                  (CLK0 && stages0[1]) || (CLK1 && stages1[1]);

endmodule
