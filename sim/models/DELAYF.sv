`timescale 1ps/1ps
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  // 128 taps of 25 ps. The step is an assumed figure that must be checked against the
  // ECP5 and ECP5-5G Family Data Sheet before the eye-scan figures are relied on.
  localparam int TAP_STEP = 25;
  localparam int LAST_TAP = 127;

  int tap = DEL_VALUE;
  bit limit = 1'b0;

  // LOADN low returns the line to DEL_VALUE; a rising MOVE steps one tap,
  // DIRECTION 0 adds delay and 1 removes it
  always @(negedge LOADN) begin
    tap = DEL_VALUE;
    limit = 1'b0;
  end

  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION) begin
        if (tap < LAST_TAP) tap = tap + 1;
        limit = tap == LAST_TAP;
      end else begin
        if (tap > 0) tap = tap - 1;
        limit = tap == 0;
      end
    end
  end

  assign CFLAG = limit;

  initial Z = 1'b0;

  // transport delay, so every edge of A is kept
  always @(A) Z <= #(tap * TAP_STEP) A;

endmodule
