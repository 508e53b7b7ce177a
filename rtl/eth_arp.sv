module eth_arp #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_00_00_52_49_43,
  parameter logic [31:0] IP_ADDRESS = 32'hC0_A8_0A_14
) (
  input  logic       clock,
  input  logic       reset,

  input  logic       frame_valid,
  input  logic [7:0] frame_data,
  input  logic       frame_end,
  input  logic       frame_good,

  output logic       reply_valid,
  input  logic       reply_ready,
  output logic [7:0] reply_data,
  output logic       reply_last
);
  localparam int FRAME_BYTES = 42;

  // frames are registered on entry, so the fan-out of the bytes starts here
  logic in_valid = 1'b0, in_end = 1'b0, in_good = 1'b0;
  logic [7:0] in_data = '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_end <= 1'b0;
      in_good <= 1'b0;
    end else begin
      in_valid <= frame_valid;
      in_end <= frame_end;
      in_good <= frame_good;
    end
  end

  always_ff @(posedge clock) in_data <= frame_data;

  logic [FRAME_BYTES-1:0] at = 42'h00000000001;
  logic match = 1'b1, broadcast = 1'b1, unicast = 1'b1, first = 1'b1;
  logic [1:0] closing = '0;
  logic compare_late = 1'b0, address_late = 1'b0, differs = 1'b0, all_ones = 1'b0, ours = 1'b0;
  logic [47:0] sender_mac = '0;
  logic [31:0] sender_ip = '0;
  logic [7:0] expected, compare_data = '0, compare_expected = 8'hbf, address_expected, address_expected_r = 8'h43;
  logic check, compare = 1'b0, address_compare = 1'b0;
  logic address_zone = 1'b1, mac_zone = 1'b0, ip_zone = 1'b0, long_enough = 1'b0;
  logic [2:0] address_byte = '0;

  // one reply is kept, a request that finds it busy is dropped
  logic pending = 1'b0, listening = 1'b0;

  // fixed bytes of an ipv4 arp request, by one-hot position
  localparam logic [8*10-1:0] REQUEST_FIELDS = 80'h0806_0001_0800_0604_0001;

  always_comb begin
    expected = 8'h00;
    for (int i = 0; i < 10; i++)
      if (at[12 + i])
        expected = expected | REQUEST_FIELDS[79 - 8*i -: 8];
    for (int i = 0; i < 4; i++)
      if (at[38 + i])
        expected = expected | IP_ADDRESS[31 - 8*i -: 8];
    address_expected = 8'h00;
    for (int i = 0; i < 6; i++)
      if (address_byte == 3'(i))
        address_expected = MAC_ADDRESS[47 - 8*i -: 8];
  end

  // The destination address bytes are counted by a register of their own beside the
  // compare, rather than decoded from the byte position shift register that spans the frame.
  always_ff @(posedge clock)
    if (reset || in_end)
      address_byte <= '0;
    else if (in_valid && address_byte != 3'd6)
      address_byte <= address_byte + 3'd1;

  assign check = |at[21:12] || |at[41:38];

  always_ff @(posedge clock) begin
    if (reset) begin
      at <= FRAME_BYTES'(1);
      match <= 1'b1;
      broadcast <= 1'b1;
      unicast <= 1'b1;
      listening <= 1'b0;
      first <= 1'b1;
      closing <= '0;
      compare <= 1'b0;
      address_compare <= 1'b0;
      compare_late <= 1'b0;
      address_late <= 1'b0;
      address_zone <= 1'b1;
      mac_zone <= 1'b0;
      ip_zone <= 1'b0;
      long_enough <= 1'b0;
    end else begin
      // bytes are compared one cycle after they arrive and the result is taken one cycle later,
      // so the decision waits two cycles after the end
      compare <= 1'b0;
      address_compare <= 1'b0;
      compare_late <= compare;
      address_late <= address_compare;
      closing <= {closing[0], in_end && in_good && long_enough && listening};
      if (compare_late && differs)
        match <= 1'b0;
      if (address_late && !all_ones)
        broadcast <= 1'b0;
      if (address_late && !ours)
        unicast <= 1'b0;

      if (in_end) begin
        at <= FRAME_BYTES'(1);
        first <= 1'b1;
        address_zone <= 1'b1;
        mac_zone <= 1'b0;
        ip_zone <= 1'b0;
        long_enough <= 1'b0;
      end else if (in_valid) begin
        at <= at << 1;
        first <= 1'b0;
        if (first) begin
          match <= 1'b1;
          broadcast <= 1'b1;
          unicast <= 1'b1;
          listening <= !pending;
        end
        compare <= check;
        address_compare <= address_zone;

        // zones of the next byte
        if (at[5]) address_zone <= 1'b0;
        if (at[21]) mac_zone <= 1'b1;
        if (at[27]) begin
          mac_zone <= 1'b0;
          ip_zone <= 1'b1;
        end
        if (at[31]) ip_zone <= 1'b0;
        if (at[FRAME_BYTES - 1]) long_enough <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    differs <= compare_data != compare_expected;
    all_ones <= compare_data == 8'hFF;
    ours <= compare_data == address_expected_r;
  end

  // the sender is kept as the peer of the pending reply
  always_ff @(posedge clock)
    if (in_valid) begin
      compare_data <= in_data;
      compare_expected <= expected;
      address_expected_r <= address_expected;
      if (mac_zone && listening)
        sender_mac <= {sender_mac[39:0], in_data};
      if (ip_zone && listening)
        sender_ip <= {sender_ip[23:0], in_data};
    end

  // reply bytes in groups of eight, shifted out from the top of a register
  logic [63:0] group [6];
  logic [63:0] reply_shift = 64'h0000000000000200, next_group = '0, group_choice;
  logic [5:0] following = '0;
  logic [7:0] group_byte = '0;
  logic [5:0] reply_count = '0;
  logic accept = 1'b0;

  assign group[0] = {sender_mac, MAC_ADDRESS[47:32]};
  assign group[1] = {MAC_ADDRESS[31:0], 16'h0806, 16'h0001};
  assign group[2] = {16'h0800, 8'h06, 8'h04, 16'h0002, MAC_ADDRESS[47:32]};
  assign group[3] = {MAC_ADDRESS[31:0], IP_ADDRESS};
  assign group[4] = {sender_mac, sender_ip[31:16]};
  assign group[5] = {sender_ip[15:0], 48'h0};

  always_comb begin
    group_choice = '0;
    for (int g = 1; g < 6; g++)
      if (following[g])
        group_choice = group_choice | group[g];
  end

  // The bytes are produced from the shift register into an output register and a spare
  // register, so the ready of the mac ends at that pair.
  //
  // The decision to produce a byte is itself a register, loaded a cycle ahead from the
  // occupancy of the pair that the next cycle will see: a byte is produced when that
  // occupancy is at most one, so the pair never overflows, and a byte taken by the mac is
  // replaced one cycle later, so a reply that the mac has started never runs dry (the mac
  // starts only after the pair is full and then takes a byte in every cycle). Every enable of
  // the shift register, the counters and the pair then comes straight from a register, not
  // from a gate behind them (on seed 1 of the twenty-first full run the shift register's own
  // decision loop, a register over 4.0 ns to its gate and 3.7 ns back, missed clk_eth).
  //
  // The decision is loaded three times, into produce for the counters, produce_out for the
  // output pair and produce_wide for the 64-bit shift register and the spare byte; keep and
  // their own always_ff blocks stop synthesis from merging them. The bridge testbench checks
  // in every cycle that the copies agree, that no byte is produced into a full pair and that a
  // started reply never finds the pair empty.
  logic sending = 1'b0, produce = 1'b0, produce_last = 1'b0;
  logic produce_out = 1'b0, produce_wide = 1'b0;
  logic out_valid = 1'b0, spare_valid = 1'b0, out_last = 1'b0, spare_last = 1'b0;
  logic [7:0] out_byte = '0, spare_byte = '0;
  logic decide;

  always_comb begin
    logic taken;
    logic [1:0] kept;
    taken = reply_ready && out_valid;
    // bytes in the pair in the next cycle: the ones there now, the one produced now, less the
    // one the mac takes now
    kept = 2'(out_valid) + 2'(spare_valid) + 2'(produce) - 2'(taken);
    decide = sending && !(produce && produce_last) && kept <= 2'd1;
  end

  always_ff @(posedge clock)
    if (reset) produce <= 1'b0;
    else produce <= decide;

  (* keep *) always_ff @(posedge clock)
    if (reset) produce_out <= 1'b0;
    else produce_out <= decide;

  (* keep *) always_ff @(posedge clock)
    if (reset) produce_wide <= 1'b0;
    else produce_wide <= decide;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
      sending <= 1'b0;
      accept <= 1'b0;
      following <= '0;
      group_byte <= '0;
      reply_count <= '0;
      produce_last <= 1'b0;
    end else begin
      accept <= closing[1] && match && (broadcast || unicast);
      if (accept) begin
        pending <= 1'b1;
        sending <= 1'b1;
        following <= 6'b000010;
        group_byte <= 8'h01;
        reply_count <= 6'(FRAME_BYTES - 1);
        produce_last <= 1'b0;
      end
      if (produce) begin
        reply_count <= reply_count - 6'd1;
        produce_last <= reply_count == 6'd1;
        group_byte <= {group_byte[6:0], group_byte[7]};
        if (group_byte[7])
          following <= following << 1;
        if (produce_last)
          sending <= 1'b0;
      end
      if (reply_ready && out_last)
        pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    next_group <= group_choice;
    if (accept)
      reply_shift <= group[0];
    else if (produce_wide)
      reply_shift <= group_byte[7] ? next_group : reply_shift << 8;
  end

  (* keep *) always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (reply_ready || !out_valid) begin
      out_valid <= spare_valid || produce_out;
      spare_valid <= 1'b0;
    end else if (produce_out) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reply_ready || !out_valid) begin
      out_byte <= spare_valid ? spare_byte : reply_shift[63:56];
      out_last <= spare_valid ? spare_last : produce_last;
    end
    if (produce_wide) begin
      spare_byte <= reply_shift[63:56];
      spare_last <= produce_last;
    end
  end

  assign reply_valid = out_valid;
  assign reply_data = out_byte;
  assign reply_last = out_last;
endmodule
