`timescale 1ns / 100fs

module eth_bridge_tb;
  import tile_pkg::*;

  localparam realtime HOST_QUARTER = 2.0ns;

  // clocks, the receive clock 125 ppm fast of clk_eth
  logic clock_eth = 0, clock_eth90 = 0, clock_core = 0;
  logic host_rxc = 0;
  always #4ns clock_eth = ~clock_eth;
  always @(clock_eth) clock_eth90 <= #2ns clock_eth;
  always #6.6667ns clock_core = ~clock_core;
  always #3.9995ns host_rxc = ~host_rxc;

  logic reset_power = 1, reset_eth = 1, reset_rx = 1, reset_core = 1;
  logic [3:0] host_rxd = 0;
  logic host_rx_ctl = 0;
  logic [3:0] host_txd;
  logic host_tx_ctl, host_txc;

  `include "host_model.svh"

  // bridge
  logic [4:0] reset_request;
  logic core_ready, run_eth, config_request, config_acknowledge;
  core_config_t configuration_eth, configuration;
  logic core_request, core_write, core_acknowledge, core_status;
  logic [13:0] core_address;
  logic [31:0] core_write_data, core_read_data;
  logic [23:0] spy_write_pointer = 24'h000400, spy_read_pointer, spy_read_address;
  logic spy_reset = 0, spy_read_request, spy_read_valid = 0;
  logic [31:0] spy_read_data = 0;

  eth_bridge #(.SPY_TIMEOUT_CYCLES(256)) bridge (
    .clock_eth, .clock_eth90, .clock_rx(host_rxc), .reset_power, .reset_eth, .reset_rx, .reset_core,
    .rgmii_rxd(host_rxd), .rgmii_rx_ctl(host_rx_ctl), .rgmii_txd(host_txd), .rgmii_tx_ctl(host_tx_ctl),
    .rgmii_txc(host_txc),
    .reset_request, .clock_status(6'b111101), .link_up(8'hA5), .link_active(8'h3C), .core_ready,
    .run(run_eth), .configuration(configuration_eth), .config_request, .config_acknowledge,
    .core_request, .core_write, .core_address, .core_write_data, .core_acknowledge, .core_read_data,
    .core_status,
    .spy_write_pointer, .spy_read_pointer, .spy_reset, .spy_read_request, .spy_read_address,
    .spy_read_data, .spy_read_valid,
    .link_test(), .link_test_start(), .link_test_seen(12'h000), .events_held(1'b0)
  );

  // core side
  logic run_core, sweep_done = 0, map_write, frame_sent = 0, late_event = 0;
  logic [11:0] map_address;
  logic [12:0] map_write_data, map_read_data;
  logic [PLANES*13-1:0] pattern_write_data;
  logic [7:0] pattern_write;
  logic [PLANES*8-1:0] pattern_address;
  logic [PLANES*13-1:0] pattern_read_data;
  logic [LINKS*4*32-1:0] link_counts;

  for (genvar i = 0; i < LINKS * 4; i++) begin : counts
    assign link_counts[32*i +: 32] = 32'h1000_0000 + i;
  end

  // counter bank: LINK_COUNT words, answered three cycles after each read
  logic counter_request, counter_valid;
  logic [6:0] counter_index;
  logic [31:0] counter_data;
  logic [1:0] counter_pending = '0;
  logic [6:0] counter_indices [2];

  always_ff @(posedge clock_core) begin
    counter_pending <= {counter_pending[0], counter_request};
    counter_indices <= '{counter_index, counter_indices[0]};
    counter_valid <= counter_pending[1];
    counter_data <= counter_indices[1] < 7'd32 ? link_counts[32*counter_indices[1][4:0] +: 32] : '0;
  end

  core_registers core (
    .clock(clock_core), .reset(reset_core), .reset_eth(reset_eth | reset_power),
    .run_eth, .configuration_eth, .config_request, .config_acknowledge,
    .core_request, .core_write, .core_address, .core_write_data, .core_acknowledge, .core_read_data,
    .core_status,
    .configuration, .run(run_core), .core_ready, .sweep_done,
    .map_write, .map_address, .map_write_data, .map_read_data,
    .pattern_write, .pattern_address, .pattern_write_data, .pattern_read_data,
    .counters_ready(1'b1), .counter_request, .counter_index, .counter_valid, .counter_data,
    .frame_sent, .late_event, .spy_gaps(32'h0000_0055)
  );

  // map and pattern memories of the core, kept through core resets
  logic [12:0] map_memory [4096];
  logic [12:0] pattern_memory [PLANES][256];
  int map_writes = 0;

  initial begin
    foreach (map_memory[a]) map_memory[a] = 13'(a);
    foreach (pattern_memory[p, a]) pattern_memory[p][a] = 13'(p * 256 + a);
  end

  always_ff @(posedge clock_core) begin
    if (map_write) begin
      map_memory[map_address] <= map_write_data;
      map_writes <= map_writes + 1;
    end
    map_read_data <= map_memory[map_address];
    for (int p = 0; p < PLANES; p++) begin
      if (pattern_write[p])
        pattern_memory[p][pattern_address[8*p +: 8]] <= pattern_write_data[13*p +: 13];
      pattern_read_data[13*p +: 13] <= pattern_memory[p][pattern_address[8*p +: 8]];
    end
  end

  // the clear sweep after every core reset
  int sweep_count = 0;
  always_ff @(posedge clock_core) begin
    if (reset_core) begin
      sweep_done <= 1'b0;
      sweep_count <= 0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 1;
      sweep_done <= sweep_count == 255;
    end
  end

  // spy reader answers a few cycles after each request unless silenced
  bit spy_silent = 0;
  int spy_wait = 0;
  always_ff @(posedge clock_eth) begin
    spy_read_valid <= 1'b0;
    if (!spy_read_request)
      spy_wait <= 0;
    else if (!spy_silent && spy_wait >= 0) begin
      spy_wait <= spy_wait + 1;
      if (spy_wait == 5) begin
        spy_read_valid <= 1'b1;
        spy_read_data <= {8'hA5, spy_read_address};
        spy_wait <= -1;
      end
    end
  end

  // reset pulses requested through CONTROL
  int ethernet_resets = 0, core_resets = 0;
  initial forever begin
    @(posedge clock_eth);
    if (reset_request[4]) begin
      ethernet_resets++;
      reset_eth <= 1'b1;
      repeat (10) @(posedge clock_eth);
      reset_eth <= 1'b0;
    end
  end

  initial forever begin
    @(posedge clock_eth);
    if (reset_request[0]) begin
      core_resets++;
      @(posedge clock_core);
      reset_core <= 1'b1;
      repeat (20) @(posedge clock_core);
      reset_core <= 1'b0;
    end
  end

  // frame counter of the output link
  initial forever begin
    repeat (50) @(posedge clock_core);
    frame_sent <= 1'b1;
    @(posedge clock_core);
    frame_sent <= 1'b0;
  end

  // checks
  int errors = 0;
  int checks = 0;

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%t FAIL %s", $time, what);
    end
  endtask

  // The reply stream's read decision is a register loaded a cycle ahead; it must equal the
  // decision on the present values in every cycle out of reset. The header zones of a
  // request imply that it is being collected, which the field enables rely on.
  int stream_read_mismatches = 0;
  int zone_mismatches = 0;

  always @(posedge clock_eth)
    if (!bridge.protocol.reset_stream) begin
      if (bridge.protocol.stream_read !== bridge.protocol.stream_read_now) begin
        if (stream_read_mismatches < 5)
          $display("%t FAIL stream_read %b, decision on present values %b", $time,
                   bridge.protocol.stream_read, bridge.protocol.stream_read_now);
        stream_read_mismatches++;
      end
      if (bridge.protocol.word_enable !== bridge.protocol.word_enable_now) begin
        if (stream_read_mismatches < 5)
          $display("%t FAIL word_enable %b, decision on present values %b", $time,
                   bridge.protocol.word_enable, bridge.protocol.word_enable_now);
        stream_read_mismatches++;
      end
      if (bridge.protocol.open_take !== bridge.protocol.open_now) begin
        if (stream_read_mismatches < 5)
          $display("%t FAIL open_take %b, decision on present values %b", $time,
                   bridge.protocol.open_take, bridge.protocol.open_now);
        stream_read_mismatches++;
      end
      // the client choice without a hit is registered a cycle ahead of CHOOSE
      if (bridge.protocol.state == bridge.protocol.CHOOSE
          && bridge.protocol.spare_choice !== bridge.protocol.spare_choice_now) begin
        if (stream_read_mismatches < 5)
          $display("%t FAIL spare choice %0d, on present values %0d", $time, bridge.protocol.spare_choice,
                   bridge.protocol.spare_choice_now);
        stream_read_mismatches++;
      end
      // the data field loads the access word checked a cycle ahead
      if (bridge.protocol.read_waiting && bridge.protocol.access_done_near
          && bridge.protocol.access_word !== (bridge.protocol.access_status == 3'd0 ? bridge.protocol.access_read_data : 32'h0)) begin
        if (stream_read_mismatches < 5)
          $display("%t FAIL access word %h, status %0d, read data %h", $time, bridge.protocol.access_word,
                   bridge.protocol.access_status, bridge.protocol.access_read_data);
        stream_read_mismatches++;
      end
      // the status flag of the register file equals its status check in every cycle
      if (bridge.registers.access_good !== (bridge.registers.access_status == 3'd0)) begin
        if (stream_read_mismatches < 5)
          $display("%t FAIL access_good %b, status %0d", $time, bridge.registers.access_good,
                   bridge.registers.access_status);
        stream_read_mismatches++;
      end
      // the takes' go register equals the settings write's go in every cycle
      if (bridge.registers.setting_go_early !== bridge.registers.setting_go) begin
        if (stream_read_mismatches < 5)
          $display("%t FAIL setting_go_early %b, setting_go %b", $time, bridge.registers.setting_go_early,
                   bridge.registers.setting_go);
        stream_read_mismatches++;
      end
      // a settings write takes its data from the register file's copies of write_data
      if ((bridge.registers.setting_take != 0 && bridge.registers.setting_data !== bridge.registers.write_data)
          || ((bridge.registers.radius_take | bridge.registers.vote_take) != 0
              && bridge.registers.plane_data !== {8{bridge.registers.write_data[4:0]}})) begin
        if (stream_read_mismatches < 5)
          $display("%t FAIL settings data copies %h %h, write data %h", $time, bridge.registers.setting_data,
                   bridge.registers.plane_data, bridge.registers.write_data);
        stream_read_mismatches++;
      end
      // the ARP's registered produce decision: its three copies agree, no byte is produced
      // into a full output pair, and the mac never takes from an empty pair
      if (bridge.arp.produce_out !== bridge.arp.produce || bridge.arp.produce_wide !== bridge.arp.produce
          || (bridge.arp.produce && bridge.arp.spare_valid) || (bridge.arp_ready && !bridge.arp_valid)) begin
        if (stream_read_mismatches < 5)
          $display("%t FAIL ARP produce %b %b %b spare %b ready %b valid %b", $time, bridge.arp.produce,
                   bridge.arp.produce_out, bridge.arp.produce_wide, bridge.arp.spare_valid,
                   bridge.arp_ready, bridge.arp_valid);
        stream_read_mismatches++;
      end
      if ((bridge.protocol.command_at || bridge.protocol.session_zone || bridge.protocol.sequence_zone
           || bridge.protocol.count_zone) && !bridge.protocol.collecting) begin
        if (zone_mismatches < 5)
          $display("%t FAIL header zone outside collecting", $time);
        zone_mismatches++;
      end
    end

  // every setting with its reset value (specification, Register map) and another legal value
  logic [31:0] setting_address [$], setting_reset [$], setting_other [$];
  core_config_t settings_reset;

  initial begin
    setting_address = '{REG_PEAK_THRESHOLD, REG_RING_THRESHOLD, REG_STRIP_WIDTH, REG_EVENT_TIMEOUT, REG_LOSS_LIMIT,
                        REG_LATE_LIMIT, REG_HIT_WINDOW, REG_STALL_TEST, REG_SPY_CONTROL, REG_RANK_BAND,
                        REG_SHARE_BAND, REG_REPORT_THRESHOLD};
    setting_reset = '{6, 6, 16, 1875, 4, 100, 32'hFFFF_0000, 0, 0, 16, 12, 8};
    setting_other = '{9, 7, 20, 2000, 5, 150, 32'h00F0_0010, 3, 1, 20, 10, 9};
    for (int p = 0; p < PLANES; p++) begin
      setting_address.push_back(REG_RADIUS + p);
      setting_reset.push_back(8 + p);
      setting_other.push_back(20 + p);
    end
    for (int p = 0; p < PLANES; p++) begin
      setting_address.push_back(REG_VOTE_CYCLES + p);
      setting_reset.push_back(32'(default_patterns_pkg::default_vote_cycles(p)));
      setting_other.push_back(16 + p);
    end
    settings_reset = '0;
    settings_reset.peak_threshold = 8'd6;
    settings_reset.ring_threshold = 8'd6;
    settings_reset.strip_width = 6'd16;
    settings_reset.event_timeout = 16'd1875;
    settings_reset.loss_limit = 4'd4;
    settings_reset.late_limit = 16'd100;
    settings_reset.window_high = 16'hFFFF;
    settings_reset.rank_band = 6'd16;
    settings_reset.share_band = 4'd12;
    settings_reset.report_threshold = 8'd8;
    for (int p = 0; p < PLANES; p++) begin
      settings_reset.radius[5*p +: 5] = 5'(8 + p);
      settings_reset.vote_cycles[5*p +: 5] = default_patterns_pkg::default_vote_cycles(p);
    end
  end

  // every setting holds its reset value at the configuration port in each cycle after a
  // cycle of the register file's power-up reset
  int settings_reset_cycles = 0, settings_reset_mismatches = 0;
  logic settings_reset_before = 1'b0;

  always @(posedge clock_eth) begin
    if (settings_reset_before) begin
      settings_reset_cycles++;
      if (configuration_eth !== settings_reset) begin
        if (settings_reset_mismatches < 5)
          $display("%t FAIL settings %h after a power-up reset cycle, reset values %h", $time, configuration_eth,
                   settings_reset);
        settings_reset_mismatches++;
      end
    end
    settings_reset_before <= bridge.registers.reset_settings;
  end

  // spacing of datagrams at the request queue, from an end to the next first byte, and from
  // a last byte to its end; the queue's own testbench drives its input with these gaps
  longint datagram_cycle = 0, datagram_end_at = -1, datagram_byte_at = -1;
  int closest_datagrams = 1 << 30, closest_tail = 1 << 30;
  bit datagram_open = 0;

  always @(posedge clock_eth) begin
    datagram_cycle++;
    if (bridge.reset_protocol) begin
      datagram_end_at = -1;
      datagram_open = 0;
    end else begin
      if (bridge.payload_valid) begin
        if (!datagram_open && datagram_end_at >= 0 && datagram_cycle - datagram_end_at < closest_datagrams)
          closest_datagrams = int'(datagram_cycle - datagram_end_at);
        datagram_open = 1;
        datagram_byte_at = datagram_cycle;
      end
      if (bridge.payload_end) begin
        if (datagram_open && datagram_cycle - datagram_byte_at < closest_tail)
          closest_tail = int'(datagram_cycle - datagram_byte_at);
        datagram_open = 0;
        datagram_end_at = datagram_cycle;
      end
    end
  end

  function automatic logic [31:0] op_word(int op, int word);
    return reply_word(12 * op + 4 * word);
  endfunction

  host_client_t client [6];
  logic [31:0] client_session [6];
  logic [31:0] client_sequence [6];

  task automatic transact(int c, host_ops_t ops, output bit ok, input logic [31:0] sequence_number = 0,
                          input bit same_sequence = 0);
    logic [31:0] number;
    number = same_sequence ? sequence_number : client_sequence[c] + 1;
    host_send(host_udp_frame(client[c], HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                             host_request(HOST_TRANSACT, client_session[c], number, ops), 0));
    host_reply(client[c], ok);
    if (ok && reply_status == 0 && !same_sequence)
      client_sequence[c] = number;
  endtask

  // a transact request with the next sequence number, sent without waiting for its reply
  task automatic send_request(int c, host_ops_t ops, bit bad_fcs = 0, bit bad_udp_checksum = 0);
    host_send(host_udp_frame(client[c], HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                             host_request(HOST_TRANSACT, client_session[c], client_sequence[c] + 1, ops),
                             bad_udp_checksum), bad_fcs);
  endtask

  // the next reply must be client c's, done, with the next sequence number
  task automatic next_reply(int c, output bit ok);
    host_reply(client[c], ok);
    ok = ok && reply_status == 0 && reply_sequence == client_sequence[c] + 1;
    if (ok)
      client_sequence[c]++;
  endtask

  // no reply has started, so the first request of a case is still executed
  function automatic bit none_sent();
    return host_rx_lengths.size() == 0 && !host_tx_ctl;
  endfunction

  task automatic read_drops(int c, output logic [31:0] value, output bit ok);
    transact(c, '{op_read(REG_REQUEST_DROPS)}, ok);
    ok = ok && reply_status == 0 && op_word(0, 0) == 32'h0100_0001;
    value = op_word(0, 2);
  endtask

  task automatic open_session(int c, output bit ok);
    host_ops_t none;
    host_send(host_udp_frame(client[c], HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                             host_request(HOST_OPEN, 0, 0, none), 0));
    host_reply(client[c], ok);
    if (ok) begin
      client_session[c] = reply_session;
      client_sequence[c] = 0;
    end
  endtask

  task automatic run_tests();
    bit ok;
    host_bytes_t frame, first_reply;
    host_ops_t ops;
    host_ops_t long_read;
    host_ops_t full [4];
    logic [31:0] old_session;
    int writes_before;
    int resets_before;
    longint long_start;
    bit same;
    logic [31:0] drops;

    // arp
    host_send(host_arp_request(client[0], HOST_TILE_IP));
    host_next_frame(frame, ok);
    check(ok && frame.size() >= 42, "arp reply arrives");
    if (ok)
      check({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} == client[0].mac
            && {frame[12], frame[13]} == 16'h0806 && {frame[20], frame[21]} == 16'h0002
            && {frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]} == HOST_TILE_MAC
            && {frame[28], frame[29], frame[30], frame[31]} == HOST_TILE_IP
            && {frame[38], frame[39], frame[40], frame[41]} == client[0].ip, "arp reply fields");
    host_send(host_arp_request(client[0], HOST_TILE_IP + 1));
    host_next_frame(frame, ok, 20);
    check(!ok, "arp for another address is ignored");

    // open and simple transact
    open_session(0, ok);
    check(ok && reply_command == 8'h81 && reply_status == 0 && reply_sequence == 0, "open");
    ops = '{op_write(REG_PEAK_THRESHOLD, 9), op_read(REG_PEAK_THRESHOLD), op_read(REG_ID), op_read(REG_VERSION),
            op_write(REG_MAP + 5, 32'h1ABC), op_read(REG_MAP + 5), op_write(REG_PATTERN + 256 * 3 + 16 * 2 + 1, 32'h0123),
            op_read(REG_PATTERN + 256 * 3 + 16 * 2 + 1), op_block(REG_LINK_COUNT, 16), op_read(REG_EVENTS_OUT),
            op_read(32'h3000), op_write(REG_ID, 1), op_read(REG_SPY + 16), op_read(REG_STATUS), op_read(REG_RADIUS + 7)};
    transact(0, ops, ok);
    check(ok && reply_command == 8'h82 && reply_status == 0 && reply_op_count == 15 && reply_sequence == 1, "first transact header");
    check(op_word(0, 0) == 32'h0200_0001 && op_word(0, 2) == 9, "write reply");
    check(op_word(1, 0) == 32'h0100_0001 && op_word(1, 1) == REG_PEAK_THRESHOLD && op_word(1, 2) == 9, "read back");
    check(op_word(2, 2) == TILE_ID && op_word(3, 2) == TILE_VERSION, "id and version");
    check(op_word(4, 0) == 32'h0200_0001 && map_memory[5] == 13'h1ABC, "map write");
    check(op_word(5, 2) == 32'h1ABC, "map read");
    check(pattern_memory[3][8'h21] == 13'h0123 && op_word(7, 2) == 32'h0123, "pattern write and read");
    check(op_word(8, 0) == 32'h0300_0010, "block read header");
    for (int i = 0; i < 16; i++)
      check(reply_word(12 * 9 + 4 * i) == 32'h1000_0000 + i, $sformatf("block read word %0d", i));
    check(reply_word(12 * 9 + 64) == 32'h0100_0001 && reply_word(12 * 9 + 64 + 8) != 0, "events out");
    check(reply_word(12 * 10 + 64) == 32'h0103_0001, "no such register");
    check(reply_word(12 * 11 + 64) == 32'h0203_0001, "write to id refused");
    check(reply_word(12 * 12 + 64 + 8) == 32'hA500_0020, "spy window read");
    check(reply_word(12 * 13 + 64 + 8) == 32'h003C_A57B, "status");
    check(reply_word(12 * 14 + 64 + 8) == 15, "radius reset value");
    first_reply = reply_frame;

    // duplicate request replayed, not executed
    writes_before = map_writes;
    transact(0, ops, ok, 1, 1);
    check(ok && reply_frame == first_reply, "duplicate replayed byte for byte");
    check(map_writes == writes_before, "duplicate not executed");

    // next request, then a delayed duplicate of the previous one
    transact(0, '{op_write(REG_MAP + 6, 1)}, ok);
    check(ok && reply_status == 0 && reply_sequence == 2, "second transact");
    writes_before = map_writes;
    transact(0, ops, ok, 1, 1);
    check(ok && reply_status == 2 && reply_sequence == 3 && reply_op_count == 0, "delayed duplicate refused with S + 1");
    check(map_writes == writes_before, "delayed duplicate not executed");
    transact(0, '{op_write(REG_MAP + 6, 2)}, ok, 2, 1);
    check(ok && reply_status == 2 && reply_sequence == 3, "same sequence with another body refused");
    transact(0, '{op_read(REG_ID)}, ok, 9, 1);
    check(ok && reply_status == 2 && reply_sequence == 3, "sequence ahead refused");

    // wrong session
    old_session = client_session[0];
    client_session[0] = old_session + 1;
    transact(0, '{op_read(REG_ID)}, ok);
    check(ok && reply_status == 1, "wrong session refused");
    client_session[0] = old_session;

    // two interleaved clients on one address
    open_session(1, ok);
    check(ok && reply_session != client_session[0], "second client opens its own session");
    transact(0, '{op_write(REG_RING_THRESHOLD, 11)}, ok);
    check(ok && reply_status == 0 && reply_sequence == 3, "client 0 sequence 3");
    transact(1, '{op_write(REG_STRIP_WIDTH, 5)}, ok);
    check(ok && reply_status == 0 && reply_sequence == 1, "client 1 sequence 1");
    transact(0, '{op_write(REG_RING_THRESHOLD, 11)}, ok, 3, 1);
    check(ok && reply_status == 0 && reply_sequence == 3 && reply_op_count == 1, "client 0 replay");
    transact(1, '{op_write(REG_STRIP_WIDTH, 5)}, ok, 1, 1);
    check(ok && reply_status == 0 && reply_sequence == 1 && reply_op_count == 1, "client 1 replay");
    transact(1, '{op_read(REG_RING_THRESHOLD), op_read(REG_STRIP_WIDTH)}, ok);
    check(ok && op_word(0, 2) == 11 && op_word(1, 2) == 5, "client 1 sees both writes");
    transact(0, '{op_read(REG_ID)}, ok);
    check(ok && reply_status == 0 && reply_sequence == 4, "client 0 sequence 4");
    // a plane's radius and vote cycles take their data from that plane's copy of the write data
    transact(1, '{op_write(REG_RADIUS + 3, 14), op_write(REG_VOTE_CYCLES + 6, 7), op_read(REG_RADIUS + 3),
                  op_read(REG_VOTE_CYCLES + 6)}, ok);
    check(ok && reply_status == 0 && op_word(2, 2) == 14 && op_word(3, 2) == 7, "plane settings written");

    // a restarted client on the same port opens a new session and is never replayed the old reply
    old_session = client_session[0];
    open_session(0, ok);
    check(ok && reply_session != old_session, "restart gets a new session");
    transact(0, '{op_write(REG_PEAK_THRESHOLD, 12)}, ok);
    check(ok && reply_status == 0 && reply_sequence == 1 && op_word(0, 2) == 12, "restarted client's first request executed");
    transact(0, '{op_read(REG_PEAK_THRESHOLD)}, ok);
    check(ok && op_word(0, 2) == 12, "restarted client's write took effect");
    client_session[0] = old_session;
    transact(0, '{op_read(REG_ID)}, ok, 5, 1);
    check(ok && reply_status == 1, "old session of the restarted client refused");
    client_session[0] = reply_session;
    open_session(0, ok);

    // a fifth client displaces the least recently used entry
    open_session(2, ok);
    open_session(3, ok);
    transact(1, '{op_read(REG_ID)}, ok);
    transact(2, '{op_read(REG_ID)}, ok);
    transact(3, '{op_read(REG_ID)}, ok);
    transact(0, '{op_read(REG_ID)}, ok);
    transact(2, '{op_read(REG_ID)}, ok);
    open_session(4, ok);
    check(ok, "fifth client opens");
    transact(1, '{op_read(REG_ID)}, ok);
    check(ok && reply_status == 1, "least recently used client displaced");
    transact(0, '{op_read(REG_ID)}, ok);
    check(ok && reply_status == 0, "client 0 kept");
    transact(2, '{op_read(REG_ID)}, ok);
    check(ok && reply_status == 0, "client 2 kept");
    transact(3, '{op_read(REG_ID)}, ok);
    check(ok && reply_status == 0, "client 3 kept");
    transact(4, '{op_read(REG_ID)}, ok);
    check(ok && reply_status == 0, "client 4 works");

    // close
    host_send(host_udp_frame(client[4], HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                             host_request(HOST_CLOSE, client_session[4], 0, '{}), 0));
    host_reply(client[4], ok);
    check(ok && reply_command == 8'h83 && reply_status == 0, "close");
    transact(4, '{op_read(REG_ID)}, ok);
    check(ok && reply_status == 1, "closed session refused");

    // malformed requests
    transact(0, '{'{kind: 8'd7, count: 16'd1, address: 0, data: 0}}, ok);
    check(ok && reply_status == 3, "unknown operation malformed");
    transact(0, '{op_block(REG_MAP, 257)}, ok);
    check(ok && reply_status == 3, "block read of 257 malformed");
    ops = {};
    for (int i = 0; i < 6; i++)
      ops.push_back(op_block(REG_MAP, 256));
    transact(0, ops, ok);
    check(ok && reply_status == 3, "reply over 1472 bytes malformed");
    transact(0, '{op_block(REG_MAP, 256), op_block(REG_MAP + 256, 103)}, ok);
    check(ok && reply_status == 3, "reply of 1476 bytes malformed");
    transact(0, '{op_block(REG_MAP, 256), op_block(REG_MAP + 256, 102)}, ok);
    check(ok && reply_status == 0 && reply_body.size() == 1472 - 16, "reply of 1472 bytes");
    check(reply_word(12 + 4 * 100) == 100 && reply_word(12 + 4 * 256 + 12 + 4 * 101) == 256 + 101, "block read data");
    read_drops(0, drops, ok);
    check(ok && drops == 0, $sformatf("REQUEST_DROPS 0 after the power-up reset (%0d)", drops));

    // a request that arrives while another is executed waits in the queue, both are answered in order
    host_send(host_udp_frame(client[0], HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                             host_request(HOST_TRANSACT, client_session[0], client_sequence[0] + 1,
                                          '{op_block(REG_SPY, 64)}), 0));
    host_send(host_udp_frame(client[2], HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                             host_request(HOST_TRANSACT, client_session[2], client_sequence[2] + 1,
                                          '{op_write(REG_MAP + 30, 32'h0333)}), 0));
    host_reply(client[0], ok);
    check(ok && reply_status == 0 && reply_sequence == client_sequence[0] + 1 && reply_word(12 + 4 * 63) == 32'hA500_007E,
          "first request answered");
    if (ok)
      client_sequence[0]++;
    host_reply(client[2], ok);
    check(ok && reply_status == 0 && reply_sequence == client_sequence[2] + 1 && map_memory[30] == 13'h0333,
          "request during execution answered after it");
    if (ok)
      client_sequence[2]++;

    // three clients send while a long request is executed; each request reads the word that the
    // one before it wrote, so the replies show the order of execution
    long_read = '{op_block(REG_MAP, 256), op_block(REG_MAP + 256, 102)};
    open_session(1, ok);
    writes_before = map_writes;
    send_request(0, long_read);
    long_start = host_send_end;
    send_request(1, '{op_write(REG_MAP + 40, 32'h0101), op_read(REG_MAP + 40)});
    send_request(2, '{op_read(REG_MAP + 40), op_write(REG_MAP + 41, 32'h0202)});
    send_request(3, '{op_read(REG_MAP + 41), op_write(REG_MAP + 42, 32'h0303)});
    check(none_sent(), "three requests arrived while a long request was executed");
    next_reply(0, ok);
    check(ok && reply_body.size() == 1472 - 16 && reply_word(12 + 4 * 200) == 200, "long request answered first");
    $display("eth_bridge_tb: long request of 358 map reads answered %0d us after its last bit",
             (host_frame_end - long_start) / 1000);
    next_reply(1, ok);
    check(ok && op_word(1, 2) == 32'h0101, "first waiting request answered second");
    next_reply(2, ok);
    check(ok && op_word(0, 2) == 32'h0101, "second waiting request answered third, after the first one's write");
    next_reply(3, ok);
    check(ok && op_word(0, 2) == 32'h0202, "third waiting request answered last, after the second one's write");
    host_next_frame(frame, ok, 100);
    check(!ok && map_writes == writes_before + 3 && map_memory[40] == 13'h0101 && map_memory[41] == 13'h0202
          && map_memory[42] == 13'h0303, "no other reply, each waiting request executed once");

    // three requests of 121 writes (1,468 bytes) while a long request is executed: the first
    // waits, the others find the queue full and are dropped whole; each is executed once when
    // its client sends it again
    for (int c = 1; c < 4; c++)
      for (int i = 0; i < 121; i++)
        full[c].push_back(op_write(REG_MAP + 1000 + 200 * c + i, 32'h1000 + 200 * c + i));
    writes_before = map_writes;
    send_request(0, long_read);
    send_request(1, full[1]);
    send_request(2, full[2]);
    send_request(3, full[3]);
    check(none_sent(), "three requests of 1,468 bytes arrived while a long request was executed");
    next_reply(0, ok);
    check(ok && reply_body.size() == 1472 - 16, "long request answered");
    next_reply(1, ok);
    same = 1;
    for (int i = 0; i < 121; i++)
      if (map_memory[1200 + i] != 13'(32'h1000 + 200 + i) || op_word(i, 0) != 32'h0200_0001) same = 0;
    check(ok && reply_op_count == 121 && same, "first request of 1,468 bytes waited and was executed");
    host_next_frame(frame, ok, 300);
    check(!ok && map_writes == writes_before + 121 && map_memory[1400] == 13'd1400 && map_memory[1600] == 13'd1600,
          "the two that found the queue full got no reply and were not executed");
    for (int c = 2; c < 4; c++) begin
      send_request(c, full[c]);
      next_reply(c, ok);
      same = 1;
      for (int i = 0; i < 121; i++)
        if (map_memory[1000 + 200 * c + i] != 13'(32'h1000 + 200 * c + i)) same = 0;
      check(ok && reply_op_count == 121 && same, $sformatf("dropped request of client %0d executed when sent again", c));
    end
    check(map_writes == writes_before + 3 * 121, "each request of 1,468 bytes executed once");
    read_drops(0, drops, ok);
    check(ok && drops == 2, $sformatf("REQUEST_DROPS counts the two requests that found the queue full (%0d)", drops));

    // a bad fcs and a bad udp checksum between waiting requests change nothing
    writes_before = map_writes;
    send_request(0, long_read);
    send_request(1, '{op_write(REG_MAP + 43, 32'h0111)});
    send_request(2, '{op_write(REG_MAP + 44, 32'h0222)}, 1);
    send_request(2, '{op_write(REG_MAP + 44, 32'h0222)}, 0, 1);
    send_request(3, '{op_read(REG_MAP + 43), op_read(REG_MAP + 44)});
    check(none_sent(), "requests and bad frames arrived while a long request was executed");
    next_reply(0, ok);
    check(ok, "long request answered");
    next_reply(1, ok);
    check(ok && op_word(0, 0) == 32'h0200_0001, "request before the bad frames answered");
    next_reply(3, ok);
    check(ok && op_word(0, 2) == 32'h0111 && op_word(1, 2) == 44, "request after the bad frames answered next, nothing of them written");
    host_next_frame(frame, ok, 100);
    check(!ok && map_writes == writes_before + 1 && map_memory[44] == 13'd44, "bad frames neither answered nor executed");
    transact(2, '{op_write(REG_MAP + 44, 32'h0222)}, ok);
    check(ok && reply_status == 0 && reply_sequence == client_sequence[2] && map_memory[44] == 13'h0222,
          "request sent again after its bad frames executed");

    // 122 writes make 1,480 bytes, which the UDP receiver drops before the queue
    ops = {};
    for (int i = 0; i < 122; i++)
      ops.push_back(op_write(REG_MAP + 2000 + i, 32'h0555));
    writes_before = map_writes;
    send_request(1, ops);
    host_next_frame(frame, ok, 100);
    check(!ok && map_writes == writes_before, "request of 1,480 bytes neither answered nor executed");
    read_drops(0, drops, ok);
    check(ok && drops == 2, $sformatf("REQUEST_DROPS counts neither bad frames nor a request over 1,472 bytes (%0d)", drops));
    transact(0, '{op_write(REG_REQUEST_DROPS, 32'h7), op_read(REG_REQUEST_DROPS)}, ok);
    check(ok && op_word(0, 0) == 32'h0203_0001 && op_word(1, 2) == 2, "write to REQUEST_DROPS refused with status 3");
    // the drop count shares its read pick with MDIO_COUNT, which no command here has moved
    transact(0, '{op_read(REG_MDIO_COUNT)}, ok);
    check(ok && op_word(0, 2) == 0, $sformatf("MDIO_COUNT reads 0 beside a REQUEST_DROPS of 2 (%0d)", op_word(0, 2)));

    // bad checksums and fcs are dropped
    host_send(host_udp_frame(client[0], HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                             host_request(HOST_TRANSACT, client_session[0], client_sequence[0] + 1, '{op_write(REG_MAP, 7)}), 1));
    host_next_frame(frame, ok, 20);
    check(!ok, "bad udp checksum dropped");
    host_send(host_udp_frame(client[0], HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                             host_request(HOST_TRANSACT, client_session[0], client_sequence[0] + 1, '{op_write(REG_MAP, 7)}), 0), 1);
    host_next_frame(frame, ok, 20);
    check(!ok && map_memory[0] != 7, "bad fcs dropped");

    // spy window and read pointer
    transact(0, '{op_block(REG_SPY + 32'h100, 4), op_write(REG_SPY_READ, 24'h000300), op_write(REG_SPY_READ, 24'h000500),
                  op_write(REG_SPY_READ, 24'h000200), op_read(REG_SPY_READ), op_read(REG_SPY + 32'h0080_0000)}, ok);
    check(ok && reply_word(12 + 12) == 32'hA500_0206, "spy block read");
    check(reply_word(28) == 32'h0200_0001 && reply_word(40) == 32'h0204_0001 && reply_word(52) == 32'h0204_0001,
          "read pointer only inside the unread range");
    check(reply_word(72) == 32'h300 && reply_word(76) == 32'h0104_0001, "read pointer value and spy range");
    spy_silent = 1;
    transact(0, '{op_block(REG_SPY, 8), op_read(REG_ID)}, ok);
    check(ok && op_word(0, 0) == 32'h0304_0008 && reply_word(12 + 32) == 32'h0100_0001, "spy time-out");
    spy_silent = 0;

    // peak thresholds below 5 are refused
    transact(0, '{op_write(REG_PEAK_THRESHOLD, 4), op_read(REG_PEAK_THRESHOLD), op_write(REG_PEAK_THRESHOLD, 5),
                  op_read(REG_PEAK_THRESHOLD), op_write(REG_PEAK_THRESHOLD, 12)}, ok);
    check(ok && op_word(0, 0) == 32'h0204_0001 && op_word(1, 2) == 12 && op_word(2, 0) == 32'h0200_0001
          && op_word(3, 2) == 5, "peak threshold below 5 refused");

    // writes refused during a run
    transact(0, '{op_write(REG_CONTROL, 1), op_write(REG_PEAK_THRESHOLD, 3), op_write(REG_MAP + 9, 5),
                  op_read(REG_PEAK_THRESHOLD), op_read(REG_MAP + 9), op_write(REG_SPY_CONTROL, 1), op_read(REG_CONTROL)}, ok);
    check(ok && op_word(1, 0) == 32'h0202_0001 && op_word(2, 0) == 32'h0202_0001 && map_memory[9] == 9, "writes refused in run");
    check(op_word(3, 2) == 12 && op_word(4, 2) == 9 && op_word(5, 0) == 32'h0202_0001 && op_word(6, 2) == 1, "reads in run");
    repeat (40) @(posedge clock_core);
    check(run_core && configuration.peak_threshold == 12 && configuration.ring_threshold == 11
          && configuration.strip_width == 5, "core copy and run");

    // core reset during a run: the copy is restored and accesses are refused until ready
    @(posedge clock_core);
    reset_core <= 1;
    repeat (5) @(posedge clock_core);
    check(!run_core && configuration.peak_threshold == 0, "core reset clears the copy");
    transact(0, '{op_read(REG_MAP + 5), op_read(REG_LINK_COUNT), op_read(REG_STATUS)}, ok);
    check(ok && op_word(0, 0) == 32'h0101_0001 && op_word(1, 0) == 32'h0101_0001 && op_word(2, 2) % 2 == 0,
          "core accesses not ready during reset");
    reset_core <= 0;
    repeat (20) @(posedge clock_core);
    transact(0, '{op_read(REG_MAP + 5)}, ok);
    check(ok && op_word(0, 0) == 32'h0101_0001, "core access not ready during the sweep");
    repeat (300) @(posedge clock_core);
    check(run_core && configuration.peak_threshold == 12, "copy reloaded after the core reset in a run");
    transact(0, '{op_read(REG_MAP + 5), op_write(REG_CONTROL, 0)}, ok);
    check(ok && op_word(0, 2) == 32'h1ABC && op_word(1, 0) == 32'h0200_0001, "core ready again, run stopped");
    repeat (20) @(posedge clock_core);
    check(!run_core, "run off in the core");

    // core reset in the middle of many writes: nothing confirmed that was not done
    ops = {};
    for (int i = 0; i < 60; i++)
      ops.push_back(op_write(REG_MAP + 100 + i, 32'h1000 + i));
    fork
      transact(0, ops, ok);
      begin
        wait (map_writes > writes_before + 20);
        @(posedge clock_core);
        reset_core <= 1;
        repeat (3) @(posedge clock_core);
        reset_core <= 0;
      end
    join
    begin
      int done = 0, refused = 0;
      for (int i = 0; i < 60; i++)
        if (op_word(i, 0) == 32'h0200_0001) begin
          done++;
          check(map_memory[100 + i] == 13'h1000 + 13'(i), $sformatf("confirmed write %0d was done", i));
        end else if (op_word(i, 0) == 32'h0201_0001)
          refused++;
      check(ok && done > 0 && refused > 0 && done + refused == 60, $sformatf("core reset mid-request (%0d done, %0d not ready)", done, refused));
    end
    repeat (400) @(posedge clock_core);

    // a core access that meets the first cycle after a core reset
    reset_core <= 1;
    writes_before = map_writes;
    fork
      transact(0, '{op_write(REG_MAP + 20, 32'h0777)}, ok);
      begin
        wait (bridge.registers.state == 3'd1);
        @(posedge clock_core);
        reset_core <= 0;
      end
    join
    check(ok && op_word(0, 0) == 32'h0201_0001 && map_writes == writes_before, "access at the end of a core reset refused");
    repeat (400) @(posedge clock_core);

    // CONTROL reset pulses, the ethernet one after its reply
    transact(0, '{op_write(REG_CONTROL, 32'h1E)}, ok);
    check(ok && reply_status == 0 && op_word(0, 0) == 32'h0200_0001, "reset pulses written");
    repeat (400) @(posedge clock_core);
    check(core_resets == 1, "core reset pulse");
    transact(0, '{op_write(REG_CONTROL, 1), op_write(REG_CONTROL, 32'h21)}, ok);
    check(ok && reply_status == 0, "ethernet reset requested and answered");
    repeat (100) @(posedge clock_eth);
    check(ethernet_resets == 1, "ethernet reset pulse after the reply");
    transact(0, '{op_read(REG_ID)}, ok);
    check(ok && reply_status == 1, "sessions gone after the ethernet reset");
    open_session(0, ok);
    transact(0, '{op_read(REG_CONTROL), op_read(REG_PEAK_THRESHOLD), op_read(REG_STRIP_WIDTH)}, ok);
    check(ok && op_word(0, 2) == 1 && op_word(1, 2) == 12 && op_word(2, 2) == 5, "settings and run kept");
    read_drops(0, drops, ok);
    check(ok && drops == 2, $sformatf("REQUEST_DROPS kept through core and Ethernet resets (%0d)", drops));
    check(run_core, "core run kept through the ethernet reset");

    // ethernet reset alone in mid-traffic
    fork
      transact(0, '{op_block(REG_LINK_COUNT, 32)}, ok);
      begin
        wait (host_tx_ctl);
        repeat (100) @(posedge clock_eth);
        reset_eth <= 1;
        repeat (8) @(posedge clock_eth);
        reset_eth <= 0;
      end
    join
    check(!ok, "reply cut by the ethernet reset");
    repeat (2000) @(posedge clock_eth);
    check(host_bad_frames == 1, "the cut reply is the only bad frame");
    host_bad_frames = 0;
    repeat (2000) @(posedge clock_eth);
    host_rx_lengths.delete();
    host_rx_bytes.delete();
    host_rx_ends.delete();
    fork
      host_send(host_udp_frame(client[0], HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                               host_request(HOST_OPEN, 0, 0, '{}), 0));
      begin
        repeat (40) @(posedge host_rxc);
        reset_eth <= 1;
        repeat (8) @(posedge clock_eth);
        reset_eth <= 0;
      end
    join
    host_next_frame(frame, ok, 20);
    check(!ok, "request cut by the ethernet reset is dropped");
    open_session(0, ok);
    check(ok && reply_status == 0, "open after the ethernet reset");
    transact(0, '{op_read(REG_CONTROL), op_read(REG_PEAK_THRESHOLD)}, ok);
    check(ok && op_word(0, 2) == 1 && op_word(1, 2) == 12 && run_core, "run and settings through the ethernet reset");

    // a request in the first cycle after the ethernet and receive resets
    @(posedge clock_eth);
    reset_eth <= 1;
    repeat (8) @(posedge clock_eth);
    @(negedge host_rxc);
    reset_eth <= 0;
    open_session(0, ok);
    check(ok && reply_status == 0, "request right after the ethernet reset");
    @(posedge host_rxc);
    reset_rx <= 1;
    repeat (8) @(posedge host_rxc);
    reset_rx <= 0;
    transact(0, '{op_read(REG_ID)}, ok);
    check(ok && reply_status == 0 && op_word(0, 2) == TILE_ID, "request right after the receive reset");
    host_send(host_arp_request(client[3], HOST_TILE_IP));
    host_next_frame(frame, ok);
    check(ok && {frame[12], frame[13]} == 16'h0806, "arp after the resets");

    transact(0, '{op_write(REG_CONTROL, 0)}, ok);
    check(ok && reply_status == 0, "run stopped");

    // an ethernet reset requested while requests wait: the reply of the request that asked for
    // it leaves, the waiting requests get none and are not executed, the old sessions are refused
    open_session(1, ok);
    open_session(2, ok);
    writes_before = map_writes;
    resets_before = ethernet_resets;
    send_request(0, '{op_write(REG_CONTROL, 32'h20), op_block(REG_MAP, 256), op_block(REG_MAP + 256, 99)});
    send_request(1, '{op_write(REG_MAP + 45, 32'h0155)});
    send_request(2, '{op_write(REG_MAP + 46, 32'h0166)});
    check(none_sent(), "two requests wait while the one that requests the ethernet reset is executed");
    next_reply(0, ok);
    check(ok && op_word(0, 0) == 32'h0200_0001 && reply_body.size() == 1472 - 16,
          "reply of the request that asked for the ethernet reset");
    host_next_frame(frame, ok, 300);
    check(!ok && map_writes == writes_before && map_memory[45] == 13'd45 && map_memory[46] == 13'd46,
          "waiting requests neither answered nor executed");
    check(ethernet_resets == resets_before + 1, "ethernet reset after the reply");
    for (int c = 0; c < 3; c++) begin
      transact(c, '{op_write(REG_MAP + 47, 32'h0177)}, ok);
      check(ok && reply_status == 1 && map_memory[47] == 13'd47, $sformatf("old session of client %0d refused after the reset", c));
    end
    open_session(1, ok);
    transact(1, '{op_write(REG_MAP + 45, 32'h0155), op_read(REG_MAP + 46)}, ok);
    check(ok && reply_status == 0 && map_memory[45] == 13'h0155 && op_word(1, 2) == 46, "new session after the reset");

    // every setting changed, then a power-up reset alone brings back every reset value
    ops = {};
    foreach (setting_address[i]) ops.push_back(op_write(setting_address[i], setting_other[i]));
    transact(1, ops, ok);
    check(ok && reply_status == 0 && reply_op_count == 16'(setting_address.size()), "every setting written");
    ops = {};
    foreach (setting_address[i]) ops.push_back(op_read(setting_address[i]));
    transact(1, ops, ok);
    same = ok && reply_status == 0;
    foreach (setting_address[i]) same &= op_word(i, 2) == setting_other[i];
    check(same && configuration_eth.radius[4:0] == 5'd20, "every setting changed before the power-up reset");
    resets_before = settings_reset_cycles;
    @(posedge clock_eth);
    reset_power <= 1;
    repeat (20) @(posedge clock_eth);
    reset_power <= 0;
    repeat (100) @(posedge clock_eth);
    check(settings_reset_cycles - resets_before == 20, $sformatf("settings reset for 20 cycles (%0d)",
                                                                settings_reset_cycles - resets_before));
    open_session(1, ok);
    check(ok && reply_status == 0, "open after the power-up reset");
    transact(1, ops, ok);
    same = ok && reply_status == 0;
    foreach (setting_address[i])
      if (op_word(i, 2) != setting_reset[i]) begin
        same = 0;
        $display("%t FAIL register %04h reads %0d after the power-up reset, reset value %0d", $time,
                 setting_address[i], op_word(i, 2), setting_reset[i]);
      end
    check(same, "every setting reads its reset value after a power-up reset");
  endtask

  initial begin
    fork
      host_receive_loop();
    join_none
    for (int c = 0; c < 6; c++) begin
      client[c].mac = 48'h02_11_22_33_44_50 + c;
      client[c].ip = 32'hC0_A8_0A_01 + c / 2;
      client[c].port = 16'd40000 + c;
    end
    repeat (20) @(posedge clock_eth);
    reset_power <= 0;
    reset_eth <= 0;
    reset_rx <= 0;
    @(posedge clock_core);
    reset_core <= 0;
    repeat (400) @(posedge clock_core);
    run_tests();
    check(stream_read_mismatches == 0, $sformatf("stream read, word enable, take, client choice, access word, settings data or ARP copies differed in %0d cycles", stream_read_mismatches));
    check(zone_mismatches == 0, $sformatf("header zone outside collecting in %0d cycles", zone_mismatches));
    check(settings_reset_mismatches == 0 && settings_reset_cycles >= 40,
          $sformatf("settings at their reset values after each of %0d power-up reset cycles (%0d differed)",
                    settings_reset_cycles, settings_reset_mismatches));
    check(closest_datagrams >= 59 && closest_tail >= 7,
          $sformatf("datagrams at the request queue at least 59 cycles apart and ends at least 7 cycles after the last byte, as its testbench drives them (%0d, %0d)",
                    closest_datagrams, closest_tail));
    $display("eth_bridge_tb: closest datagrams at the request queue %0d cycles from an end to the next first byte, %0d from a last byte to its end",
             closest_datagrams, closest_tail);
    $display("eth_bridge_tb: %0d checks, %0d errors, %0d bad frames", checks, errors, host_bad_frames);
    if (errors == 0 && host_bad_frames == 0)
      $display("eth_bridge_tb: PASS");
    else
      $display("eth_bridge_tb: FAIL");
    $finish;
  end

  initial begin
    #40ms;
    $display("eth_bridge_tb: FAIL time-out");
    $finish;
  end
endmodule
