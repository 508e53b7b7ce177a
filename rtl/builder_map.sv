module builder_map (
  input  logic clock,
  input  logic [11:0] lookup_address,
  output logic [12:0] lookup_data,
  input  logic host_write,
  input  logic [11:0] host_address,
  input  logic [12:0] host_write_data,
  output logic [12:0] host_read_data
);

  // Each block holds 1024 entries as 18-bit words. The bitstream loads the identity map:
  // entry a is valid with y = a[11:6] and x = a[5:0].
  function automatic logic [319:0] identity_row(input int block, input int row);
    logic [319:0] bits;
    logic [11:0] address;
    bits = '0;
    for (int i = 0; i < 16; i++) begin
      address = 12'(block * 1024 + row * 16 + i);
      bits[i * 20 +: 18] = {5'd0, 1'b1, address};
    end
    return bits;
  endfunction

  logic [1:0] lookup_block = '0, host_block = '0;
  logic [17:0] data_a [4];
  logic [17:0] data_b [4];

  always_ff @(posedge clock) begin
    lookup_block <= lookup_address[11:10];
    host_block <= host_address[11:10];
  end

  assign lookup_data = data_a[lookup_block][12:0];
  assign host_read_data = data_b[host_block][12:0];

  for (genvar block = 0; block < 4; block++) begin : blocks
    logic write_enable;
    logic [17:0] write_data;

    assign write_enable = host_write && host_address[11:10] == 2'(block);
    assign write_data = {5'd0, host_write_data};

    DP16KD #(
      .DATA_WIDTH_A(18),
      .DATA_WIDTH_B(18),
      .REGMODE_A("NOREG"),
      .REGMODE_B("NOREG"),
      .WRITEMODE_A("NORMAL"),
      .WRITEMODE_B("NORMAL"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .GSR("DISABLED"),
    .INITVAL_00(identity_row(block, 0)),
    .INITVAL_01(identity_row(block, 1)),
    .INITVAL_02(identity_row(block, 2)),
    .INITVAL_03(identity_row(block, 3)),
    .INITVAL_04(identity_row(block, 4)),
    .INITVAL_05(identity_row(block, 5)),
    .INITVAL_06(identity_row(block, 6)),
    .INITVAL_07(identity_row(block, 7)),
    .INITVAL_08(identity_row(block, 8)),
    .INITVAL_09(identity_row(block, 9)),
    .INITVAL_0A(identity_row(block, 10)),
    .INITVAL_0B(identity_row(block, 11)),
    .INITVAL_0C(identity_row(block, 12)),
    .INITVAL_0D(identity_row(block, 13)),
    .INITVAL_0E(identity_row(block, 14)),
    .INITVAL_0F(identity_row(block, 15)),
    .INITVAL_10(identity_row(block, 16)),
    .INITVAL_11(identity_row(block, 17)),
    .INITVAL_12(identity_row(block, 18)),
    .INITVAL_13(identity_row(block, 19)),
    .INITVAL_14(identity_row(block, 20)),
    .INITVAL_15(identity_row(block, 21)),
    .INITVAL_16(identity_row(block, 22)),
    .INITVAL_17(identity_row(block, 23)),
    .INITVAL_18(identity_row(block, 24)),
    .INITVAL_19(identity_row(block, 25)),
    .INITVAL_1A(identity_row(block, 26)),
    .INITVAL_1B(identity_row(block, 27)),
    .INITVAL_1C(identity_row(block, 28)),
    .INITVAL_1D(identity_row(block, 29)),
    .INITVAL_1E(identity_row(block, 30)),
    .INITVAL_1F(identity_row(block, 31)),
    .INITVAL_20(identity_row(block, 32)),
    .INITVAL_21(identity_row(block, 33)),
    .INITVAL_22(identity_row(block, 34)),
    .INITVAL_23(identity_row(block, 35)),
    .INITVAL_24(identity_row(block, 36)),
    .INITVAL_25(identity_row(block, 37)),
    .INITVAL_26(identity_row(block, 38)),
    .INITVAL_27(identity_row(block, 39)),
    .INITVAL_28(identity_row(block, 40)),
    .INITVAL_29(identity_row(block, 41)),
    .INITVAL_2A(identity_row(block, 42)),
    .INITVAL_2B(identity_row(block, 43)),
    .INITVAL_2C(identity_row(block, 44)),
    .INITVAL_2D(identity_row(block, 45)),
    .INITVAL_2E(identity_row(block, 46)),
    .INITVAL_2F(identity_row(block, 47)),
    .INITVAL_30(identity_row(block, 48)),
    .INITVAL_31(identity_row(block, 49)),
    .INITVAL_32(identity_row(block, 50)),
    .INITVAL_33(identity_row(block, 51)),
    .INITVAL_34(identity_row(block, 52)),
    .INITVAL_35(identity_row(block, 53)),
    .INITVAL_36(identity_row(block, 54)),
    .INITVAL_37(identity_row(block, 55)),
    .INITVAL_38(identity_row(block, 56)),
    .INITVAL_39(identity_row(block, 57)),
    .INITVAL_3A(identity_row(block, 58)),
    .INITVAL_3B(identity_row(block, 59)),
    .INITVAL_3C(identity_row(block, 60)),
    .INITVAL_3D(identity_row(block, 61)),
    .INITVAL_3E(identity_row(block, 62)),
    .INITVAL_3F(identity_row(block, 63)),
    .INIT_DATA("STATIC")
    ) ram (
      .CLKA(clock), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b0), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0), .ADA3(1'b0),
      .ADA4(lookup_address[0]), .ADA5(lookup_address[1]), .ADA6(lookup_address[2]),
      .ADA7(lookup_address[3]), .ADA8(lookup_address[4]), .ADA9(lookup_address[5]),
      .ADA10(lookup_address[6]), .ADA11(lookup_address[7]), .ADA12(lookup_address[8]),
      .ADA13(lookup_address[9]),
      .DIA0(1'b0), .DIA1(1'b0), .DIA2(1'b0), .DIA3(1'b0), .DIA4(1'b0), .DIA5(1'b0),
      .DIA6(1'b0), .DIA7(1'b0), .DIA8(1'b0), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0),
      .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
      .DOA0(data_a[block][0]), .DOA1(data_a[block][1]), .DOA2(data_a[block][2]),
      .DOA3(data_a[block][3]), .DOA4(data_a[block][4]), .DOA5(data_a[block][5]),
      .DOA6(data_a[block][6]), .DOA7(data_a[block][7]), .DOA8(data_a[block][8]),
      .DOA9(data_a[block][9]), .DOA10(data_a[block][10]), .DOA11(data_a[block][11]),
      .DOA12(data_a[block][12]), .DOA13(data_a[block][13]), .DOA14(data_a[block][14]),
      .DOA15(data_a[block][15]), .DOA16(data_a[block][16]), .DOA17(data_a[block][17]),
      .CLKB(clock), .CEB(1'b1), .OCEB(1'b1), .WEB(write_enable), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(1'b1), .ADB1(1'b1), .ADB2(1'b0), .ADB3(1'b0),
      .ADB4(host_address[0]), .ADB5(host_address[1]), .ADB6(host_address[2]),
      .ADB7(host_address[3]), .ADB8(host_address[4]), .ADB9(host_address[5]),
      .ADB10(host_address[6]), .ADB11(host_address[7]), .ADB12(host_address[8]),
      .ADB13(host_address[9]),
      .DIB0(write_data[0]), .DIB1(write_data[1]), .DIB2(write_data[2]),
      .DIB3(write_data[3]), .DIB4(write_data[4]), .DIB5(write_data[5]),
      .DIB6(write_data[6]), .DIB7(write_data[7]), .DIB8(write_data[8]),
      .DIB9(write_data[9]), .DIB10(write_data[10]), .DIB11(write_data[11]),
      .DIB12(write_data[12]), .DIB13(write_data[13]), .DIB14(write_data[14]),
      .DIB15(write_data[15]), .DIB16(write_data[16]), .DIB17(write_data[17]),
      .DOB0(data_b[block][0]), .DOB1(data_b[block][1]), .DOB2(data_b[block][2]),
      .DOB3(data_b[block][3]), .DOB4(data_b[block][4]), .DOB5(data_b[block][5]),
      .DOB6(data_b[block][6]), .DOB7(data_b[block][7]), .DOB8(data_b[block][8]),
      .DOB9(data_b[block][9]), .DOB10(data_b[block][10]), .DOB11(data_b[block][11]),
      .DOB12(data_b[block][12]), .DOB13(data_b[block][13]), .DOB14(data_b[block][14]),
      .DOB15(data_b[block][15]), .DOB16(data_b[block][16]), .DOB17(data_b[block][17])
    );
  end

endmodule
