module arbiter_ram (
  input  logic clock,
  input  logic write_enable,
  input  logic [9:0] write_address,
  input  logic [17:0] write_data,
  input  logic [9:0] read_address,
  output logic [17:0] read_data
);

  logic [13:0] address_a, address_b;
  logic [17:0] zero;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] spare;
  /* verilator lint_on UNUSEDSIGNAL */

  // x18 organization: word address in bits 13:4, byte write enables in bits 1:0
  assign address_a = {write_address, 4'b0011};
  assign address_b = {read_address, 4'b0000};
  assign zero = '0;

  DP16KD #(
    .DATA_WIDTH_A(18),
    .DATA_WIDTH_B(18),
    .REGMODE_A("NOREG"),
    .REGMODE_B("OUTREG"),
    .WRITEMODE_A("NORMAL"),
    .WRITEMODE_B("NORMAL"),
    .CSDECODE_A("0b000"),
    .CSDECODE_B("0b000"),
    .RESETMODE("SYNC"),
    .GSR("DISABLED")
  ) memory (
    .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]), .DIA4(write_data[4]), .DIA5(write_data[5]),
    .DIA6(write_data[6]), .DIA7(write_data[7]), .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
    .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]), .DIA16(write_data[16]), .DIA17(write_data[17]),
    .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]), .ADA4(address_a[4]), .ADA5(address_a[5]), .ADA6(address_a[6]),
    .ADA7(address_a[7]), .ADA8(address_a[8]), .ADA9(address_a[9]), .ADA10(address_a[10]), .ADA11(address_a[11]), .ADA12(address_a[12]), .ADA13(address_a[13]),
    .DIB0(zero[0]), .DIB1(zero[1]), .DIB2(zero[2]), .DIB3(zero[3]), .DIB4(zero[4]), .DIB5(zero[5]),
    .DIB6(zero[6]), .DIB7(zero[7]), .DIB8(zero[8]), .DIB9(zero[9]), .DIB10(zero[10]), .DIB11(zero[11]),
    .DIB12(zero[12]), .DIB13(zero[13]), .DIB14(zero[14]), .DIB15(zero[15]), .DIB16(zero[16]), .DIB17(zero[17]),
    .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]), .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]),
    .ADB7(address_b[7]), .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]), .ADB12(address_b[12]), .ADB13(address_b[13]),
    .DOB0(read_data[0]), .DOB1(read_data[1]), .DOB2(read_data[2]), .DOB3(read_data[3]), .DOB4(read_data[4]), .DOB5(read_data[5]),
    .DOB6(read_data[6]), .DOB7(read_data[7]), .DOB8(read_data[8]), .DOB9(read_data[9]), .DOB10(read_data[10]), .DOB11(read_data[11]),
    .DOB12(read_data[12]), .DOB13(read_data[13]), .DOB14(read_data[14]), .DOB15(read_data[15]), .DOB16(read_data[16]), .DOB17(read_data[17]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(write_enable), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .DOA0(spare[0]), .DOA1(spare[1]), .DOA2(spare[2]), .DOA3(spare[3]), .DOA4(spare[4]), .DOA5(spare[5]),
    .DOA6(spare[6]), .DOA7(spare[7]), .DOA8(spare[8]), .DOA9(spare[9]), .DOA10(spare[10]), .DOA11(spare[11]),
    .DOA12(spare[12]), .DOA13(spare[13]), .DOA14(spare[14]), .DOA15(spare[15]), .DOA16(spare[16]), .DOA17(spare[17])
  );

endmodule
