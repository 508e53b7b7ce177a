// link test mode: pattern senders on the link model, output lanes looped into input links,
// models of the link checkers, and the tests


// lane k is looped into link LOOP_LINK[k], two links on each side
localparam int LOOP_LINK [LANE_COUNT] = '{1, 3, 5, 7};
// The loop delays a lane by four characters and half a bit. A character is replaced on
// the loop once the lane receiver has decoded it, which is at most six bits after its
// end, so the replacement is in place before its first bit reaches the link.
localparam longint LOOP_DELAY = 40 * BIT_TIME + BIT_TIME / 2;
localparam logic [6:0] SENDER_SEEDS [LINK_COUNT] = '{7'h01, 7'h2A, 7'h55, 7'h7E, 7'h13, 7'h4C, 7'h66, 7'h39};
// a snapshot holds every character checked 10 us before the core access of its read; the
// receiver's path from the pin to the checker adds less than 0.5 us
localparam longint SNAPSHOT_AGE = 64'd10_500_000;

bit loop_on = 1'b0;
logic [LANE_COUNT-1:0] loop_delayed = '0;
logic [LANE_COUNT-1:0] loop_flip = '0;
// byte masks waiting to be put on each loop, one per data character of the pattern at
// least loop_spacing characters apart, the decoded bits changed so far and the flips of
// the line bits that do it, by start time
logic [7:0] loop_masks [LANE_COUNT][$];
int loop_spacing = 80;
int loop_since [LANE_COUNT] = '{default: 0};
longint loop_bits_flipped [LANE_COUNT] = '{default: 0};
int loop_replaced [LANE_COUNT] = '{default: 0};
longint loop_flip_times [LANE_COUNT][$];
logic [9:0] loop_flip_codes [LANE_COUNT][$];

// snapshots checked against the models, and the oldest of them as seen from its request
int snapshot_checks = 0;
longint snapshot_age_worst = -64'd1_000_000_000;

// releases of the right link domain's reset, each of which starts the lanes' patterns again
int right_releases = 0;

always @(negedge dut.reset_link_r) right_releases++;

// the checker of every link as the specification gives it, fed with the characters that
// reach the link's pin while its test is on, and the pin time of each character counted
links_tb_pkg::PatternChecker test_model [LINK_COUNT];
bit test_model_on [LINK_COUNT];
longint test_model_times [LINK_COUNT][$];

// The loop is a transport delay of the lane, kept as a queue of edges, and an exclusive
// or with the flips, which change on the bit boundaries of the delayed lane.
longint loop_edge_times [LANE_COUNT][$];
bit loop_edge_levels [LANE_COUNT][$];
event loop_edge [LANE_COUNT];

for (genvar k = 0; k < LANE_COUNT; k++) begin : lane_loop
  always @(trig_tx[k]) begin
    loop_edge_times[k].push_back($time + LOOP_DELAY);
    loop_edge_levels[k].push_back(trig_tx[k]);
    -> loop_edge[k];
  end

  initial forever begin
    longint when;
    while (loop_edge_times[k].size() == 0) @(loop_edge[k]);
    when = loop_edge_times[k].pop_front();
    if (when > $time) #(when - $time);
    loop_delayed[k] = loop_edge_levels[k].pop_front();
  end

  always @(loop_delayed[k] or loop_flip[k])
    if (loop_on) link_rx[LOOP_LINK[k]] = loop_delayed[k] ^ loop_flip[k];

  initial forever begin
    longint start;
    logic [9:0] flips;
    while (loop_flip_times[k].size() == 0) #10ns;
    start = loop_flip_times[k].pop_front();
    flips = loop_flip_codes[k].pop_front();
    if (start > $time) #(start - $time);
    for (int b = 0; b < 10; b++) begin
      loop_flip[k] = flips[9 - b];
      #(BIT_TIME);
    end
    loop_flip[k] = 1'b0;
  end
end

