module accumulator_bank #(
  parameter int ROOM_LIMIT = 10
) (
  input  logic clock,
  input  logic reset,
  input  logic vote_valid,
  input  logic [7:0] vote_address,
  output logic room = 1'b0,
  output logic busy = 1'b0,
  input  logic sweep,
  input  logic [7:0] sweep_address,
  input  logic stall,
  input  logic scan_read,
  input  logic [7:0] scan_address,
  output logic [7:0] scan_count
);

  // skid buffer
  logic pop;
  logic skid_not_empty;
  logic [7:0] skid_address;
  logic [4:0] skid_count_next;

  plane_fifo #(.WIDTH(8), .DEPTH_BITS(4)) skid (
    .clock(clock),
    .reset(reset),
    .write(vote_valid),
    .write_data(vote_address),
    .read(pop),
    .read_data(skid_address),
    .not_empty(skid_not_empty),
    .count_next(skid_count_next)
  );

  // The plane issues no vote from vote_done until the scan ends, so the skid buffer is
  // empty while the scan owns the ports and the scan needs no guard here.
  assign pop = skid_not_empty && !sweep && !stall;

  // The lanes stop at 10 entries of 16, because six more votes can be in the lanes and
  // the rotation, or fired, before the hold reaches the sequencer.
  always_ff @(posedge clock)
    room <= !reset && skid_count_next < 5'(ROOM_LIMIT);

  // read stage
  logic read_valid = 1'b0;
  logic read_vote = 1'b0;
  logic [7:0] read_address = '0;

  // Clears are told from votes by the bank's own pop, because a flag taken from
  // scan_read or the sweep would be merged across the banks by synthesis and drive every
  // loop adder from one register.
  always_ff @(posedge clock) begin
    read_valid <= !reset && (scan_read || sweep || pop);
    read_vote <= pop;
    read_address <= scan_read ? scan_address : sweep ? sweep_address : skid_address;
  end

  // output stage
  logic output_valid = 1'b0;
  logic output_vote = 1'b0;
  logic [7:0] output_address = '0;

  always_ff @(posedge clock) begin
    output_valid <= !reset && read_valid;
    output_vote <= read_vote;
    output_address <= read_address;
  end

  // write stage and forwarding
  logic write_valid = 1'b0;
  logic [7:0] write_address = '0;
  logic last_valid = 1'b0;
  logic [7:0] last_address = '0;
  logic [7:0] last_count = '0;
  logic [7:0] older_count = '0;
  logic select_clear = 1'b0;
  logic select_last = 1'b0;
  logic select_older = 1'b0;
  logic select_memory = 1'b0;
  logic [7:0] memory_count;
  logic [7:0] memory_part;
  logic [7:0] forward_part;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] vote_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] new_count;

  // The write of the previous cycle and the one before it are not yet in the data that
  // the bank returns, so the address is compared with both one stage early.
  always_ff @(posedge clock) begin
    write_valid <= !reset && output_valid;
    write_address <= output_address;
    select_clear <= !output_vote;
    select_last <= output_vote && write_valid && output_address == write_address;
    select_older <= output_vote && last_valid && output_address == last_address
                    && !(write_valid && output_address == write_address);
    select_memory <= output_vote && !(write_valid && output_address == write_address)
                     && !(last_valid && output_address == last_address);
  end

  // The selects are one-hot, so the count is the sum of the masked bank word and the
  // masked forwarded count. The low bits of one and one make the carry that adds the
  // vote, which keeps a single carry chain and one LUT behind the bank output.
  assign memory_part = {8{select_memory}} & memory_count;
  assign forward_part = {8{select_clear}} | ({8{select_last}} & last_count)
                      | ({8{select_older}} & older_count);
  assign vote_sum = {memory_part, 1'b1} + {forward_part, 1'b1};
  assign new_count = vote_sum[8:1];

  always_ff @(posedge clock) begin
    last_valid <= !reset && write_valid;
    last_address <= write_address;
    last_count <= new_count;
    older_count <= last_count;
  end

  always_ff @(posedge clock)
    busy <= !reset && (skid_not_empty || read_valid || output_valid || write_valid);

  // bank memory
  logic [7:0] ram_address_a;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] ram_out_a;
  logic [17:0] ram_in_b;
  logic [17:0] ram_out_b;
  /* verilator lint_on UNUSEDSIGNAL */

  // The scan address goes to port A without a register, so that its count leaves the
  // output register two cycles after scan_read.
  assign ram_address_a = scan_read ? scan_address : read_address;
  assign ram_in_b = {10'd0, new_count};
  assign memory_count = ram_out_a[7:0];
  assign scan_count = ram_out_a[7:0];

  DP16KD #(
    .DATA_WIDTH_A(9),
    .DATA_WIDTH_B(9),
    .REGMODE_A("OUTREG"),
    .REGMODE_B("NOREG"),
    .WRITEMODE_A("NORMAL"),
    .WRITEMODE_B("NORMAL"),
    .CSDECODE_A("0b000"),
    .CSDECODE_B("0b000"),
    .GSR("DISABLED")
  ) memory (
    .CLKA(clock), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b0), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0),
    .ADA3(ram_address_a[0]), .ADA4(ram_address_a[1]), .ADA5(ram_address_a[2]),
    .ADA6(ram_address_a[3]), .ADA7(ram_address_a[4]), .ADA8(ram_address_a[5]),
    .ADA9(ram_address_a[6]), .ADA10(ram_address_a[7]), .ADA11(1'b0), .ADA12(1'b0),
    .ADA13(1'b0),
    .DIA0(1'b0), .DIA1(1'b0), .DIA2(1'b0), .DIA3(1'b0), .DIA4(1'b0), .DIA5(1'b0),
    .DIA6(1'b0), .DIA7(1'b0), .DIA8(1'b0), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0),
    .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
    .DOA0(ram_out_a[0]), .DOA1(ram_out_a[1]), .DOA2(ram_out_a[2]), .DOA3(ram_out_a[3]),
    .DOA4(ram_out_a[4]), .DOA5(ram_out_a[5]), .DOA6(ram_out_a[6]), .DOA7(ram_out_a[7]),
    .DOA8(ram_out_a[8]), .DOA9(ram_out_a[9]), .DOA10(ram_out_a[10]), .DOA11(ram_out_a[11]),
    .DOA12(ram_out_a[12]), .DOA13(ram_out_a[13]), .DOA14(ram_out_a[14]),
    .DOA15(ram_out_a[15]), .DOA16(ram_out_a[16]), .DOA17(ram_out_a[17]),
    .CLKB(clock), .CEB(1'b1), .OCEB(1'b1), .WEB(write_valid), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0),
    .ADB3(write_address[0]), .ADB4(write_address[1]), .ADB5(write_address[2]),
    .ADB6(write_address[3]), .ADB7(write_address[4]), .ADB8(write_address[5]),
    .ADB9(write_address[6]), .ADB10(write_address[7]), .ADB11(1'b0), .ADB12(1'b0),
    .ADB13(1'b0),
    .DIB0(ram_in_b[0]), .DIB1(ram_in_b[1]), .DIB2(ram_in_b[2]), .DIB3(ram_in_b[3]),
    .DIB4(ram_in_b[4]), .DIB5(ram_in_b[5]), .DIB6(ram_in_b[6]), .DIB7(ram_in_b[7]),
    .DIB8(ram_in_b[8]), .DIB9(ram_in_b[9]), .DIB10(ram_in_b[10]), .DIB11(ram_in_b[11]),
    .DIB12(ram_in_b[12]), .DIB13(ram_in_b[13]), .DIB14(ram_in_b[14]),
    .DIB15(ram_in_b[15]), .DIB16(ram_in_b[16]), .DIB17(ram_in_b[17]),
    .DOB0(ram_out_b[0]), .DOB1(ram_out_b[1]), .DOB2(ram_out_b[2]), .DOB3(ram_out_b[3]),
    .DOB4(ram_out_b[4]), .DOB5(ram_out_b[5]), .DOB6(ram_out_b[6]), .DOB7(ram_out_b[7]),
    .DOB8(ram_out_b[8]), .DOB9(ram_out_b[9]), .DOB10(ram_out_b[10]), .DOB11(ram_out_b[11]),
    .DOB12(ram_out_b[12]), .DOB13(ram_out_b[13]), .DOB14(ram_out_b[14]),
    .DOB15(ram_out_b[15]), .DOB16(ram_out_b[16]), .DOB17(ram_out_b[17])
  );

endmodule
