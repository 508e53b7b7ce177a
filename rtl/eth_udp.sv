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
  output logic        payload_valid,
  output logic [7:0]  payload_data,
  output logic        payload_end,
  output logic        payload_good,
  output logic [47:0] source_mac,
  output logic [31:0] source_ip,
  output logic [15:0] source_port,

  // replies from the protocol
  input  logic        send_start,
  input  logic [47:0] send_mac,
  input  logic [31:0] send_ip,
  input  logic [15:0] send_port,
  input  logic [10:0] send_length,
  output logic        send_done,
  input  logic        stream_valid,
  output logic        stream_ready,
  input  logic [7:0]  stream_data,

  // frames to the mac
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_data,
  output logic        out_last
);
  localparam int HEADER_BYTES = 42;

  // receive
  logic [10:0] index;
  logic match;
  logic [7:0] previous;
  logic [15:0] ip_length, udp_length, udp_checksum;
  logic [19:0] ip_sum;
  logic [26:0] udp_sum;
  logic [10:0] remaining;
  logic lengths_ok, header_done, more, early;
  logic in_payload, mac_zone, ip_zone, ip_capture_zone, udp_header_zone;
  logic [7:0] expected, compare_data, compare_expected;
  logic check, compare;
  logic ip_add, udp_add;
  logic [15:0] add_word;
  logic [47:0] mac_capture;
  logic [31:0] ip_capture;
  logic [15:0] port_capture;

  always_comb begin
    check = 1'b1;
    expected = 8'h00;
    case (index)
      11'd0, 11'd1, 11'd2, 11'd3, 11'd4, 11'd5:
        expected = MAC_ADDRESS[47 - 8*index[2:0] -: 8];
      11'd12: expected = 8'h08;
      11'd13: expected = 8'h00;
      11'd14: expected = 8'h45;
      11'd23: expected = 8'h11;
      11'd30: expected = IP_ADDRESS[31:24];
      11'd31: expected = IP_ADDRESS[23:16];
      11'd32: expected = IP_ADDRESS[15:8];
      11'd33: expected = IP_ADDRESS[7:0];
      11'd36: expected = UDP_PORT[15:8];
      11'd37: expected = UDP_PORT[7:0];
      default: check = 1'b0;
    endcase
  end

  // header byte ranges as tables on the low index bits
  localparam logic [63:0] MAC_ZONE = 64'h0000_0000_0000_0FC0;
  localparam logic [63:0] IP_ZONE = 64'h0000_0003_FFFF_C000;
  localparam logic [63:0] IP_CAPTURE_ZONE = 64'h0000_0000_3C00_0000;
  localparam logic [63:0] UDP_HEADER_ZONE = 64'h0000_03FF_FC00_0000;

  assign early = index[10:6] == 5'd0;
  assign mac_zone = early && MAC_ZONE[index[5:0]];
  assign ip_zone = early && IP_ZONE[index[5:0]];
  assign ip_capture_zone = early && IP_CAPTURE_ZONE[index[5:0]];
  assign udp_header_zone = early && UDP_HEADER_ZONE[index[5:0]];
  assign in_payload = header_done && more;

  always_ff @(posedge clock) begin
    if (reset) begin
      index <= '0;
      match <= 1'b1;
      previous <= '0;
      ip_length <= '0;
      udp_length <= '0;
      udp_checksum <= '0;
      ip_sum <= '0;
      udp_sum <= '0;
      remaining <= '0;
      more <= 1'b0;
      header_done <= 1'b0;
      lengths_ok <= 1'b0;
      mac_capture <= '0;
      ip_capture <= '0;
      port_capture <= '0;
      payload_valid <= 1'b0;
      payload_data <= '0;
      compare <= 1'b0;
      compare_data <= '0;
      compare_expected <= '0;
      ip_add <= 1'b0;
      udp_add <= 1'b0;
      add_word <= '0;
    end else begin
      payload_valid <= 1'b0;
      compare <= 1'b0;
      ip_add <= 1'b0;
      udp_add <= 1'b0;

      // ones complement sums one cycle behind the bytes, folded after the end of the frame
      if (ip_add)
        ip_sum <= ip_sum + {4'h0, add_word};
      if (udp_add)
        udp_sum <= udp_sum + {11'h0, add_word};

      // header bytes are compared one cycle after they arrive
      if (compare && compare_data != compare_expected)
        match <= 1'b0;

      if (frame_end) begin
        index <= '0;
        match <= 1'b1;
        header_done <= 1'b0;
      end else if (frame_valid) begin
        if (index != 11'h7FF)
          index <= index + 11'd1;
        previous <= frame_data;
        compare <= check;
        compare_data <= frame_data;
        compare_expected <= expected;
        if (index == 11'd0) begin
          ip_sum <= '0;
          udp_sum <= '0;
          udp_length <= '0;
        end
        if (mac_zone)
          mac_capture <= {mac_capture[39:0], frame_data};
        if (index == 11'd17)
          ip_length <= {previous, frame_data};
        if (index == 11'd21) begin
          compare <= 1'b1;
          compare_data <= {2'b00, previous[5:0]} | {7'h0, frame_data != 8'h00};
          compare_expected <= 8'h00;
        end
        if (ip_capture_zone)
          ip_capture <= {ip_capture[23:0], frame_data};
        if (index == 11'd35)
          port_capture <= {previous, frame_data};
        if (index == 11'd39)
          udp_length <= {previous, frame_data};
        if (index == 11'd40)
          lengths_ok <= udp_length >= 16'd8 && udp_length <= 16'd1480 && udp_length + 16'd20 == ip_length;
        if (index == 11'd41) begin
          udp_checksum <= {previous, frame_data};
          header_done <= 1'b1;
          remaining <= udp_length[10:0] - 11'd8;
          more <= udp_length[10:0] != 11'd8;
        end
        if (in_payload) begin
          remaining <= remaining - 11'd1;
          more <= remaining != 11'd1;
        end

        ip_add <= ip_zone && index[0];
        udp_add <= ((udp_header_zone || in_payload) && index[0]) || (in_payload && remaining == 11'd1);
        add_word <= index[0] ? {previous, frame_data} : {frame_data, 8'h00};

        if (in_payload && match) begin
          payload_valid <= 1'b1;
          payload_data <= frame_data;
        end
      end
    end
  end

  // the captured addresses hold until the next frame's header, twenty bytes after this end at least
  assign source_mac = mac_capture;
  assign source_ip = ip_capture;
  assign source_port = port_capture;

  // end of frame checks, pipelined
  logic [3:0] closing;
  logic frame_ok;
  logic [26:0] udp_total;
  logic [16:0] udp_fold, ip_fold;
  logic [15:0] udp_final, ip_final;

  always_ff @(posedge clock) begin
    if (reset) begin
      closing <= '0;
      frame_ok <= 1'b0;
      udp_total <= '0;
      udp_fold <= '0;
      ip_fold <= '0;
      udp_final <= '0;
      ip_final <= '0;
      payload_end <= 1'b0;
      payload_good <= 1'b0;
    end else begin
      closing <= {closing[2:0], frame_end};
      if (frame_end) begin
        frame_ok <= frame_good && match && lengths_ok && header_done && remaining == 11'd0;
      end

      // the pseudo header adds the protocol and the udp length once more
      udp_total <= udp_sum + 27'h11 + {11'h0, udp_length};
      ip_fold <= {1'b0, ip_sum[15:0]} + {13'h0, ip_sum[19:16]};
      udp_fold <= {1'b0, udp_total[15:0]} + {6'h0, udp_total[26:16]};
      udp_final <= udp_fold[15:0] + {15'h0, udp_fold[16]};
      ip_final <= ip_fold[15:0] + {15'h0, ip_fold[16]};

      payload_end <= closing[3];
      payload_good <= closing[3] && frame_ok && ip_final == 16'hFFFF
                      && (udp_checksum == 16'h0 || udp_final == 16'hFFFF);
    end
  end

  // transmit
  localparam logic [19:0] FIXED_SUM = 20'h4500 + 20'h4000 + 20'h4011 + {4'h0, IP_ADDRESS[31:16]} + {4'h0, IP_ADDRESS[15:0]};

  typedef enum logic [1:0] {IDLE, SUM, HEADER, PAYLOAD} send_state_t;
  send_state_t send_state;
  logic [2:0] step;
  logic [19:0] checksum_sum;
  logic [15:0] checksum;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [10:0] last_position;
  logic [10:0] position;
  logic [15:0] ip_total, udp_total_length;
  // header_out holds byte p, next_header byte p + 1, next_group the group of byte p + 2
  logic [7:0] header_out, next_header;
  logic [63:0] next_group;
  logic [5:0] byte_ahead, group_ahead;


  // header bytes in groups of eight, fields only, so a byte is one group and one byte selection away
  logic [63:0] group [6];

  assign group[0] = {peer_mac, MAC_ADDRESS[47:32]};
  assign group[1] = {MAC_ADDRESS[31:0], 16'h0800, 16'h4500};
  assign group[2] = {ip_total, 16'h0000, 16'h4000, 8'h40, 8'h11};
  assign group[3] = {checksum, IP_ADDRESS, peer_ip[31:16]};
  assign group[4] = {peer_ip[15:0], UDP_PORT, peer_port, udp_total_length};
  // a udp checksum of zero means none
  assign group[5] = 64'h0;

  always_ff @(posedge clock) begin
    if (reset) begin
      send_state <= IDLE;
      step <= '0;
      checksum_sum <= '0;
      checksum <= '0;
      peer_mac <= '0;
      peer_ip <= '0;
      peer_port <= '0;
      last_position <= '0;
      header_out <= '0;
      next_header <= '0;
      next_group <= '0;
      byte_ahead <= '0;
      group_ahead <= '0;
      ip_total <= '0;
      udp_total_length <= '0;
      position <= '0;
      send_done <= 1'b0;
    end else begin
      send_done <= 1'b0;
      case (send_state)
        IDLE:
          if (send_start) begin
            send_state <= SUM;
            step <= '0;
            peer_mac <= send_mac;
            peer_ip <= send_ip;
            peer_port <= send_port;
            last_position <= send_length - 11'd1;
            ip_total <= {5'h0, send_length} + 16'd28;
            udp_total_length <= {5'h0, send_length} + 16'd8;
            position <= '0;
          end

        SUM: begin
          step <= step + 3'd1;
          case (step)
            3'd0: checksum_sum <= FIXED_SUM + {4'h0, ip_total};
            3'd1: checksum_sum <= checksum_sum + {4'h0, peer_ip[31:16]};
            3'd2: checksum_sum <= checksum_sum + {4'h0, peer_ip[15:0]};
            3'd3: checksum_sum <= {4'h0, checksum_sum[15:0]} + {16'h0, checksum_sum[19:16]};
            default: begin
              checksum <= ~(checksum_sum[15:0] + {15'h0, checksum_sum[16]});
              header_out <= peer_mac[47:40];
              next_header <= peer_mac[39:32];
              next_group <= group[0];
              byte_ahead <= 6'd2;
              group_ahead <= 6'd3;
              send_state <= HEADER;
            end
          endcase
        end

        HEADER:
          if (out_ready) begin
            position <= position + 11'd1;
            header_out <= next_header;
            next_header <= next_group[63 - 8*byte_ahead[2:0] -: 8];
            next_group <= group_ahead[5:3] > 3'd4 ? 64'h0 : group[group_ahead[5:3]];
            byte_ahead <= byte_ahead + 6'd1;
            group_ahead <= group_ahead + 6'd1;
            if (position == 11'(HEADER_BYTES - 1)) begin
              send_state <= PAYLOAD;
              position <= '0;
            end
          end

        PAYLOAD:
          if (out_ready && stream_valid) begin
            position <= position + 11'd1;
            if (position == last_position) begin
              send_state <= IDLE;
              send_done <= 1'b1;
            end
          end
      endcase
    end
  end

  assign out_valid = send_state == HEADER || (send_state == PAYLOAD && stream_valid);
  assign out_data = send_state == HEADER ? header_out : stream_data;
  assign out_last = send_state == PAYLOAD && position == last_position;
  assign stream_ready = send_state == PAYLOAD && out_ready;
endmodule
