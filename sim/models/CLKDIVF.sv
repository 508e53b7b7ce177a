`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  // a rising ALIGNWD holds the output for one extra input cycle
  reg align_previous;

  initial begin
    align_previous = 1'b0;
    CDIVX = 1'b0;
    if (DIV != "2.0") $fatal(1, "CLKDIVF model supports DIV \"2.0\" only");
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX <= 1'b0;
      align_previous <= 1'b0;
    end else begin
      align_previous <= ALIGNWD;
      if (!(ALIGNWD && !align_previous)) CDIVX <= !CDIVX;
    end
  end

endmodule
