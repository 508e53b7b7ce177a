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

  logic [5:0] index;
  logic match, broadcast, unicast;
  logic [47:0] sender_mac;
  logic [31:0] sender_ip;
  logic [7:0] expected, compare_data, compare_expected;
  logic check, compare;

  // one reply is kept, a request that finds it busy is dropped
  logic pending, listening;
  logic [5:0] position;

  // fixed bytes of an ipv4 arp request
  always_comb begin
    check = 1'b1;
    expected = 8'h00;
    case (index)
      6'd12: expected = 8'h08;
      6'd13: expected = 8'h06;
      6'd14: expected = 8'h00;
      6'd15: expected = 8'h01;
      6'd16: expected = 8'h08;
      6'd17: expected = 8'h00;
      6'd18: expected = 8'h06;
      6'd19: expected = 8'h04;
      6'd20: expected = 8'h00;
      6'd21: expected = 8'h01;
      6'd38: expected = IP_ADDRESS[31:24];
      6'd39: expected = IP_ADDRESS[23:16];
      6'd40: expected = IP_ADDRESS[15:8];
      6'd41: expected = IP_ADDRESS[7:0];
      default: check = 1'b0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      index <= '0;
      match <= 1'b1;
      broadcast <= 1'b1;
      unicast <= 1'b1;
      sender_mac <= '0;
      sender_ip <= '0;
      listening <= 1'b0;
      compare <= 1'b0;
      compare_data <= '0;
      compare_expected <= '0;
    end else if (frame_end) begin
      compare <= 1'b0;
      index <= '0;
      match <= 1'b1;
      broadcast <= 1'b1;
      unicast <= 1'b1;
    end else if (frame_valid) begin
      if (compare && compare_data != compare_expected)
        match <= 1'b0;
      if (index != 6'd63)
        index <= index + 6'd1;
      if (index < 6'd6) begin
        if (frame_data != 8'hFF)
          broadcast <= 1'b0;
        if (frame_data != MAC_ADDRESS[47 - 8*index[2:0] -: 8])
          unicast <= 1'b0;
      end
      compare <= check;
      compare_data <= frame_data;
      compare_expected <= expected;
      // the sender is kept as the peer of the pending reply
      if (index == 6'd0)
        listening <= !pending;
      if (index >= 6'd22 && index < 6'd28 && listening)
        sender_mac <= {sender_mac[39:0], frame_data};
      if (index >= 6'd28 && index < 6'd32 && listening)
        sender_ip <= {sender_ip[23:0], frame_data};
    end
  end


  // the reply byte is looked up one position ahead and held in a register
  logic [5:0] ahead;
  logic [7:0] next_byte;
  logic accept, long_enough;

  assign long_enough = index >= 6'(FRAME_BYTES);

  always_comb begin
    case (ahead)
      6'd0: next_byte = sender_mac[47:40];
      6'd1: next_byte = sender_mac[39:32];
      6'd2: next_byte = sender_mac[31:24];
      6'd3: next_byte = sender_mac[23:16];
      6'd4: next_byte = sender_mac[15:8];
      6'd5: next_byte = sender_mac[7:0];
      6'd6: next_byte = MAC_ADDRESS[47:40];
      6'd7: next_byte = MAC_ADDRESS[39:32];
      6'd8: next_byte = MAC_ADDRESS[31:24];
      6'd9: next_byte = MAC_ADDRESS[23:16];
      6'd10: next_byte = MAC_ADDRESS[15:8];
      6'd11: next_byte = MAC_ADDRESS[7:0];
      6'd12: next_byte = 8'h08;
      6'd13: next_byte = 8'h06;
      6'd14: next_byte = 8'h00;
      6'd15: next_byte = 8'h01;
      6'd16: next_byte = 8'h08;
      6'd17: next_byte = 8'h00;
      6'd18: next_byte = 8'h06;
      6'd19: next_byte = 8'h04;
      6'd20: next_byte = 8'h00;
      6'd21: next_byte = 8'h02;
      6'd22: next_byte = MAC_ADDRESS[47:40];
      6'd23: next_byte = MAC_ADDRESS[39:32];
      6'd24: next_byte = MAC_ADDRESS[31:24];
      6'd25: next_byte = MAC_ADDRESS[23:16];
      6'd26: next_byte = MAC_ADDRESS[15:8];
      6'd27: next_byte = MAC_ADDRESS[7:0];
      6'd28: next_byte = IP_ADDRESS[31:24];
      6'd29: next_byte = IP_ADDRESS[23:16];
      6'd30: next_byte = IP_ADDRESS[15:8];
      6'd31: next_byte = IP_ADDRESS[7:0];
      6'd32: next_byte = sender_mac[47:40];
      6'd33: next_byte = sender_mac[39:32];
      6'd34: next_byte = sender_mac[31:24];
      6'd35: next_byte = sender_mac[23:16];
      6'd36: next_byte = sender_mac[15:8];
      6'd37: next_byte = sender_mac[7:0];
      6'd38: next_byte = sender_ip[31:24];
      6'd39: next_byte = sender_ip[23:16];
      6'd40: next_byte = sender_ip[15:8];
      6'd41: next_byte = sender_ip[7:0];
      default: next_byte = 8'h00;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
      position <= '0;
      ahead <= '0;
      reply_data <= '0;
      accept <= 1'b0;
    end else begin
      accept <= frame_end && frame_good && match && (broadcast || unicast) && long_enough && listening;
      if (accept) begin
        pending <= 1'b1;
        position <= '0;
        ahead <= 6'd1;
        reply_data <= sender_mac[47:40];
      end
      if (reply_valid && reply_ready) begin
        position <= position + 6'd1;
        ahead <= ahead + 6'd1;
        reply_data <= next_byte;
        if (reply_last)
          pending <= 1'b0;
      end
    end
  end

  assign reply_valid = pending;
  assign reply_last = position == 6'(FRAME_BYTES - 1);
endmodule
