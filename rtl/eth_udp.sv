module eth_udp #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_00_00_52_49_43,
  parameter logic [31:0] IP_ADDRESS = 32'hC0_A8_0A_14,
  parameter logic [15:0] UDP_PORT = 16'd50200
) (
  input  logic        clock,
  input  logic        reset,

  // frames from the mac
  input  logic        frame_valid,
  input  logic [7:0]  frame_data,
  input  logic        frame_end,
  input  logic        frame_good,

  // datagrams to the protocol
  output logic        payload_valid = 1'b0,
  output logic [7:0]  payload_data = '0,
  output logic        payload_end = 1'b0,
  output logic        payload_good = 1'b0,
  output logic [47:0] source_mac,
  output logic [31:0] source_ip,
  output logic [15:0] source_port,

  // replies from the protocol
  input  logic        send_start,
  input  logic [47:0] send_mac,
  input  logic [31:0] send_ip,
  input  logic [15:0] send_port,
  input  logic [10:0] send_length,
  output logic        send_done = 1'b0,
  input  logic        stream_valid,
  output logic        stream_ready,
  input  logic [7:0]  stream_data,
  input  logic        stream_last,

  // frames to the mac
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_data,
  output logic        out_last
);
  localparam int HEADER_BYTES = 42;

  // frames are registered on entry, so the fan-out of the bytes starts here
  logic in_valid = 1'b0, in_end = 1'b0, in_good = 1'b0, in_zero = 1'b0;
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

  always_ff @(posedge clock) begin
    in_data <= frame_data;
    in_zero <= frame_data == 8'h00;
  end

  // receive
  // Every header decision is taken from a one-hot position register and from flags that are
  // set and cleared at fixed positions, so no byte count is decoded on the way to an enable.
  logic [HEADER_BYTES-1:0] at = 42'h00000000001;
  logic odd = 1'b0;
  logic match = 1'b1;
  logic [7:0] previous = '0;
  logic previous_zero = 1'b0;
  logic [15:0] ip_length = '0, ip_payload_length = '0, udp_length = '0;
  logic [19:0] ip_sum = '0;
  logic [26:0] udp_sum = 27'h0000011;
  logic [11:0] payload_left = '0;
  logic header_done = 1'b0, no_checksum = 1'b0;
  logic length_low_ok = 1'b0, length_high_ok = 1'b0, length_match = 1'b0, lengths_ok = 1'b0;
  logic mac_zone = 1'b0, ip_zone = 1'b0, ip_capture_zone = 1'b0, udp_zone = 1'b0;
  logic in_payload, check;
  logic [7:0] expected, compare_data = '0, compare_expected = '1;
  logic compare = 1'b0, compare_late = 1'b0, differs = 1'b0;
  logic ip_add = 1'b0, udp_add = 1'b0, clear_sums = 1'b0;
  logic [16:0] add_word = '0;
  logic [47:0] mac_capture = '0;
  logic [31:0] ip_capture = '0;
  logic [15:0] port_capture = '0;

  // fixed header bytes by position
  always_comb begin
    expected = 8'h00;
    for (int i = 0; i < 6; i++)
      if (at[i])
        expected = expected | MAC_ADDRESS[47 - 8*i -: 8];
    if (at[12]) expected = expected | 8'h08;
    if (at[14]) expected = expected | 8'h45;
    if (at[23]) expected = expected | 8'h11;
    for (int i = 0; i < 4; i++)
      if (at[30 + i])
        expected = expected | IP_ADDRESS[31 - 8*i -: 8];
    if (at[36]) expected = expected | UDP_PORT[15:8];
    if (at[37]) expected = expected | UDP_PORT[7:0];
  end

  assign check = |at[5:0] || at[12] || at[13] || at[14] || at[23] || |at[33:30] || at[36] || at[37];
  assign in_payload = header_done && !payload_left[11];

  always_ff @(posedge clock) begin
    if (reset) begin
      at <= HEADER_BYTES'(1);
      odd <= 1'b0;
      match <= 1'b1;
      header_done <= 1'b0;
      no_checksum <= 1'b0;
      length_low_ok <= 1'b0;
      length_high_ok <= 1'b0;
      length_match <= 1'b0;
      lengths_ok <= 1'b0;
      mac_zone <= 1'b0;
      ip_zone <= 1'b0;
      ip_capture_zone <= 1'b0;
      udp_zone <= 1'b0;
      payload_valid <= 1'b0;
      compare <= 1'b0;
      compare_late <= 1'b0;
      ip_add <= 1'b0;
      udp_add <= 1'b0;
      clear_sums <= 1'b0;
    end else begin
      payload_valid <= 1'b0;
      compare <= 1'b0;
      ip_add <= 1'b0;
      udp_add <= 1'b0;
      clear_sums <= in_valid && at[0];

      // header bytes are compared one cycle after they arrive and the result is taken one cycle later
      compare_late <= compare;
      if (compare_late && differs)
        match <= 1'b0;

      if (in_end) begin
        at <= HEADER_BYTES'(1);
        odd <= 1'b0;
        match <= 1'b1;
        header_done <= 1'b0;
        mac_zone <= 1'b0;
        ip_zone <= 1'b0;
        ip_capture_zone <= 1'b0;
        udp_zone <= 1'b0;
      end else if (in_valid) begin
        at <= at << 1;
        odd <= !odd;
        compare <= check || at[21];

        // zones of the next byte
        if (at[5]) mac_zone <= 1'b1;
        if (at[11]) mac_zone <= 1'b0;
        if (at[13]) ip_zone <= 1'b1;
        if (at[33]) ip_zone <= 1'b0;
        if (at[25]) begin
          ip_capture_zone <= 1'b1;
          udp_zone <= 1'b1;
        end
        if (at[29]) ip_capture_zone <= 1'b0;
        if (at[41]) udp_zone <= 1'b0;

        if (at[40]) begin
          length_low_ok <= udp_length >= 16'd8;
          length_high_ok <= udp_length <= 16'd1480;
          length_match <= udp_length == ip_payload_length;
        end
        if (at[41]) begin
          header_done <= 1'b1;
          no_checksum <= previous_zero && in_zero;
          lengths_ok <= length_low_ok && length_high_ok && length_match;
        end

        ip_add <= ip_zone;
        udp_add <= udp_zone || in_payload;
        payload_valid <= in_payload && match;
      end
    end
  end

  // fields and sums; each is used only after the bytes that set it
  always_ff @(posedge clock) begin
    differs <= compare_data != compare_expected;
    if (in_valid) begin
      previous <= in_data;
      previous_zero <= in_zero;
      payload_data <= in_data;
      compare_data <= in_data;
      compare_expected <= expected;
      // flags and fragment offset must be zero, the don't-fragment bit aside
      if (at[21])
        compare_data <= {2'b00, previous[5:0]} | {7'h0, in_data != 8'h00};
      if (mac_zone)
        mac_capture <= {mac_capture[39:0], in_data};
      if (at[17])
        ip_length <= {previous, in_data};
      if (at[18])
        ip_payload_length <= ip_length - 16'd20;
      if (ip_capture_zone)
        ip_capture <= {ip_capture[23:0], in_data};
      if (at[35])
        port_capture <= {previous, in_data};
      if (at[0])
        udp_length <= '0;
      if (at[39])
        udp_length <= {previous, in_data};
      // payload_left counts the bytes after this one and goes negative at the end
      if (at[41])
        payload_left <= {1'b0, udp_length[10:0]} - 12'd9;
      if (in_payload)
        payload_left <= payload_left - 12'd1;

      // each byte is summed in its own lane, the udp length twice for the pseudo header
      add_word <= at[38] || at[39] ? {odd ? 8'h00 : in_data, odd ? in_data : 8'h00, 1'b0}
                                   : {1'b0, odd ? 8'h00 : in_data, odd ? in_data : 8'h00};
    end

    // ones complement sums one cycle behind the bytes, folded after the end of the frame;
    // the udp sum starts from the protocol number of the pseudo header
    if (ip_add)
      ip_sum <= ip_sum + {4'h0, add_word[15:0]};
    if (udp_add)
      udp_sum <= udp_sum + {10'h0, add_word};
    if (clear_sums) begin
      ip_sum <= '0;
      udp_sum <= 27'h11;
    end
  end

  // the captured addresses hold until the next frame's header, twenty bytes after this end at least
  assign source_mac = mac_capture;
  assign source_ip = ip_capture;
  assign source_port = port_capture;

  // end of frame checks, pipelined
  logic [3:0] closing = '0;
  logic frame_ok = 1'b0, ip_ok = 1'b0, udp_ok = 1'b0;
  logic [16:0] udp_fold = '0, ip_fold = '0;
  logic [15:0] udp_final = '0, ip_final = '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      closing <= '0;
      frame_ok <= 1'b0;
      ip_ok <= 1'b0;
      udp_ok <= 1'b0;
      udp_fold <= '0;
      ip_fold <= '0;
      udp_final <= '0;
      ip_final <= '0;
      payload_end <= 1'b0;
      payload_good <= 1'b0;
    end else begin
      closing <= {closing[2:0], in_end};
      if (in_end)
        frame_ok <= in_good && match && lengths_ok && header_done && payload_left[11];

      ip_fold <= {1'b0, ip_sum[15:0]} + {13'h0, ip_sum[19:16]};
      udp_fold <= {1'b0, udp_sum[15:0]} + {6'h0, udp_sum[26:16]};
      udp_final <= udp_fold[15:0] + {15'h0, udp_fold[16]};
      ip_final <= ip_fold[15:0] + {15'h0, ip_fold[16]};
      ip_ok <= ip_final == 16'hFFFF;
      udp_ok <= no_checksum || udp_final == 16'hFFFF;

      payload_end <= closing[3];
      payload_good <= closing[3] && frame_ok && ip_ok && udp_ok;
    end
  end

  // transmit
  localparam logic [19:0] FIXED_SUM = 20'h4500 + 20'h4000 + 20'h4011 + {4'h0, IP_ADDRESS[31:16]} + {4'h0, IP_ADDRESS[15:0]};

  typedef enum logic [1:0] {IDLE, SUM, HEADER, PAYLOAD} send_state_t;
  (* fsm_encoding = "auto" *) send_state_t send_state = IDLE;
  logic idle = 1'b1;
  logic [3:0] sum_phase = '0;
  logic [19:0] sum_address = '0, sum_length = '0, sum_total = '0;
  logic [16:0] sum_fold = '0;
  logic [15:0] checksum = '0;
  logic [47:0] peer_mac = '0;
  logic [31:0] peer_ip = '0;
  logic [15:0] peer_port = '0;
  logic [15:0] ip_total = '0, udp_total_length = '0;
  logic [5:0] header_count = '0;
  logic header_last = 1'b0;

  // header bytes in groups of eight, shifted out from the top of a register
  logic [63:0] group [6];
  logic [63:0] header_shift = 64'h0000000000000200, next_group = 64'h0000401800000000, group_choice;
  logic [5:0] following = '0;
  logic [7:0] group_byte = '0;

  assign group[0] = {peer_mac, MAC_ADDRESS[47:32]};
  assign group[1] = {MAC_ADDRESS[31:0], 16'h0800, 16'h4500};
  assign group[2] = {ip_total, 16'h0000, 16'h4000, 8'h40, 8'h11};
  assign group[3] = {checksum, IP_ADDRESS, peer_ip[31:16]};
  assign group[4] = {peer_ip[15:0], UDP_PORT, peer_port, udp_total_length};
  // a udp checksum of zero means none
  assign group[5] = 64'h0;

  always_comb begin
    group_choice = '0;
    for (int g = 1; g < 6; g++)
      if (following[g])
        group_choice = group_choice | group[g];
  end

  // the request fields hold from the capture of the request to its reply, so the peer follows them while idle
  always_ff @(posedge clock)
    if (idle) begin
      peer_mac <= send_mac;
      peer_ip <= send_ip;
      peer_port <= send_port;
      ip_total <= {5'h0, send_length} + 16'd28;
      udp_total_length <= {5'h0, send_length} + 16'd8;
    end

  always_ff @(posedge clock) begin
    next_group <= group_choice;
    if (send_state == SUM)
      header_shift <= group[0];
    else if (out_ready)
      header_shift <= group_byte[7] ? next_group : header_shift << 8;
  end

  // ip header checksum as a tree of two-input sums
  always_ff @(posedge clock) begin
    sum_address <= {4'h0, peer_ip[31:16]} + {4'h0, peer_ip[15:0]};
    sum_length <= FIXED_SUM + {4'h0, ip_total};
    sum_total <= sum_address + sum_length;
    sum_fold <= {1'b0, sum_total[15:0]} + {13'h0, sum_total[19:16]};
    checksum <= ~(sum_fold[15:0] + {15'h0, sum_fold[16]});
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      send_state <= IDLE;
      idle <= 1'b1;
      sum_phase <= '0;
      header_count <= '0;
      header_last <= 1'b0;
      following <= '0;
      group_byte <= '0;
      send_done <= 1'b0;
    end else begin
      send_done <= 1'b0;
      sum_phase <= sum_phase << 1;

      case (send_state)
        IDLE:
          if (send_start) begin
            send_state <= SUM;
            idle <= 1'b0;
            sum_phase <= 4'h1;
          end

        // five cycles from the peer registers to the checksum
        SUM:
          if (sum_phase[3]) begin
            following <= 6'b000010;
            group_byte <= 8'h01;
            header_count <= 6'(HEADER_BYTES - 1);
            header_last <= 1'b0;
            send_state <= HEADER;
          end

        HEADER:
          if (out_ready) begin
            header_count <= header_count - 6'd1;
            header_last <= header_count == 6'd1;
            group_byte <= {group_byte[6:0], group_byte[7]};
            if (group_byte[7])
              following <= following << 1;
            if (header_last)
              send_state <= PAYLOAD;
          end

        PAYLOAD:
          if (out_ready && stream_valid && stream_last) begin
            send_state <= IDLE;
            idle <= 1'b1;
            send_done <= 1'b1;
          end

        default: send_state <= IDLE;
      endcase
    end
  end

  assign out_valid = send_state == HEADER || (send_state == PAYLOAD && stream_valid);
  assign out_data = send_state == HEADER ? header_shift[63:56] : stream_data;
  assign out_last = send_state == PAYLOAD && stream_last;
  assign stream_ready = send_state == PAYLOAD && out_ready;
endmodule
