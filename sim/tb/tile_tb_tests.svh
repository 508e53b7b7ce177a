// test sequences, one test per run, chosen by +test=NAME on the case +case=NAME

string test_name = "plain";
string cases_folder = "tests/cases";
int timeout_us = 4000;
int stall_test = 64;
int loss_link = 3;
int loss_us = 10;
int stop_us = 40;
int pause_us = 800;
int drain_us = 300;
int settle_us = 120;
// idle time after the disturbed event of the link tests, longer than an eye scan
int realign_us = 600;
int disturb = 1;
int phase_seed = 0;
bit [LINK_COUNT-1:0] eye_links = '0;
// eye links keep the wander of their position instead of sitting still
bit eye_wander = 1'b0;
int first_spy_status = -1;
// receiver counts, five per link, from the register table of the interface
localparam logic [31:0] RECEIVER_COUNT_BASE = 32'h0000_0140;
logic [31:0] first_spy_data;

// eye centre offsets and wander of the links, in ps
int link_centre [LINK_COUNT] = '{-900, -500, -200, 100, 400, 700, 1000, -700};

config_write_t applied[$];
logic [11:0] map_probes [3] = '{12'h000, 12'h123, 12'hFC0};
// pattern words read back before the run, one per plane, when a test asks for it
bit probe_patterns = 1'b0;

// a link that only sends idles stays up and becomes inactive, and is active again at the end
bit silent_seen_inactive = 1'b0;
bit silent_seen_down = 1'b0;

