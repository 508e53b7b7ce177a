module scan_snapshot (
  input  logic clock,
  input  logic [28:0] command,
  input  logic [127:0] counts,
  output logic [71:0] data_a,
  output logic [71:0] data_b
);

  // command bits: enable, write, half, the row pairs of ports B and A (five bits each) and
  // the tile column of each group, group g at 4 g
  logic enable, write, half;
  logic [4:0] row_a, row_b;
  logic [15:0] column;

  assign {enable, write, half, row_b, row_a, column} = command;

  // Group g holds column x mod 4 = g. A word holds two rows of one cell column, the even
  // row in the low nine bits, with the ninth bit of each unused. The top address bit
  // selects the snapshot half.
  for (genvar g = 0; g < 4; g++) begin : group
    logic [17:0] in_a, in_b;
    logic [13:0] word_a, word_b;

    assign in_a = {1'b0, counts[8*(4 + g) +: 8], 1'b0, counts[8*g +: 8]};
    assign in_b = {1'b0, counts[8*(12 + g) +: 8], 1'b0, counts[8*(8 + g) +: 8]};
    assign word_a = {half, row_a, column[4*g +: 4], 4'b0011};
    assign word_b = {half, row_b, column[4*g +: 4], 4'b0011};

    DP16KD #(
      .DATA_WIDTH_A(18),
      .DATA_WIDTH_B(18),
      .REGMODE_A("OUTREG"),
      .REGMODE_B("OUTREG"),
      .WRITEMODE_A("NORMAL"),
      .WRITEMODE_B("NORMAL"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .GSR("DISABLED")
    ) memory (
      .CLKA(clock), .CEA(enable), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(word_a[0]), .ADA1(word_a[1]), .ADA2(word_a[2]), .ADA3(word_a[3]),
      .ADA4(word_a[4]), .ADA5(word_a[5]), .ADA6(word_a[6]), .ADA7(word_a[7]),
      .ADA8(word_a[8]), .ADA9(word_a[9]), .ADA10(word_a[10]), .ADA11(word_a[11]),
      .ADA12(word_a[12]), .ADA13(word_a[13]),
      .DIA0(in_a[0]), .DIA1(in_a[1]), .DIA2(in_a[2]), .DIA3(in_a[3]), .DIA4(in_a[4]),
      .DIA5(in_a[5]), .DIA6(in_a[6]), .DIA7(in_a[7]), .DIA8(in_a[8]), .DIA9(in_a[9]),
      .DIA10(in_a[10]), .DIA11(in_a[11]), .DIA12(in_a[12]), .DIA13(in_a[13]),
      .DIA14(in_a[14]), .DIA15(in_a[15]), .DIA16(in_a[16]), .DIA17(in_a[17]),
      .DOA0(data_a[18*g + 0]), .DOA1(data_a[18*g + 1]), .DOA2(data_a[18*g + 2]), .DOA3(data_a[18*g + 3]),
      .DOA4(data_a[18*g + 4]), .DOA5(data_a[18*g + 5]), .DOA6(data_a[18*g + 6]), .DOA7(data_a[18*g + 7]),
      .DOA8(data_a[18*g + 8]), .DOA9(data_a[18*g + 9]), .DOA10(data_a[18*g + 10]),
      .DOA11(data_a[18*g + 11]), .DOA12(data_a[18*g + 12]), .DOA13(data_a[18*g + 13]),
      .DOA14(data_a[18*g + 14]), .DOA15(data_a[18*g + 15]), .DOA16(data_a[18*g + 16]),
      .DOA17(data_a[18*g + 17]),
      .CLKB(clock), .CEB(enable), .OCEB(1'b1), .WEB(write), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(word_b[0]), .ADB1(word_b[1]), .ADB2(word_b[2]), .ADB3(word_b[3]),
      .ADB4(word_b[4]), .ADB5(word_b[5]), .ADB6(word_b[6]), .ADB7(word_b[7]),
      .ADB8(word_b[8]), .ADB9(word_b[9]), .ADB10(word_b[10]), .ADB11(word_b[11]),
      .ADB12(word_b[12]), .ADB13(word_b[13]),
      .DIB0(in_b[0]), .DIB1(in_b[1]), .DIB2(in_b[2]), .DIB3(in_b[3]), .DIB4(in_b[4]),
      .DIB5(in_b[5]), .DIB6(in_b[6]), .DIB7(in_b[7]), .DIB8(in_b[8]), .DIB9(in_b[9]),
      .DIB10(in_b[10]), .DIB11(in_b[11]), .DIB12(in_b[12]), .DIB13(in_b[13]),
      .DIB14(in_b[14]), .DIB15(in_b[15]), .DIB16(in_b[16]), .DIB17(in_b[17]),
      .DOB0(data_b[18*g + 0]), .DOB1(data_b[18*g + 1]), .DOB2(data_b[18*g + 2]), .DOB3(data_b[18*g + 3]),
      .DOB4(data_b[18*g + 4]), .DOB5(data_b[18*g + 5]), .DOB6(data_b[18*g + 6]), .DOB7(data_b[18*g + 7]),
      .DOB8(data_b[18*g + 8]), .DOB9(data_b[18*g + 9]), .DOB10(data_b[18*g + 10]),
      .DOB11(data_b[18*g + 11]), .DOB12(data_b[18*g + 12]), .DOB13(data_b[18*g + 13]),
      .DOB14(data_b[18*g + 14]), .DOB15(data_b[18*g + 15]), .DOB16(data_b[18*g + 16]),
      .DOB17(data_b[18*g + 17])
    );
  end

endmodule
