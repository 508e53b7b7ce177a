// host side of the rgmii link; the including module declares
// host_rxc, host_rxd, host_rx_ctl (driven toward the tile) and host_txc, host_txd, host_tx_ctl (from it)

typedef byte unsigned host_bytes_t[$];

typedef struct packed {
  logic [7:0]  kind;
  logic [15:0] count;
  logic [31:0] address;
  logic [31:0] data;
} host_op_t;

typedef host_op_t host_ops_t[$];

typedef struct packed {
  logic [47:0] mac;
  logic [31:0] ip;
  logic [15:0] port;
} host_client_t;

localparam logic [47:0] HOST_TILE_MAC = 48'h02_00_00_52_49_43;
localparam logic [31:0] HOST_TILE_IP = 32'hC0_A8_0A_14;
localparam logic [15:0] HOST_TILE_PORT = 16'd50200;

localparam logic [7:0] HOST_OPEN = 8'd1;
localparam logic [7:0] HOST_TRANSACT = 8'd2;
localparam logic [7:0] HOST_CLOSE = 8'd3;
localparam logic [7:0] HOST_READ = 8'd1;
localparam logic [7:0] HOST_WRITE = 8'd2;
localparam logic [7:0] HOST_BLOCK = 8'd3;

// frames seen on the transmit pins, checked for preamble and fcs
byte unsigned host_rx_bytes[$];
int host_rx_lengths[$];
int host_bad_frames = 0;
// end of each frame on the transmit pins, and of the last frame sent on the receive pins
longint host_rx_ends[$];
longint host_frame_end = 0;
longint host_send_end = 0;

// last reply
logic [7:0]  reply_command;
logic [31:0] reply_session;
logic [31:0] reply_sequence;
logic [15:0] reply_op_count;
logic [7:0]  reply_status;
byte unsigned reply_body[$];
host_bytes_t reply_frame;

