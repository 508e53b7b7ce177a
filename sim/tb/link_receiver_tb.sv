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

  link_receiver #(.LINK(3)) dut (
    .serial_in(serial), .clock_link(clock_link), .clock_edge(clock_edge), .reset_link(reset_link),
    .time_now(time_now),
    .clock_core(clock_core), .reset_core(reset_core), .frame_valid(frame_valid),
    .frame_read(frame_read), .frame_word(frame_word), .link_up(link_up), .frame_events(frame_events),
    .eye(eye), .eye_load(eye_load), .link_drop(link_drop)
  );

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
  typedef enum int {LINE_COMMAS, LINE_DEAD, LINE_NO_COMMAS} line_t;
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
        code = encode(c.data, c.k, transmit_positive);
        if (c.corrupt) code = 10'b1111111111;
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
