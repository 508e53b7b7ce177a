module arbiter_multiply (
  input  logic clock,
  input  logic [9:0] radius,
  input  logic [7:0] count,
  output logic [16:0] product
);

  logic [17:0] operand_a, operand_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] full;
  logic [90:0] spare;
  /* verilator lint_on UNUSEDSIGNAL */

  // unsigned, and a ring holds at most 128 hits
  assign operand_a = {8'd0, radius};
  assign operand_b = {10'd0, count};
  assign product = full[16:0];

  // The cascade inputs (SRIA, SRIB) and the unused clock, enable and reset pins are left
  // open, because constant drivers on the cascade inputs cannot be routed.
  /* verilator lint_off PINMISSING */
  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTB_CLK("CLK0"),
    .REG_OUTPUT_CLK("CLK0"),
    .GSR("DISABLED")
  ) multiplier (
    .A0(operand_a[0]), .A1(operand_a[1]), .A2(operand_a[2]), .A3(operand_a[3]), .A4(operand_a[4]), .A5(operand_a[5]),
    .A6(operand_a[6]), .A7(operand_a[7]), .A8(operand_a[8]), .A9(operand_a[9]), .A10(operand_a[10]), .A11(operand_a[11]),
    .A12(operand_a[12]), .A13(operand_a[13]), .A14(operand_a[14]), .A15(operand_a[15]), .A16(operand_a[16]), .A17(operand_a[17]),
    .B0(operand_b[0]), .B1(operand_b[1]), .B2(operand_b[2]), .B3(operand_b[3]), .B4(operand_b[4]), .B5(operand_b[5]),
    .B6(operand_b[6]), .B7(operand_b[7]), .B8(operand_b[8]), .B9(operand_b[9]), .B10(operand_b[10]), .B11(operand_b[11]),
    .B12(operand_b[12]), .B13(operand_b[13]), .B14(operand_b[14]), .B15(operand_b[15]), .B16(operand_b[16]), .B17(operand_b[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0),
    .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .P0(full[0]), .P1(full[1]), .P2(full[2]), .P3(full[3]), .P4(full[4]), .P5(full[5]),
    .P6(full[6]), .P7(full[7]), .P8(full[8]), .P9(full[9]), .P10(full[10]), .P11(full[11]),
    .P12(full[12]), .P13(full[13]), .P14(full[14]), .P15(full[15]), .P16(full[16]), .P17(full[17]),
    .P18(full[18]), .P19(full[19]), .P20(full[20]), .P21(full[21]), .P22(full[22]), .P23(full[23]),
    .P24(full[24]), .P25(full[25]), .P26(full[26]), .P27(full[27]), .P28(full[28]), .P29(full[29]),
    .P30(full[30]), .P31(full[31]), .P32(full[32]), .P33(full[33]), .P34(full[34]), .P35(full[35]),
    .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clock), .CE0(1'b1), .RST0(1'b0),
    .SIGNEDP(spare[90]),
    .ROA0(spare[0]), .ROA1(spare[1]), .ROA2(spare[2]), .ROA3(spare[3]), .ROA4(spare[4]), .ROA5(spare[5]),
    .ROA6(spare[6]), .ROA7(spare[7]), .ROA8(spare[8]), .ROA9(spare[9]), .ROA10(spare[10]), .ROA11(spare[11]),
    .ROA12(spare[12]), .ROA13(spare[13]), .ROA14(spare[14]), .ROA15(spare[15]), .ROA16(spare[16]), .ROA17(spare[17]),
    .ROB0(spare[18]), .ROB1(spare[19]), .ROB2(spare[20]), .ROB3(spare[21]), .ROB4(spare[22]), .ROB5(spare[23]),
    .ROB6(spare[24]), .ROB7(spare[25]), .ROB8(spare[26]), .ROB9(spare[27]), .ROB10(spare[28]), .ROB11(spare[29]),
    .ROB12(spare[30]), .ROB13(spare[31]), .ROB14(spare[32]), .ROB15(spare[33]), .ROB16(spare[34]), .ROB17(spare[35]),
    .ROC0(spare[36]), .ROC1(spare[37]), .ROC2(spare[38]), .ROC3(spare[39]), .ROC4(spare[40]), .ROC5(spare[41]),
    .ROC6(spare[42]), .ROC7(spare[43]), .ROC8(spare[44]), .ROC9(spare[45]), .ROC10(spare[46]), .ROC11(spare[47]),
    .ROC12(spare[48]), .ROC13(spare[49]), .ROC14(spare[50]), .ROC15(spare[51]), .ROC16(spare[52]), .ROC17(spare[53]),
    .SROA0(spare[54]), .SROA1(spare[55]), .SROA2(spare[56]), .SROA3(spare[57]), .SROA4(spare[58]), .SROA5(spare[59]),
    .SROA6(spare[60]), .SROA7(spare[61]), .SROA8(spare[62]), .SROA9(spare[63]), .SROA10(spare[64]), .SROA11(spare[65]),
    .SROA12(spare[66]), .SROA13(spare[67]), .SROA14(spare[68]), .SROA15(spare[69]), .SROA16(spare[70]), .SROA17(spare[71]),
    .SROB0(spare[72]), .SROB1(spare[73]), .SROB2(spare[74]), .SROB3(spare[75]), .SROB4(spare[76]), .SROB5(spare[77]),
    .SROB6(spare[78]), .SROB7(spare[79]), .SROB8(spare[80]), .SROB9(spare[81]), .SROB10(spare[82]), .SROB11(spare[83]),
    .SROB12(spare[84]), .SROB13(spare[85]), .SROB14(spare[86]), .SROB15(spare[87]), .SROB16(spare[88]), .SROB17(spare[89])
  );
  /* verilator lint_on PINMISSING */

endmodule
