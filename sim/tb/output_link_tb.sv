`timescale 1ps/1ps
module output_link_tb;
  import links_tb_pkg::*;

  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K29_7 = 8'hFD;

  logic clock_edge = 1'b0;
  logic clock_link = 1'b0;
  logic clock_core = 1'b0;
  logic reset_link = 1'b1;
  logic reset_core = 1'b1;
  logic result_valid = 1'b0;
  logic result_ready;
  logic [63:0] result_data = '0;
  logic result_last = 1'b0;
  logic frame_sent;
  logic [15:0] late_limit = 16'd100;
  logic late_event;
  logic [23:0] time_now = 24'hFFFF00;
  logic [3:0] lane_out;
  logic [3:0] lane_test = '0;
  logic [3:0] lane_test_start = '0;
  logic [3:0] lane_test_seen;
  logic results_empty;

  output_link dut (
    .clock_core(clock_core), .reset_core(reset_core), .result_valid(result_valid),
    .result_ready(result_ready), .result_data(result_data), .result_last(result_last),
    .frame_sent(frame_sent), .late_limit(late_limit), .late_event(late_event), .clock_link(clock_link),
    .clock_edge(clock_edge), .reset_link(reset_link), .time_now(time_now), .lane_out(lane_out),
    .lane_test(lane_test), .lane_test_start(lane_test_start), .lane_test_seen(lane_test_seen),
    .results_empty(results_empty)
  );

  initial forever begin
    #4167 clock_edge = 1'b1;
    clock_link = ~clock_link;
    #4167 clock_edge = 1'b0;
  end

  initial forever #6667 clock_core = ~clock_core;

  // time base of the link clock: 60 cycles per tick while running, or held at a set value
  bit time_running = 1'b1;
  int time_prescale = 0;

  always @(posedge clock_link) begin
    if (time_running) begin
      time_prescale <= time_prescale == 59 ? 0 : time_prescale + 1;
      if (time_prescale == 59) time_now <= time_now + 24'd1;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $time, message);
  endtask

  // codec tables against the independent ones of the testbench
  logic [7:0] codec_data;
  logic codec_k;
  logic codec_disparity;
  logic [9:0] codec_code;
  logic codec_disparity_out;
  logic [7:0] decoded_data;
  logic decoded_k;
  logic decoded_code_error;
  logic decoded_disparity_error;
  logic decoded_disparity_out;

  encoder_8b10b codec_encoder (
    .data(codec_data), .k(codec_k), .disparity_in(codec_disparity),
    .code(codec_code), .disparity_out(codec_disparity_out)
  );

  decoder_8b10b codec_decoder (
    .code(codec_code), .disparity_in(codec_disparity), .data(decoded_data), .k(decoded_k),
    .code_error(decoded_code_error), .disparity_error(decoded_disparity_error),
    .disparity_out(decoded_disparity_out)
  );

  int checked = 0;

  task automatic check_codec();
    for (int c = 0; c < 259; c++) begin
      for (int d = 0; d < 2; d++) begin
        bit positive;
        logic [9:0] want;
        positive = d[0];
        codec_data = c < 256 ? 8'(c) : (c == 256 ? K28_5 : c == 257 ? K27_7 : K29_7);
        codec_k = c >= 256;
        codec_disparity = d[0];
        want = encode(codec_data, codec_k, positive);
        #1;
        if (codec_code !== want || codec_disparity_out !== positive)
          fail($sformatf("encoder %h k%0d rd%0d: %b, expected %b", codec_data, codec_k, d, codec_code, want));
        checked++;
      end
    end
    // every code group: the decoder agrees with a search of the tables
    for (int code = 0; code < 1024; code++) begin
      for (int d = 0; d < 2; d++) begin
        bit positive;
        bit other;
        logic [7:0] value;
        bit is_k;
        bit same_ok;
        bit other_ok;
        positive = d[0];
        other = !d[0];
        force codec_code = 10'(code);
        codec_disparity = d[0];
        #1;
        same_ok = decode(10'(code), positive, value, is_k);
        other_ok = !same_ok && decode(10'(code), other, value, is_k);
        if (same_ok && (decoded_code_error || decoded_disparity_error || decoded_data !== value || decoded_k !== is_k))
          fail($sformatf("decoder %b rd%0d: %h k%0d, expected %h k%0d", code[9:0], d, decoded_data, decoded_k, value, is_k));
        if (other_ok && !decoded_disparity_error)
          fail($sformatf("decoder %b rd%0d: disparity error missed", code[9:0], d));
        // other K codes are legal groups that the links never send
        if (!same_ok && !other_ok && !decoded_code_error && !decoded_k)
          fail($sformatf("decoder %b rd%0d: code error missed", code[9:0], d));
        release codec_code;
      end
    end
    $display("codec: %0d encodings and 2048 decodings checked", checked);
  endtask

  // result driver with random gaps
  typedef struct {
    logic [63:0] words[$];
    int epoch;
    int limit;
    realtime end_time;
  } frame_t;

  int link_epoch = 0;
  always @(posedge reset_link) link_epoch++;

  frame_t pending[$];
  logic [63:0] current[$];
  logic [63:0] accepted_frame[$];
  frame_t sent[$];
  int valid_percent = 60;
  bit drive_enable = 1'b1;
  int drive_limit = 100;

  always @(posedge clock_core) begin
    if (reset_core) begin
      result_valid <= 1'b0;
      current.delete();
      accepted_frame.delete();
    end else begin
      if (result_valid && result_ready) begin
        accepted_frame.push_back(result_data);
        void'(current.pop_front());
        if (result_last) accepted_frame.delete();
      end
      if (current.size() == 0 && pending.size() > 0 && !(result_valid && result_ready && !result_last)) begin
        frame_t f;
        f = pending.pop_front();
        current = f.words;
        drive_limit = f.limit;
      end
      if (current.size() > 0 && drive_enable && (result_valid && !(result_ready) ? 1'b1 : int'($urandom_range(99)) < valid_percent)) begin
        result_valid <= 1'b1;
        result_data <= current[0];
        result_last <= current.size() == 1;
        late_limit <= 16'(drive_limit);
      end else if (!(result_valid && !result_ready)) begin
        result_valid <= 1'b0;
      end
    end
  end

  // the frame whose last beat was taken in the cycle before a frame_sent pulse
  logic [63:0] last_taken[$];
  logic [63:0] building[$];

  always @(posedge clock_core) begin
    if (frame_sent) begin
      frame_t f;
      f.words = last_taken;
      sent.push_back(f);
    end
    if (reset_core) building.delete();
    else if (result_valid && result_ready) begin
      building.push_back(result_data);
      if (result_last) begin
        last_taken = building;
        building.delete();
      end
    end
  end

  int event_number = 16'hFFF0;
  int frame_limit [int];
  int frame_age [int];

  // header loads seen inside the link, with the time base the link used
  logic [23:0] load_now [int];
  realtime load_time [int];
  int late_loads = 0;
  int late_pulses = 0;

  always @(posedge clock_link) begin
    if (dut.slot && !dut.read_held && dut.state == dut.START) begin
      load_now[int'(dut.head[63:48])] = time_now;
      load_time[int'(dut.head[63:48])] = $realtime;
      if (dut.late) late_loads++;
    end
  end

  always @(posedge clock_core) if (late_event) late_pulses++;

  // the stamp lies up to twice the limit before the current time, so both sides of the
  // limit are met; with the time base held the age is known exactly when queued
  function automatic void queue_frame(input int rings, input int step = 1, input int limit = -1,
                                      input int age = -1);
    frame_t f;
    logic [63:0] header;
    logic [23:0] stamp;
    event_number = (event_number + step) & 16'hFFFF;
    if (limit < 0) limit = $urandom_range(2) == 0 ? 5 : 100;
    if (age < 0) age = $urandom_range(2 * limit + 4);
    stamp = time_now - 24'(age);
    if (!time_running) frame_age[event_number] = age;
    header = {16'(event_number), 4'(rings), 1'b0, 3'($urandom_range(7)), 8'($urandom_range(255)), 8'h00, stamp};
    f.limit = limit;
    frame_limit[event_number] = limit;
    f.words.push_back(header);
    for (int r = 0; r < rings; r++)
      f.words.push_back({32'($urandom), 32'($urandom)} & 64'hFFFF_FFFF_FF80_0000);
    pending.push_back(f);
  endfunction

  // lane receivers, sampled in the middle of each bit
  logic [9:0] lane_bits [4];
  int lane_count [4];
  bit lane_aligned [4];
  bit lane_positive [4];
  int slots_seen = 0;

  typedef struct {
    logic [3:0] k;
    logic [31:0] data;
    logic [3:0] bad;
    realtime time_sampled;
  } slot_t;

  slot_t slots[$];
  bit lanes_disagree = 1'b0;


  // Test pattern of each lane, compared group by group with the specification's stream
  // from the lane's starting state, 0x7F - 16 k, under the running disparity of the line.
  // A lane that may be in test mode is followed from the first data character after a
  // K28.5, which must be the first of its stream. A restart from the starting state is
  // accepted while one is expected, and a return to idles once the bit has been cleared.
  bit pattern_phase = 1'b0;
  bit pattern_expected [4] = '{default: 1'b0};
  bit pattern_running [4] = '{default: 1'b0};
  bit pattern_restart [4] = '{default: 1'b0};
  bit pattern_stop [4] = '{default: 1'b0};
  bit pattern_after_comma [4] = '{default: 1'b0};
  logic [6:0] pattern_state [4];
  int pattern_position [4];
  int pattern_checked [4] = '{default: 0};
  int pattern_starts [4] = '{default: 0};
  int pattern_stops [4] = '{default: 0};
  realtime pattern_first [4];
  realtime pattern_last [4];

  function automatic logic [6:0] lane_seed(input int k);
    return 7'(8'h7F - 8'(16 * k));
  endfunction

  function automatic bit group_is(input logic [9:0] group, input bit positive, input bit k, input logic [7:0] data);
    bit copy;
    copy = positive;
    return encode(data, k, copy) == group;
  endfunction

  task automatic pattern_begin(input int k, input logic [9:0] group, input bit positive);
    logic [6:0] state;
    state = lane_seed(k);
    if (group_is(group, positive, 1'b0, prbs_byte(state))) begin
      pattern_running[k] = 1'b1;
      pattern_restart[k] = 1'b0;
      pattern_state[k] = state;
      pattern_position[k] = 1;
      pattern_checked[k]++;
      pattern_starts[k]++;
      pattern_first[k] = $realtime;
      pattern_last[k] = $realtime;
    end else begin
      fail($sformatf("lane %0d: first character %b after a comma is not the first of its pattern", k, group));
    end
  endtask

  task automatic pattern_group(input int k, input logic [9:0] group, input bit positive);
    bit comma;
    bit valid;
    bit copy;
    logic [7:0] value;
    bit is_k;
    if (!pattern_expected[k]) return;
    comma = group_is(group, positive, 1'b1, K28_5);
    copy = positive;
    valid = decode(group, copy, value, is_k);
    if (!pattern_running[k]) begin
      if (comma) pattern_after_comma[k] = 1'b1;
      else if (pattern_after_comma[k] && valid && !is_k) pattern_begin(k, group, positive);
      else pattern_after_comma[k] = 1'b0;
      return;
    end
    if (!valid && pattern_restart[k]) begin
      pattern_running[k] = 1'b0;
      pattern_after_comma[k] = 1'b0;
      return;
    end
    pattern_position[k] = (pattern_position[k] + 1) % PATTERN_BLOCK;
    if (pattern_position[k] == 0) begin
      if (!comma) fail($sformatf("lane %0d: %b in the comma slot of the pattern", k, group));
      pattern_after_comma[k] = 1'b1;
      return;
    end
    begin
      logic [6:0] state;
      state = pattern_state[k];
      if (group_is(group, positive, 1'b0, prbs_byte(state))) begin
        pattern_state[k] = state;
        pattern_checked[k]++;
        pattern_last[k] = $realtime;
        pattern_after_comma[k] = 1'b0;
      end else if (comma && (pattern_restart[k] || pattern_stop[k])) begin
        // a restart or the return to idles, told apart by the next character
        pattern_running[k] = 1'b0;
        pattern_after_comma[k] = 1'b1;
        if (pattern_stop[k]) pattern_stops[k]++;
      end else if (pattern_after_comma[k] && pattern_restart[k]) begin
        pattern_running[k] = 1'b0;
        pattern_begin(k, group, positive);
      end else begin
        fail($sformatf("lane %0d: %b at pattern position %0d, character %0d of the test", k, group,
                       pattern_position[k], pattern_checked[k]));
        pattern_running[k] = 1'b0;
      end
    end
  endtask

  task automatic sample_lanes();
    logic [3:0] emitted;
    slot_t s;
    emitted = '0;
    for (int k = 0; k < 4; k++) begin
      lane_bits[k] = {lane_bits[k][8:0], lane_out[k]};
      lane_count[k]++;
      if (lane_bits[k] == 10'b0011111010 || lane_bits[k] == 10'b1100000101) begin
        lane_aligned[k] = 1'b1;
        lane_count[k] = 10;
      end
      if (lane_aligned[k] && lane_count[k] >= 10) begin
        logic [7:0] value;
        bit is_k;
        lane_count[k] = 0;
        emitted[k] = 1'b1;
        pattern_group(k, lane_bits[k], lane_positive[k]);
        if (decode(lane_bits[k], lane_positive[k], value, is_k)) begin
          s.k[k] = is_k;
          s.data[8*k +: 8] = value;
          s.bad[k] = 1'b0;
        end else begin
          s.bad[k] = 1'b1;
          lane_positive[k] = $countones(lane_bits[k]) > 5 ? 1'b1 : $countones(lane_bits[k]) < 5 ? 1'b0 : lane_positive[k];
        end
      end
    end
    if (emitted != 4'b0000) begin
      s.time_sampled = $realtime;
      if (emitted != 4'b1111) lanes_disagree = 1'b1;
      else slots.push_back(s);
    end
  endtask

  initial begin
    for (int k = 0; k < 4; k++) begin
      lane_bits[k] = '0;
      lane_count[k] = 0;
      lane_aligned[k] = 1'b0;
      lane_positive[k] = 1'b0;
    end
    forever begin
      @(clock_edge);
      #2083;
      sample_lanes();
    end
  end

  // frame parser on the slot stream
  frame_t received[$];
  realtime last_frame_end = 0.0;
  int cut_frames = 0;
  int bad_slots = 0;
  int previous_epoch = -1;
  int previous_event = 0;
  int short_gaps = 0;

  initial begin
    int idles;
    bit in_frame;
    bit high;
    logic [63:0] word;
    logic [63:0] words[$];
    int start_epoch;
    idles = 0;
    start_epoch = 0;
    in_frame = 1'b0;
    high = 1'b1;
    forever begin
      slot_t s;
      wait (slots.size() > 0);
      s = slots.pop_front();
      if (s.bad != 4'b0000) begin
        bad_slots++;
        if (in_frame) cut_frames++;
        in_frame = 1'b0;
        idles = 0;
      end else if (s.k == 4'hF && s.data == {4{K28_5}}) begin
        if (in_frame) cut_frames++;
        in_frame = 1'b0;
        idles++;
      end else if (s.k == 4'hF && s.data == {4{K27_7}}) begin
        if (in_frame) cut_frames++;
        if (idles < 2) short_gaps++;
        in_frame = 1'b1;
        high = 1'b1;
        words.delete();
        start_epoch = link_epoch;
        idles = 0;
      end else if (s.k == 4'hF && s.data == {4{K29_7}}) begin
        if (in_frame && high) begin
          frame_t f;
          f.words = words;
          f.epoch = start_epoch;
          f.end_time = s.time_sampled + 2083.0;
          last_frame_end = f.end_time;
          received.push_back(f);
        end else begin
          fail("end marker out of place");
        end
        in_frame = 1'b0;
        idles = 0;
      end else if (pattern_phase && !in_frame) begin
        idles = 0;
      end else if (s.k == 4'h0 && in_frame) begin
        for (int k = 0; k < 4; k++) word[16*k + (high ? 8 : 0) +: 8] = s.data[8*k +: 8];
        if (!high) words.push_back(word);
        high = !high;
      end else begin
        fail($sformatf("unexpected slot k=%b data=%h", s.k, s.data));
        in_frame = 1'b0;
      end
    end
  end

  // compares the received frames with the frames taken, in order; frames may be
  // missing only where allow_loss is set
  int checked_frames = 0;
  int late_headers = 0;
  int late_boundary [2];
  realtime longest_frame = 0.0;

  localparam int EDGE_LIMITS [6] = '{0, 1, 2, 3, 100, 65535};
  localparam logic [63:0] HEADER_KEPT = 64'hFFFF_F7FF_0000_0000;

  task automatic check_frames(input bit allow_loss, input string phase_name);
    while (received.size() > 0) begin
      frame_t got;
      logic [15:0] crc;
      logic [15:0] number;
      logic [15:0] lost;
      bit matched;
      got = received.pop_front();
      crc = 16'hFFFF;
      matched = 1'b0;
      if (got.words.size() < 2) begin
        fail($sformatf("%s: frame of %0d words", phase_name, got.words.size()));
        continue;
      end
      for (int i = 0; i < got.words.size() - 1; i++)
        for (int b = 7; b >= 0; b--) crc = crc_byte(crc, got.words[i][8*b +: 8]);
      if (got.words[got.words.size() - 1] !== {48'b0, crc})
        fail($sformatf("%s: trailer %h, expected %h", phase_name, got.words[got.words.size() - 1], crc));
      number = got.words[0][63:48];
      lost = (previous_epoch >= 0) ? 16'(number - previous_event - 1) : 16'd0;
      if (got.words[0][31:16] !== lost)
        fail($sformatf("%s: event %h lost count %0d, expected %0d", phase_name, number, got.words[0][31:16], lost));
      previous_epoch = got.epoch;
      previous_event = number;
      if (got.words[0][15:0] !== 16'h0000) fail($sformatf("%s: event %h stamp left in the header", phase_name, number));
      while (!matched && sent.size() > 0) begin
        frame_t want;
        want = sent.pop_front();
        if ((want.words[0] & HEADER_KEPT) === (got.words[0] & HEADER_KEPT)) begin
          logic [23:0] age;
          bit late;
          matched = 1'b1;
          if (!load_now.exists(int'(number))) begin
            fail($sformatf("%s: event %h sent without a header load", phase_name, number));
          end else begin
            age = load_now[int'(number)] - want.words[0][23:0];
            late = int'(age) + 2 >= frame_limit[int'(number)];
            if (frame_age.exists(int'(number)) && int'(age) != frame_age[int'(number)])
              fail($sformatf("%s: event %h loaded at age %0d, queued with %0d", phase_name, number, age,
                             frame_age[int'(number)]));
            if (got.words[0][43] !== late)
              fail($sformatf("%s: event %h late %b, expected %b (age %0d, limit %0d)", phase_name, number,
                             got.words[0][43], late, age, frame_limit[int'(number)]));
            if (int'(age) + 3 == frame_limit[int'(number)] || int'(age) + 2 == frame_limit[int'(number)])
              late_boundary[late]++;
            if (late) late_headers++;
            if (want.words.size() == 9 && got.end_time - load_time[int'(number)] > longest_frame)
              longest_frame = got.end_time - load_time[int'(number)];
          end
          if (want.words.size() != got.words.size() - 1) fail($sformatf("%s: event %h length", phase_name, number));
          else
            for (int i = 1; i < want.words.size(); i++)
              if (want.words[i] !== got.words[i]) fail($sformatf("%s: event %h word %0d", phase_name, number, i));
        end else if (!allow_loss) begin
          fail($sformatf("%s: frame %h missing", phase_name, want.words[0][63:48]));
        end
      end
      if (!matched) fail($sformatf("%s: event %h was never taken", phase_name, number));
      checked_frames++;
    end
  endtask

  // late pulses against the late headers received, or against the late loads where a
  // link reset may cut a frame after its header was loaded
  int pulses_before = 0;
  int headers_before = 0;
  int loads_before = 0;

  task automatic start_count();
    pulses_before = late_pulses;
    headers_before = late_headers;
    loads_before = late_loads;
  endtask

  task automatic check_count(input bit frames_cut, input string phase_name);
    int want;
    want = frames_cut ? late_loads - loads_before : late_headers - headers_before;
    if (late_pulses - pulses_before != want)
      fail($sformatf("%s: %0d late pulses, expected %0d", phase_name, late_pulses - pulses_before, want));
    if (!frames_cut && late_loads - loads_before != want)
      fail($sformatf("%s: %0d late loads, %0d late headers received", phase_name, late_loads - loads_before, want));
  endtask


  // test bits as the register file drives them: a level per lane, and a start toggle that
  // flips on every write that sets the bit
  task automatic set_test(input logic [3:0] bits, input logic [3:0] starts = bits);
    for (int k = 0; k < 4; k++) begin
      if (starts[k]) begin
        pattern_restart[k] = pattern_running[k];
        pattern_stop[k] = 1'b0;
        pattern_expected[k] = 1'b1;
      end else if (lane_test[k] && !bits[k]) begin
        pattern_stop[k] = 1'b1;
      end
    end
    lane_test <= bits;
    lane_test_start <= lane_test_start ^ starts;
  endtask

  task automatic wait_seen(input logic [3:0] bits);
    int cycles = 0;
    while (lane_test_seen !== bits && cycles < 20) begin
      @(posedge clock_link);
      cycles++;
    end
    if (lane_test_seen !== bits) fail($sformatf("lane_test_seen %b 20 link cycles after the bits became %b", lane_test_seen, bits));
  endtask

  // characters of every lane's pattern checked since the counts given
  task automatic wait_checked(input int count, input string phase_name);
    int earlier [4];
    realtime deadline;
    earlier = pattern_checked;
    deadline = $realtime + 100.0e6 + 50.0e3 * count;
    for (int k = 0; k < 4; k++)
      while (pattern_checked[k] - earlier[k] < count && $realtime < deadline) @(posedge clock_link);
    for (int k = 0; k < 4; k++)
      if (pattern_checked[k] - earlier[k] < count)
        fail($sformatf("%s: lane %0d checked %0d pattern characters, expected %0d", phase_name, k,
                       pattern_checked[k] - earlier[k], count));
  endtask

  // every lane back to idles with its bit cleared, and the checks of the pattern reset
  task automatic end_test(input string phase_name);
    int stops [4];
    stops = pattern_stops;
    set_test(4'h0);
    wait_seen(4'h0);
    repeat (200) @(posedge clock_link);
    for (int k = 0; k < 4; k++) begin
      if (pattern_running[k] || pattern_stops[k] != stops[k] + 1)
        fail($sformatf("%s: lane %0d did not return to idles after its bit cleared", phase_name, k));
      pattern_expected[k] = 1'b0;
      pattern_stop[k] = 1'b0;
      pattern_after_comma[k] = 1'b0;
    end
  endtask

  // results_empty, a clk_core register, may lag the crossing by a cycle, so it is judged on
  // two cycles in a row: high while a frame is being written or a word waits on the read
  // side is a fault
  int empty_faults = 0;
  bit empty_watch = 1'b0;
  bit busy_before = 1'b0;

  always @(posedge clock_core) begin
    bit busy;
    busy = building.size() > 0 || dut.head_valid;
    if (empty_watch && !reset_core && results_empty && busy && busy_before) empty_faults++;
    busy_before = busy;
  end

  task automatic drain();
    while (pending.size() > 0 || current.size() > 0) @(posedge clock_core);
    repeat (600) @(posedge clock_core);
  endtask

  initial begin
    check_codec();
    repeat (20) @(posedge clock_core);
    reset_core <= 1'b0;
    @(posedge clock_link) reset_link <= 1'b0;

    // steady traffic, lost events counted from the event numbers, a wrap of the number
    start_count();
    for (int i = 0; i < 40; i++) queue_frame(i % 9, (i % 7 == 3) ? 3 : 1);
    drain();
    check_frames(1'b0, "steady");
    check_count(1'b0, "steady");
    if (sent.size() != 0) fail($sformatf("steady: %0d frames not received", sent.size()));
    if (short_gaps != 0) fail("fewer than two idles between frames");
    if (lanes_disagree) fail("lanes out of step");
    if (cut_frames != 0 || bad_slots != 0) fail("damaged characters in steady traffic");

    // back-to-back frames at full rate keep two idles between them
    valid_percent = 100;
    start_count();
    for (int i = 0; i < 20; i++) queue_frame(8);
    drain();
    check_frames(1'b0, "full rate");
    check_count(1'b0, "full rate");
    if (short_gaps != 0) fail("fewer than two idles between frames at full rate");

    // ages from three below to one above each limit, with the time base held at 3 so that
    // the stamps lie before the wrap of the count
    time_running = 1'b0;
    @(posedge clock_link) time_now <= 24'd3;
    @(posedge clock_link);
    start_count();
    foreach (EDGE_LIMITS[j])
      for (int age = EDGE_LIMITS[j] - 3; age <= EDGE_LIMITS[j] + 1; age++)
        if (age >= 0) queue_frame($urandom_range(8), 1, EDGE_LIMITS[j], age);
    drain();
    check_frames(1'b0, "limit edges");
    check_count(1'b0, "limit edges");
    if (late_boundary[0] == 0 || late_boundary[1] == 0)
      fail($sformatf("ages next to the limit: %0d in time, %0d late", late_boundary[0], late_boundary[1]));
    time_running = 1'b1;

    // link resets while frames are being sent and written; the next frames go out whole
    for (int trial = 0; trial < 8; trial++) begin
      valid_percent = 50 + 6 * trial;
      start_count();
      for (int i = 0; i < 12; i++) queue_frame(1 + (i + trial) % 8);
      repeat (200 + 37 * trial) @(posedge clock_core);
      @(posedge clock_link) reset_link <= 1'b1;
      repeat (2 + trial) @(posedge clock_link);
      reset_link <= 1'b0;
      @(negedge dut.read_held);
      drain();
      check_frames(1'b1, $sformatf("link reset %0d", trial));
      check_count(1'b1, $sformatf("link reset %0d", trial));
    end
    if (cut_frames == 0) fail("no frame was cut by a link reset");
    $display("link resets: %0d frames cut", cut_frames);

    // core resets, with a write offered in the first cycle after each
    for (int trial = 0; trial < 8; trial++) begin
      valid_percent = 100;
      for (int i = 0; i < 12; i++) queue_frame(1 + (i + trial) % 8);
      repeat (150 + 41 * trial) @(posedge clock_core);
      reset_core <= 1'b1;
      pending.delete();
      queue_frame(3);
      repeat (1 + trial) @(posedge clock_core);
      reset_core <= 1'b0;
      @(posedge clock_core);
      if (!result_valid) fail("no write offered in the first cycle after a core reset");
      if (result_ready) fail("crossing took a write while held");
      drain();
      check_frames(1'b1, $sformatf("core reset %0d", trial));
      if (sent.size() != 0) fail($sformatf("core reset %0d: %0d frames not received", trial, sent.size()));
    end

    // a final run without resets must lose nothing
    valid_percent = 70;
    start_count();
    for (int i = 0; i < 10; i++) queue_frame(i % 9);
    drain();
    check_frames(1'b0, "final");
    check_count(1'b0, "final");
    if (sent.size() != 0) fail($sformatf("final: %0d frames not received", sent.size()));


    // test pattern on every lane from its starting state, checked group by group
    pattern_phase = 1'b1;
    if (results_empty !== 1'b1) fail("results_empty low with the crossing empty");
    set_test(4'hF);
    wait_seen(4'hF);
    wait_checked(3000, "pattern");
    for (int k = 0; k < 4; k++) if (pattern_starts[k] != 1) fail($sformatf("lane %0d: %0d starts of its pattern", k, pattern_starts[k]));

    // a new test of lanes 1 and 2 restarts them from their starting states
    begin
      int starts [4];
      starts = pattern_starts;
      set_test(4'hF, 4'h6);
      wait_checked(200, "new test");
      for (int k = 0; k < 4; k++)
        if (pattern_starts[k] != starts[k] + ((k == 1 || k == 2) ? 1 : 0))
          fail($sformatf("new test of lanes 1 and 2: lane %0d started %0d times", k, pattern_starts[k] - starts[k]));
    end

    // a link reset restarts every lane from its starting state
    begin
      int starts [4];
      starts = pattern_starts;
      for (int k = 0; k < 4; k++) pattern_restart[k] = 1'b1;
      @(posedge clock_link) reset_link <= 1'b1;
      repeat (4) @(posedge clock_link);
      reset_link <= 1'b0;
      wait_checked(200, "link reset");
      for (int k = 0; k < 4; k++)
        if (pattern_starts[k] != starts[k] + 1)
          fail($sformatf("link reset in test mode: lane %0d started %0d times", k, pattern_starts[k] - starts[k]));
    end
    end_test("pattern");
    $display("pattern: %0d, %0d, %0d and %0d characters checked on lanes 0 to 3", pattern_checked[0], pattern_checked[1],
             pattern_checked[2], pattern_checked[3]);

    // The bits are set at points spread over a frame of eight rings, 22 slots or about 55
    // link cycles. The frame leaves whole and every lane's pattern begins after its end
    // marker. A frame queued after the bits have cleared goes out whole behind at least
    // two idles.
    empty_watch = 1'b1;
    for (int trial = 0; trial < 14; trial++) begin
      int offset;
      int starts [4];
      starts = pattern_starts;
      valid_percent = 100;
      queue_frame(8);
      offset = 2 + 4 * trial;
      while (dut.state == dut.IDLE) @(posedge clock_link);
      if (results_empty !== 1'b0) fail($sformatf("between frames %0d: results_empty high with a frame in the crossing", trial));
      repeat (offset) @(posedge clock_link);
      set_test(4'hF);
      drain();
      check_frames(1'b0, $sformatf("test bits set %0d link cycles into a frame", offset));
      if (sent.size() != 0) fail($sformatf("between frames %0d: frame not received", trial));
      wait_checked(100, $sformatf("between frames %0d", trial));
      foreach (pattern_first[k])
        if (pattern_first[k] < last_frame_end || pattern_starts[k] != starts[k] + 1)
          fail($sformatf("between frames %0d: lane %0d began its pattern at %0t ps, the frame ended at %0t ps, %0d starts",
                         trial, k, pattern_first[k], last_frame_end, pattern_starts[k]));
      end_test($sformatf("between frames %0d", trial));
      if (results_empty !== 1'b1) fail($sformatf("between frames %0d: results_empty low with the crossing empty", trial));
    end
    empty_watch = 1'b0;
    if (empty_faults != 0) fail($sformatf("results_empty high in %0d core cycles with a word in the crossing", empty_faults));
    pattern_phase = 1'b0;
    short_gaps = 0;
    start_count();
    for (int i = 0; i < 6; i++) queue_frame(i % 9);
    drain();
    check_frames(1'b0, "after the tests");
    check_count(1'b0, "after the tests");
    if (short_gaps != 0) fail("fewer than two idles between frames after the tests");
    if (sent.size() != 0) fail($sformatf("after the tests: %0d frames not received", sent.size()));

    $display("%0d frames checked, %0d flagged late, %0d late pulses", checked_frames, late_headers, late_pulses);
    $display("ages one and two ticks under the limit: %0d in time, %0d late", late_boundary[0], late_boundary[1]);
    $display("header load to the last bit of an 8-ring frame: at most %0.1f ns", longest_frame / 1000.0);
    if (errors == 0) $display("PASS output_link_tb");
    else $display("FAIL output_link_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    repeat (20) #1_000_000_000;
    $display("FAIL output_link_tb: time-out");
    $finish;
  end

endmodule
