`timescale 1ps/1ps
module link_receiver_tb;
  import links_tb_pkg::*;

  localparam int BIT_TIME = 4167;
  localparam int STAMP_DELAY_LOW = 6;
  localparam int STAMP_DELAY_HIGH = 7;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K29_7 = 8'hFD;

  typedef enum int {GOOD, CODE, CHECKSUM, COUNT, BYTES, TRUNCATE, KCODE, RESTART, TOO_LONG} fault_t;

  logic clock_edge = 1'b0;
  logic clock_link = 1'b0;
  logic clock_core = 1'b0;
  logic reset_link = 1'b1;
  logic reset_core = 1'b1;
  logic serial = 1'b0;
  logic frame_valid;
  logic frame_read = 1'b0;
  logic [35:0] frame_word;
  logic link_up;
  logic [4:0] frame_events;
  logic [159:0] frame_counts;
  logic [23:0] time_now = '0;
  logic [30:0] eye;
  logic eye_load;
  logic link_drop;
  logic link_test = 1'b0;
  logic link_test_start = 1'b0;
  logic test_seen;
  logic test_take;
  logic [19:0] test_offer;

  link_receiver #(.LINK(3)) dut (
    .serial_in(serial), .clock_link(clock_link), .clock_edge(clock_edge), .reset_link(reset_link),
    .time_now(time_now),
    .clock_core(clock_core), .reset_core(reset_core), .frame_valid(frame_valid),
    .frame_read(frame_read), .frame_word(frame_word), .link_up(link_up), .frame_events(frame_events),
    .eye(eye), .eye_load(eye_load), .link_drop(link_drop),
    .link_test(link_test), .link_test_start(link_test_start), .test_seen(test_seen),
    .test_take(test_take), .test_offer(test_offer)
  );

  // the count store of the receiver's side, with this receiver as its first link
  logic [3:0] store_take;
  logic store_snapshot = 1'b0;
  logic store_done;
  logic [3:0] store_word = '0;
  logic [16:0] store_data;

  test_count_store store (
    .clock_link(clock_link), .offers({60'd0, test_offer}), .take(store_take), .clock_core(clock_core),
    .snapshot(store_snapshot), .snapshot_link(2'd0), .snapshot_done(store_done), .read_word(store_word),
    .read_data(store_data)
  );

  assign test_take = store_take[0];

  // the counts that the counter bank keeps, cleared by a core reset
  always @(posedge clock_core)
    for (int i = 0; i < 5; i++)
      if (reset_core) frame_counts[32*i +: 32] <= '0;
      else if (frame_events[i]) frame_counts[32*i +: 32] <= frame_counts[32*i +: 32] + 1'b1;

  // sclk is eclk divided by two with coincident rising edges
  initial forever begin
    #4167 clock_edge = 1'b1;
    clock_link = ~clock_link;
    #4167 clock_edge = 1'b0;
  end

  // The core clock can change its period and hold a low phase until a chosen rising edge,
  // so that the eye handshake meets the link clock at several phases.
  int core_half = 6667;
  longint core_restart = -1;

  initial forever begin
    #(core_half);
    if (core_restart >= 0 && !clock_core) begin
      if (core_restart > $time) #(core_restart - $time);
      core_restart = -1;
    end
    clock_core = ~clock_core;
  end

  // the core's copy of the eye result, its scan count and its drop count
  logic [30:0] core_eye = '0;
  int eye_loads = 0;
  int drop_pulses = 0;
  int up_falls = 0;
  logic up_last = 1'b0;

  // time from a new result in the link domain to its load at the core, at 75 MHz
  localparam longint EYE_CROSSING_LIMIT = 87000;
  longint eye_changed = -1;
  longint eye_crossing_worst = 0;

  logic [30:0] eye_before = '0;

  // the result loads at a link clock edge, which the edge after it finds
  always @(posedge clock_link) begin
    if (eye != eye_before) eye_changed = $time - 16668;
    eye_before = eye;
  end

  always @(posedge clock_core) begin
    if (eye_load) begin
      core_eye <= eye;
      eye_loads++;
      if (eye_changed >= 0 && core_half == 6667) begin
        if ($time - eye_changed > eye_crossing_worst) eye_crossing_worst = $time - eye_changed;
        if ($time - eye_changed > EYE_CROSSING_LIMIT)
          fail($sformatf("eye result at the core %0d ps after the receiver's", $time - eye_changed));
      end
      eye_changed = -1;
    end
    if (link_drop) drop_pulses++;
    if (up_last && !link_up) up_falls++;
    up_last <= link_up;
  end

  // sweeps of the delay line that reached its last tap, one in every scan
  int scan_sweeps = 0;

  always @(posedge dut.deserializer.delay_line.CFLAG) scan_sweeps++;

  // time base in link cycles, so that a stamp gives its delay from the pin exactly
  always @(posedge clock_link) time_now <= time_now + 1'b1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $time, message);
  endtask

  // serial transmitter: phase offset, slow drift of 1 ps every 400 bits, 60 ps jitter; the
  // eye trials turn drift and jitter off, shift the phase, hold the line at zero or send
  // D21.5 instead of idle commas
  typedef enum int {LINE_COMMAS, LINE_DEAD, LINE_NO_COMMAS, LINE_PATTERN} line_t;
  line_t line = LINE_COMMAS;
  int jitter_ps = 60;
  bit drift = 1'b1;
  longint phase_shift = 0;

  typedef struct {
    bit k;
    logic [7:0] data;
    bit corrupt;
    int event_number;
    int stamp_event;
  } character_t;

  character_t transmit[$];
  event start_sent;

  // The pattern of the link test, and a model of the checker that takes every character
  // sent while stream_on is set, so that faults put into the pattern give their counts
  // independently of the receiver
  links_tb_pkg::PatternSender sender;
  links_tb_pkg::PatternChecker stream_model = new;
  bit stream_on = 1'b0;

  function automatic void stream_take(input bit k, input logic [7:0] data, input bit error);
    if (stream_on) stream_model.take(k, data, error);
  endfunction
  bit transmit_positive = 1'b0;
  longint start_time[int];
  logic [23:0] stamp_pin[int];
  int phase = 4117;
  longint edge_phase = 0;

  initial begin
    longint next_edge;
    longint bits;
    logic [9:0] code;
    int index;
    int stamp_event;
    next_edge = phase;
    stamp_event = -1;
    bits = 0;
    code = '0;
    index = 10;
    forever begin
      automatic int jitter;
      jitter = int'($urandom_range(2 * jitter_ps)) - jitter_ps;
      if (index == 10) begin
        automatic character_t c;
        if (transmit.size() > 0) c = transmit.pop_front();
        else if (line == LINE_NO_COMMAS) c = '{k: 1'b0, data: 8'hB5, corrupt: 1'b0, event_number: -1, stamp_event: -1};
        else c = '{k: 1'b1, data: K28_5, corrupt: 1'b0, event_number: -1, stamp_event: -1};
        next_edge += phase_shift;
        phase_shift = 0;
        if (transmit.size() == 0 && line == LINE_PATTERN && sender != null) begin
          code = sender.next_group();
          transmit_positive = sender.positive;
          stream_take(sender.last_sent.k, sender.last_sent.data, sender.last_sent.code_error);
        end else begin
          code = encode(c.data, c.k, transmit_positive);
          if (c.corrupt) code = 10'b1111111111;
          stream_take(c.k, c.data, c.corrupt);
        end
        if (c.event_number >= 0) begin
          start_time[c.event_number] = next_edge;
          -> start_sent;
        end
        stamp_event = c.stamp_event;
        index = 0;
      end
      begin
        automatic int wait_time;
        wait_time = int'(next_edge + jitter - longint'($time));
        #(wait_time);
      end
      serial = line == LINE_DEAD ? 1'b0 : code[9 - index];
      if (index == 9 && stamp_event >= 0) stamp_pin[stamp_event] = time_now;
      index++;
      bits++;
      next_edge += BIT_TIME + ((drift && bits % 400 == 0) ? 1 : 0);
      edge_phase = next_edge % BIT_TIME;
    end
  end

  function automatic void put(input bit k, input logic [7:0] data, input bit corrupt = 1'b0,
                              input int event_number = -1, input int stamp_event = -1);
    transmit.push_back('{k: k, data: data, corrupt: corrupt, event_number: event_number,
                         stamp_event: stamp_event});
  endfunction

  // expected output
  logic [35:0] expected_headers[$];
  logic [31:0] expected_hits[$];
  bit dropped_since = 1'b0;
  int expected_counts[5] = '{0, 0, 0, 0, 0};
  int hit_seed = 1;

  // frames sent while the parser is held are not expected at the FIFO or in the counts
  bit frames_expected = 1'b1;

  task automatic send_frame(input int hits, input int event_number, input fault_t fault = GOOD,
                            input bit overflow = 1'b0, input int idles = 2);
    logic [15:0] crc;
    logic [31:0] words[$];
    logic [31:0] trailer;
    int count_field;
    crc = 16'hFFFF;
    count_field = hits;
    if (fault == COUNT) count_field = hits + 1;
    trailer = {16'(event_number), 8'h00, 8'(count_field)};
    put(1'b1, K27_7, 1'b0, event_number);
    for (int h = 0; h < hits; h++) begin
      logic [31:0] hit;
      hit_seed = hit_seed * 1103515245 + 12345;
      hit = {3'(h), 9'(hit_seed >> 7), 4'h0, 16'(hit_seed >> 16)};
      words.push_back(hit);
      for (int b = 3; b >= 0; b--) begin
        if (fault == TRUNCATE && h == hits / 2 && b == 1) begin
          put(1'b1, K28_5);
          expected_counts[3]++;
          dropped_since = 1'b1;
          return;
        end
        if (fault == RESTART && h == hits / 2 && b == 2) begin
          expected_counts[3]++;
          dropped_since = 1'b1;
          return;
        end
        put(1'b0, hit[8*b +: 8], fault == CODE && h == hits / 2 && b == 2, -1,
            (h == hits - 1 && b == 0) ? event_number : -1);
        crc = crc_byte(crc, hit[8*b +: 8]);
      end
    end
    if (fault == BYTES) begin
      put(1'b0, 8'h5A);
      crc = crc_byte(crc, 8'h5A);
    end
    put(1'b1, K29_7);
    for (int b = 3; b >= 0; b--) begin
      if (fault == KCODE && b == 1) put(1'b1, K29_7);
      put(1'b0, trailer[8*b +: 8], 1'b0, -1, (hits == 0 && b == 0) ? event_number : -1);
      crc = crc_byte(crc, trailer[8*b +: 8]);
    end
    if (fault == CHECKSUM) crc = crc ^ 16'h0100;
    put(1'b0, crc[15:8]);
    put(1'b0, crc[7:0]);
    for (int i = 0; i < idles; i++) put(1'b1, K28_5);

    if (!frames_expected) return;
    case (fault)
      GOOD: begin
        if (overflow) begin
          expected_counts[4]++;
          dropped_since = 1'b1;
        end else begin
          expected_counts[0]++;
          expected_headers.push_back({2'b01, dropped_since, 1'b0, trailer});
          foreach (words[i]) expected_hits.push_back(words[i]);
          dropped_since = 1'b0;
        end
      end
      CODE, KCODE: begin expected_counts[1]++; dropped_since = 1'b1; end
      CHECKSUM: begin expected_counts[2]++; dropped_since = 1'b1; end
      default: begin expected_counts[3]++; dropped_since = 1'b1; end
    endcase
  endtask

  task automatic wait_transmitted();
    while (transmit.size() > 0) @(posedge clock_link);
    repeat (200) @(posedge clock_link);
  endtask

  // reader with random gaps; strict mode compares with the expected queues
  bit strict = 1'b1;
  bit read_enable = 1'b1;
  int read_percent = 70;
  int remaining = 0;
  int received_events[$];
  int frames_read = 0;
  bit stamp_next = 1'b0;
  int stamp_delay_low = 1000;
  int stamp_delay_high = -1000;
  int stamps_checked = 0;

  always @(posedge clock_core) begin
    if (frame_valid && frame_read) begin
      if (frame_word[35:34] == 2'b01) begin
        if (remaining != 0) fail($sformatf("header with %0d hits missing", remaining));
        if (stamp_next) fail("header without a stamp word");
        stamp_next = 1'b1;
        remaining = frame_word[7:0];
        received_events.push_back(int'(frame_word[31:16]));
        frames_read++;
        if (strict) begin
          if (expected_headers.size() == 0) fail($sformatf("unexpected header %h", frame_word));
          else begin
            automatic logic [35:0] want;
            want = expected_headers.pop_front();
            if (frame_word !== want) fail($sformatf("header %h, expected %h", frame_word, want));
          end
        end
      end else if (frame_word[35:34] == 2'b10) begin
        automatic int event_number;
        event_number = received_events.size() > 0 ? received_events[$] : -1;
        if (!stamp_next) fail($sformatf("stamp word %h not after a header", frame_word));
        if (frame_word[33:24] != 10'd0) fail($sformatf("stamp word %h with bits 33:24 set", frame_word));
        stamp_next = 1'b0;
        if (stamp_pin.exists(event_number)) begin
          automatic int delay;
          delay = int'(frame_word[23:0] - stamp_pin[event_number]);
          stamps_checked++;
          if (delay < stamp_delay_low) stamp_delay_low = delay;
          if (delay > stamp_delay_high) stamp_delay_high = delay;
          if (delay < STAMP_DELAY_LOW || delay > STAMP_DELAY_HIGH)
            fail($sformatf("frame %0d stamped %0d link cycles after its last hit character", event_number, delay));
        end else begin
          fail($sformatf("stamp word %h of frame %0d without a stamped character", frame_word, event_number));
        end
      end else begin
        if (stamp_next) fail($sformatf("hit word %h before the stamp word", frame_word));
        if (frame_word[35:32] != 4'b0000) fail($sformatf("bad word tag %h", frame_word));
        if (remaining == 0) fail($sformatf("hit word %h outside a frame", frame_word));
        else remaining--;
        if (strict) begin
          if (expected_hits.size() == 0) fail($sformatf("unexpected hit %h", frame_word));
          else begin
            automatic logic [31:0] want;
            want = expected_hits.pop_front();
            if (frame_word[31:0] !== want) fail($sformatf("hit %h, expected %h", frame_word[31:0], want));
          end
        end
      end
    end
    frame_read <= read_enable && int'($urandom_range(99)) < read_percent;
  end

  // decoded frame starts, mapped back to the transmitter by their latency
  longint start_latency = -1;
  int started_free[$];
  int started_held[$];
  int first_cycle_release = 0;
  int first_symbol_up = 0;
  int first_cycle_events[$];
  logic held_before = 1'b1;
  bit symbol_since_up = 1'b0;

  function automatic int transmitted_event(input longint decoded_time);
    foreach (start_time[e])
      if (decoded_time - start_latency - start_time[e] < 60000 && decoded_time - start_latency - start_time[e] > -60000)
        return e;
    return -1;
  endfunction

  always @(posedge clock_link) begin
    if (dut.deserializer.symbol_valid && dut.deserializer.symbol_k && !dut.deserializer.symbol_error
        && dut.deserializer.symbol_data == K27_7 && start_latency >= 0) begin
      automatic int e;
      e = transmitted_event($time);
      if (dut.up && !dut.write_held) started_free.push_back(e);
      else started_held.push_back(e);
      if (dut.up && !dut.write_held && held_before) begin
        first_cycle_release++;
        first_cycle_events.push_back(e);
      end
      if (dut.up && !dut.write_held && !symbol_since_up) begin
        first_symbol_up++;
        first_cycle_events.push_back(e);
      end
    end
    held_before = dut.write_held;
    if (!dut.up) symbol_since_up = 1'b0;
    else if (dut.deserializer.symbol_valid) symbol_since_up = 1'b1;
  end

  // every rise of link up must follow a finished eye scan since the last reset or fall
  bit scanned = 1'b0;
  bit up_before = 1'b0;
  int rises_checked = 0;
  longint release_time = 0;
  longint realign_worst = 0;
  int margin_least = BIT_TIME;

  // Distance in ps of the sampling point from the closed part of the eye: the IDDRX2F
  // model samples at every edge clock edge, multiples of BIT_TIME, and takes a bit at
  // random when its delayed transition lies less than 150 ps before, jitter being 60 ps.
  function automatic int eye_margin(input int tap);
    int position;
    position = int'((2 * BIT_TIME - edge_phase - 25 * tap) % BIT_TIME);
    return (position - 210 < BIT_TIME - 60 - position) ? position - 210 : BIT_TIME - 60 - position;
  endfunction

  always @(posedge clock_link) begin
    if (reset_link) begin
      scanned = 1'b0;
      release_time = $time;
    end else if (dut.deserializer.state == dut.deserializer.SCAN_FINISH) begin
      scanned = 1'b1;
    end
    if (dut.up && !up_before) begin
      rises_checked++;
      if (!scanned) fail("link up without an eye scan");
      if (eye_margin(dut.deserializer.tap) < margin_least) margin_least = eye_margin(dut.deserializer.tap);
      if (eye_margin(dut.deserializer.tap) < 300)
        fail($sformatf("link up at tap %0d, %0d ps from the closed eye", dut.deserializer.tap,
                       eye_margin(dut.deserializer.tap)));
      if ($time - release_time > realign_worst) realign_worst = $time - release_time;
    end
    if (!dut.up && up_before) begin
      scanned = 1'b0;
      release_time = $time;
    end
    up_before = dut.up;
  end

  // measures the fixed latency from transmission to decoded start on one frame
  task automatic measure_latency();
    longint seen;
    int e;
    seen = 0;
    e = 60000;
    send_frame(0, e);
    while (seen == 0) begin
      @(posedge clock_link);
      if (dut.deserializer.symbol_valid && dut.deserializer.symbol_k && dut.deserializer.symbol_data == K27_7)
        seen = $time;
    end
    start_latency = seen - start_time[e];
    wait_transmitted();
    $display("start latency %0d ps", start_latency);
  endtask

  task automatic check_counts(input string phase_name);
    string names[5] = '{"released", "code", "crc", "length", "overflow"};
    for (int i = 0; i < 5; i++)
      if (int'(frame_counts[32*i +: 32]) != expected_counts[i])
        fail($sformatf("%s: %s count %0d, expected %0d", phase_name, names[i], frame_counts[32*i +: 32], expected_counts[i]));
  endtask

  task automatic wait_up(input longint limit_ps);
    longint begin_time;
    begin_time = $time;
    while (!link_up && $time - begin_time < limit_ps) @(posedge clock_core);
    if (!link_up) fail("link did not come up");
  endtask

  // streams of empty frames with a reset of one domain in the middle
  bit streaming = 1'b0;
  int stream_event = 1000;

  initial begin
    forever begin
      @(posedge clock_link);
      while (streaming) begin
        if (transmit.size() < 20) begin
          send_frame(0, stream_event);
          stream_event++;
        end
        @(posedge clock_link);
      end
    end
  end

  task automatic reset_trial(input bit link_domain, input int length);
    longint reset_time;
    int free_after[$];
    int received_after[$];
    started_free.delete();
    started_held.delete();
    received_events.delete();
    strict = 1'b0;
    read_enable = 1'b1;
    read_percent = 100;
    streaming = 1'b1;
    repeat (300) @(posedge clock_core);
    reset_time = $time;
    if (link_domain) begin
      @(posedge clock_link) reset_link <= 1'b1;
      repeat (length) @(posedge clock_link);
      reset_link <= 1'b0;
    end else begin
      @(posedge clock_core) reset_core <= 1'b1;
      repeat (20) @(posedge clock_core);
      @(start_sent);
      repeat (length) @(posedge clock_core);
      reset_core <= 1'b0;
    end
    wait_up(64'd2_000_000_000);
    repeat (1500) @(posedge clock_core);
    streaming = 1'b0;
    wait_transmitted();
    repeat (100) @(posedge clock_core);

    // every frame that started after the release came out, and nothing else did
    foreach (started_free[i])
      if (started_free[i] < 0) fail("decoded start without a transmitted frame");
      else if (start_time[started_free[i]] > reset_time) free_after.push_back(started_free[i]);
    foreach (received_events[i])
      if (start_time.exists(received_events[i]) && start_time[received_events[i]] > reset_time)
        received_after.push_back(received_events[i]);
    if (free_after != received_after)
      fail($sformatf("%s reset %0d: started %p, received %p", link_domain ? "link" : "core", length,
                     free_after, received_after));
    foreach (received_events[i])
      foreach (started_held[j])
        if (received_events[i] == started_held[j]) fail($sformatf("frame %0d from the reset came out", started_held[j]));
    foreach (first_cycle_events[i]) begin
      int found[$];
      found = received_events.find_first_index(x) with (x == first_cycle_events[i]);
      if (found.size() == 0) fail($sformatf("frame %0d started in the first cycle and was lost", first_cycle_events[i]));
    end
    first_cycle_events.delete();
  endtask

  // Eye of the line as the DELAYF and IDDRX2F models see it without jitter or drift. The
  // sampling edges lie on multiples of BIT_TIME, and a tap is bad when its delayed bit edge
  // comes less than the aperture before one.
  localparam int TAP_STEP = 25;
  localparam int APERTURE = 150;

  function automatic bit tap_bad(input int tap);
    longint ahead;
    ahead = -(edge_phase + TAP_STEP * tap);
    ahead = ((ahead % BIT_TIME) + BIT_TIME) % BIT_TIME;
    return ahead < APERTURE;
  endfunction

  // Widest run of good taps, the first on a tie. The tap after the closed part can also be
  // bad on a line with commas, where the comma alignment moves there, so results are
  // compared to within one tap.
  function automatic void line_eye(output int first, output int last, output int good);
    int low = -1;
    int high = -1;
    good = 0;
    for (int tap = 0; tap < 128; tap++)
      if (tap_bad(tap)) begin
        if (low < 0) low = tap;
        high = tap;
      end else begin
        good++;
      end
    if (low < 0) begin
      first = 0;
      last = 127;
    end else if (low >= 127 - high) begin
      first = 0;
      last = low - 1;
    end else begin
      first = high + 1;
      last = 127;
    end
  endfunction

  function automatic string eye_text(input logic [30:0] result);
    return $sformatf("outcome %0d, %0d good taps, run %0d to %0d, chosen %0d", result[30:29], result[28:21], result[13:7],
                     result[20:14], result[6:0]);
  endfunction

  int eye_checks = 0;

  task automatic check_eye(input string name, input logic [30:0] result, input int outcome);
    int first, last, good;
    eye_checks++;
    if (result[30:29] != 2'(outcome)) fail($sformatf("%s: %s, expected outcome %0d", name, eye_text(result), outcome));
    if (outcome == 2) begin
      if (result[28:0] != 29'h0) fail($sformatf("%s: %s, expected no taps", name, eye_text(result)));
      return;
    end
    line_eye(first, last, good);
    if (int'(result[13:7]) < first - 1 || int'(result[13:7]) > first + 1 || int'(result[20:14]) < last - 1
        || int'(result[20:14]) > last + 1)
      fail($sformatf("%s: %s, the line's widest run is %0d to %0d", name, eye_text(result), first, last));
    if (int'(result[6:0]) != int'(result[13:7]) + (int'(result[20:14]) - int'(result[13:7])) / 2)
      fail($sformatf("%s: %s, the chosen tap is not the centre of the run", name, eye_text(result)));
    if (int'(result[28:21]) < good - 1 || int'(result[28:21]) > good)
      fail($sformatf("%s: %s, the line has %0d good taps", name, eye_text(result), good));
  endtask

  // moves the bit edges so that the delayed edge of tap 0 lies `ahead` ps before a sampling edge
  task automatic set_phase(input int ahead);
    longint shift;
    shift = -longint'(ahead) - edge_phase;
    phase_shift = ((shift % BIT_TIME) + BIT_TIME) % BIT_TIME;
    while (phase_shift != 0) @(posedge clock_link);
    repeat (20) @(posedge clock_link);
  endtask

  task automatic wait_result(input int count, input longint limit_ps);
    longint begin_time;
    begin_time = $time;
    while (eye_loads < count && $time - begin_time < limit_ps) @(posedge clock_core);
    if (eye_loads < count) fail($sformatf("no eye result within %0d ns", limit_ps / 1000));
    repeat (3) @(posedge clock_core);
  endtask

  // A link reset, then one scan on a line of the given phase. The result at the core must
  // equal the line's eye and the receiver's own held result, and an up link must sit on
  // the chosen tap.
  task automatic eye_trial(input string name, input line_t mode, input int ahead, input int outcome);
    int results;
    @(posedge clock_link) reset_link <= 1'b1;
    line = mode;
    set_phase(ahead);
    results = eye_loads;
    reset_link <= 1'b0;
    wait_result(results + 1, 64'd600_000_000);
    $display("%t eye trial %s: %s", $time, name, eye_text(core_eye));
    check_eye(name, core_eye, outcome);
    if (core_eye !== eye) fail($sformatf("%s: the core holds %h, the receiver %h", name, core_eye, eye));
    if (eye_loads != results + 1) fail($sformatf("%s: %0d results for one scan", name, eye_loads - results));
    if (outcome == 1) begin
      wait_up(64'd100_000_000);
      if (dut.deserializer.delay_line.tap != int'(core_eye[6:0]))
        fail($sformatf("%s: link up at tap %0d, chosen tap %0d", name, dut.deserializer.delay_line.tap, core_eye[6:0]));
    end
  endtask

  // The result of an up scan stays at both ends while the line goes dead and the next scan
  // runs, and changes once when that scan ends. The fall of up gives one drop pulse.
  task automatic held_trial();
    logic [30:0] held;
    int results, drops;
    held = core_eye;
    results = eye_loads;
    drops = drop_pulses;
    line = LINE_DEAD;
    while (link_up) @(posedge clock_core);
    repeat (10) @(posedge clock_core);
    if (drop_pulses != drops + 1) fail($sformatf("%0d drop pulses when the line went dead", drop_pulses - drops));
    for (int i = 0; i < 3; i++) begin
      #100us;
      if (core_eye !== held || eye !== held || eye_loads != results)
        fail($sformatf("%0d us into the scan after the line went dead: core %h, receiver %h, held %h, %0d results",
                       100 * (i + 1), core_eye, eye, held, eye_loads - results));
    end
    wait_result(results + 1, 64'd200_000_000);
    $display("%t held result kept for 300 us of the next scan, then %s", $time, eye_text(core_eye));
    check_eye("dead line after an up scan", core_eye, 2);
  endtask

  // Scans that alternate between a dead line and a line without commas, which restart at
  // once, at several periods and phases of the core clock. The line changes 1 us into each
  // scan, in its tap 0, which lies outside the widest run. Each scan end gives exactly one
  // result at the core, equal to the receiver's, and none is lost.
  task automatic phase_trials();
    int halves [6] = '{6667, 8334, 8334, 8334, 4001, 20011};
    int offsets [6] = '{0, 0, 4167, 7334, 1, 333};
    int results, sweeps;
    @(posedge clock_link) reset_link <= 1'b1;
    line = LINE_DEAD;
    set_phase(137 + 25 * 20);
    results = eye_loads;
    reset_link <= 1'b0;
    wait_result(results + 1, 64'd600_000_000);
    #1us;
    for (int s = 0; s < 6; s++) begin
      // the rising core edge lands the offset after a rising link clock edge
      @(posedge clock_link);
      core_half = halves[s];
      core_restart = $time + 4 * 16668 + offsets[s];
      for (int scan = 0; scan < 2; scan++) begin
        line_t mode;
        mode = line == LINE_DEAD ? LINE_NO_COMMAS : LINE_DEAD;
        line = mode;
        results = eye_loads;
        sweeps = scan_sweeps;
        wait_result(results + 1, 64'd600_000_000);
        #1us;
        check_eye($sformatf("core half period %0d ps, offset %0d ps, %s line", halves[s], offsets[s],
                            mode == LINE_DEAD ? "dead" : "comma-free"), core_eye, mode == LINE_DEAD ? 2 : 3);
        if (core_eye !== eye) fail($sformatf("core half period %0d ps: the core holds %h, the receiver %h", halves[s], core_eye, eye));
        if (eye_loads - results != 1 || scan_sweeps - sweeps != 1)
          fail($sformatf("core half period %0d ps: %0d results for %0d scans ended", halves[s], eye_loads - results,
                         scan_sweeps - sweeps));
      end
      $display("%t core half period %0d ps at offset %0d ps: %s", $time, halves[s], offsets[s], eye_text(core_eye));
    end
    core_half = 6667;
  endtask

  // A link reset just after a result is loaded does not cut its transfer, and a core reset
  // does not stop the core end, which takes the result of a scan that ends during it.
  task automatic handshake_resets();
    int results;
    logic [30:0] held;
    line = line == LINE_DEAD ? LINE_NO_COMMAS : LINE_DEAD;
    results = eye_loads;
    held = eye;
    wait (eye != held);
    @(posedge clock_link) reset_link <= 1'b1;
    repeat (8) @(posedge clock_link);
    reset_link <= 1'b0;
    repeat (30) @(posedge clock_core);
    if (eye_loads != results + 1 || core_eye !== eye)
      fail($sformatf("link reset after a scan end: %0d results, the core holds %h, the receiver %h", eye_loads - results,
                     core_eye, eye));
    #1us;
    line = line == LINE_DEAD ? LINE_NO_COMMAS : LINE_DEAD;
    results = eye_loads;
    held = eye;
    @(posedge clock_core) reset_core <= 1'b1;
    wait (eye != held);
    repeat (30) @(posedge clock_core);
    if (eye_loads != results + 1 || core_eye !== eye)
      fail($sformatf("scan end during a core reset: %0d results, the core holds %h, the receiver %h", eye_loads - results,
                     core_eye, eye));
    reset_core <= 1'b0;
    $display("%t results taken across a link reset and during a core reset: %s", $time, eye_text(core_eye));
  endtask


  // Link test mode. The checker's counts are compared with two models: one fed with the
  // decoded characters, the link's up level and the synchronized test bit inside the
  // receiver, which gives the exact counts, and one fed with the characters sent, which
  // gives the bit errors and losses of the faults put into the pattern.
  typedef struct packed {
    logic [39:0] characters;
    logic [31:0] bit_errors;
    logic [15:0] losses;
    logic [15:0] drops;
    bit locked;
    bit seen;
  } test_counts_t;

  // the model's counts of every link cycle, and the times of the last read's snapshot
  test_counts_t model_history[$];
  longint read_begin;
  longint read_frozen;

  links_tb_pkg::PatternChecker receiver_model = new;
  bit seen_last = 1'b0;
  longint model_times[$];
  bit parser_watch = 1'b0;

  always @(posedge clock_core)
    if (parser_watch && frame_valid) fail("frame word at the FIFO while the parser is held");
  bit model_up_last = 1'b0;

  always @(posedge clock_link) begin
    if (test_start_pulse()) receiver_model.clear();
    if (seen_last && !test_seen) receiver_model.unlock();
    if (test_seen && model_up_last && !dut.up) receiver_model.link_fall();
    else if (!dut.up) receiver_model.unlock();
    if (test_seen && dut.up && dut.symbol_valid)
      receiver_model.take(dut.symbol_k, dut.symbol_data, dut.symbol_error);
    seen_last = test_seen;
    model_up_last = dut.up;
    model_history.push_back('{characters: receiver_model.characters_count(), bit_errors: receiver_model.bit_errors_count(),
                              losses: receiver_model.losses_count(), drops: receiver_model.drops_count(),
                              locked: receiver_model.locked, seen: test_seen});
    model_times.push_back($time);
    if (model_history.size() > 20000) begin
      void'(model_history.pop_front());
      void'(model_times.pop_front());
    end
  end

  // a new test starts on the toggle as the receiver's synchronizer sees it
  function automatic bit test_start_pulse();
    return dut.start_sync[1] != dut.start_last;
  endfunction

  // A snapshot read as the core's register reader makes it: a request for the link's
  // snapshot until the store has written it, then the halves of the six words from the
  // snapshot (the low half of word k at 2 k, the high half at 2 k + 1).
  task automatic read_counts(output test_counts_t c);
    logic [16:0] halves [12];
    int cycles = 0;
    @(posedge clock_core);
    while (store_done) @(posedge clock_core);
    read_begin = $time;
    store_snapshot <= 1'b1;
    while (!store_done && cycles < 1000) begin
      @(posedge clock_core);
      cycles++;
    end
    if (!store_done) fail("no snapshot from the count store within 1000 core cycles");
    read_frozen = $time;
    store_snapshot <= 1'b0;
    // a half comes back two edges after its number is set
    for (int h = 0; h < 13; h++) begin
      store_word <= 4'(h);
      @(posedge clock_core);
      #1;
      if (h >= 1) halves[h - 1] = store_data;
    end
    c.characters = {halves[2][7:0], halves[1][15:0], halves[0][15:0]};
    c.bit_errors = halves[5][16] ? 32'hFFFF_FFFF : {halves[5][15:0], halves[4][15:0]};
    c.losses = halves[6][15:0];
    c.drops = halves[8][15:0];
    c.locked = halves[10][0];
    c.seen = halves[10][1];
    if (halves[3][15:0] != 0 || halves[7][15:0] != 0 || halves[9][15:0] != 0 || halves[11][15:0] != 0 || halves[2][15:8] != 0
        || halves[10][15:2] != 0)
      fail($sformatf("unused bits set in the snapshot: %p", halves));
  endtask

  function automatic string counts_text(input test_counts_t c);
    return $sformatf("%0d characters, %0d bit errors, %0d losses, %0d drops, locked %0d, seen %0d", c.characters,
                     c.bit_errors, c.losses, c.drops, c.locked, c.seen);
  endfunction

  // The counts against the receiver's model. A snapshot must equal the model's counts of
  // one link cycle between 2 us before the read began and the freeze, all fields together.
  int snapshot_age_worst = 0;

  task automatic check_model(input string phase_name);
    test_counts_t c;
    int found = -1;
    repeat (200) @(posedge clock_link);
    read_counts(c);
    for (int i = model_history.size() - 1; i >= 0 && found < 0; i--)
      if (model_times[i] <= read_frozen && model_times[i] >= read_begin - 2000000 && model_history[i] == c) found = i;
    if (found < 0) begin
      test_counts_t last;
      last = model_history[model_history.size() - 1];
      fail($sformatf("%s: %s, the model had %s when the read began", phase_name, counts_text(c), counts_text(last)));
    end else begin
      if (int'(read_frozen - model_times[found]) > snapshot_age_worst) snapshot_age_worst = int'(read_frozen - model_times[found]);
      $display("%t link test %s: %s, the model's counts %0d ns before the freeze", $time, phase_name, counts_text(c),
               (read_frozen - model_times[found]) / 1000);
    end
  endtask

  task automatic set_test(input bit value, input bit start);
    @(posedge clock_core);
    link_test <= value;
    if (start) link_test_start <= !link_test_start;
    repeat (4) @(posedge clock_link);
    if (test_seen !== value) fail($sformatf("test_seen %b four link cycles after the test bit became %b", test_seen, value));
  endtask

  task automatic start_pattern(input logic [6:0] seed);
    sender = new(seed, transmit_positive);
    stream_model = new;
    stream_on = 1'b1;
    line = LINE_PATTERN;
  endtask

  // waits until the sender has sent `count` more data characters
  task automatic wait_pattern(input longint count);
    longint target;
    target = sender.data_count + count;
    while (sender.data_count < target) @(posedge clock_link);
    repeat (100) @(posedge clock_link);
  endtask


  // Counts near their limits, where a run would take hours: the store's words of the link
  // (store.memory, words 0 to 6 of link 0) are deposited while the line sends idles, so
  // that no count is pending, and while the store visits another link. The model starts
  // from the same values. The characters then wrap, and the bit errors, losses and drops
  // saturate.
  task automatic limit_trials();
    test_counts_t c;
    longint characters_start = 64'h00FF_FFFF_FE00;
    longint errors_start = 64'hFFFF_FFE8;
    set_test(1'b1, 1'b1);
    repeat (200) @(posedge clock_link);
    while (store.link != 2'd2) @(posedge clock_link);
    store.memory[0] = 17'(characters_start[15:0]);
    store.memory[1] = 17'(characters_start[31:16]);
    store.memory[2] = 17'(characters_start[39:32]);
    store.memory[3] = 17'(errors_start[15:0]);
    store.memory[4] = 17'(errors_start[31:16]);
    store.memory[5] = 17'hFFFE;
    store.memory[6] = 17'hFFFE;
    receiver_model.characters = characters_start;
    receiver_model.bit_errors = errors_start;
    receiver_model.losses = 16'hFFFE;
    receiver_model.drops = 16'hFFFE;
    check_model("counts near their limits");
    read_counts(c);
    if (c.characters != characters_start || c.bit_errors != errors_start || c.losses != 16'hFFFE || c.drops != 16'hFFFE)
      fail($sformatf("counts deposited near their limits read %s", counts_text(c)));

    // 512 characters wrap the count; three bytes of eight flipped bits saturate the bit
    // errors; two slips the losses; two falls of the link the drops
    start_pattern(7'h21);
    wait_pattern(800);
    for (int i = 0; i < 3; i++) sender.flip(sender.data_count + 100 + 100 * i, 8'hFF);
    wait_pattern(500);
    check_model("bit errors saturated");
    for (int i = 0; i < 2; i++) begin
      sender.slip(sender.data_count + 50);
      wait_pattern(800);
    end
    check_model("losses saturated");
    for (int i = 0; i < 2; i++) begin
      longint first;
      first = sender.data_count + 40;
      for (int j = 0; j < 4; j++) sender.code_error(first + 20 * j);
      while (link_up) @(posedge clock_core);
      wait_up(64'd600_000_000);
      wait_pattern(300);
    end
    check_model("drops saturated");
    read_counts(c);
    if (c.characters >= characters_start || c.bit_errors != 32'hFFFF_FFFF || c.losses != 16'hFFFF || c.drops != 16'hFFFF)
      fail($sformatf("counts past their limits: %s, expected the characters wrapped and the others saturated", counts_text(c)));
    set_test(1'b0, 1'b0);
    line = LINE_COMMAS;
    stream_on = 1'b0;
  endtask

  task automatic link_test_phases();
    test_counts_t c;
    longint first;
    int falls;
    logic [7:0] masks [7] = '{8'h01, 8'h80, 8'h18, 8'hFF, 8'h5A, 8'h24, 8'h81};
    longint masked = 0;

    // the frame checks start again from the counts as they are, every frame read compared
    foreach (expected_counts[k]) expected_counts[k] = int'(frame_counts[32*k +: 32]);
    expected_headers.delete();
    expected_hits.delete();
    strict = 1'b1;
    read_enable = 1'b1;
    read_percent = 70;

    // nothing counted at configuration; the sender switches to the pattern on a link that
    // is already up with its test bit set
    read_counts(c);
    if (c.characters != 0 || c.bit_errors != 0 || c.losses != 0 || c.drops != 0 || c.locked || c.seen)
      fail($sformatf("link test counts at configuration: %s", counts_text(c)));
    set_test(1'b1, 1'b1);
    check_model("test bit set on idles");
    start_pattern(7'h13);
    wait_pattern(2000);
    check_model("2000 characters after the switch to the pattern");
    read_counts(c);
    if (!c.locked || c.bit_errors != 0 || c.characters < 1900)
      fail($sformatf("after the switch to the pattern: %s", counts_text(c)));

    // bits at known characters, a code error and a comma in a data position
    first = sender.data_count + 100;
    foreach (masks[i]) begin
      sender.flip(first + 100 * i, masks[i]);
      masked += $countones(masks[i]);
    end
    sender.code_error(first + 800);
    sender.comma(first + 900);
    wait_pattern(1200);
    check_model("seven bytes with bits flipped, a code error and a comma");
    read_counts(c);
    begin
      logic [6:0] state;
      logic [7:0] replaced;
      longint comma_bits;
      // the comma costs its K flag and the bits in which K28.5's byte differs from the data
      state = 7'h13;
      for (longint n = 0; n <= first + 900; n++) replaced = links_tb_pkg::prbs_byte(state);
      comma_bits = 1 + $countones(replaced ^ K28_5);
      if (sender.flipped_bits != masked || stream_model.bit_errors != masked + 8 + comma_bits || stream_model.mismatches != 9
          || c.bit_errors != masked + 8 + comma_bits || c.losses != 0)
        fail($sformatf("%0d flipped bits, a code error and a comma of %0d bits: %s, the sent stream gives %0d bit errors in %0d mismatches",
                       masked, comma_bits, counts_text(c), stream_model.bit_errors, stream_model.mismatches));
    end

    // a slip of one character loses the lock once, and the checker locks again
    sender.slip(sender.data_count + 50);
    wait_pattern(1000);
    check_model("a slip of one character");
    read_counts(c);
    if (c.losses != 1 || !c.locked || stream_model.losses != 1 || c.bit_errors != stream_model.bit_errors)
      fail($sformatf("slip: %s, the sent stream gives %0d losses and %0d bit errors", counts_text(c), stream_model.losses,
                     stream_model.bit_errors));

    // Four code errors within 256 characters take the link down, which counts a drop. The
    // link comes up in test mode and the checker locks again. From here the counts are
    // compared with the receiver's model only, because the stream goes on while the link
    // is down.
    stream_on = 1'b0;
    falls = up_falls;
    first = sender.data_count + 40;
    for (int i = 0; i < 4; i++) sender.code_error(first + 20 * i);
    while (link_up) @(posedge clock_core);
    check_model("link down after four code errors");
    wait_up(64'd600_000_000);
    wait_pattern(500);
    check_model("link up again in test mode");
    read_counts(c);
    if (c.drops != 1 || !c.locked || c.losses != 1)
      fail($sformatf("link down and up in test mode: %s, expected one drop and one loss", counts_text(c)));

    // a link reset takes the link down once more
    @(posedge clock_link) reset_link <= 1'b1;
    repeat (10) @(posedge clock_link);
    reset_link <= 1'b0;
    wait_up(64'd600_000_000);
    wait_pattern(500);
    check_model("link reset in test mode");
    read_counts(c);
    if (c.drops != 2 || !c.locked) fail($sformatf("link reset in test mode: %s, expected two drops", counts_text(c)));

    // a core reset changes nothing but the frame counts
    @(posedge clock_core) reset_core <= 1'b1;
    repeat (20) @(posedge clock_core);
    reset_core <= 1'b0;
    expected_counts = '{default: 0};
    wait_pattern(500);
    check_model("core reset in test mode");

    // The frame parser is held: frames sent with the test bit set are not counted and
    // nothing reaches the FIFO. The checker loses its lock on them.
    line = LINE_COMMAS;
    begin
      int frames_before;
      frames_before = frames_read;
      frames_expected = 1'b0;
      parser_watch = 1'b1;
      for (int i = 0; i < 6; i++) send_frame(3 + 9 * i, 200 + i);
      wait_transmitted();
      repeat (200) @(posedge clock_core);
      parser_watch = 1'b0;
      frames_expected = 1'b1;
      check_counts("frames sent in test mode");
      if (frames_read != frames_before) fail("a frame left the FIFO in test mode");
      check_model("frames sent in test mode");
    end

    // A frame in progress when the bit arrives ends by the rules and leaves; the next
    // frame is not taken
    set_test(1'b0, 1'b0);
    repeat (100) @(posedge clock_link);
    send_frame(200, 300);
    @(start_sent);
    repeat (200) @(posedge clock_link);
    set_test(1'b1, 1'b0);
    frames_expected = 1'b0;
    send_frame(4, 301);
    frames_expected = 1'b1;
    wait_transmitted();
    repeat (500) @(posedge clock_core);
    check_counts("a frame in progress when the test bit arrives");
    if (expected_headers.size() != 0) fail("the frame in progress when the test bit arrived did not leave");
    set_test(1'b0, 1'b0);
    send_frame(5, 302);
    wait_transmitted();
    repeat (500) @(posedge clock_core);
    check_counts("a frame after the test bit cleared");
    if (expected_headers.size() != 0) fail("the frame after the test bit cleared did not leave");

    // a new test clears the counts, which are then counted afresh
    check_model("before a new test");
    set_test(1'b1, 1'b1);
    check_model("a new test on idles");
    read_counts(c);
    if (c.characters != 0 || c.bit_errors != 0 || c.losses != 0 || c.drops != 0)
      fail($sformatf("a new test: %s", counts_text(c)));
    start_pattern(7'h6A);
    wait_pattern(800);
    check_model("a new test on the pattern");

    // the bit clears and the counts stay
    set_test(1'b0, 1'b0);
    check_model("test bit cleared");
    read_counts(c);
    wait_pattern(500);
    begin
      test_counts_t later;
      read_counts(later);
      if (later != c || later.locked) fail($sformatf("counts after the test: %s, then %s", counts_text(c), counts_text(later)));
    end
    line = LINE_COMMAS;
    repeat (200) @(posedge clock_link);
    limit_trials();
    $display("link test: snapshots at most %0d ns older than their freeze", snapshot_age_worst / 1000);
  endtask

  // stimulus
  initial begin
    repeat (20) @(posedge clock_core);
    reset_core <= 1'b0;
    @(posedge clock_link) reset_link <= 1'b0;

    // power-up: the eye scan runs and the link comes up at the eye centre
    wait_up(64'd3_000_000_000);
    $display("%t link up at tap %0d, %0d ns after the reset", $time, dut.deserializer.tap, realign_worst / 1000);
    measure_latency();

    // good frames of various lengths, then each fault followed by a good frame
    send_frame(0, 1);
    send_frame(1, 2);
    send_frame(5, 3);
    send_frame(64, 4, GOOD, 1'b0, 7);
    send_frame(255, 5);
    send_frame(6, 6, CODE);
    send_frame(3, 7);
    send_frame(6, 8, CHECKSUM);
    send_frame(3, 9);
    send_frame(6, 10, COUNT);
    send_frame(3, 11);
    send_frame(6, 12, BYTES);
    send_frame(3, 13);
    send_frame(6, 14, TRUNCATE);
    send_frame(3, 15);
    send_frame(6, 16, KCODE);
    send_frame(3, 17);
    send_frame(6, 18, RESTART);
    send_frame(4, 19);
    send_frame(256, 20, TOO_LONG);
    send_frame(2, 21);
    wait_transmitted();
    repeat (2000) @(posedge clock_core);

    // overflow: seven frames of 65 words fit, the eighth does not, the ninth does
    read_enable = 1'b0;
    repeat (10) @(posedge clock_core);
    for (int i = 0; i < 7; i++) send_frame(64, 30 + i);
    send_frame(64, 37, GOOD, 1'b1);
    send_frame(10, 38);
    wait_transmitted();
    read_enable = 1'b1;
    repeat (3000) @(posedge clock_core);
    if (expected_headers.size() != 0 || expected_hits.size() != 0)
      fail($sformatf("%0d frames not released", expected_headers.size()));
    check_counts("main");

    // code errors in the idle stream take the link down, a new scan brings it back
    begin
      for (int i = 0; i < 6; i++) begin
        put(1'b1, K28_5, 1'b1);
        put(1'b1, K28_5);
      end
      fork
        begin
          wait (!link_up);
          $display("%t link down after code errors", $time);
        end
        begin
          repeat (2000) @(posedge clock_core);
        end
      join_any
      disable fork;
      if (link_up) fail("link stayed up through code errors");
      wait_up(64'd600_000_000);
    end

    // 4200 characters without a comma take the link down
    for (int i = 0; i < 4200; i++) put(1'b0, 8'hB5);
    fork
      begin
        wait (!link_up);
        $display("%t link down without commas", $time);
      end
      begin
        wait_transmitted();
      end
    join_any
    disable fork;
    if (link_up) fail("link stayed up without commas");
    wait_up(64'd600_000_000);
    send_frame(7, 40);
    wait_transmitted();
    repeat (500) @(posedge clock_core);
    if (expected_headers.size() != 0) fail("frame after relink not released");

    // core resets swept over a frame period, so one release meets a start symbol
    for (int i = 0; i < 40; i++) reset_trial(1'b0, i);
    $display("core resets: %0d starts in the first cycle after release", first_cycle_release);
    if (first_cycle_release == 0) fail("no frame started in the first cycle after a core reset");

    // link resets in mid-frame; the receiver scans again
    for (int i = 0; i < 12; i++) reset_trial(1'b1, 3 + 7 * i);
    $display("link resets: %0d starts in the first symbol after link up", first_symbol_up);
    if (first_symbol_up == 0) fail("no frame started in the first symbol after link up");

    // eye results: known windows of the DELAYF model, every outcome, the held result and the
    // handshake at several core clock phases
    begin
      int drops, falls;
      drops = drop_pulses;
      falls = up_falls;
      jitter_ps = 0;
      drift = 1'b0;
      eye_trial("closed at taps 20 to 25", LINE_COMMAS, 137 + 25 * 20, 1);
      eye_trial("closed at taps 60 to 65", LINE_COMMAS, 137 + 25 * 60, 1);
      eye_trial("closed at taps 100 to 105", LINE_COMMAS, 137 + 25 * 100, 1);
      eye_trial("open at every tap", LINE_COMMAS, 3700, 1);
      held_trial();
      eye_trial("without commas", LINE_NO_COMMAS, 137 + 25 * 40, 3);
      eye_trial("dead line", LINE_DEAD, 137 + 25 * 40, 2);
      phase_trials();
      handshake_resets();
      line = LINE_COMMAS;
      eye_trial("link reset while up, after the phase trials", LINE_COMMAS, 137 + 25 * 20, 1);
      @(posedge clock_link) reset_link <= 1'b1;
      repeat (10) @(posedge clock_link);
      reset_link <= 1'b0;
      repeat (20) @(posedge clock_core);
      if (drop_pulses - drops != up_falls - falls || drop_pulses == drops)
        fail($sformatf("%0d drop pulses for %0d falls of link up", drop_pulses - drops, up_falls - falls));
      $display("eye results: %0d checked, %0d drop pulses for %0d falls of link up, at most %0d ps to the core at 75 MHz",
               eye_checks, drop_pulses - drops, up_falls - falls, eye_crossing_worst);
      jitter_ps = 60;
      drift = 1'b1;
      wait_up(64'd600_000_000);
    end

    link_test_phases();

    $display("link up %0d times; longest realign %0d ns; least eye margin %0d ps", rises_checked,
             realign_worst / 1000, margin_least);
    if (rises_checked < 15) fail("fewer link rises than the test makes");
    if (realign_worst > 64'd1_000_000_000) fail("realign longer than 1 ms");
    $display("stamps: %0d checked, %0d to %0d link cycles from the last bit at the pin", stamps_checked,
             stamp_delay_low, stamp_delay_high);
    if (stamps_checked == 0) fail("no stamp checked");
    if (errors == 0) $display("PASS link_receiver_tb");
    else $display("FAIL link_receiver_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    repeat (40) #1_000_000_000;
    $display("FAIL link_receiver_tb: time-out");
    $finish;
  end

endmodule