function automatic logic [31:0] host_crc32(host_bytes_t data);
  logic [31:0] crc = 32'hFFFF_FFFF;
  foreach (data[i]) begin
    crc = crc ^ {24'h0, data[i]};
    for (int b = 0; b < 8; b++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
  end
  return ~crc;
endfunction

function automatic logic [15:0] host_sum(host_bytes_t data, int first, int length, logic [31:0] start);
  logic [31:0] sum = start;
  for (int i = 0; i < length; i += 2)
    sum += {16'h0, data[first + i], (i + 1 < length) ? data[first + i + 1] : 8'h00};
  while (sum[31:16] != 0)
    sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
  return sum[15:0];
endfunction

function automatic void host_put(ref host_bytes_t data, input logic [63:0] value, input int bytes);
  for (int i = bytes - 1; i >= 0; i--)
    data.push_back(value[8*i +: 8]);
endfunction

function automatic host_bytes_t host_udp_frame(host_client_t client, logic [47:0] destination_mac,
                                               logic [31:0] destination_ip, logic [15:0] destination_port,
                                               host_bytes_t payload, bit bad_udp_checksum);
  host_bytes_t frame;
  logic [15:0] checksum;
  int udp_length = payload.size() + 8;
  host_put(frame, destination_mac, 6);
  host_put(frame, client.mac, 6);
  host_put(frame, 16'h0800, 2);
  host_put(frame, 16'h4500, 2);
  host_put(frame, 16'(udp_length + 20), 2);
  host_put(frame, 16'h1234, 2);
  host_put(frame, 16'h4000, 2);
  host_put(frame, 16'h4011, 2);
  host_put(frame, 16'h0000, 2);
  host_put(frame, client.ip, 4);
  host_put(frame, destination_ip, 4);
  checksum = ~host_sum(frame, 14, 20, 0);
  frame[24] = checksum[15:8];
  frame[25] = checksum[7:0];
  host_put(frame, client.port, 2);
  host_put(frame, destination_port, 2);
  host_put(frame, 16'(udp_length), 2);
  host_put(frame, 16'h0000, 2);
  foreach (payload[i])
    frame.push_back(payload[i]);
  checksum = ~host_sum(frame, 34, udp_length, {16'h0, client.ip[31:16]} + {16'h0, client.ip[15:0]}
                       + {16'h0, destination_ip[31:16]} + {16'h0, destination_ip[15:0]} + 32'h11 + udp_length);
  if (checksum == 16'h0)
    checksum = 16'hFFFF;
  if (bad_udp_checksum)
    checksum = checksum ^ 16'h0100;
  frame[40] = checksum[15:8];
  frame[41] = checksum[7:0];
  return frame;
endfunction

function automatic host_bytes_t host_arp_request(host_client_t client, logic [31:0] target_ip);
  host_bytes_t frame;
  host_put(frame, 48'hFFFF_FFFF_FFFF, 6);
  host_put(frame, client.mac, 6);
  host_put(frame, 16'h0806, 2);
  host_put(frame, 64'h0001_0800_0604_0001, 8);
  host_put(frame, client.mac, 6);
  host_put(frame, client.ip, 4);
  host_put(frame, 48'h0, 6);
  host_put(frame, target_ip, 4);
  return frame;
endfunction

function automatic host_bytes_t host_request(logic [7:0] command, logic [31:0] session, logic [31:0] sequence_number,
                                             host_ops_t ops);
  host_bytes_t payload;
  host_put(payload, 16'h5254, 2);
  host_put(payload, 8'd1, 1);
  host_put(payload, command, 1);
  host_put(payload, session, 4);
  host_put(payload, sequence_number, 4);
  host_put(payload, 16'(ops.size()), 2);
  host_put(payload, 16'h0, 2);
  foreach (ops[i]) begin
    host_put(payload, ops[i].kind, 1);
    host_put(payload, 8'h0, 1);
    host_put(payload, ops[i].count, 2);
    host_put(payload, ops[i].address, 4);
    host_put(payload, ops[i].data, 4);
  end
  return payload;
endfunction

// one byte per rxc period, data moved a quarter period after each edge as an rgmii-id phy does
task automatic host_send(host_bytes_t frame, bit bad_fcs = 0);
  host_bytes_t octets;
  logic [31:0] fcs;
  while (frame.size() < 60)
    frame.push_back(8'h00);
  fcs = host_crc32(frame);
  if (bad_fcs)
    fcs = fcs ^ 32'h0000_0400;
  repeat (7) octets.push_back(8'h55);
  octets.push_back(8'hD5);
  foreach (frame[i])
    octets.push_back(frame[i]);
  for (int i = 0; i < 4; i++)
    octets.push_back(fcs[8*i +: 8]);
  foreach (octets[i]) begin
    @(negedge host_rxc);
    #(HOST_QUARTER);
    host_rxd = octets[i][3:0];
    host_rx_ctl = 1'b1;
    @(posedge host_rxc);
    #(HOST_QUARTER);
    host_rxd = octets[i][7:4];
    host_rx_ctl = 1'b1;
  end
  @(negedge host_rxc);
  #(HOST_QUARTER);
  host_rx_ctl = 1'b0;
  host_rxd = 4'h0;
  host_send_end = $time;
  repeat (12) @(posedge host_rxc);
endtask

task automatic host_receive_loop();
  byte unsigned low;
  host_bytes_t frame;
  forever begin
    @(posedge host_txc);
    if (host_tx_ctl) begin
      frame.delete();
      while (host_tx_ctl) begin
        low = {4'h0, host_txd};
        @(negedge host_txc);
        frame.push_back({host_txd, low[3:0]});
        @(posedge host_txc);
      end
      begin
        int start = 0;
        while (start < frame.size() && frame[start] == 8'h55)
          start++;
        if (start != 7 || start >= frame.size() || frame[start] != 8'hD5 || frame.size() < start + 1 + 64) begin
          host_bad_frames++;
          $display("%t host: malformed preamble or short frame (%0d bytes)", $time, frame.size());
        end else begin
          host_bytes_t body;
          for (int i = start + 1; i < frame.size() - 4; i++)
            body.push_back(frame[i]);
          if (host_crc32(body) != {frame[frame.size()-1], frame[frame.size()-2], frame[frame.size()-3], frame[frame.size()-4]}) begin
            host_bad_frames++;
            $display("%t host: fcs error", $time);
          end else begin
            foreach (body[i])
              host_rx_bytes.push_back(body[i]);
            host_rx_lengths.push_back(body.size());
            host_rx_ends.push_back($time);
          end
        end
      end
    end
  end
endtask

task automatic host_next_frame(output host_bytes_t frame, output bit found, input int timeout_us = 200);
  found = 0;
  frame.delete();
  for (int t = 0; t < timeout_us * 10 && host_rx_lengths.size() == 0; t++)
    #100ns;
  if (host_rx_lengths.size() != 0) begin
    int length = host_rx_lengths.pop_front();
    host_frame_end = host_rx_ends.pop_front();
    for (int i = 0; i < length; i++)
      frame.push_back(host_rx_bytes.pop_front());
    found = 1;
  end
endtask

// waits for a udp reply to the client and parses the protocol header; returns 0 on time-out or a bad reply
task automatic host_reply(host_client_t client, output bit ok, input int timeout_us = 200);
  host_bytes_t frame;
  bit found;
  int udp_length;
  ok = 0;
  host_next_frame(frame, found, timeout_us);
  reply_frame = frame;
  if (!found)
    return;
  if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != client.mac
      || {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != HOST_TILE_MAC
      || {frame[12], frame[13]} != 16'h0800 || host_sum(frame, 14, 20, 0) != 16'hFFFF
      || {frame[26], frame[27], frame[28], frame[29]} != HOST_TILE_IP
      || {frame[30], frame[31], frame[32], frame[33]} != client.ip
      || {frame[34], frame[35]} != HOST_TILE_PORT || {frame[36], frame[37]} != client.port) begin
    $display("%t host: reply with wrong addresses", $time);
    return;
  end
  udp_length = {frame[38], frame[39]};
  if ({frame[16], frame[17]} != 16'(udp_length + 20) || udp_length < 24 || frame.size() < 34 + udp_length) begin
    $display("%t host: reply with wrong lengths", $time);
    return;
  end
  if ({frame[42], frame[43]} != 16'h5254 || frame[44] != 8'd1) begin
    $display("%t host: reply with wrong magic", $time);
    return;
  end
  reply_command = frame[45];
  reply_session = {frame[46], frame[47], frame[48], frame[49]};
  reply_sequence = {frame[50], frame[51], frame[52], frame[53]};
  reply_op_count = {frame[54], frame[55]};
  reply_status = frame[56];
  reply_body.delete();
  for (int i = 58; i < 34 + udp_length; i++)
    reply_body.push_back(frame[i]);
  ok = 1;
endtask

function automatic logic [31:0] reply_word(int offset);
  if (offset + 3 >= reply_body.size())
    return 32'hDEAD_DEAD;
  return {reply_body[offset], reply_body[offset+1], reply_body[offset+2], reply_body[offset+3]};
endfunction

function automatic host_op_t op_read(logic [31:0] address);
  return '{kind: HOST_READ, count: 16'd1, address: address, data: 32'h0};
endfunction

function automatic host_op_t op_write(logic [31:0] address, logic [31:0] data);
  return '{kind: HOST_WRITE, count: 16'd1, address: address, data: data};
endfunction

function automatic host_op_t op_block(logic [31:0] address, int count);
  return '{kind: HOST_BLOCK, count: 16'(count), address: address, data: 32'h0};
endfunction