class Tests;

  // the sampling edges of each side are taken from its edge clock when its links leave reset
  static task side_start(bit right);
    longint edge_time;
    #1ns;
    if (right) begin
      wait (dut.reset_link_r == 1'b0);
      @(posedge dut.eclk_link_r);
    end else begin
      wait (dut.reset_link_l == 1'b0);
      @(posedge dut.eclk_link_l);
    end
    edge_time = $time;
    side_release[right] = edge_time;
    for (int link = 0; link < LINK_COUNT; link++) begin
      longint target;
      if ((link >= LINK_COUNT / 2) != right) continue;
      // bit edges half a bit from the sampling edges, or just ahead of them for an eye scan
      if (phase_seed != 0)
        link_centre[link] = (phase_seed * 7919 + link * 104729) % 3401 - 1700;
      target = eye_links[link] ? edge_time - 60 : edge_time + BIT_TIME / 2 + link_centre[link];
      link_phase[link] = ((target - link_origin) % BIT_TIME + BIT_TIME) % BIT_TIME;
      link_wander[link] = ((eye_links[link] && !eye_wander) || links_still) ? 0 : (phase_seed != 0 ? 300 : 150 + 20 * link);
      link_wander_period[link] = longint'(180 + 25 * link) * 1000000;
      link_running[link] = 1'b1;
    end
    if (verbose)
      $display("%t tile_tb: %s links start, edge clock at %0d ps", $time, right ? "right" : "left", edge_time);
  endtask

  static task poll_status(input logic [31:0] mask, input logic [31:0] value, input int period_us,
                          input int limit_us, output bit ok, output logic [31:0] status);
    longint deadline;
    int reply;
    deadline = $time + longint'(limit_us) * 1000000;
    ok = 1'b0;
    status = 32'hDEAD_BEEF;
    while (!ok && $time < deadline) begin
      Host::reg_read(REG_STATUS, status, reply);
      if (reply == STATUS_DONE && (status & mask) == value)
        ok = 1'b1;
      else
        #(longint'(period_us) * 1000000);
    end
  endtask

  // ethernet comes up once PLL B locks; the host asks for the address until it is answered
  static task host_bring_up();
    bit found;
    bit ok;
    logic [31:0] data;
    host_bytes_t frame;
    found = 1'b0;
    for (int attempt = 0; attempt < 100 && !found; attempt++) begin
      Host::host_raw(host_arp_request(host_client, HOST_TILE_IP));
      host_next_frame(frame, found, 10);
    end
    if (!found) begin
      Checks::check_fail("no arp reply within 1 ms");
      return;
    end
    if (frame.size() < 42 || {frame[12], frame[13]} != 16'h0806 || {frame[20], frame[21]} != 16'h0002
        || {frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]} != HOST_TILE_MAC)
      Checks::check_fail("arp reply fields");
    Host::host_open(ok);
    if (!ok) begin
      Checks::check_fail("no session opened");
      return;
    end
    Host::reg_read_checked(REG_ID, data);
    if (data != 32'h5249_4348) Checks::check_fail($sformatf("ID reads %08h", data));
    Host::reg_read_checked(REG_VERSION, data);
    if (data != 32'h0002_0300) Checks::check_fail($sformatf("VERSION reads %08h", data));
  endtask

  static task wait_ready(input int limit_us, output longint when);
    bit ok;
    logic [31:0] status;
    Tests::poll_status(32'h0000_FF7F, 32'h0000_FF7B, 5, limit_us, ok, status);
    when = $time;
    if (!ok)
      Checks::check_fail($sformatf("tile not ready within %0d us, STATUS %08h", limit_us, status));
    else if (verbose)
      $display("%t tile_tb: tile ready, STATUS %08h", $time, status);
  endtask

  static function logic [31:0] register_mask(logic [31:0] address);
    if (address >= REG_MAP) return 32'h0000_1FFF;
    if (address >= REG_RADIUS && address < REG_RADIUS + 16) return 32'h0000_001F;
    case (address)
      REG_PEAK_THRESHOLD, REG_RING_THRESHOLD, REG_STALL_TEST: return 32'h0000_00FF;
      REG_STRIP_WIDTH: return 32'h0000_003F;
      REG_EVENT_TIMEOUT, REG_LATE_LIMIT: return 32'h0000_FFFF;
      REG_LOSS_LIMIT: return 32'h0000_000F;
      REG_SPY_CONTROL: return 32'h0000_0001;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // the case's writes and the test's own, in requests of up to 60 operations, then read back
  static task apply_config(config_write_t extra[$]);
    host_ops_t ops;
    OpReply replies[$];
    int reply;
    applied = case_config;
    foreach (extra[i]) applied.push_back(extra[i]);
    for (int first = 0; first < applied.size(); first += 60) begin
      ops.delete();
      for (int i = first; i < applied.size() && i < first + 60; i++)
        ops.push_back(op_write(applied[i].address, applied[i].data));
      Host::host_transact(ops, replies, reply);
      if (reply != 0) Checks::check_fail($sformatf("configuration request: reply status %0d", reply));
      foreach (replies[i])
        if (replies[i].status != STATUS_DONE)
          Checks::check_fail($sformatf("configuration write %08h: status %0d", replies[i].address, replies[i].status));
    end
    for (int first = 0; first < applied.size(); first += 60) begin
      ops.delete();
      for (int i = first; i < applied.size() && i < first + 60; i++)
        ops.push_back(op_read(applied[i].address));
      Host::host_transact(ops, replies, reply);
      if (reply != 0) Checks::check_fail($sformatf("read-back request: reply status %0d", reply));
      foreach (replies[i]) begin
        config_write_t write;
        write = applied[first + i];
        // the last write to an address is the one read back
        foreach (applied[later])
          if (later > first + i && applied[later].address == write.address) write = applied[later];
        if (replies[i].status != STATUS_DONE || replies[i].data != (write.data & Tests::register_mask(write.address)))
          Checks::check_fail($sformatf("read back %08h: status %0d data %08h, written %08h", write.address,
                               replies[i].status, replies[i].data, write.data));
      end
    end
  endtask

  static task set_run();
    logic [31:0] data;
    Host::reg_write_checked(REG_CONTROL, 32'h1);
    Host::reg_read_checked(REG_CONTROL, data);
    if (data[0] != 1'b1) Checks::check_fail($sformatf("CONTROL reads %08h after the run bit is set", data));
  endtask

  // the channel map entry that the case leaves at an address
  static function logic [12:0] map_expected(logic [11:0] address);
    logic [12:0] value;
    value = {1'b1, address[11:9], address[8:6], address[5:0]};
    foreach (case_config[i])
      if (case_config[i].address == REG_MAP + address) value = case_config[i].data[12:0];
    return value;
  endfunction

  static task start_tile(config_write_t extra[$], input int ready_us = 1500);
    longint when;
    Tests::host_bring_up();
    Tests::wait_ready(ready_us, when);

    // default channel map after power-up
    foreach (map_probes[i]) begin
      logic [31:0] data;
      Host::reg_read_checked(REG_MAP + map_probes[i], data);
      if (data != {19'h0, 1'b1, map_probes[i]})
        Checks::check_fail($sformatf("MAP[%03h] reads %08h after power-up, the default map gives %08h", map_probes[i],
                                     data, {19'h0, 1'b1, map_probes[i]}));
    end
    if (probe_patterns) Tests::check_pattern_port();
    Tests::apply_config(extra);
    Tests::set_run();
    if (case_silent_link >= 0) fork Tests::watch_silent_link(); join_none
    Links::link_release();
    occupancy_end = Links::link_end_time();
    $display("tile_tb: streams start at %0t ns, end at %0t ns", link_release_time / 1000, Links::link_end_time() / 1000);
  endtask

  // the streams end 100 us after the last frame; a frame that has not left by then is
  // waited for a while longer, so that a slow tile is told from one that lost the frame
  static task wait_streams_end(input int drain = drain_us);
    longint finish;
    finish = Links::link_end_time() + 5000000;
    if (finish > $time) #(finish - $time);
    finish += longint'(drain) * 1000000;
    while ($time < finish && received_frames.size() < expected_frames.size()) #1us;
  endtask

  // start of an event's first frame on any link, and of one link's frame
  static function longint event_time(int frame_index);
    int first;
    int last;
    CaseFiles::case_event_span(expected_frames[frame_index].number, first, last);
    return Links::link_index_time(first);
  endfunction

  static function longint link_frame_time(int link, int frame_index);
    foreach (link_frames[i])
      if (link_frames[i].link == link && link_frames[i].number == expected_frames[frame_index].number)
        return Links::link_index_time(link_frames[i].first);
    return Tests::event_time(frame_index);
  endfunction

  static task wait_until(longint when);
    if (when > $time) #(when - $time);
  endtask

  static task watch_silent_link();
    while ($time < Links::link_end_time()) begin
      logic [31:0] status;
      int reply;
      #10us;
      Host::reg_read(REG_STATUS, status, reply);
      if (reply != STATUS_DONE) continue;
      if (!status[8 + case_silent_link]) silent_seen_down = 1'b1;
      if (!status[16 + case_silent_link]) silent_seen_inactive = 1'b1;
    end
  endtask

  static task check_status_end();
    logic [31:0] status;
    Host::reg_read_checked(REG_STATUS, status);
    if ((status & 32'h00FF_FF7F) != 32'h00FF_FF7B)
      Checks::check_fail($sformatf("STATUS %08h at the end, expected every link up and active and the core ready", status));
    if (led != 2'b01)
      Checks::check_fail($sformatf("led %b at the end", led));
    if (case_silent_link >= 0) begin
      if (silent_seen_down) Checks::check_fail($sformatf("silent link %0d seen down", case_silent_link));
      if (!silent_seen_inactive) Checks::check_fail($sformatf("silent link %0d never seen inactive", case_silent_link));
    end
  endtask

  // core counters against the case
  static task check_counters();
    OpReply replies[$];
    int reply;
    int late = 0;
    Host::host_transact('{op_block(REG_LINK_COUNT, 32), op_read(REG_EVENTS_OUT), op_read(REG_LATE_COUNT)}, replies, reply);
    if (reply != 0 || replies.size() != 3) begin
      Checks::check_fail("counter read");
      return;
    end
    foreach (replies[i])
      if (replies[i].status != STATUS_DONE) Checks::check_fail($sformatf("counter read %08h: status %0d", replies[i].address,
                                                                 replies[i].status));
    for (int link = 0; link < LINK_COUNT; link++) begin
      logic [31:0] taken, dropped, old;
      taken = replies[0].words[4 * link];
      dropped = replies[0].words[4 * link + 1];
      old = replies[0].words[4 * link + 2];
      if (dropped != CaseFiles::case_marked_frames(link))
        Checks::check_fail($sformatf("link %0d: %0d frames with the dropped bit, the case has %0d", link, dropped,
                             CaseFiles::case_marked_frames(link)));
      if (taken + old != CaseFiles::case_good_frames(link))
        Checks::check_fail($sformatf("link %0d: %0d frames taken and %0d discarded, the case has %0d good frames", link, taken,
                             old, CaseFiles::case_good_frames(link)));
    end
    Tests::check_receiver_counts();
    if (replies[1].data != received_frames.size())
      Checks::check_fail($sformatf("EVENTS_OUT %0d, %0d frames received", replies[1].data, received_frames.size()));
    foreach (received_frames[i])
      if (received_frames[i].words[0][43]) late++;
    if (replies[2].data != late)
      Checks::check_fail($sformatf("LATE_COUNT %0d, %0d late frames received", replies[2].data, late));
  endtask

  // frames ended by each receiver, by outcome: released, code, crc, length, overflow
  static task check_receiver_counts();
    OpReply replies[$];
    int reply;
    string causes [5] = '{"", "code", "crc", "length", "overflow"};
    Host::host_transact('{op_block(RECEIVER_COUNT_BASE, 5 * LINK_COUNT)}, replies, reply);
    if (reply != 0 || replies.size() != 1 || replies[0].status != STATUS_DONE || replies[0].words.size() != 5 * LINK_COUNT) begin
      Checks::check_fail($sformatf("receiver count read: reply %0d", reply));
      return;
    end
    for (int link = 0; link < LINK_COUNT; link++)
      for (int k = 0; k < 5; k++) begin
        int expected;
        logic [31:0] seen;
        expected = (k == 0) ? CaseFiles::case_good_frames(link) : CaseFiles::case_dropped(link, causes[k]);
        seen = replies[0].words[5 * link + k];
        if (seen != expected)
          Checks::check_fail($sformatf("link %0d: RECEIVER_COUNT %s reads %0d, the case has %0d", link,
                                       k == 0 ? "released" : causes[k], seen, expected));
      end
  endtask

  // spy ring records against the frames of the case
  static task spy_read_words(input int count, output logic [31:0] words[$], input int start = 0);
    words.delete();
    for (int first = start; first < count; first += 256) begin
      OpReply replies[$];
      int reply;
      int length;
      length = (count - first > 256) ? 256 : count - first;
      Host::host_transact('{op_block(REG_SPY + first, length)}, replies, reply, 400);
      if (reply != 0 || replies.size() != 1 || replies[0].status != STATUS_DONE) begin
        Checks::check_fail($sformatf("spy block read at %0d: reply %0d", first, reply));
        return;
      end
      foreach (replies[0].words[i]) words.push_back(replies[0].words[i]);
    end
  endtask

  static function void spy_check(logic [31:0] words[$], bit complete, output int records, output int skipped);
    bit found [int];
    int i = 0;
    records = 0;
    skipped = 0;
    while (i < words.size()) begin
      logic [31:0] word;
      word = words[i];
      if (word[31:28] == 4'hA && !word[27]) begin
        int match = -1;
        int count;
        count = word[7:0];
        foreach (link_frames[f])
          if (link_frames[f].good && link_frames[f].link == int'(word[26:24]) && link_frames[f].number == word[23:8])
            match = f;
        if (match < 0 || link_frames[match].hit_count != count) begin
          Checks::check_fail($sformatf("spy word %0d: record %08h matches no frame of the case", i, word));
        end else begin
          if (found.exists(match)) Checks::check_fail($sformatf("spy word %0d: frame %08h recorded twice", i, word));
          found[match] = 1'b1;
          for (int h = 0; h < count; h++)
            if (i + 1 + h >= words.size() || words[i + 1 + h] != link_frames[match].hits[h])
              Checks::check_fail($sformatf("spy word %0d: hit %0d of record %08h differs", i + 1 + h, h, word));
        end
        records++;
        i += 1 + count;
      end else if (word[31:16] == 16'hB000) begin
        skipped += word[15:0];
        i++;
      end else begin
        Checks::check_fail($sformatf("spy word %0d: %08h is neither a record nor a gap marker", i, word));
        i++;
      end
    end
    if (complete) begin
      int good = 0;
      foreach (link_frames[f])
        if (link_frames[f].good) good++;
      if (records + skipped != good)
        Checks::check_fail($sformatf("spy ring holds %0d records and %0d skipped frames, the case has %0d good frames",
                             records, skipped, good));
    end
  endfunction

  // test bodies
  static task test_plain(config_write_t extra[$]);
    Tests::start_tile(extra, eye_links != 0 ? 2000 : 1500);
    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_counters();
    Tests::check_status_end();
  endtask

  static task test_link_loss();
    longint fault_begin;
    longint recovered;
    logic [31:0] status;
    bit ok;
    config_write_t none[$];
    Tests::add_pause(disturb - 1, settle_us);
    if (realign_us > 0) Tests::add_pause(disturb, realign_us);
    Tests::start_tile(none);
    Tests::wait_until(Tests::link_frame_time(loss_link, disturb) + 3 * CHAR_TIME);
    Tests::check_frames_out();
    link_silent[loss_link] = 1'b1;
    fault_begin = $time;
    $display("tile_tb: link %0d stops at %0t ns for %0d us", loss_link, $time / 1000, loss_us);
    #5us;
    Host::reg_read_checked(REG_STATUS, status);
    if (status[8 + loss_link]) Checks::check_fail($sformatf("link %0d still up 5 us after it stopped, STATUS %08h",
                                                    loss_link, status));
    if (!led[1]) Checks::check_fail("led 1 off while a link is down");
    Tests::wait_until(fault_begin + longint'(loss_us) * 1000000);
    link_silent[loss_link] = 1'b0;
    Tests::poll_status(32'h1 << (8 + loss_link), 32'h1 << (8 + loss_link), 1, 600, ok, status);
    recovered = $time;
    if (!ok) Checks::check_fail($sformatf("link %0d not up again within 600 us", loss_link));
    $display("tile_tb: link %0d up again %0t ns after it restarted", loss_link,
             (recovered - fault_begin) / 1000 - longint'(loss_us) * 1000);
    Tests::wait_streams_end(60);
    Checks::check_common(1, 0);
    Checks::check_rules(fault_begin, recovered, 8'h1 << loss_link, 1'b0, 1'b0);
    Tests::check_status_end();
  endtask

  // CONTROL bits 1 to 4: core, left links, right links, SDRAM
  static task test_reset(int domain);
    longint fault_begin;
    longint recovered;
    bit ok;
    logic [31:0] status;
    OpReply replies[$];
    int reply;
    config_write_t extra[$];
    string names [5] = '{"", "core", "left link", "right link", "SDRAM"};
    config_write_t spy_on;
    spy_on.address = REG_SPY_CONTROL;
    spy_on.data = 32'h1;
    if (domain == 4) extra.push_back(spy_on);
    Tests::add_pause(disturb - 1, settle_us);
    // the links of a reset side scan their eyes again before they are up
    if ((domain == 2 || domain == 3) && realign_us > 0) Tests::add_pause(disturb, realign_us);
    Tests::start_tile(extra);
    Tests::wait_until(Tests::event_time(disturb) - 500000);
    Tests::check_frames_out();
    fault_begin = $time;
    $display("tile_tb: %s reset requested at %0t ns", names[domain], $time / 1000);

    if (domain == 1) begin
      // core accesses in the request that resets the core meet the reset
      fork Tests::first_core_access(); join_none
      Host::host_transact('{op_write(REG_CONTROL, 32'h1 | (32'h1 << domain)), op_read(REG_MAP + 12'h123),
                      op_read(REG_LINK_COUNT), op_read(REG_EVENTS_OUT), op_read(REG_PATTERN)}, replies, reply);
      if (reply != 0 || replies.size() != 5) begin
        Checks::check_fail($sformatf("core reset request: reply status %0d", reply));
      end else begin
        if (replies[0].status != STATUS_DONE) Checks::check_fail("core reset write refused");
        for (int i = 1; i < 5; i++)
          if (replies[i].status != STATUS_NOT_READY)
            Checks::check_fail($sformatf("core access %08h during the core reset: status %0d, expected core not ready",
                                 replies[i].address, replies[i].status));
      end
    end else begin
      if (domain == 4) fork Tests::first_spy_access(); join_none
      Host::reg_write_checked(REG_CONTROL, 32'h1 | (32'h1 << domain));
    end

    Tests::poll_status(32'h0000_FF7F, 32'h0000_FF7B, 1, 800, ok, status);
    recovered = $time;
    if (!ok) Checks::check_fail($sformatf("tile not ready within 800 us of the %s reset, STATUS %08h", names[domain], status));
    $display("tile_tb: ready again %0t ns after the %s reset", (recovered - fault_begin) / 1000, names[domain]);
    Tests::wait_streams_end(60);

    case (domain)
      1: begin
        Checks::check_common(1, 0);
        Checks::check_rules(fault_begin, recovered, 8'h00, 1'b1, 1'b1);
      end
      2: begin
        Checks::check_common(1, 0);
        Checks::check_rules(fault_begin, recovered, 8'h0F, 1'b0, 1'b0);
      end
      3: begin
        Checks::check_common(fault_begin, recovered);
        Checks::check_rules(fault_begin, recovered, 8'hF0, 1'b1, 1'b0);
      end
      default: begin
        logic [31:0] pointer, start;
        logic [31:0] words[$];
        int records, skipped;
        Checks::check_common(1, 0);
        Checks::check_exact();
        // the reset empties the ring by moving the read pointer, and the writer resumes
        // there with a gap marker of zero frames skipped
        Host::reg_read_checked(REG_SPY_READ, start);
        if (start == 0) Checks::check_fail("SPY_READ zero after an SDRAM reset that followed spy records");
        Host::reg_read_checked(REG_SPY_WRITE, pointer);
        Tests::spy_read_words(int'(pointer / 2), words, int'(start / 2));
        if (words.size() == 0 || words[0] != 32'hB000_0000)
          Checks::check_fail($sformatf("first spy word after the SDRAM reset %08h, expected the gap marker B0000000",
                                       words.size() == 0 ? 32'hDEAD_BEEF : words[0]));
        if (first_spy_status == STATUS_DONE && start == 0 && words[0] != first_spy_data)
          Checks::check_fail($sformatf("SPY[0] read %08h at the end of the SDRAM reset and %08h later", first_spy_data,
                                       words[0]));
        Tests::spy_check(words, 1'b0, records, skipped);
        $display("tile_tb: spy ring after the reset holds %0d words from %0d, %0d records, %0d frames skipped",
                 (pointer - start) / 2, start / 2, records, skipped);
      end
    endcase
    Tests::check_status_end();
  endtask

  // reads of a kept map entry from the first cycle after the core reset until one is done
  static task first_core_access();
    logic [31:0] data;
    int status;
    int refused = 0;
    wait (dut.reset_core == 1'b1);
    @(negedge dut.reset_core);
    for (int attempt = 0; attempt < 100; attempt++) begin
      Host::reg_access(op_read(REG_MAP + 12'h123), data, status);
      if (status == STATUS_NOT_READY) begin
        refused++;
        if (data != 0) Checks::check_fail($sformatf("core access refused with data %08h", data));
        continue;
      end
      if (status != STATUS_DONE)
        Checks::check_fail($sformatf("core access after the core reset: status %0d", status));
      else if (data != Tests::map_expected(12'h123))
        Checks::check_fail($sformatf("MAP[123] reads %08h after the core reset, expected %08h", data, Tests::map_expected(12'h123)));
      $display("tile_tb: core access done after %0d refusals from the end of the core reset", refused);
      return;
    end
    Checks::check_fail("core accesses still refused 100 requests after the core reset");
  endtask

  static task first_spy_access();
    logic [31:0] data;
    int status;
    wait (dut.reset_sdram == 1'b1);
    @(negedge dut.reset_sdram);
    Host::reg_access(op_read(REG_SPY), data, status, 400);
    if (!(status == STATUS_DONE || (status == STATUS_OUT_OF_RANGE && data == 0)))
      Checks::check_fail($sformatf("spy read after the SDRAM reset: status %0d data %08h", status, data));
    first_spy_status = status;
    first_spy_data = data;
    $display("tile_tb: spy read from the end of the SDRAM reset: status %0d", status);
  endtask

  // an ethernet reset keeps the run and the settings; requests during it are not answered,
  // and the old session is refused from the first cycle after it
  static task test_reset_eth();
    config_write_t none[$];
    logic [31:0] old_session;
    logic [31:0] data;
    OpReply replies[$];
    int reply;
    bit ok;
    Tests::add_pause(disturb - 1, settle_us);
    Tests::start_tile(none);
    Tests::wait_until(Tests::event_time(disturb) - 500000);
    Tests::check_frames_out();
    $display("tile_tb: Ethernet reset requested at %0t ns", $time / 1000);

    fork
      begin
        wait (dut.reset_eth == 1'b1);
        Host::host_raw(host_udp_frame(host_client, HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                                      host_request(HOST_TRANSACT, host_session, host_sequence + 1,
                                                   '{op_read(REG_ID)}), 0));
        Host::host_lock();
        Host::host_wait_reply(HOST_TRANSACT, host_sequence + 1, ok, 20);
        if (ok) Checks::check_fail($sformatf("request sent during the Ethernet reset answered with status %0d",
                                             reply_status));
        Host::host_unlock();
      end
    join_none
    Host::reg_write_checked(REG_CONTROL, 32'h21);
    #1us;
    wait (!host_busy);
    #30us;

    // second reset, old session at the first receive cycle after it
    Host::host_open(ok);
    if (!ok) Checks::check_fail("no session after the first Ethernet reset");
    old_session = host_session;
    fork
      begin
        wait (dut.reset_rx == 1'b1);
        @(negedge dut.reset_rx);
        Host::host_transact('{op_read(REG_ID)}, replies, reply, 20);
        if (reply != 1)
          Checks::check_fail($sformatf("old session at the first cycle after the Ethernet reset: reply status %0d, expected 1",
                               reply));
      end
    join_none
    Host::reg_write_checked(REG_CONTROL, 32'h21);
    #1us;
    wait (!host_busy);
    #5us;
    Host::host_open(ok);
    if (!ok) Checks::check_fail("no session after the second Ethernet reset");
    if (host_session == old_session) Checks::check_fail("new session has the number of the old one");
    Host::reg_read_checked(REG_CONTROL, data);
    if (!data[0]) Checks::check_fail("run bit cleared by the Ethernet reset");
    foreach (applied[i]) begin
      Host::reg_read_checked(applied[i].address, data);
      if (data != (applied[i].data & Tests::register_mask(applied[i].address)))
        Checks::check_fail($sformatf("register %08h reads %08h after the Ethernet reset, written %08h", applied[i].address,
                             data, applied[i].data));
    end
    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_counters();
    Tests::check_status_end();
  endtask

  // the disturbances come after frames have left, so that the lost count is exercised
  static function void check_frames_out();
    if (received_frames.size() == 0)
      Checks::check_fail("no frame left before the disturbance");
  endfunction

  // first code group from `start` where every link sends two idles
  static function int idle_pair_at(int start);
    for (int index = start; index + 1 < link_codes[0].size(); index++) begin
      bit idle = 1'b1;
      for (int link = 0; link < LINK_COUNT; link++)
        if (!((link_codes[link][index] == 10'h0FA && link_codes[link][index + 1] == 10'h305)
              || (link_codes[link][index] == 10'h305 && link_codes[link][index + 1] == 10'h0FA)))
          idle = 1'b0;
      if (idle) return index;
    end
    return link_codes[0].size();
  endfunction

  // an idle gap of `length_us` after the frames of expected event `frame_index`
  static function void add_pause(int frame_index, int length_us);
    int pause = 0;
    int first;
    int last;
    foreach (link_frames[i])
      if (link_frames[i].number == expected_frames[frame_index].number && link_frames[i].last > pause)
        pause = link_frames[i].last;
    pause = Tests::idle_pair_at(pause + 3);
    if (frame_index + 1 < expected_frames.size()) begin
      CaseFiles::case_event_span(expected_frames[frame_index + 1].number, first, last);
      if (pause >= first)
        Checks::check_fail($sformatf("no idle gap after event %04h for a pause", expected_frames[frame_index].number));
    end
    link_pause_at.push_back(pause);
    link_pause_slots.push_back((length_us * 1000000 / CHAR_TIME) & ~1);
  endfunction

  // the stream pauses after the event that the clock loss hits, so that later events
  // arrive after the recovery
  static task test_clock_loss();
    config_write_t none[$];
    longint fault_begin;
    longint restart;
    longint recovered;
    logic [31:0] status;
    bit ok;
    Tests::add_pause(disturb - 1, settle_us);
    Tests::add_pause(disturb, pause_us);

    Tests::start_tile(none);
    Tests::wait_until(Tests::event_time(disturb) + 300000);
    Tests::check_frames_out();
    exp_stopped = 1'b1;
    fault_begin = $time;
    $display("tile_tb: experiment clock stops at %0t ns for %0d us", $time / 1000, stop_us);
    #5us;
    Host::reg_read_checked(REG_STATUS, status);
    if ((status & 32'h0000_FF07) != 32'h0000_0004)
      Checks::check_fail($sformatf({"STATUS %08h 5 us into the clock loss, expected the core not ready, the clock not good,",
                            " the substitute in use and every link down"}, status));
    if (led != 2'b10) Checks::check_fail($sformatf("led %b during the clock loss", led));
    Tests::wait_until(fault_begin + longint'(stop_us) * 1000000);
    exp_stopped = 1'b0;
    restart = $time;
    Tests::poll_status(32'h0000_FF7F, 32'h0000_FF7B, 5, 1200, ok, status);
    recovered = $time;
    if (!ok) Checks::check_fail($sformatf("tile not recovered within 1200 us of the clock's return, STATUS %08h", status));
    $display("tile_tb: recovered %0t ns after the experiment clock returned", (recovered - restart) / 1000);
    if (recovered - restart > 64'd1_000_000_000)
      Checks::check_fail($sformatf("recovery took %0t ns, more than 1 ms", (recovered - restart) / 1000));
    if (recovered > Tests::event_time(disturb + 1))
      Checks::check_fail("the tile recovered after the events that follow the pause began");
    Tests::wait_streams_end(60);
    Checks::check_common(fault_begin, recovered);
    Checks::check_rules(fault_begin, recovered, 8'hFF, 1'b1, 1'b1);
    Tests::check_status_end();
  endtask

  // Each plane's pattern word is written with a new value and read back, then restored.
  // The words of neighbouring planes and entries differ, so a read that lands a cycle
  // early or late, or in another plane, returns a wrong word.
  static task check_pattern_port();
    logic [31:0] address [8];
    logic [31:0] original [8];
    logic [31:0] data;
    foreach (address[p]) begin
      address[p] = REG_PATTERN + 256 * p + 16 * (p % 16) + (3 * p + 1) % 16;
      Host::reg_read_checked(address[p], original[p]);
    end
    foreach (address[p])
      Host::reg_write_checked(address[p], {19'h0, 13'(original[p]) ^ 13'(32'h1555 + 32'h101 * p)});
    foreach (address[p]) begin
      Host::reg_read_checked(address[p], data);
      if (data != {19'h0, 13'(original[p]) ^ 13'(32'h1555 + 32'h101 * p)})
        Checks::check_fail($sformatf("pattern %08h reads %08h, written %08h", address[p], data,
                                     {19'h0, 13'(original[p]) ^ 13'(32'h1555 + 32'h101 * p)}));
    end
    foreach (address[p])
      Host::reg_write_checked(address[p], original[p]);
    foreach (address[p]) begin
      Host::reg_read_checked(address[p], data);
      if (data != original[p])
        Checks::check_fail($sformatf("pattern %08h reads %08h after the restore, %08h before", address[p], data,
                                     original[p]));
    end
  endtask

  static task test_config_refused();
    config_write_t none[$];
    logic [31:0] data;
    int status;
    logic [31:0] targets [6] = '{REG_PEAK_THRESHOLD, REG_EVENT_TIMEOUT, REG_STALL_TEST, REG_RADIUS + 3,
                                 REG_MAP + 12'h123, REG_PATTERN + 256 * 2 + 16 * 5 + 1};
    logic [31:0] previous [6];
    probe_patterns = 1'b1;
    Tests::start_tile(none);
    foreach (targets[i]) begin
      if (targets[i][31:12] == REG_PATTERN[31:12]) begin
        Host::reg_read(targets[i], previous[i], status);
        if (status != STATUS_REFUSED)
          Checks::check_fail($sformatf("pattern read %08h in the run: status %0d, expected refused", targets[i], status));
        continue;
      end
      Host::reg_read_checked(targets[i], previous[i]);
    end
    Tests::wait_until(Tests::event_time(1));
    foreach (targets[i]) begin
      Host::reg_write(targets[i], previous[i] ^ 32'h5, status);
      if (status != STATUS_REFUSED)
        Checks::check_fail($sformatf("write of %08h during the run: status %0d, expected refused", targets[i], status));
    end
    Host::reg_write(REG_CONTROL, 32'h1, status);
    if (status != STATUS_DONE) Checks::check_fail($sformatf("run bit write during the run: status %0d", status));
    foreach (targets[i]) begin
      // pattern reads share the lane read port with the vote and are refused in a run too
      if (targets[i][31:12] == REG_PATTERN[31:12]) begin
        Host::reg_read(targets[i], data, status);
        if (status != STATUS_REFUSED)
          Checks::check_fail($sformatf("pattern read %08h during the run: status %0d, expected refused", targets[i], status));
        continue;
      end
      Host::reg_read_checked(targets[i], data);
      if (data != previous[i])
        Checks::check_fail($sformatf("%08h reads %08h after a refused write, %08h before", targets[i], data, previous[i]));
    end
    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_counters();
    Tests::check_status_end();
  endtask

  static task test_spy();
    config_write_t extra[$];
    logic [31:0] pointer;
    logic [31:0] middle[$];
    logic [31:0] words[$];
    logic [31:0] data;
    int status;
    int records, skipped;
    config_write_t spy_on;
    spy_on.address = REG_SPY_CONTROL;
    spy_on.data = 32'h1;
    extra.push_back(spy_on);
    Tests::start_tile(extra);

    // words read while the writer adds more are the stored words
    Tests::wait_until(Tests::event_time(2) + 5000000);
    Host::reg_read_checked(REG_SPY_WRITE, pointer);
    Tests::spy_read_words(int'(pointer / 2), middle);
    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_counters();

    Host::reg_read_checked(REG_SPY_WRITE, pointer);
    Tests::spy_read_words(int'(pointer / 2), words);
    foreach (middle[i])
      if (i >= words.size() || middle[i] != words[i])
        Checks::check_fail($sformatf("spy word %0d read %08h during the run and %08h after", i, middle[i],
                             i < words.size() ? words[i] : 32'hDEAD_BEEF));
    Tests::spy_check(words, 1'b1, records, skipped);
    $display("tile_tb: spy ring holds %0d words, %0d records, %0d frames skipped", words.size(), records, skipped);
    Host::reg_read_checked(REG_SPY_GAPS, data);
    if (data != skipped) Checks::check_fail($sformatf("SPY_GAPS %0d, gap markers count %0d", data, skipped));

    // unread range
    Host::reg_access(op_read(REG_SPY + pointer / 2 + 4), data, status, 400);
    if (status != STATUS_OUT_OF_RANGE || data != 0)
      Checks::check_fail($sformatf("spy read beyond the write pointer: status %0d data %08h", status, data));
    Host::reg_write(REG_SPY_READ, pointer + 2, status);
    if (status != STATUS_OUT_OF_RANGE)
      Checks::check_fail($sformatf("SPY_READ beyond the write pointer: status %0d", status));
    Host::reg_write(REG_SPY_READ, pointer, status);
    if (status != STATUS_DONE) Checks::check_fail($sformatf("SPY_READ to the write pointer: status %0d", status));
    Host::reg_read_checked(REG_SPY_READ, data);
    if (data != pointer) Checks::check_fail($sformatf("SPY_READ reads %08h, written %08h", data, pointer));
    Host::reg_access(op_read(REG_SPY), data, status, 400);
    if (status != STATUS_OUT_OF_RANGE || data != 0)
      Checks::check_fail($sformatf("spy read of a freed word: status %0d data %08h", status, data));
    Host::reg_write(REG_SPY_READ, 0, status);
    if (status != STATUS_OUT_OF_RANGE) Checks::check_fail($sformatf("SPY_READ moved back: status %0d", status));
    Tests::check_status_end();
  endtask

  // Links 2 and 6 sit 60 ps ahead of the sampling edge, with their wander, from the moment
  // their side leaves reset. Every link must scan its eye before it is up, stay up, and
  // deliver every event.
  static task test_eye_powerup();
    config_write_t none[$];
    Tests::start_tile(none, 2000);
    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_counters();
    Tests::check_status_end();
    for (int link = 0; link < LINK_COUNT; link++) begin
      longint released;
      longint delivered = -1;
      released = (link < LINK_COUNT / 2) ? side_release[0] : side_release[1];
      foreach (received_frames[i])
        if (delivered < 0 && !received_frames[i].words[0][32 + link])
          delivered = received_frames[i].trailer_end;
      $display("tile_tb: link %0d%s: up %0t ns after power-up, %0t ns after its side's reset, %0d tap moves and tap %0d reached before, first event delivered at %0t ns",
               link, eye_links[link] ? " (60 ps ahead)" : "", eye_first_up[link] / 1000,
               (eye_first_up[link] - released) / 1000, eye_moves[link], eye_top_tap[link], delivered / 1000);
      if (eye_first_up[link] < 0) begin
        Checks::check_fail($sformatf("link %0d never up", link));
        continue;
      end
      if (eye_top_tap[link] < EYE_LAST_TAP)
        Checks::check_fail($sformatf("link %0d up at %0t ns before its eye scan reached the last tap (tap %0d)", link,
                                     eye_first_up[link] / 1000, eye_top_tap[link]));
      if (eye_first_up[link] - released > 64'd1_000_000_000)
        Checks::check_fail($sformatf("link %0d up %0t ns after its side's reset, more than 1 ms", link,
                                     (eye_first_up[link] - released) / 1000));
      if (link_down_begin[link].size() > 1)
        Checks::check_fail($sformatf("link %0d went down at %0t ns after it was up", link, link_down_begin[link][1] / 1000));
      if (delivered < 0)
        Checks::check_fail($sformatf("link %0d delivered no event", link));
    end
  endtask

  // a long case at the design rate: every frame exact, with the figures of the run
  static task test_rate();
    config_write_t none[$];
    int flagged = 0;
    int lost = 0;
    int missing;
    Tests::start_tile(none);
    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_counters();
    Tests::check_status_end();
    foreach (received_frames[i]) begin
      if (received_frames[i].words[0][43]) flagged++;
      lost += received_frames[i].words[0][31:16];
    end
    missing = expected_frames.size() - received_frames.size();
    $display("tile_tb: rate: %0d events, %0d frames, %0d missing, %0d reported lost, %0d flagged late, %0d later than 100 us, %0t ns of streams",
             expected_frames.size(), received_frames.size(), missing, lost, flagged, over_limit,
             (Links::link_end_time() - link_release_time) / 1000);
    Rate::occupancy_report();
  endtask

  // summary and exit
  static task finish_test();
    int errors;
    errors = check_errors + case_errors + host_errors + host_bad_frames + memory.errors + phy.errors;
    if (verbose)
      for (int link = 0; link < LINK_COUNT; link++)
        $display("tile_tb: link %0d sent %0d edges, phase %0d ps", link, link_edges[link], link_phase[link]);
    if (host_bad_frames != 0) $display("tile_tb: FAIL %0d malformed Ethernet frames from the tile", host_bad_frames);
    if (memory.errors != 0) $display("tile_tb: FAIL %0d SDRAM protocol errors", memory.errors);
    if (phy.errors != 0) $display("tile_tb: FAIL %0d PHY management errors", phy.errors);
    if (host_errors != 0) $display("tile_tb: FAIL %0d host access errors", host_errors);
    $display("tile_tb: test %s case %s: %s, %0d frames received of %0d expected, %0d errors, %0t ns simulated, longest latency %0t ns",
             test_name, case_name, errors == 0 ? "PASS" : "FAIL", received_frames.size(), expected_frames.size(),
             errors, $time / 1000, worst_latency / 1000);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $fatal(1, "tile_tb: test %s failed", test_name);
    $finish;
  endtask

endclass

initial begin
  config_write_t extra[$];
  string text;
  verbose = $test$plusargs("verbose");
  trace_lanes = $test$plusargs("trace_lanes");
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("cases=%s", cases_folder));
  void'($value$plusargs("timeout_us=%d", timeout_us));
  void'($value$plusargs("stall=%d", stall_test));
  void'($value$plusargs("loss_link=%d", loss_link));
  void'($value$plusargs("loss_us=%d", loss_us));
  void'($value$plusargs("stop_us=%d", stop_us));
  void'($value$plusargs("pause_us=%d", pause_us));
  void'($value$plusargs("drain_us=%d", drain_us));
  void'($value$plusargs("settle_us=%d", settle_us));
  void'($value$plusargs("realign_us=%d", realign_us));
  void'($value$plusargs("disturb=%d", disturb));
  void'($value$plusargs("phase_seed=%d", phase_seed));
  void'($value$plusargs("plant_late=%d", plant_late));
  void'($value$plusargs("plant_flag=%d", plant_flag));
  void'($value$plusargs("late_floor_us=%d", late_floor_us));
  late_allowed = $test$plusargs("late_allowed");
  if ($value$plusargs("latency_file=%s", text)) begin
    frame_latency_file = $fopen(text, "w");
    if (frame_latency_file == 0) Checks::check_fail({"cannot open ", text});
  end
  if (!$value$plusargs("case=%s", text)) text = "basic";
  CaseFiles::case_load(cases_folder, text);
  if (case_errors != 0) Tests::finish_test();
  if (test_name == "eye_scan") eye_links = 8'h44;
  if (test_name == "eye_powerup") begin
    eye_links = 8'h44;
    eye_wander = 1'b1;
  end

  for (int i = 0; i < LINK_COUNT; i++) begin
    automatic int link = i;
    fork link_transmit(link); join_none
  end
  fork
    Tests::side_start(1'b0);
    Tests::side_start(1'b1);
    host_receive_loop();
    host_server();
    host_raw_sender();
    begin
      #(longint'(timeout_us) * 1000000);
      Checks::check_fail($sformatf("time-out after %0d us", timeout_us));
      Tests::finish_test();
    end
  join_none

  case (test_name)
    "mdio_access": MdioTests::test_access();
    "mdio_reset_eth": MdioTests::test_reset_eth();
    "plain", "eye_scan": Tests::test_plain(extra);
    "eye_powerup": Tests::test_eye_powerup();
    "rate": Tests::test_rate();
    "stall": begin
      config_write_t stall_on;
      stall_on.address = REG_STALL_TEST;
      stall_on.data = stall_test;
      extra.push_back(stall_on);
      Tests::test_plain(extra);
    end
    "link_loss": Tests::test_link_loss();
    "reset_core": Tests::test_reset(1);
    "reset_left": Tests::test_reset(2);
    "reset_right": Tests::test_reset(3);
    "reset_sdram": Tests::test_reset(4);
    "reset_eth": Tests::test_reset_eth();
    "clock_loss": Tests::test_clock_loss();
    "config_refused": Tests::test_config_refused();
    "spy": Tests::test_spy();
    "spy_service": ServiceTests::test_service();
    "ring_registers": RingRule::test_registers();
    "ring_reset_eth": RingRule::test_reset_eth();
    "link_eye": Diag::test_link_eye();
    "reset_counts": Diag::test_reset_counts();
    "spy_sdram_reset": Diag::test_spy_sdram_reset();
    "spy_core_reset": Diag::test_spy_core_reset();
    "core_first_cycle": Diag::test_core_first_cycle();
    "link_test_loop": LinkTests::test_loop();
    "link_test_resets": LinkTests::test_resets();
    "link_test_refused": LinkTests::test_refused();
    "link_test_run_refused": LinkTests::test_run_refused();
    "link_test_snapshot": LinkTests::test_snapshot();
    "powerup": Startup::test_powerup();
    "spy_gaps": Startup::test_spy_gaps();
    "spy_no_room": Startup::test_spy_gaps(1'b1);
`ifdef UDP_BRIDGE
    "host": begin
      fork
        bridge_run();
        bridge_sender();
      join_none
      Bridge::test_host();
    end
`endif
    default: Checks::check_fail({"unknown test ", test_name});
  endcase
  Tests::finish_test();
end
