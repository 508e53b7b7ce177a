`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
module TRELLIS_FF #(
  parameter GSR = "ENABLED",
  parameter CEMUX = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET",
  parameter REGMODE = "FF"
) (
  input  wire CLK,
  input  wire LSR,
  input  wire CE,
  input  wire DI,
  input  wire M,
  output reg  Q
);

  localparam bit SET_VALUE = REGSET == "SET";

  // A register leaves configuration at its REGSET value, which is how synth_ecp5 keeps
  // initial values, so the model starts there. GSR only decides whether the register
  // follows a later global reset, and the design has no global reset cell.
  initial Q = SET_VALUE;

  wire enable = CEMUX == "INV" ? !CE :
                CEMUX == "0" ? 1'b0 :
                CEMUX == "CE" ? CE : 1'b1;
  wire set_reset = LSRMUX == "INV" ? !LSR :
                   LSRMUX == "0" ? 1'b0 :
                   LSRMUX == "1" ? 1'b1 : LSR;

  wire unused = &{1'b0, M, GSR == "ENABLED", REGMODE == "FF"};

  generate
    if (SRMODE == "ASYNC" && CLKMUX == "INV") begin : async_falling
      always @(negedge CLK or posedge set_reset)
        if (set_reset) Q <= SET_VALUE;
        else if (enable) Q <= DI;
    end else if (SRMODE == "ASYNC") begin : async_rising
      always @(posedge CLK or posedge set_reset)
        if (set_reset) Q <= SET_VALUE;
        else if (enable) Q <= DI;
    end else if (CLKMUX == "INV") begin : sync_falling
      always @(negedge CLK)
        if (set_reset) Q <= SET_VALUE;
        else if (enable) Q <= DI;
    end else begin : sync_rising
      always @(posedge CLK)
        if (set_reset) Q <= SET_VALUE;
        else if (enable) Q <= DI;
    end
  endgenerate

endmodule
