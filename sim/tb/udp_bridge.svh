// datagrams of host tools on the loopback address, carried to the tile's RGMII pins and back

typedef class Tests;

import "DPI-C" function int udp_bridge_open(input int port);
import "DPI-C" function void udp_bridge_seed(input longint seed);
import "DPI-C" function void udp_bridge_impair(input int direction, input int drop, input int duplicate, input int delay,
                                               input longint delay_max);
import "DPI-C" function int udp_bridge_receive(input longint now, output int client);
import "DPI-C" function int udp_bridge_byte(input int index);
import "DPI-C" function void udp_bridge_put(input int index, input int value);
import "DPI-C" function void udp_bridge_send(input longint now, input int client, input int length);
import "DPI-C" function void udp_bridge_flush(input longint now);
import "DPI-C" function longint udp_bridge_count(input int direction, input int which);
import "DPI-C" function string udp_bridge_client_name(input int client);
import "DPI-C" function void udp_bridge_close();

// clients of the testbench itself: the start probe and the clients that replace a session
localparam int BRIDGE_INTERNAL = 1000;
localparam int BRIDGE_PLANT = BRIDGE_INTERNAL + 100;
localparam logic [31:0] BRIDGE_SPY_END = REG_SPY + 32'h0080_0000;

int bridge_poll_ns = 2000;
string bridge_stop_text = "stop";
bit bridge_streams = 1'b1;
bit bridge_lose_mdio = 1'b0;
int bridge_replace_clients = 4;
int bridge_service_bar_ns = 0;
int bridge_mark_percent = 60;
// a must-fail run: a simulated client sends the operations of the first executed write
// request of a tool again, so that the tile runs those writes twice
bit bridge_plant_replay = 1'b0;
byte unsigned bridge_plant_body[$];

bit bridge_ready = 1'b0;
bit bridge_stopped = 1'b0;
int bridge_replacements = 0;
bit bridge_lost_keys [string];
// A rival client, the first of the second replacement, writes MDIO_COMMAND (a read of PHY 1
// register 3) until its frame is accepted, so that the counts of the lost write are ambiguous.
bit bridge_rival = 1'b0;
int bridge_rival_state = 0;
logic [31:0] bridge_rival_session;
logic [31:0] bridge_rival_sequence;
longint bridge_rival_due = -1;
bit bridge_rival_next = 1'b1;
int bridge_rival_writes = 0;
localparam logic [31:0] BRIDGE_RIVAL_COMMAND = 32'h0823_0000;
int bridge_lost_replies = 0;
int bridge_datagrams_in = 0;
int bridge_datagrams_out = 0;
int bridge_arp_sent [int];
int bridge_arp_answered [int];
bit bridge_known [int];
int bridge_writes_seen [logic [63:0]];
int bridge_taps [LINK_COUNT];
longint bridge_core_ready = -1;
// The output lanes are looped into links 1, 3, 5 and 7 for the tool's link test, and one
// loop can take byte masks. A must-fail run adds a mask of one bit that the run does not
// expect.
bit bridge_loops = 1'b0;
int bridge_mask_lane = -1;

// Each datagram sent to the tile's protocol port is followed from the receive pins through
// the request queue and the engine to its reply at the transmit pins. One that gets no
// reply must have been dropped by a rule of the specification: over 1,472 bytes, a bad
// frame that the bridge sent on purpose, no room in the queue, or an Ethernet reset.
localparam int ACCOUNT_HELD = 2048;
localparam longint ACCOUNT_CYCLE = 8000;
localparam int ACCOUNT_SENDER_BYTES = 12;
localparam int ACCOUNT_LONGEST = 1472;
// from the engine's start of a reply to the end of its frame at the pins, 1,526 bytes at most
localparam longint ACCOUNT_REPLY_WINDOW = 40_000_000;
localparam longint ACCOUNT_SETTLE = 2_000_000_000;

class BridgeDatagram;
  int number;
  int client;
  host_bytes_t payload;
  bit bad_frame = 1'b0;
  longint sent = -1;
  // 0 on the pins, 1 waiting in the queue, 2 replayed, 3 reply started, 4 settled
  int stage = 0;
  string outcome = "";
  bit allowed = 1'b0;
  bit full_drop = 1'b0;
  int arrival = -1;
  longint first_at = -1;
  longint end_at = -1;
  longint replay_start = -1;
  longint replay_at = -1;
  longint reply_at = -1;
  BridgeDatagram ahead[$];

  function int space();
    return payload.size() + ACCOUNT_SENDER_BYTES;
  endfunction

  function string name();
    string who, what, command;
    if (client >= BRIDGE_INTERNAL) who = $sformatf("simulated client %0d", client);
    else who = udp_bridge_client_name(client);
    command = $sformatf("command %0d", payload.size() > 3 ? payload[3] : 0);
    if (payload.size() > 3 && payload[3] == HOST_OPEN) command = "open";
    if (payload.size() > 3 && payload[3] == HOST_TRANSACT) command = "transact";
    if (payload.size() > 3 && payload[3] == HOST_CLOSE) command = "close";
    if (payload.size() < 16 || payload[0] != 8'h52 || payload[1] != 8'h54)
      what = "not a protocol request";
    else
      what = $sformatf("%s session %08h sequence %0d", command, {payload[4], payload[5], payload[6], payload[7]},
                       {payload[8], payload[9], payload[10], payload[11]});
    return $sformatf("datagram %0d from %s, %s, %0d bytes, sent at %0d ns", number, who, what, payload.size(),
                     sent / 1000);
  endfunction
endclass

BridgeDatagram account_all[$];
BridgeDatagram account_pins[$];
BridgeDatagram account_waiting[$];
BridgeDatagram account_engine[$];
BridgeDatagram account_replying[$];
int account_arrivals = 0;
host_bytes_t account_in_bytes;
host_bytes_t account_out_bytes;
bit account_in_open = 1'b0;
longint account_in_first = -1;
longint account_out_first = -1;
BridgeDatagram account_in_ahead[$];
// reads of REQUEST_DROPS: the datagram that executed each, and the value
BridgeDatagram account_drop_readers[$];
logic [31:0] account_drop_values[$];
// a must-fail run: the reply frame of this number is removed before it is accounted
int bridge_plant_lost_reply = 0;
// requests over this many bytes are sent three times back to back, so that the third copy
// finds the queue full while the second waits for the first
int bridge_copies_over = 0;
bit bridge_rules_shown = 1'b0;
int bridge_tool_replies = 0;
longint account_last_event = 0;

