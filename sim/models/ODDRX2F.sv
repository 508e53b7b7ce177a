`timescale 1ps/1ps
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  input  wire D2,
  input  wire D3,
  output reg  Q
);

  reg [3:0] held = 4'b0;
  reg [3:0] shift = 4'b0;
  reg [1:0] position = 2'd0;

  initial Q = 1'b0;

  always @(posedge SCLK) begin
    if (RST) held <= 4'b0;
    else held <= {D3, D2, D1, D0};
  end

  // D0 leaves first; the word taken at an SCLK edge starts on the following ECLK edge
  always @(posedge ECLK or negedge ECLK) begin
    if (RST) begin
      Q <= 1'b0;
      position <= 2'd0;
    end else begin
      if (position == 2'd0) begin
        Q <= held[0];
        shift <= held;
      end else begin
        Q <= shift[position];
      end
      position <= position + 1'b1;
    end
  end

endmodule
