module arbiter_square (
  input  logic clock,
  input  logic [11:0] operand,
  output logic [21:0] square
);

  logic [17:0] operand_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] product;
  logic [90:0] spare;
  /* verilator lint_on UNUSEDSIGNAL */

  // the operand is signed, the square never exceeds 22 bits
  assign operand_wide = {{6{operand[11]}}, operand};
  assign square = product[21:0];

  // The cascade inputs (SRIA, SRIB) and the unused clock, enable and reset pins are left
  // open, because constant drivers on the cascade inputs cannot be routed.
  /* verilator lint_off PINMISSING */
  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTB_CLK("CLK0"),
    .REG_OUTPUT_CLK("CLK0"),
    .GSR("DISABLED")
  ) multiplier (
    .A0(operand_wide[0]), .A1(operand_wide[1]), .A2(operand_wide[2]), .A3(operand_wide[3]), .A4(operand_wide[4]), .A5(operand_wide[5]),
    .A6(operand_wide[6]), .A7(operand_wide[7]), .A8(operand_wide[8]), .A9(operand_wide[9]), .A10(operand_wide[10]), .A11(operand_wide[11]),
    .A12(operand_wide[12]), .A13(operand_wide[13]), .A14(operand_wide[14]), .A15(operand_wide[15]), .A16(operand_wide[16]), .A17(operand_wide[17]),
    .B0(operand_wide[0]), .B1(operand_wide[1]), .B2(operand_wide[2]), .B3(operand_wide[3]), .B4(operand_wide[4]), .B5(operand_wide[5]),
    .B6(operand_wide[6]), .B7(operand_wide[7]), .B8(operand_wide[8]), .B9(operand_wide[9]), .B10(operand_wide[10]), .B11(operand_wide[11]),
    .B12(operand_wide[12]), .B13(operand_wide[13]), .B14(operand_wide[14]), .B15(operand_wide[15]), .B16(operand_wide[16]), .B17(operand_wide[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0),
    .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]), .P4(product[4]), .P5(product[5]),
    .P6(product[6]), .P7(product[7]), .P8(product[8]), .P9(product[9]), .P10(product[10]), .P11(product[11]),
    .P12(product[12]), .P13(product[13]), .P14(product[14]), .P15(product[15]), .P16(product[16]), .P17(product[17]),
    .P18(product[18]), .P19(product[19]), .P20(product[20]), .P21(product[21]), .P22(product[22]), .P23(product[23]),
    .P24(product[24]), .P25(product[25]), .P26(product[26]), .P27(product[27]), .P28(product[28]), .P29(product[29]),
    .P30(product[30]), .P31(product[31]), .P32(product[32]), .P33(product[33]), .P34(product[34]), .P35(product[35]),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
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