function automatic void account_settle(BridgeDatagram d, string outcome, bit allowed);
  d.stage = 4;
  d.outcome = outcome;
  d.allowed = allowed;
endfunction

function automatic bit account_from(BridgeDatagram d, logic [31:0] ip, logic [15:0] port);
  return bridge_client(d.client).ip == ip && bridge_client(d.client).port == port;
endfunction

function automatic void account_sent(int client, host_bytes_t payload, bit bad_frame, longint sent);
  BridgeDatagram d;
  d = new;
  d.number = account_all.size();
  d.client = client;
  d.payload = payload;
  d.bad_frame = bad_frame;
  d.sent = sent;
  account_all.push_back(d);
  account_pins.push_back(d);
endfunction

// a datagram that never reached the queue's input
function automatic void account_missing(BridgeDatagram d);
  if (d.payload.size() > ACCOUNT_LONGEST)
    account_settle(d, "dropped by the UDP receiver, over 1,472 bytes", 1'b1);
  else if (d.bad_frame)
    account_settle(d, "dropped as the bad frame that the bridge sent", 1'b1);
  else
    account_settle(d, "never reached the request queue", 1'b0);
endfunction

// Kept datagrams ahead of it whose replay had not ended at its first byte held their space
// then, less a place for every cycle of their replay (three cycles are given away for the
// queue's lag). The specification keeps every datagram that fits within 2,048 bytes with them.
function automatic void account_dropped(BridgeDatagram d);
  int waiting;
  string which;
  waiting = 0;
  which = "";
  foreach (d.ahead[i])
    if (d.ahead[i].replay_at >= d.first_at || (d.ahead[i].replay_at < 0 && !d.ahead[i].full_drop && d.ahead[i].stage < 4)) begin
      int held;
      held = d.ahead[i].space();
      if (d.ahead[i].replay_start >= 0 && d.ahead[i].replay_start < d.first_at
          && (d.first_at - d.ahead[i].replay_start) / ACCOUNT_CYCLE > 3)
        held = held - int'((d.first_at - d.ahead[i].replay_start) / ACCOUNT_CYCLE - 3);
      if (held > 0) begin
        waiting = waiting + held;
        if (which != "") which = {which, ", "};
        which = {which, $sformatf("%0d", d.ahead[i].number)};
      end
    end
  if (waiting + d.space() > ACCOUNT_HELD) begin
    d.full_drop = 1'b1;
    account_settle(d, $sformatf("dropped by the request queue, full (%0d bytes of datagrams %s held at its first byte, %0d more needed)",
                                waiting, which, d.space()), 1'b1);
  end else begin
    account_settle(d, $sformatf("dropped by the request queue with room (%0d bytes held at its first byte, %0d more needed)",
                                waiting, d.space()), 1'b0);
  end
endfunction

function automatic void account_arrive(bit good, logic [31:0] ip, logic [15:0] port);
  BridgeDatagram d;
  while (account_pins.size() > 0
         && !(account_from(account_pins[0], ip, port) && (!good || account_in_bytes == account_pins[0].payload)))
    account_missing(account_pins.pop_front());
  if (account_pins.size() == 0) begin
    Checks::check_fail($sformatf("udp bridge: a datagram of %0d bytes from %h port %0d reached the request queue, the bridge sent none",
                                 account_in_bytes.size(), ip, port));
    return;
  end
  d = account_pins.pop_front();
  d.first_at = account_in_first;
  d.end_at = $time;
  d.ahead = account_in_ahead;
  d.arrival = account_arrivals++;
  if (!good) begin
    if (d.payload.size() > ACCOUNT_LONGEST)
      account_settle(d, "dropped by the UDP receiver, over 1,472 bytes", 1'b1);
    else if (d.bad_frame)
      account_settle(d, "dropped as the bad frame that the bridge sent", 1'b1);
    else
      account_settle(d, "refused by the MAC or the UDP receiver as a bad frame", 1'b0);
    return;
  end
  d.stage = 1;
  account_waiting.push_back(d);
endfunction

function automatic void account_replayed(logic [31:0] ip, logic [15:0] port);
  BridgeDatagram d;
  while (account_waiting.size() > 0
         && !(account_from(account_waiting[0], ip, port) && account_out_bytes == account_waiting[0].payload))
    account_dropped(account_waiting.pop_front());
  if (account_waiting.size() == 0) begin
    Checks::check_fail($sformatf("udp bridge: the request queue replayed %0d bytes from %h port %0d, which match no waiting datagram",
                                 account_out_bytes.size(), ip, port));
    return;
  end
  d = account_waiting.pop_front();
  d.stage = 2;
  d.replay_start = account_out_first;
  d.replay_at = $time;
  account_engine.push_back(d);
endfunction

function automatic void account_reply_started(logic [31:0] ip, logic [15:0] port);
  BridgeDatagram d;
  while (account_engine.size() > 0 && !account_from(account_engine[0], ip, port))
    account_settle(account_engine.pop_front(), "replayed to the engine, which started no reply", 1'b0);
  if (account_engine.size() == 0) begin
    Checks::check_fail($sformatf("udp bridge: the engine started a reply to %h port %0d for no replayed datagram", ip, port));
    return;
  end
  d = account_engine.pop_front();
  d.stage = 3;
  d.reply_at = $time;
  account_replying.push_back(d);
endfunction

// an Ethernet reset empties the queue and the engine, and the MAC drops the frame it receives
function automatic void account_reset();
  while (account_pins.size() > 0 && account_pins[0].sent <= $time)
    account_settle(account_pins.pop_front(), "lost to an Ethernet reset on its way to the queue", 1'b1);
  foreach (account_waiting[i]) account_settle(account_waiting[i], "lost to an Ethernet reset in the queue", 1'b1);
  foreach (account_engine[i]) account_settle(account_engine[i], "lost to an Ethernet reset in the engine", 1'b1);
  foreach (account_replying[i])
    account_settle(account_replying[i], "lost to an Ethernet reset while its reply was sent", 1'b1);
  account_waiting.delete();
  account_engine.delete();
  account_replying.delete();
  account_in_open = 1'b0;
  account_in_bytes.delete();
  account_out_bytes.delete();
endfunction

always @(posedge dut.bridge.clock_eth) begin
  if (dut.bridge.payload_valid || dut.bridge.request_valid || dut.bridge.send_start || dut.bridge.reset_protocol)
    account_last_event = $time;
  if (dut.bridge.reset_protocol) begin
    if (account_all.size() > 0) account_reset();
  end else begin
    if (dut.bridge.payload_valid) begin
      if (!account_in_open) begin
        account_in_open = 1'b1;
        account_in_first = $time;
        account_in_ahead = account_waiting;
        account_in_bytes.delete();
      end
      account_in_bytes.push_back(dut.bridge.payload_data);
    end
    // eth_udp ends every frame, also those that carry no payload for the queue
    if (dut.bridge.payload_end && account_in_open) begin
      account_arrive(dut.bridge.payload_good, dut.bridge.source_ip, dut.bridge.source_port);
      account_in_open = 1'b0;
      account_in_bytes.delete();
    end
    if (dut.bridge.request_valid) begin
      if (account_out_bytes.size() == 0) account_out_first = $time;
      account_out_bytes.push_back(dut.bridge.request_data);
    end
    if (dut.bridge.request_end) begin
      account_replayed(dut.bridge.request_ip, dut.bridge.request_port);
      account_out_bytes.delete();
    end
    if (dut.bridge.send_start)
      account_reply_started(dut.bridge.send_ip, dut.bridge.send_port);
  end
end

// the reply frame at the pins settles the oldest started reply of its client and command
function automatic void account_reply_left(int index, host_bytes_t payload, longint ended, bit first_reply);
  BridgeDatagram d;
  while (account_replying.size() > 0
         && !(account_replying[0].client == index && payload.size() >= 16 && account_replying[0].payload.size() >= 4
              && payload[3] == (account_replying[0].payload[3] | 8'h80)
              && ended - account_replying[0].reply_at <= ACCOUNT_REPLY_WINDOW))
    account_settle(account_replying.pop_front(), "answered by the engine, but no reply left the tile", 1'b0);
  if (account_replying.size() == 0) begin
    Checks::check_fail($sformatf("udp bridge: a reply to client %0d left the tile for no datagram", index));
    return;
  end
  d = account_replying.pop_front();
  account_settle(d, "answered", 1'b1);

  // reads of REQUEST_DROPS in an executed request
  if (first_reply && payload.size() >= 16 && payload[3] == (HOST_TRANSACT | 8'h80) && payload[14] == 8'd0) begin
    int at = 16;
    for (int op = 0; op < {payload[12], payload[13]} && at + 12 <= payload.size(); op++) begin
      int words;
      words = payload[at] == HOST_BLOCK ? {payload[at + 2], payload[at + 3]} : 0;
      if (payload[at] == HOST_READ && payload[at + 1] == 8'd0 && bridge_word(payload, at + 4) == REG_REQUEST_DROPS) begin
        account_drop_readers.push_back(d);
        account_drop_values.push_back(bridge_word(payload, at + 8));
      end
      at += 12 + 4 * words;
    end
  end
endfunction

// one transact request of a tool, as numbered by its session
class BridgeRequest;
  int client;
  logic [31:0] session;
  logic [31:0] number;
  byte unsigned body[$];
  logic [63:0] writes[$];
  int copies = 0;
  int replies = 0;
  bit executed = 1'b0;
  bit drain = 1'b0;
  bit mdio = 1'b0;
  longint sent = -1;
  longint service = -1;
endclass

class BridgeFrame;
  host_bytes_t bytes;
  string key;
  bit bad_fcs;
endclass

BridgeRequest bridge_requests [string];
string bridge_keys[$];
BridgeFrame bridge_outbox[$];

function automatic host_client_t bridge_client(int index);
  host_client_t client;
  client.mac = 48'h02_00_00_01_00_00 | 48'(index);
  client.ip = 32'hC0_A8_0B_01 + 32'(index);
  client.port = 16'(41000 + index);
  return client;
endfunction

function automatic logic [31:0] bridge_word(host_bytes_t data, int offset);
  return {data[offset], data[offset + 1], data[offset + 2], data[offset + 3]};
endfunction

function automatic void bridge_queue(host_bytes_t frame, string key, bit bad_fcs = 1'b0);
  BridgeFrame item;
  item = new;
  item.bytes = frame;
  item.key = key;
  item.bad_fcs = bad_fcs;
  bridge_outbox.push_back(item);
endfunction

function automatic void bridge_arp(int index);
  bridge_queue(host_arp_request(bridge_client(index), HOST_TILE_IP), "");
  if (!bridge_arp_sent.exists(index)) bridge_arp_sent[index] = 0;
  bridge_arp_sent[index]++;
endfunction

// The tile drops a datagram that arrives while it holds a request, so the rival sends its
// request again after 50 us without a reply, and a new one 5 us after a refusal.
function automatic void bridge_rival_command();
  if (bridge_rival_next) bridge_rival_sequence++;
  bridge_queue(host_udp_frame(bridge_client(BRIDGE_INTERNAL + 1), HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                              host_request(HOST_TRANSACT, bridge_rival_session, bridge_rival_sequence,
                                           '{op_write(REG_MDIO_COMMAND, BRIDGE_RIVAL_COMMAND)}), 0), "");
  bridge_rival_next = 1'b0;
  bridge_rival_due = $time + 50000000;
endfunction

// sessions of the simulated clients that take the entries of the tile
function automatic void bridge_replace();
  host_ops_t none;
  bridge_replacements++;
  if (bridge_rival && bridge_replacements == 2) bridge_rival_state = 1;
  for (int k = 1; k <= bridge_replace_clients; k++)
    bridge_queue(host_udp_frame(bridge_client(BRIDGE_INTERNAL + k), HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                                host_request(HOST_OPEN, 0, 0, none), 0), "");
  $display("%t tile_tb: udp bridge: %0d simulated clients open sessions", $time, bridge_replace_clients);
endfunction

function automatic void bridge_request(int client, host_bytes_t payload, output string key);
  BridgeRequest request;
  logic [31:0] session, number;
  int count;
  key = "";
  if (payload.size() < 16 || payload[0] != 8'h52 || payload[1] != 8'h54 || payload[3] != HOST_TRANSACT) return;
  session = bridge_word(payload, 4);
  number = bridge_word(payload, 8);
  count = {payload[12], payload[13]};
  key = $sformatf("%0d/%08h/%08h", client, session, number);
  if (bridge_requests.exists(key)) begin
    request = bridge_requests[key];
    if (request.body.size() != payload.size() - 16)
      Checks::check_fail($sformatf("udp bridge: %s sent sequence %0d of session %08h again with other operations",
                                   udp_bridge_client_name(client), number, session));
    else
      foreach (request.body[i])
        if (request.body[i] != payload[16 + i]) begin
          Checks::check_fail($sformatf("udp bridge: %s sent sequence %0d of session %08h again with other operations",
                                       udp_bridge_client_name(client), number, session));
          break;
        end
    request.copies++;
    return;
  end
  request = new;
  request.client = client;
  request.session = session;
  request.number = number;
  request.copies = 1;
  for (int i = 16; i < payload.size(); i++)
    request.body.push_back(payload[i]);
  for (int op = 0; op < count && 16 + 12 * op + 12 <= payload.size(); op++) begin
    int at = 16 + 12 * op;
    logic [31:0] address, data;
    address = bridge_word(payload, at + 4);
    data = bridge_word(payload, at + 8);
    if (payload[at] == HOST_WRITE) begin
      request.writes.push_back({address, data});
      if (address == REG_MDIO_COMMAND) request.mdio = 1'b1;
    end
  end
  // a drain request: a block read of 256 and one of 102 words of the spy window
  if (count == 2 && payload.size() == 40 && payload[16] == HOST_BLOCK && payload[28] == HOST_BLOCK
      && {payload[18], payload[19]} == 16'd256 && {payload[30], payload[31]} == 16'd102
      && bridge_word(payload, 20) >= REG_SPY && bridge_word(payload, 20) < BRIDGE_SPY_END
      && bridge_word(payload, 32) >= REG_SPY && bridge_word(payload, 32) < BRIDGE_SPY_END)
    request.drain = 1'b1;
  bridge_requests[key] = request;
  bridge_keys.push_back(key);
endfunction

task automatic bridge_datagram(int client, int length);
  host_bytes_t payload;
  string text;
  string key;
  for (int i = 0; i < length; i++)
    payload.push_back(8'(udp_bridge_byte(i)));
  if (length == bridge_stop_text.len()) begin
    text = "";
    foreach (payload[i])
      text = $sformatf("%s%c", text, payload[i]);
    if (text == bridge_stop_text) begin
      $display("%t tile_tb: udp bridge: stop from %s", $time, udp_bridge_client_name(client));
      bridge_stopped = 1'b1;
      return;
    end
  end
  bridge_datagrams_in++;
  if (!bridge_known.exists(client)) begin
    bridge_known[client] = 1'b1;
    $display("%t tile_tb: udp bridge: %s is client %0d (%h, port %0d)", $time, udp_bridge_client_name(client), client,
             bridge_client(client).ip, bridge_client(client).port);
    bridge_arp(client);
  end
  bridge_request(client, payload, key);
  if (bridge_copies_over > 0 && payload.size() > bridge_copies_over) begin
    bridge_datagrams_in += 2;
    repeat (2)
      bridge_queue(host_udp_frame(bridge_client(client), HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT, payload, 0), key);
  end
  bridge_queue(host_udp_frame(bridge_client(client), HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT, payload, 0), key);

  // the first long request comes once more with a bad FCS and once padded to 1,480 bytes
  if (bridge_copies_over > 0 && payload.size() > bridge_copies_over && !bridge_rules_shown) begin
    host_bytes_t long_payload;
    bridge_rules_shown = 1'b1;
    bridge_datagrams_in += 2;
    long_payload = payload;
    while (long_payload.size() < ACCOUNT_LONGEST + 8) long_payload.push_back(8'h00);
    bridge_queue(host_udp_frame(bridge_client(client), HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT, payload, 0), "", 1'b1);
    bridge_queue(host_udp_frame(bridge_client(client), HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT, long_payload, 0), "");
  end
endtask

function automatic void bridge_tile_frame(host_bytes_t frame, longint ended);
  logic [15:0] ethertype;
  logic [47:0] destination;
  int index;
  int udp_length;
  host_bytes_t payload;
  bit lose;
  if (frame.size() < 42) begin
    Checks::check_fail($sformatf("udp bridge: frame of %0d bytes from the tile", frame.size()));
    return;
  end
  ethertype = {frame[12], frame[13]};
  destination = {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]};
  index = int'(destination[15:0]);
  if (destination[47:16] != 32'h0200_0001 || {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != HOST_TILE_MAC) begin
    Checks::check_fail($sformatf("udp bridge: frame from the tile to %h", destination));
    return;
  end

  if (ethertype == 16'h0806) begin
    if ({frame[20], frame[21]} != 16'h0002 || {frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]} != HOST_TILE_MAC
        || bridge_word(frame, 28) != HOST_TILE_IP
        || {frame[32], frame[33], frame[34], frame[35], frame[36], frame[37]} != destination
        || bridge_word(frame, 38) != bridge_client(index).ip)
      Checks::check_fail($sformatf("udp bridge: ARP reply fields to client %0d", index));
    if (!bridge_arp_answered.exists(index)) bridge_arp_answered[index] = 0;
    bridge_arp_answered[index]++;
    return;
  end

  udp_length = {frame[38], frame[39]};
  if (ethertype != 16'h0800 || frame[23] != 8'h11 || host_sum(frame, 14, 20, 0) != 16'hFFFF
      || bridge_word(frame, 26) != HOST_TILE_IP || bridge_word(frame, 30) != bridge_client(index).ip
      || {frame[34], frame[35]} != HOST_TILE_PORT || {frame[36], frame[37]} != bridge_client(index).port
      || udp_length < 8 || frame.size() < 34 + udp_length) begin
    Checks::check_fail($sformatf("udp bridge: frame from the tile to client %0d is not a UDP datagram of the tile", index));
    return;
  end
  for (int i = 42; i < 34 + udp_length; i++)
    payload.push_back(frame[i]);

  begin
    string key;
    bit first_reply;
    key = payload.size() >= 16 ? $sformatf("%0d/%08h/%08h", index, bridge_word(payload, 4), bridge_word(payload, 8)) : "";
    first_reply = payload.size() >= 16 && bridge_requests.exists(key) && bridge_requests[key].replies == 0;
    account_reply_left(index, payload, ended, first_reply);
  end

  lose = 1'b0;
  if (payload.size() >= 16 && payload[3] == (HOST_TRANSACT | 8'h80)) begin
    string key;
    key = $sformatf("%0d/%08h/%08h", index, bridge_word(payload, 4), bridge_word(payload, 8));
    if (bridge_requests.exists(key) && payload[14] == 8'd0) begin
      BridgeRequest request;
      request = bridge_requests[key];
      request.executed = 1'b1;
      request.replies++;
      if (request.service < 0 && request.sent >= 0) request.service = ended - request.sent;
      lose = bridge_lose_mdio && request.mdio;
      if (bridge_plant_replay && bridge_plant_body.size() == 0 && request.writes.size() != 0) begin
        host_ops_t none;
        bridge_plant_body = request.body;
        bridge_queue(host_udp_frame(bridge_client(BRIDGE_PLANT), HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                                    host_request(HOST_OPEN, 0, 0, none), 0), "");
      end
    end
  end
  if (payload.size() >= 16 && payload[3] == (HOST_OPEN | 8'h80) && index == BRIDGE_PLANT && payload[14] == 8'd0) begin
    host_bytes_t replay;
    host_put(replay, 64'h5254_0102, 4);
    host_put(replay, bridge_word(payload, 4), 4);
    host_put(replay, 32'd1, 4);
    host_put(replay, 16'(bridge_plant_body.size() / 12), 2);
    host_put(replay, 16'h0, 2);
    foreach (bridge_plant_body[i])
      replay.push_back(bridge_plant_body[i]);
    bridge_queue(host_udp_frame(bridge_client(BRIDGE_PLANT), HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT, replay, 0), "");
    $display("%t tile_tb: udp bridge: plant: a simulated client sends a tool's executed writes again", $time);
  end
  if (lose) begin
    string key;
    key = $sformatf("%0d/%08h/%08h", index, bridge_word(payload, 4), bridge_word(payload, 8));
    bridge_lost_replies++;
    $display("%t tile_tb: udp bridge: reply to the MDIO_COMMAND write of client %0d lost", $time, index);
    if (!bridge_lost_keys.exists(key)) begin
      bridge_lost_keys[key] = 1'b1;
      bridge_replace();
    end
    return;
  end

  // the rival client's session and its command until the tile accepts it
  if (index == BRIDGE_INTERNAL + 1 && payload.size() >= 16 && payload[14] == 8'd0) begin
    if (bridge_rival_state == 1 && payload[3] == (HOST_OPEN | 8'h80)) begin
      bridge_rival_session = bridge_word(payload, 4);
      bridge_rival_sequence = 0;
      bridge_rival_next = 1'b1;
      bridge_rival_state = 2;
      bridge_rival_command();
    end else if (bridge_rival_state == 2 && payload[3] == (HOST_TRANSACT | 8'h80) && payload.size() >= 28) begin
      bridge_rival_writes++;
      if (payload[17] == 8'd0) begin
        bridge_rival_state = 3;
        $display("%t tile_tb: udp bridge: rival client's MDIO_COMMAND %08h accepted", $time, BRIDGE_RIVAL_COMMAND);
      end else begin
        bridge_rival_next = 1'b1;
        bridge_rival_due = $time + 5000000;
      end
    end
  end

  if (index >= BRIDGE_INTERNAL) return;
  if (!bridge_known.exists(index)) begin
    Checks::check_fail($sformatf("udp bridge: datagram from the tile to client %0d, which sent none", index));
    return;
  end
  bridge_datagrams_out++;
  if (bridge_stopped) return;
  foreach (payload[i])
    udp_bridge_put(i, int'(payload[i]));
  udp_bridge_send($time, index, payload.size());
endfunction

task automatic bridge_from_tile();
  host_bytes_t frame;
  bit found;
  forever begin
    host_next_frame(frame, found, 0);
    if (!found) break;
    if (frame.size() >= 42 && {frame[12], frame[13]} == 16'h0800 && int'({frame[4], frame[5]}) < BRIDGE_INTERNAL) begin
      bridge_tool_replies++;
      if (bridge_tool_replies == bridge_plant_lost_reply) begin
        $display("%t tile_tb: udp bridge: plant: reply frame %0d of the tile to a tool removed before it is accounted", $time,
                 bridge_tool_replies);
        continue;
      end
    end
    bridge_tile_frame(frame, host_frame_end);
  end
endtask

// the only process that drives the receive pins in a host run
task automatic bridge_sender();
  forever begin
    BridgeFrame item;
    while (bridge_outbox.size() == 0) #10ns;
    item = bridge_outbox.pop_front();
    if (item.bytes.size() >= 42 && {item.bytes[12], item.bytes[13]} == 16'h0800 && item.bytes[23] == 8'h11
        && {item.bytes[36], item.bytes[37]} == HOST_TILE_PORT) begin
      host_bytes_t payload;
      for (int i = 42; i < 34 + {item.bytes[38], item.bytes[39]} && i < item.bytes.size(); i++)
        payload.push_back(item.bytes[i]);
      account_sent(int'({item.bytes[10], item.bytes[11]}), payload, item.bad_fcs, $time);
    end
    host_send(item.bytes, item.bad_fcs);
    if (item.key != "" && bridge_requests.exists(item.key) && bridge_requests[item.key].sent < 0)
      bridge_requests[item.key].sent = host_send_end;
  end
endtask

task automatic bridge_run();
  int port = 0;
  int handle;
  string file;
  int value;
  int drop, duplicate, delay, delay_us;
  longint seed = 1;
  void'($value$plusargs("udp_port=%d", port));
  port = udp_bridge_open(port);
  if (port < 0) begin
    Checks::check_fail("udp bridge: no socket on the loopback address");
    bridge_stopped = 1'b1;
    return;
  end
  if ($value$plusargs("udp_seed=%d", value)) seed = value;
  drop = 0;
  duplicate = 0;
  delay = 0;
  delay_us = 0;
  void'($value$plusargs("udp_drop=%d", drop));
  void'($value$plusargs("udp_duplicate=%d", duplicate));
  void'($value$plusargs("udp_delay=%d", delay));
  void'($value$plusargs("udp_delay_us=%d", delay_us));
  udp_bridge_seed(seed);
  for (int direction = 0; direction < 2; direction++)
    udp_bridge_impair(direction, drop, duplicate, delay, longint'(delay_us) * 1000000);
  $display("tile_tb: udp bridge on 127.0.0.1:%0d, seed %0d, per mille dropped %0d, duplicated %0d, delayed %0d by up to %0d us",
           port, seed, drop, duplicate, delay, delay_us);
  if ($value$plusargs("udp_port_file=%s", file)) begin
    handle = $fopen(file, "w");
    if (handle == 0) Checks::check_fail({"udp bridge: cannot write ", file});
    else begin
      $fdisplay(handle, "%0d", port);
      $fclose(handle);
    end
  end
  $fflush;

  // the tile answers ARP once PLL B locks
  for (int attempt = 0; attempt < 200 && !bridge_arp_answered.exists(BRIDGE_INTERNAL); attempt++) begin
    bridge_arp(BRIDGE_INTERNAL);
    #10us;
    bridge_from_tile();
  end
  if (!bridge_arp_answered.exists(BRIDGE_INTERNAL)) begin
    Checks::check_fail("udp bridge: no ARP reply within 2 ms");
    bridge_stopped = 1'b1;
    return;
  end
  bridge_ready = 1'b1;
  $display("%t tile_tb: udp bridge ready", $time);
  $fflush;

  while (!bridge_stopped) begin
    int client;
    bridge_from_tile();
    for (int length = udp_bridge_receive($time, client); length >= 0 && !bridge_stopped;
         length = udp_bridge_receive($time, client))
      bridge_datagram(client, length);
    udp_bridge_flush($time);
    if (bridge_rival_state == 2 && bridge_rival_due >= 0 && $time >= bridge_rival_due) bridge_rival_command();
    #(longint'(bridge_poll_ns) * 1000);
  end
  udp_bridge_close();
endtask

always @(posedge dut.bridge.registers.clock)
  if (dut.bridge.registers.access_request && dut.bridge.registers.access_write) begin
    logic [63:0] write;
    write = {dut.bridge.registers.access_address, dut.bridge.registers.access_write_data};
    if (!bridge_writes_seen.exists(write)) bridge_writes_seen[write] = 0;
    bridge_writes_seen[write]++;
  end

always @(posedge dut.core_ready)
  bridge_core_ready = $time;

for (genvar i = 0; i < LINK_COUNT; i++) begin : bridge_tap_watch
  always @(dut.trigger.receiver[i].receiver.deserializer.delay_line.tap)
    bridge_taps[i] = dut.trigger.receiver[i].receiver.deserializer.delay_line.tap;
end

class Bridge;

  // Figures of the case for the tool's counters, the taps that the receivers stepped to,
  // and the falls of each link after it was first up. Times are in ns.
  static function void expectations();
    string causes [5] = '{"", "code", "crc", "length", "overflow"};
    int late = 0;
    for (int link = 0; link < LINK_COUNT; link++) begin
      string text;
      int falls = 0;
      foreach (link_down_begin[link][i])
        if (eye_first_up[link] >= 0 && link_down_begin[link][i] > eye_first_up[link]) falls++;
      text = $sformatf("tile_tb: expected link %0d good %0d marked %0d", link, CaseFiles::case_good_frames(link),
                       CaseFiles::case_marked_frames(link));
      for (int k = 1; k < 5; k++)
        text = $sformatf("%s %s %0d", text, causes[k], CaseFiles::case_dropped(link, causes[k]));
      $display("%s tap %0d up_at %0d falls %0d", text, bridge_taps[link], eye_first_up[link] / 1000, falls);
    end
    $display("tile_tb: expected core_ready_at %0d", bridge_core_ready / 1000);
    foreach (received_frames[i])
      if (received_frames[i].words[0][43]) late++;
    $display("tile_tb: expected EVENTS_OUT %0d LATE_COUNT %0d", received_frames.size(), late);
  endfunction

  // After the stop the datagrams still on their way are followed to their end. Those left
  // waiting once the engine has been idle for 20 us were dropped by the queue.
  static task settle_account();
    longint start;
    start = $time;
    while ($time - start < ACCOUNT_SETTLE
           && (bridge_outbox.size() > 0 || account_pins.size() > 0 || account_engine.size() > 0
               || account_replying.size() > 0 || !dut.bridge.protocol_idle || $time - account_last_event < 20_000_000)) begin
      bridge_from_tile();
      #1us;
    end
    bridge_from_tile();
    while (account_waiting.size() > 0)
      account_dropped(account_waiting.pop_front());
  endtask

  static function void account_report();
    string stages [4] = '{"still on its way to the request queue at the end", "still waiting in the request queue at the end",
                          "replayed, still at the engine at the end", "reply started, not at the pins at the end"};
    int answered, full, other, unaccounted;
    answered = 0;
    full = 0;
    other = 0;
    unaccounted = 0;
    foreach (account_all[i]) begin
      BridgeDatagram d;
      d = account_all[i];
      if (d.stage < 4) account_settle(d, stages[d.stage], 1'b0);
      if (!d.allowed) begin
        Checks::check_fail($sformatf("udp bridge: %s: %s", d.name(), d.outcome));
      end else if (d.outcome == "answered") begin
        answered = answered + 1;
      end else begin
        $display("tile_tb: udp bridge: %s: %s", d.name(), d.outcome);
      end
      if (d.outcome != "answered") begin
        string copies;
        copies = "";
        for (int k = 0; k < i; k++)
          if (account_all[k].client == d.client && account_all[k].payload == d.payload)
            copies = {copies, $sformatf(" %0d (%s)", account_all[k].number, account_all[k].outcome)};
        if (copies != "")
          $display("tile_tb: udp bridge: earlier copies of datagram %0d:%s", d.number, copies);
      end
    end
    foreach (account_all[i])
      if (account_all[i].allowed && account_all[i].full_drop) full = full + 1;
    foreach (account_all[i])
      if (!account_all[i].allowed) unaccounted = unaccounted + 1;
    other = account_all.size() - answered - full - unaccounted;
    $display("tile_tb: udp bridge: %0d datagrams to the tile accounted: %0d answered, %0d dropped by a full request queue, %0d dropped by other rules, %0d unaccounted",
             account_all.size(), answered, full, other, unaccounted);

    // each read of REQUEST_DROPS against the full-queue drops before its execution
    foreach (account_drop_readers[i]) begin
      BridgeDatagram reader;
      int lower, upper;
      reader = account_drop_readers[i];
      lower = 0;
      upper = 0;
      foreach (account_all[k])
        if (account_all[k].full_drop) begin
          if (account_all[k].arrival < reader.arrival) lower++;
          else if (account_all[k].end_at <= reader.reply_at) upper++;
        end
      upper += lower;
      $display("tile_tb: udp bridge: REQUEST_DROPS read as %0d by datagram %0d, %0d to %0d datagrams dropped by a full queue before it",
               account_drop_values[i], reader.number, lower, upper);
      if (account_drop_values[i] < lower || account_drop_values[i] > upper)
        Checks::check_fail($sformatf("udp bridge: REQUEST_DROPS read as %0d by datagram %0d, but %0d to %0d datagrams were dropped by a full queue before it",
                                     account_drop_values[i], reader.number, lower, upper));
    end
  endfunction

  static function void report();
    int expected [logic [63:0]];
    int executed = 0;
    int repeated = 0;
    int drains [2] = '{0, 0};
    int mismatches = 0;
    longint longest [2] = '{0, 0};
    longint shortest [2] = '{-1, -1};
    longint total [2] = '{0, 0};
    string during [2] = '{"beside the streams", "after the streams"};
    longint slowest = 0;
    int writes = 0;

    foreach (bridge_arp_sent[index])
      if (!bridge_arp_answered.exists(index))
        Checks::check_fail($sformatf("udp bridge: client %0d got no ARP reply", index));
    // requests that got no reply, apart from replies the bridge dropped on purpose
    $display("tile_tb: udp bridge: %0d datagrams to the tile, %0d back, %0d replies lost on purpose, %0d not answered",
             bridge_datagrams_in, bridge_datagrams_out, bridge_lost_replies,
             bridge_datagrams_in - bridge_datagrams_out - bridge_lost_replies);
    for (int direction = 0; direction < 2; direction++)
      $display("tile_tb: udp bridge: %s: %0d passed, %0d dropped, %0d duplicated, %0d delayed, %0d still held",
               direction == 0 ? "requests" : "replies", udp_bridge_count(direction, 0), udp_bridge_count(direction, 1),
               udp_bridge_count(direction, 2), udp_bridge_count(direction, 3), udp_bridge_count(direction, 4));

    // every write of a request that the tile executed reaches the register file exactly once
    foreach (bridge_keys[i]) begin
      BridgeRequest request;
      request = bridge_requests[bridge_keys[i]];
      if (!request.executed) continue;
      executed++;
      if (request.copies > 1) repeated++;
      foreach (request.writes[w]) begin
        if (!expected.exists(request.writes[w])) expected[request.writes[w]] = 0;
        expected[request.writes[w]]++;
        writes++;
      end
      if (request.service > slowest) slowest = request.service;
      if (request.drain && request.service >= 0) begin
        int after;
        after = (occupancy_end < 0 || request.sent + request.service > occupancy_end) ? 1 : 0;
        drains[after]++;
        total[after] += request.service;
        if (request.service > longest[after]) longest[after] = request.service;
        if (shortest[after] < 0 || request.service < shortest[after]) shortest[after] = request.service;
      end
    end
    // the rival's writes, refused ones included, reach the register file as well
    if (bridge_rival_writes > 0) begin
      if (!expected.exists({REG_MDIO_COMMAND, BRIDGE_RIVAL_COMMAND})) expected[{REG_MDIO_COMMAND, BRIDGE_RIVAL_COMMAND}] = 0;
      expected[{REG_MDIO_COMMAND, BRIDGE_RIVAL_COMMAND}] += bridge_rival_writes;
    end
    foreach (expected[write])
      if (!bridge_writes_seen.exists(write) || bridge_writes_seen[write] != expected[write]) begin
        mismatches++;
        Checks::check_fail($sformatf("udp bridge: write of %08h = %08h executed %0d times, requested %0d times",
                                     write[63:32], write[31:0], bridge_writes_seen.exists(write) ? bridge_writes_seen[write] : 0,
                                     expected[write]));
      end
    foreach (bridge_writes_seen[write])
      if (!expected.exists(write)) begin
        mismatches++;
        Checks::check_fail($sformatf("udp bridge: write of %08h = %08h executed %0d times, in no executed request",
                                     write[63:32], write[31:0], bridge_writes_seen[write]));
      end
    $display("tile_tb: udp bridge: %0d requests executed, %0d of them sent more than once, %0d writes, %0s",
             executed, repeated, writes, mismatches == 0 ? "each executed once" : "executions differ");
    $display("tile_tb: udp bridge: longest request from its last bit at the pins to its reply's last bit %0d ns",
             slowest / 1000);

    for (int after = 0; after < 2; after++) begin
      if (drains[after] > 0)
        $display("tile_tb: service of %0d drain requests %s, 256 + 102 spy words: shortest %0d ns, mean %0d ns, longest %0d ns",
                 drains[after], during[after], shortest[after] / 1000, total[after] / drains[after] / 1000,
                 longest[after] / 1000);
      if (bridge_service_bar_ns > 0) begin
        if (drains[after] == 0 && after == 0)
          Checks::check_fail($sformatf("udp bridge: no drain request of 256 + 102 spy words %s was measured", during[after]));
        else if (longest[after] > longint'(bridge_service_bar_ns) * 1000)
          Checks::check_fail($sformatf("drain request %s served in %0d ns, more than %0d ns", during[after],
                                       longest[after] / 1000, bridge_service_bar_ns));
      end
    end
    if (bridge_lose_mdio && bridge_lost_replies == 0)
      Checks::check_fail("udp bridge: no MDIO_COMMAND reply to lose");
    if (bridge_rival && bridge_rival_state != 3)
      Checks::check_fail("udp bridge: the rival client's MDIO_COMMAND was never accepted");

    for (int f = 0; f < phy.frames; f++)
      $display("tile_tb: phy frame %0d: operation %0d phy %0d register %0d data %04h answered %0d", f,
               phy.log_operation[f], phy.log_phy[f], phy.log_register[f], phy.log_data[f], phy.log_answered[f]);
    $display("tile_tb: phy frames %0d", phy.frames);
  endfunction

  // masks of one loop as LANE:MASK,MASK,... in hexadecimal
  static function void loop_masks_from(string text);
    int start;
    int value;
    if (text.len() < 3 || text.getc(1) != ":" || text.getc(0) < "0" || text.getc(0) > "3") begin
      Checks::check_fail({"udp bridge: loop masks ", text, " are not LANE:MASK,MASK,..."});
      return;
    end
    bridge_mask_lane = text.substr(0, 0).atoi();
    start = 2;
    for (int i = 2; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ",") begin
        value = text.substr(start, i - 1).atohex();
        if (value < 1 || value > 255) Checks::check_fail({"udp bridge: loop mask ", text.substr(start, i - 1), " is not 01 to ff"});
        else loop_masks[bridge_mask_lane].push_back(8'(value));
        start = i + 1;
      end
  endfunction

  static function void loop_report();
    for (int k = 0; k < LANE_COUNT; k++) begin
      $display("tile_tb: lane %0d into link %0d: %0d pattern characters, %0d starts, %0d bits flipped in %0d characters",
               k, LOOP_LINK[k], lane_pattern_checked[k], lane_pattern_starts[k], loop_bits_flipped[k], loop_replaced[k]);
      if (loop_masks[k].size() != 0)
        Checks::check_fail($sformatf("udp bridge: %0d masks not put on the loop of lane %0d", loop_masks[k].size(), k));
    end
    LinkTests::check_lane_faults(1, 0);
  endfunction

  // The tool loads the tables and settings and sets the run bit, which releases the
  // links. Its counters, drain and PHY accesses follow the end of the streams.
  static task test_host();
    string text;
    void'($value$plusargs("udp_poll_ns=%d", bridge_poll_ns));
    void'($value$plusargs("udp_stop=%s", bridge_stop_text));
    void'($value$plusargs("replace_clients=%d", bridge_replace_clients));
    void'($value$plusargs("service_bar_ns=%d", bridge_service_bar_ns));
    void'($value$plusargs("mark_percent=%d", bridge_mark_percent));
    bridge_lose_mdio = $test$plusargs("lose_mdio_reply");
    bridge_plant_replay = $test$plusargs("plant_replay");
    bridge_rival = $test$plusargs("rival_mdio");
    void'($value$plusargs("plant_lost_reply=%d", bridge_plant_lost_reply));
    if ($value$plusargs("udp_copies_over=%d", bridge_copies_over))
      $display("tile_tb: udp bridge: requests over %0d bytes sent three times", bridge_copies_over);
    if ($test$plusargs("no_streams")) bridge_streams = 1'b0;
    // the lanes may send their pattern and return to idles at any time
    if ($test$plusargs("loop_lanes")) begin
      LinkTests::loop_setup();
      LinkTests::expect_lanes(1'b1);
      LinkTests::stop_lanes();
      bridge_loops = 1'b1;
    end
    if ($value$plusargs("loop_masks=%s", text)) Bridge::loop_masks_from(text);
    if ($test$plusargs("plant_loop_error") && bridge_mask_lane >= 0) loop_masks[bridge_mask_lane].push_back(8'h01);

    if (bridge_streams) begin
      while (!dut.bridge.registers.run && !bridge_stopped) #1us;
      if (bridge_stopped) begin
        Checks::check_fail("the run bit was never set");
      end else begin
        $display("%t tile_tb: run bit set", $time);
        // the streams start once every link is up, as after the testbench's own bring-up
        while ((dut.link_up != '1 || !dut.core_ready) && !bridge_stopped) #1us;
        $display("%t tile_tb: links up", $time);
        Links::link_release();
        occupancy_end = Links::link_end_time();
        $display("tile_tb: streams start at %0t ns, end at %0t ns", link_release_time / 1000, Links::link_end_time() / 1000);
        $fflush;
        fork
          begin
            Tests::wait_until(link_release_time + (Links::link_end_time() - link_release_time) * bridge_mark_percent / 100);
            $display("%t tile_tb: streams %0d %% through", $time, bridge_mark_percent);
            $fflush;
          end
        join_none
        Tests::wait_streams_end();
        Checks::check_common(1, 0);
        Checks::check_exact();
        Bridge::expectations();
        $display("%t tile_tb: streams checked", $time);
      end
      $fflush;
    end
    while (!bridge_stopped) #10us;
    Bridge::settle_account();
    Bridge::account_report();
    Bridge::report();
    if (bridge_loops) Bridge::loop_report();
  endtask

endclass
