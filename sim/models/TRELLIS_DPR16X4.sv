`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
module TRELLIS_DPR16X4 #(
  parameter WCKMUX = "WCK",
  parameter WREMUX = "WRE",
  parameter logic [63:0] INITVAL = 64'h0000000000000000
) (
  input  wire [3:0] DI,
  input  wire [3:0] WAD,
  input  wire WRE,
  input  wire WCK,
  input  wire [3:0] RAD,
  output wire [3:0] DO
);

  // word w of the initial contents is INITVAL[4w+3:4w]
  logic [3:0] word [0:15];

  initial
    for (int w = 0; w < 16; w++)
      word[w] = INITVAL[4*w +: 4];

  wire write_enable = WREMUX == "INV" ? !WRE :
                      WREMUX == "0" ? 1'b0 :
                      WREMUX == "1" ? 1'b1 : WRE;

  // the write clock is inverted by the WCKMUX setting "INV"; "0" leaves the memory a ROM
  generate
    if (WCKMUX == "INV") begin : falling
      always @(negedge WCK)
        if (write_enable) word[WAD] <= DI;
    end else if (WCKMUX != "0") begin : rising
      always @(posedge WCK)
        if (write_enable) word[WAD] <= DI;
    end
  endgenerate

  assign DO = word[RAD];

endmodule