class LinkTests;

  // a character of a link model's pattern has left the pin at `ended`
  static function void pattern_sent(int link, links_tb_pkg::pattern_character_t c, longint ended);
    LinkTests::model_take(link, c.k, c.data, c.code_error, ended);
  endfunction

  static function void model_take(int link, bit k, logic [7:0] data, bit error, longint ended);
    longint counted;
    if (!test_model_on[link]) return;
    counted = test_model[link].characters;
    test_model[link].take(k, data, error);
    if (test_model[link].characters != counted) test_model_times[link].push_back(ended);
  endfunction

  // A character decoded by the lane receiver, which `positive` is the running disparity
  // before. A data character of the pattern takes the next mask waiting on the loop when
  // the changed byte leaves the running disparity as it was, so that only its own bits
  // differ at the link.
  static function void loop_character(int lane, logic [9:0] code, bit positive, character_t c, longint ended);
    int link;
    bit k;
    logic [7:0] data;
    bit error;
    if (!loop_on) return;
    link = LOOP_LINK[lane];
    k = c.k;
    data = c.data;
    error = c.code_error || c.disparity_error;
    if (lane_pattern_running[lane] && lane_current[lane] == null && !c.k && !error) begin
      loop_since[lane]++;
      if (loop_masks[lane].size() > 0 && loop_since[lane] >= loop_spacing) begin
        bit disparity;
        logic [9:0] replaced;
        disparity = positive;
        replaced = Code::code_encode(c.data ^ loop_masks[lane][0], 1'b0, disparity);
        if (disparity == c.positive) begin
          loop_flip_times[lane].push_back(ended - CHAR_TIME + LOOP_DELAY);
          loop_flip_codes[lane].push_back(replaced ^ code);
          loop_bits_flipped[lane] += $countones(loop_masks[lane][0]);
          loop_replaced[lane]++;
          data = c.data ^ loop_masks[lane].pop_front();
          loop_since[lane] = 0;
        end
      end
    end
    LinkTests::model_take(link, k, data, error, ended + LOOP_DELAY);
  endfunction

  // characters that the model counted up to `when`
  static function longint model_characters(int link, longint when);
    int low = 0;
    int high;
    high = test_model_times[link].size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (test_model_times[link][middle] <= when) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  static function void model_start(int link);
    test_model[link] = new;
    test_model_times[link].delete();
    test_model_on[link] = 1'b1;
  endfunction

  static function void sender_start(int link);
    link_sender[link] = new(SENDER_SEEDS[link], link_positive[link]);
    link_sender_stop[link] = 1'b0;
  endfunction

  // the loops replace the link model on their links from power-up
  static function void loop_setup();
    loop_on = 1'b1;
    for (int k = 0; k < LANE_COUNT; k++) link_silent[LOOP_LINK[k]] = 1'b1;
  endfunction

  static function bit looped(int link);
    foreach (LOOP_LINK[k])
      if (loop_on && LOOP_LINK[k] == link) return 1'b1;
    return 1'b0;
  endfunction

  static task write_test(input logic [31:0] value, output int status);
    Host::reg_write(REG_LINK_TEST, value, status);
  endtask

  // LINK_TEST until the link domains see the bits written
  static task wait_seen(input logic [11:0] bits, input int limit_us = 20);
    logic [31:0] data;
    longint deadline;
    deadline = $time + longint'(limit_us) * 1000000;
    do begin
      Host::reg_read_checked(REG_LINK_TEST, data);
      if (data == {4'h0, bits, 4'h0, bits}) return;
      #1us;
    end while ($time < deadline);
    Checks::check_fail($sformatf("LINK_TEST reads %08h %0d us after the write of %03h", data, limit_us, bits));
  endtask

  // words 0 to 5 of every link in one request, word 0 of each link first; the send and
  // reply times bound the snapshots
  static task read_counts(output logic [31:0] words [LINK_COUNT][6], output longint sent, output longint replied);
    OpReply replies[$];
    int reply;
    host_ops_t ops;
    for (int link = 0; link < LINK_COUNT; link++) ops.push_back(op_block(REG_TEST_COUNT + 8 * link, 6));
    sent = $time;
    Host::host_transact(ops, replies, reply);
    replied = $time;
    words = '{default: '{default: 32'hDEAD_BEEF}};
    if (reply != 0 || replies.size() != LINK_COUNT) begin
      Checks::check_fail($sformatf("TEST_COUNT read: reply %0d", reply));
      return;
    end
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (replies[link].status != STATUS_DONE || replies[link].words.size() != 6) begin
        Checks::check_fail($sformatf("TEST_COUNT[%0d] read: status %0d, %0d words", link, replies[link].status,
                                     replies[link].words.size()));
        continue;
      end
      foreach (words[link][k]) words[link][k] = replies[link].words[k];
    end
  endtask

  static function logic [39:0] characters(logic [31:0] words [6]);
    return {words[1][7:0], words[0]};
  endfunction

  static function string count_text(logic [31:0] words [6]);
    return $sformatf("%0d characters, %0d bit errors, %0d losses, %0d drops, locked %0d, seen %0d",
                     LinkTests::characters(words), words[2], words[3], words[4], words[5][0], words[5][1]);
  endfunction

  // the fields of one link's words, and the unused bits zero
  static function void check_fields(int link, logic [31:0] words [6], longint errors, longint losses, longint drops,
                                    bit locked, bit seen, string when);
    string name;
    name = $sformatf("link %0d %s: %s", link, when, LinkTests::count_text(words));
    if (words[1][31:8] != 0 || words[3][31:16] != 0 || words[4][31:16] != 0 || words[5][31:2] != 0)
      Checks::check_fail($sformatf("%s, unused bits set (%08h %08h %08h %08h)", name, words[1], words[3], words[4], words[5]));
    if (words[2] != 32'(errors)) Checks::check_fail($sformatf("%s, expected %0d bit errors", name, errors));
    if (words[3][15:0] != 16'(losses)) Checks::check_fail($sformatf("%s, expected %0d losses", name, losses));
    if (words[4][15:0] != 16'(drops)) Checks::check_fail($sformatf("%s, expected %0d drops", name, drops));
    if (words[5][0] != locked) Checks::check_fail($sformatf("%s, expected locked %0d", name, locked));
    if (words[5][1] != seen) Checks::check_fail($sformatf("%s, expected the test bit seen %0d", name, seen));
  endfunction

  // The characters of a snapshot lie between the model's count 10 us before the request
  // left the host and its count when the reply arrived. The age printed is the time from
  // the model's count to the reply.
  static function void check_characters(int link, logic [31:0] words [6], longint sent, longint replied, string when);
    longint low, high, count, reached;
    low = LinkTests::model_characters(link, sent - SNAPSHOT_AGE);
    high = LinkTests::model_characters(link, replied);
    count = LinkTests::characters(words);
    if (count < low || count > high)
      Checks::check_fail($sformatf("link %0d %s: %0d characters, the checker model counted %0d 10 us before the request and %0d at its reply",
                                   link, when, count, low, high));
    // the character after the snapshot's last one reached the pin this long before the
    // request left
    reached = count < test_model_times[link].size() ? test_model_times[link][count] : -1;
    if (reached >= 0 && sent - reached > snapshot_age_worst) snapshot_age_worst = sent - reached;
    snapshot_checks++;
  endfunction

  static function void check_lane_faults(longint from, longint to);
    foreach (lane_fault_times[i])
      if (lane_fault_times[i] < from || lane_fault_times[i] > to)
        Checks::check_fail($sformatf("at %0t ns %s", lane_fault_times[i] / 1000, lane_fault_texts[i]));
  endfunction

  static function void expect_lanes(bit on);
    for (int k = 0; k < LANE_COUNT; k++) begin
      lane_test_expected[k] = on;
      lane_test_stop[k] = 1'b0;
    end
  endfunction

  // the lanes may return to idles from the write that clears their bits, and must have
  // done so once the bits are seen clear
  static function void stop_lanes();
    for (int k = 0; k < LANE_COUNT; k++) lane_test_stop[k] = 1'b1;
  endfunction

  static task lanes_stopped();
    #2us;
    for (int k = 0; k < LANE_COUNT; k++)
      if (lane_pattern_running[k])
        Checks::check_fail($sformatf("lane %0d still sends its pattern 2 us after its bit is seen clear", k));
    LinkTests::expect_lanes(1'b0);
  endtask

  // Every lane looped into a link and four links fed by the link model, all in test mode:
  // no error in at least 9,000 characters per link, then byte masks on the loop of lane 2
  // and faults of the sender of link 2, each counted exactly. The counts stay when the
  // test ends.
  static task test_loop();
    logic [31:0] words [LINK_COUNT][6];
    logic [31:0] data;
    longint sent, replied, when;
    int status;
    logic [7:0] masks [12] = '{8'h01, 8'h80, 8'h18, 8'hFF, 8'h5A, 8'h24, 8'h81, 8'h03, 8'hC0, 8'h7E, 8'h10, 8'h99};
    longint masked = 0;
    longint link_errors [LINK_COUNT];
    LinkTests::loop_setup();
    Tests::host_bring_up();
    Tests::wait_ready(2000, when);

    // nothing counted at power-up, nothing held
    Host::reg_read_checked(REG_LINK_TEST, data);
    if (data != 0) Checks::check_fail($sformatf("LINK_TEST reads %08h after power-up", data));
    Host::reg_read_checked(REG_STATUS, data);
    if (data[24]) Checks::check_fail($sformatf("STATUS %08h holds an event after power-up", data));
    LinkTests::read_counts(words, sent, replied);
    for (int link = 0; link < LINK_COUNT; link++) begin
      LinkTests::check_fields(link, words[link], 0, 0, 0, 1'b0, 1'b0, "after power-up");
      if (LinkTests::characters(words[link]) != 0)
        Checks::check_fail($sformatf("link %0d: %0d characters after power-up", link, LinkTests::characters(words[link])));
    end

    // The links are up on idles when the test bits are set. The link model switches its
    // links to the pattern after the write, the lanes switch on their own.
    LinkTests::expect_lanes(1'b1);
    for (int link = 0; link < LINK_COUNT; link++) LinkTests::model_start(link);
    LinkTests::write_test(32'hFFF, status);
    if (status != STATUS_DONE) Checks::check_fail($sformatf("LINK_TEST write of FFF with the run off: status %0d", status));
    LinkTests::wait_seen(12'hFFF);
    for (int link = 0; link < LINK_COUNT; link++)
      if (!LinkTests::looped(link)) LinkTests::sender_start(link);
    #30us;
    LinkTests::read_counts(words, sent, replied);
    for (int link = 0; link < LINK_COUNT; link++) begin
      LinkTests::check_fields(link, words[link], 0, 0, 0, 1'b1, 1'b1, "30 us into the test");
      LinkTests::check_characters(link, words[link], sent, replied, "30 us into the test");
    end

    #400us;
    LinkTests::read_counts(words, sent, replied);
    for (int link = 0; link < LINK_COUNT; link++) begin
      LinkTests::check_fields(link, words[link], 0, 0, 0, 1'b1, 1'b1, "430 us into the test");
      LinkTests::check_characters(link, words[link], sent, replied, "430 us into the test");
      if (LinkTests::characters(words[link]) < 9000)
        Checks::check_fail($sformatf("link %0d: %0d characters checked in 430 us", link, LinkTests::characters(words[link])));
      $display("tile_tb: link %0d%s: %s", link, LinkTests::looped(link) ? $sformatf(" from lane %0d", (link - 1) / 2) : "",
               LinkTests::count_text(words[link]));
    end

    // twelve masks on the loop of lane 2, and bits, a code error and a comma from the
    // sender of link 2
    foreach (masks[i]) begin
      loop_masks[2].push_back(masks[i]);
      masked += $countones(masks[i]);
    end
    begin
      longint first;
      first = link_sender[2].data_count + 100;
      link_sender[2].flip(first, 8'h01);
      link_sender[2].flip(first + 90, 8'hF0);
      link_sender[2].flip(first + 180, 8'h42);
      link_sender[2].code_error(first + 270);
      link_sender[2].comma(first + 360);
    end
    #80us;
    LinkTests::read_counts(words, sent, replied);
    if (loop_masks[2].size() != 0) Checks::check_fail($sformatf("%0d masks not put on the loop of lane 2", loop_masks[2].size()));
    if (loop_bits_flipped[2] != masked || test_model[LOOP_LINK[2]].bit_errors != masked)
      Checks::check_fail($sformatf("loop of lane 2: %0d bits flipped, the model counts %0d, %0d masked", loop_bits_flipped[2],
                                   test_model[LOOP_LINK[2]].bit_errors, masked));
    if (link_sender[2].flipped_bits != 7 || link_sender[2].errors_sent != 1 || link_sender[2].commas_sent != 1)
      Checks::check_fail("link 2: the faults were not all sent");
    for (int link = 0; link < LINK_COUNT; link++) begin
      link_errors[link] = test_model[link].bit_errors;
      LinkTests::check_fields(link, words[link], link_errors[link], 0, 0, 1'b1, 1'b1, "after the faults");
      LinkTests::check_characters(link, words[link], sent, replied, "after the faults");
      if (link != 2 && link != LOOP_LINK[2] && link_errors[link] != 0)
        Checks::check_fail($sformatf("link %0d: the model counts %0d bit errors without a fault", link, link_errors[link]));
    end
    $display("tile_tb: %0d bits flipped in 12 characters on the loop of lane 2: %s", masked,
             LinkTests::count_text(words[LOOP_LINK[2]]));
    $display("tile_tb: 7 bits, a code error and a comma from the sender of link 2 (%0d bit errors): %s", link_errors[2],
             LinkTests::count_text(words[2]));

    // The test ends and the counts stay. The link model returns to idles once its links
    // see their bits clear.
    LinkTests::stop_lanes();
    LinkTests::write_test(32'h0, status);
    if (status != STATUS_DONE) Checks::check_fail($sformatf("LINK_TEST write of 0: status %0d", status));
    LinkTests::wait_seen(12'h000);
    LinkTests::lanes_stopped();
    for (int link = 0; link < LINK_COUNT; link++) link_sender_stop[link] = 1'b1;
    #15us;
    LinkTests::read_counts(words, sent, replied);
    #20us;
    begin
      logic [31:0] later [LINK_COUNT][6];
      LinkTests::read_counts(later, sent, replied);
      for (int link = 0; link < LINK_COUNT; link++) begin
        LinkTests::check_fields(link, later[link], link_errors[link], 0, 0, 1'b0, 1'b0, "after the test");
        if (later[link] != words[link])
          Checks::check_fail($sformatf("link %0d: %s after the test, %s 20 us earlier", link, LinkTests::count_text(later[link]),
                                       LinkTests::count_text(words[link])));
      end
    end
    for (int k = 0; k < LANE_COUNT; k++) begin
      $display("tile_tb: lane %0d: %0d pattern characters checked, %0d starts", k, lane_pattern_checked[k], lane_pattern_starts[k]);
      if (lane_pattern_starts[k] != 1 || lane_pattern_checked[k] < 9000)
        Checks::check_fail($sformatf("lane %0d: %0d starts of its pattern, %0d characters checked", k, lane_pattern_starts[k],
                                     lane_pattern_checked[k]));
    end
    LinkTests::check_lane_faults(1, 0);
    $display("tile_tb: %0d snapshots within their bounds, the oldest missing characters that reached the pin %0d ns before its request", snapshot_checks,
             snapshot_age_worst / 1000);
  endtask

  // A core reset, a left link reset, an Ethernet reset and a clock loss in one test. The
  // bits and the counts stay, the characters go on, and each fall of a link counts a drop.
  static task test_resets();
    logic [31:0] words [LINK_COUNT][6];
    logic [31:0] previous [LINK_COUNT][6];
    logic [31:0] data;
    longint sent, replied, when, loss_begin, loss_end;
    int status;
    int drops [LINK_COUNT];
    longint injected [LINK_COUNT];
    int resets_before;
    int releases;
    bit ok;
    string steps [5] = '{"before the resets", "after the core reset", "after the left link reset",
                         "after the Ethernet reset", "after the clock loss"};
    LinkTests::loop_setup();
    Tests::host_bring_up();
    Tests::wait_ready(2000, when);
    LinkTests::expect_lanes(1'b1);
    for (int link = 0; link < LINK_COUNT; link++) LinkTests::model_start(link);
    LinkTests::write_test(32'hFFF, status);
    if (status != STATUS_DONE) Checks::check_fail($sformatf("LINK_TEST write of FFF: status %0d", status));
    LinkTests::wait_seen(12'hFFF);
    for (int link = 0; link < LINK_COUNT; link++)
      if (!LinkTests::looped(link)) LinkTests::sender_start(link);
    #20us;

    // Seven bit errors on link 2 and five on the loop of lane 1. The models stop here,
    // because they do not see the links go down.
    for (int i = 0; i < 7; i++) link_sender[2].flip(link_sender[2].data_count + 100 + 70 * i, 8'h01 << i);
    loop_masks[1] = '{8'h11, 8'h06, 8'h80};
    #60us;
    injected = '{default: 0};
    injected[2] = 7;
    injected[LOOP_LINK[1]] = 5;
    for (int link = 0; link < LINK_COUNT; link++) begin
      test_model_on[link] = 1'b0;
      if (test_model[link].bit_errors != injected[link])
        Checks::check_fail($sformatf("link %0d: the model counts %0d bit errors, %0d were sent", link, test_model[link].bit_errors,
                                     injected[link]));
    end
    drops = '{default: 0};
    loss_begin = -1;
    loss_end = -1;
    for (int step = 0; step < 5; step++) begin
      case (step)
        1: begin
          Host::reg_write_checked(REG_CONTROL, 32'h2);
          Tests::wait_ready(100, when);
        end
        2: begin
          Host::reg_write_checked(REG_CONTROL, 32'h4);
          Diag::wait_links_up(8'h00, 700, when);
          for (int link = 0; link < LINK_COUNT / 2; link++) drops[link]++;
        end
        3: begin
          resets_before = eth_resets;
          Host::reg_write_checked(REG_CONTROL, 32'h20);
          #1us;
          wait (!host_busy);
          for (int i = 0; i < 100 && (eth_resets == resets_before || dut.reset_eth || dut.reset_rx); i++) #100ns;
          if (eth_resets == resets_before) Checks::check_fail("no Ethernet reset within 10 us of its request");
          #5us;
          Host::host_open(ok);
          if (!ok) Checks::check_fail("no session after the Ethernet reset");
        end
        4: begin
          for (int k = 0; k < LANE_COUNT; k++) lane_test_restart[k] = 1'b1;
          releases = right_releases;
          loss_begin = $time;
          exp_stopped = 1'b1;
          #40us;
          exp_stopped = 1'b0;
          Tests::wait_ready(1200, when);
          loss_end = $time;
          for (int link = 0; link < LINK_COUNT; link++) drops[link]++;
        end
        default: ;
      endcase
      // the checkers lock again within two blocks of the link coming up
      #20us;
      Host::reg_read_checked(REG_LINK_TEST, data);
      if (data != 32'h0FFF_0FFF) Checks::check_fail($sformatf("LINK_TEST reads %08h %s", data, steps[step]));
      LinkTests::read_counts(words, sent, replied);
      for (int link = 0; link < LINK_COUNT; link++) begin
        LinkTests::check_fields(link, words[link], injected[link], 0, drops[link], 1'b1, 1'b1, steps[step]);
        if (step > 0 && LinkTests::characters(words[link]) <= LinkTests::characters(previous[link]))
          Checks::check_fail($sformatf("link %0d: %0d characters %s, %0d before", link, LinkTests::characters(words[link]),
                                       steps[step], LinkTests::characters(previous[link])));
        if (step == 4 || verbose) $display("tile_tb: link %0d %s: %s", link, steps[step], LinkTests::count_text(words[link]));
      end
      previous = words;
    end
    // The clock loss holds the right link domain in reset when the clock goes and again
    // when the reference switches back, and the lanes start from their starting states
    // after each release.
    $display("tile_tb: %0d releases of the right link domain in the clock loss", right_releases - releases);
    for (int k = 0; k < LANE_COUNT; k++)
      if (lane_pattern_starts[k] != 1 + right_releases - releases || right_releases == releases)
        Checks::check_fail($sformatf("lane %0d: %0d starts of its pattern, expected one at the test and one after each of %0d releases",
                                     k, lane_pattern_starts[k], right_releases - releases));
    LinkTests::check_lane_faults(loss_begin, loss_end);
  endtask

  // LINK_TEST is refused while events of a stopped run are in the tile, and every result
  // of the run leaves whole before a lane sends its pattern
  static task test_refused();
    config_write_t none[$];
    OpReply replies[$];
    int reply;
    int refusals = 0;
    bit accepted = 1'b0;
    longint accept_time;
    longint last_end = 0;
    int last_code = 0;
    int good = 0;
    int taken = 0;
    Tests::start_tile(none);
    // The run stops once the builder has taken every frame of the case, which LINK_COUNT
    // shows, so that every event is in the tile and none is discarded by the stop.
    foreach (link_frames[i]) begin
      if (link_frames[i].last > last_code) last_code = link_frames[i].last;
      if (link_frames[i].good) good++;
    end
    Tests::wait_until(Links::link_index_time(last_code + 1));
    for (int attempt = 0; attempt < 100 && taken < good; attempt++) begin
      Host::host_transact('{op_block(REG_LINK_COUNT, 4 * LINK_COUNT)}, replies, reply);
      taken = 0;
      if (reply == 0 && replies.size() == 1 && replies[0].status == STATUS_DONE)
        for (int link = 0; link < LINK_COUNT; link++) taken += replies[0].words[4 * link];
    end
    if (taken < good) Checks::check_fail($sformatf("%0d of the case's %0d frames taken before the stop", taken, good));
    LinkTests::expect_lanes(1'b1);
    Host::host_transact('{op_write(REG_CONTROL, 32'h0), op_read(REG_STATUS), op_write(REG_LINK_TEST, 32'h100),
                          op_read(REG_STATUS), op_read(REG_LINK_TEST)}, replies, reply);
    if (reply != 0 || replies.size() != 5) begin
      Checks::check_fail($sformatf("run stop request: reply %0d", reply));
    end else begin
      $display("tile_tb: run stopped at %0t ns with %0d frames out, STATUS %08h", $time / 1000, received_frames.size(),
               replies[1].data);
      if (!replies[1].data[24] || !replies[3].data[24])
        Checks::check_fail($sformatf("STATUS %08h and %08h around the first LINK_TEST write: no event held at the stop",
                                     replies[1].data, replies[3].data));
      else if (replies[2].status != STATUS_REFUSED)
        Checks::check_fail($sformatf("LINK_TEST write with events held: status %0d, expected 2", replies[2].status));
      if (replies[2].status == STATUS_REFUSED && replies[4].data != 0)
        Checks::check_fail($sformatf("LINK_TEST reads %08h after a refused write", replies[4].data));
    end

    // the write is tried again every 2 us; with STATUS bit 24 set on both sides of it, it
    // must be refused, and with it clear on both sides, accepted
    for (int attempt = 0; attempt < 200 && !accepted; attempt++) begin
      #2us;
      Host::host_transact('{op_read(REG_STATUS), op_write(REG_LINK_TEST, 32'hF00), op_read(REG_STATUS)}, replies, reply);
      if (reply != 0 || replies.size() != 3) begin
        Checks::check_fail($sformatf("LINK_TEST write request: reply %0d", reply));
        continue;
      end
      if (replies[0].data[24] && replies[2].data[24] && replies[1].status != STATUS_REFUSED)
        Checks::check_fail($sformatf("LINK_TEST write between two reads of STATUS bit 24 set: status %0d", replies[1].status));
      if (!replies[0].data[24] && !replies[2].data[24] && replies[1].status != STATUS_DONE)
        Checks::check_fail($sformatf("LINK_TEST write between two reads of STATUS bit 24 clear: status %0d", replies[1].status));
      if (replies[1].status == STATUS_REFUSED) refusals++;
      else if (replies[1].status == STATUS_DONE) begin
        accepted = 1'b1;
        accept_time = $time;
      end else Checks::check_fail($sformatf("LINK_TEST write: status %0d", replies[1].status));
    end
    if (!accepted) Checks::check_fail("LINK_TEST refused for 400 us after the run stopped");
    else $display("tile_tb: LINK_TEST accepted at %0t ns after %0d refusals, %0d frames out", accept_time / 1000, refusals,
                  received_frames.size());
    LinkTests::wait_seen(12'hF00);
    #30us;
    Tests::wait_streams_end(60);
    Checks::check_common(1, 0);
    Checks::check_exact();
    foreach (received_frames[i])
      if (received_frames[i].end_time > last_end) last_end = received_frames[i].end_time;
    for (int k = 0; k < LANE_COUNT; k++) begin
      $display("tile_tb: lane %0d: pattern from %0t ns, last frame ended at %0t ns, %0d characters checked", k,
               lane_pattern_first[k] / 1000, last_end / 1000, lane_pattern_checked[k]);
      if (lane_pattern_starts[k] != 1 || lane_pattern_checked[k] < 500)
        Checks::check_fail($sformatf("lane %0d: %0d starts of its pattern, %0d characters checked", k, lane_pattern_starts[k],
                                     lane_pattern_checked[k]));
      else if (lane_pattern_first[k] < last_end)
        Checks::check_fail($sformatf("lane %0d sent its pattern at %0t ns, before the last frame ended at %0t ns", k,
                                     lane_pattern_first[k] / 1000, last_end / 1000));
    end
    LinkTests::stop_lanes();
    Host::reg_write_checked(REG_LINK_TEST, 32'h0);
    LinkTests::wait_seen(12'h000);
    LinkTests::lanes_stopped();
    LinkTests::check_lane_faults(1, 0);
  endtask

  // A run start is refused while a bit of LINK_TEST is set, and while a domain still sees
  // its bit after the bits were cleared
  static task test_run_refused();
    logic [31:0] data;
    longint when;
    int status;
    OpReply replies[$];
    int reply;
    logic [11:0] bits [3] = '{12'h008, 12'h400, 12'hFFF};
    Tests::host_bring_up();
    Tests::wait_ready(1500, when);
    foreach (bits[i]) begin
      LinkTests::write_test({20'h0, bits[i]}, status);
      if (status != STATUS_DONE) Checks::check_fail($sformatf("LINK_TEST write of %03h: status %0d", bits[i], status));
      LinkTests::wait_seen(bits[i]);
      Host::reg_write(REG_CONTROL, 32'h1, status);
      Host::reg_read_checked(REG_CONTROL, data);
      if (status != STATUS_REFUSED || data[0])
        Checks::check_fail($sformatf("run start with LINK_TEST %03h: status %0d, CONTROL %08h", bits[i], status, data));
      // cleared and started in one request: with the bits seen on both sides of the start
      // it must be refused, with none seen on both sides accepted
      Host::host_transact('{op_write(REG_LINK_TEST, 32'h0), op_read(REG_LINK_TEST), op_write(REG_CONTROL, 32'h1),
                            op_read(REG_LINK_TEST), op_read(REG_CONTROL)}, replies, reply);
      if (reply != 0 || replies.size() != 5) begin
        Checks::check_fail($sformatf("clear and start request: reply %0d", reply));
        continue;
      end
      $display("tile_tb: LINK_TEST %03h cleared and the run started in one request: LINK_TEST %08h, run start status %0d, LINK_TEST %08h",
               bits[i], replies[1].data, replies[2].status, replies[3].data);
      if (replies[1].data[27:16] != 0 && replies[3].data[27:16] != 0 && replies[2].status != STATUS_REFUSED)
        Checks::check_fail($sformatf("run start while LINK_TEST reads %08h and %08h: status %0d", replies[1].data,
                                     replies[3].data, replies[2].status));
      if (replies[1].data[27:16] == 0 && replies[3].data[27:16] == 0 && replies[2].status != STATUS_DONE)
        Checks::check_fail($sformatf("run start with no bit seen: status %0d", replies[2].status));
      if (replies[4].data[0] != (replies[2].status == STATUS_DONE))
        Checks::check_fail($sformatf("CONTROL %08h after a run start of status %0d", replies[4].data, replies[2].status));
      Host::reg_write_checked(REG_CONTROL, 32'h0);
    end

`ifndef TILE_NETLIST
    // Lane 0 still sees its bit: its seen bit is forced at the output link. The run start
    // is refused until the force is released.
    force dut.trigger.output_lanes.lane_test_seen = 4'b0001;
    #1us;
    Host::reg_read_checked(REG_LINK_TEST, data);
    if (data != 32'h0100_0000) Checks::check_fail($sformatf("LINK_TEST reads %08h with lane 0's seen bit forced", data));
    Host::reg_write(REG_CONTROL, 32'h1, status);
    Host::reg_read_checked(REG_CONTROL, data);
    if (status != STATUS_REFUSED || data[0])
      Checks::check_fail($sformatf("run start while lane 0 still sees its bit: status %0d, CONTROL %08h", status, data));
    release dut.trigger.output_lanes.lane_test_seen;
    #1us;
    Host::reg_read_checked(REG_LINK_TEST, data);
    if (data != 0) Checks::check_fail($sformatf("LINK_TEST reads %08h after the force is released", data));
`endif
    Host::reg_write(REG_CONTROL, 32'h1, status);
    Host::reg_read_checked(REG_CONTROL, data);
    if (status != STATUS_DONE || !data[0])
      Checks::check_fail($sformatf("run start with LINK_TEST clear: status %0d, CONTROL %08h", status, data));
    Host::reg_write_checked(REG_CONTROL, 32'h0);
  endtask

  // Word 0 takes the snapshot and the other words come from it; a snapshot is at most
  // 10 us old; a read of words 1 to 5 of a link whose snapshot is not the last one taken
  // takes a new one; a read 10 us after a starting write shows only the new test.
  static task test_snapshot();
    logic [31:0] words [LINK_COUNT][6];
    logic [31:0] data;
    longint sent, replied, when, first_errors, started;
    int status;
    OpReply replies[$];
    int reply;
    Tests::host_bring_up();
    Tests::wait_ready(1500, when);
    LinkTests::model_start(0);
    LinkTests::model_start(2);
    LinkTests::write_test(32'h005, status);
    if (status != STATUS_DONE) Checks::check_fail($sformatf("LINK_TEST write of 005: status %0d", status));
    LinkTests::wait_seen(12'h005);
    LinkTests::sender_start(0);
    LinkTests::sender_start(2);
    #30us;
    for (int i = 0; i < 9; i++) link_sender[0].flip(link_sender[0].data_count + 50 + 70 * i, 8'h01 << (i % 8));
    #40us;

    // snapshots of every link at several times, each within its bounds
    for (int i = 0; i < 6; i++) begin
      LinkTests::read_counts(words, sent, replied);
      foreach (words[link])
        if (link == 0 || link == 2) begin
          LinkTests::check_fields(link, words[link], test_model[link].bit_errors, 0, 0, 1'b1, 1'b1, "in the snapshot test");
          LinkTests::check_characters(link, words[link], sent, replied, $sformatf("read %0d", i));
        end
      #(1us + 1700ns * i);
    end
    if (words[0][2] != 9) Checks::check_fail($sformatf("link 0: %0d bit errors after nine flipped bits", words[0][2]));

    // Word 0 of link 0 alone takes its snapshot. More bit errors follow, and word 2 read
    // alone still gives the snapshot's. A snapshot of link 2 comes between, and word 2 of
    // link 0 then takes a new snapshot.
    Host::reg_read_checked(REG_TEST_COUNT, data);
    first_errors = test_model[0].bit_errors;
    for (int i = 0; i < 4; i++) link_sender[0].flip(link_sender[0].data_count + 50 + 70 * i, 8'h03);
    #40us;
    Host::reg_read_checked(REG_TEST_COUNT + 2, data);
    if (data != first_errors)
      Checks::check_fail($sformatf("word 2 of link 0 read alone: %0d bit errors, its snapshot holds %0d", data, first_errors));
    Host::reg_read_checked(REG_TEST_COUNT + 8 * 2, data);
    Host::reg_read_checked(REG_TEST_COUNT + 2, data);
    if (data != test_model[0].bit_errors || data != first_errors + 8)
      Checks::check_fail($sformatf("word 2 of link 0 after a snapshot of link 2: %0d bit errors, expected a new snapshot with %0d",
                                   data, test_model[0].bit_errors));

    // words 6 and 7 and writes are no registers
    Host::reg_read(REG_TEST_COUNT + 6, data, status);
    if (status != STATUS_NO_REGISTER) Checks::check_fail($sformatf("read of TEST_COUNT[0][6]: status %0d", status));
    Host::reg_read(REG_TEST_COUNT + 8 * 7 + 7, data, status);
    if (status != STATUS_NO_REGISTER) Checks::check_fail($sformatf("read of TEST_COUNT[7][7]: status %0d", status));
    Host::reg_write(REG_TEST_COUNT, 32'h0, status);
    if (status != STATUS_NO_REGISTER) Checks::check_fail($sformatf("write of TEST_COUNT[0][0]: status %0d", status));

    // A new test of links 0 and 2 with a read of link 0 in the same request, which the
    // specification has show the new test only, and a read 10 us after the reply, which
    // the register table requires to.
    started = $time;
    Host::host_transact('{op_write(REG_LINK_TEST, 32'h005), op_block(REG_TEST_COUNT, 6)}, replies, reply);
    if (reply != 0 || replies.size() != 2 || replies[0].status != STATUS_DONE || replies[1].status != STATUS_DONE
        || replies[1].words.size() != 6) begin
      Checks::check_fail($sformatf("new test with a read in the same request: reply %0d", reply));
    end else begin
      logic [31:0] fresh [6];
      foreach (fresh[k]) fresh[k] = replies[1].words[k];
      $display("tile_tb: link 0 in the request that started a new test: %s", LinkTests::count_text(fresh));
      if (fresh[2] != 0 || fresh[3] != 0 || fresh[4] != 0
          || LinkTests::characters(fresh) > LinkTests::model_characters(0, $time) - LinkTests::model_characters(0, started))
        Checks::check_fail($sformatf("link 0 in the request that started a new test: %s", LinkTests::count_text(fresh)));
    end
    #10us;
    Host::host_transact('{op_block(REG_TEST_COUNT, 6)}, replies, reply);
    if (reply != 0 || replies.size() != 1 || replies[0].status != STATUS_DONE || replies[0].words.size() != 6) begin
      Checks::check_fail($sformatf("TEST_COUNT[0] read after the new test: reply %0d", reply));
    end else begin
      logic [31:0] fresh [6];
      longint limit;
      foreach (fresh[k]) fresh[k] = replies[0].words[k];
      limit = LinkTests::model_characters(0, $time) - LinkTests::model_characters(0, started);
      $display("tile_tb: link 0 10 us after the write that started a new test: %s", LinkTests::count_text(fresh));
      LinkTests::check_fields(0, fresh, 0, 0, 0, 1'b1, 1'b1, "10 us into the new test");
      if (LinkTests::characters(fresh) == 0 || LinkTests::characters(fresh) > limit)
        Checks::check_fail($sformatf("link 0: %0d characters 10 us into the new test, at most %0d were sent since its write",
                                     LinkTests::characters(fresh), limit));
    end
    Host::reg_write_checked(REG_LINK_TEST, 32'h0);
    LinkTests::wait_seen(12'h000);

    // a store that never drops its done, as one whose link clock stopped mid-handshake,
    // answers a word-0 read with core not ready after the core's wait of 255 cycles
    begin
      logic [31:0] data;
      int status;
      longint asked, waited;
      force dut.test_done = 1'b1;
      asked = $time;
      Host::reg_read(REG_TEST_COUNT, data, status);
      waited = ($time - asked) / 1000;
      release dut.test_done;
      $display("tile_tb: TEST_COUNT[0][0] with the store's done held high: status %0d after %0d ns", status, waited);
      if (status != STATUS_NOT_READY || waited < 3400)
        Checks::check_fail($sformatf("TEST_COUNT[0][0] with the store's done held high: status %0d after %0d ns, expected core not ready after the wait of 3.4 us",
                                     status, waited));
      Host::reg_read(REG_TEST_COUNT, data, status);
      if (status != STATUS_DONE)
        Checks::check_fail($sformatf("TEST_COUNT[0][0] after the store's done was released: status %0d", status));
    end

    link_sender_stop[0] = 1'b1;
    link_sender_stop[2] = 1'b1;
    $display("tile_tb: %0d snapshots within their bounds, the oldest missing characters that reached the pin %0d ns before its request", snapshot_checks,
             snapshot_age_worst / 1000);
  endtask

endclass
