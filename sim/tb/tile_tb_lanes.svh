// receiver of the four output lanes: bit recovery from edge times, comma alignment,
// 8b/10b decode and framing

class LaneFrame;
  longint start_time;
  longint end_time;
  longint data_end;
  logic [7:0] bytes[$];
  bit cut;
endclass

class OutFrame;
  longint start_time;
  longint end_time;
  longint trailer_end;
  logic [63:0] words[$];
endclass

OutFrame received_frames[$];
LaneFrame lane_frames [LANE_COUNT][$];
LaneFrame lane_current [LANE_COUNT];
longint lane_last_edge [LANE_COUNT];
bit lane_level [LANE_COUNT];
logic [9:0] lane_shift [LANE_COUNT];
longint lane_bits [LANE_COUNT];
int lane_phase [LANE_COUNT];
bit lane_positive [LANE_COUNT];
int lane_idles [LANE_COUNT];
bit lane_framed_once [LANE_COUNT];
bit trace_lanes = 1'b0;
// frame whose trailer end is moved 200 us later, or whose late flag is set, to see the
// latency checks fail
int plant_late = 0;
int plant_flag = 0;

// Lanes in test mode, checked against the pattern from the lane's starting state. A lane
// may send the pattern while its test is expected, may restart from the starting state
// while a restart is expected, and may return to idles once its bit is cleared.
bit lane_test_expected [LANE_COUNT];
bit lane_test_restart [LANE_COUNT];
bit lane_test_stop [LANE_COUNT];
bit lane_pattern_running [LANE_COUNT];
bit lane_pattern_comma [LANE_COUNT];
logic [6:0] lane_pattern_state [LANE_COUNT];
int lane_pattern_position [LANE_COUNT];
longint lane_pattern_checked [LANE_COUNT];
int lane_pattern_starts [LANE_COUNT];
longint lane_pattern_first [LANE_COUNT];

// faults on the lanes, each with its time, judged by the test against its reset windows
longint lane_fault_times[$];
string lane_fault_texts[$];
longint cut_frame_times[$];

class Lanes;

  static function void lane_fault(int lane, string text);
    lane_fault_times.push_back($time);
    lane_fault_texts.push_back($sformatf("lane %0d: %s", lane, text));
    if (verbose)
      $display("%t tile_tb: lane %0d: %s", $time, lane, text);
  endfunction

  static function void lane_cut(int lane, string why);
    if (lane_current[lane] != null) begin
      lane_current[lane].cut = 1'b1;
      lane_current[lane].end_time = $time;
      lane_frames[lane].push_back(lane_current[lane]);
      lane_current[lane] = null;
      Lanes::lane_fault(lane, {"frame cut by ", why});
      Lanes::lane_combine();
    end
  endfunction

  static function logic [6:0] lane_seed(int lane);
    return 7'(8'h7F - 8'(16 * lane));
  endfunction

  static function void lane_pattern_begin(int lane, logic [7:0] data);
    logic [6:0] state;
    state = Lanes::lane_seed(lane);
    if (data != links_tb_pkg::prbs_byte(state)) begin
      Lanes::lane_fault(lane, $sformatf("pattern begins with %02h", data));
      return;
    end
    lane_pattern_running[lane] = 1'b1;
    lane_test_restart[lane] = 1'b0;
    lane_pattern_state[lane] = state;
    lane_pattern_position[lane] = 1;
    lane_pattern_checked[lane]++;
    lane_pattern_starts[lane]++;
    lane_pattern_first[lane] = $time;
  endfunction

  // a character of a lane whose test is expected; false when it belongs to a frame
  static function bit lane_pattern(int lane, character_t c);
    bit comma;
    if (!lane_test_expected[lane] || lane_current[lane] != null || c.code_error || c.disparity_error) return 1'b0;
    comma = Code::code_is(c, CODE_K28_5);
    if (!lane_pattern_running[lane]) begin
      if (comma) begin
        lane_pattern_comma[lane] = 1'b1;
        return 1'b0;
      end
      if (c.k || !lane_pattern_comma[lane]) return 1'b0;
      Lanes::lane_pattern_begin(lane, c.data);
      return 1'b1;
    end
    lane_pattern_position[lane] = (lane_pattern_position[lane] + 1) % links_tb_pkg::PATTERN_BLOCK;
    if (lane_pattern_position[lane] == 0) begin
      if (!comma) Lanes::lane_fault(lane, $sformatf("%s %02h in the comma slot of the pattern", c.k ? "K" : "D", c.data));
      lane_pattern_comma[lane] = 1'b1;
      return comma;
    end
    if (!c.k) begin
      logic [6:0] state;
      state = lane_pattern_state[lane];
      if (c.data == links_tb_pkg::prbs_byte(state)) begin
        lane_pattern_state[lane] = state;
        lane_pattern_checked[lane]++;
        lane_pattern_comma[lane] = 1'b0;
        return 1'b1;
      end
      if (lane_pattern_comma[lane] && lane_test_restart[lane]) begin
        Lanes::lane_pattern_begin(lane, c.data);
        return 1'b1;
      end
    end
    // a restart or the return to idles after a comma out of its slot
    if (comma && (lane_test_restart[lane] || lane_test_stop[lane])) begin
      lane_pattern_running[lane] = 1'b0;
      lane_pattern_comma[lane] = 1'b1;
      return 1'b0;
    end
    Lanes::lane_fault(lane, $sformatf("%s %02h at position %0d of the pattern, character %0d of the test", c.k ? "K" : "D",
                                      c.data, lane_pattern_position[lane], lane_pattern_checked[lane]));
    lane_pattern_running[lane] = 1'b0;
    lane_pattern_comma[lane] = 1'b0;
    return 1'b0;
  endfunction

  // `ended` is the time at which the last bit of the character has left the pin
  static function void lane_character(int lane, character_t c, longint ended);
    if (Lanes::lane_pattern(lane, c)) return;
    if (c.code_error || c.disparity_error) begin
      Lanes::lane_fault(lane, c.code_error ? "code error" : "disparity error");
      Lanes::lane_cut(lane, "a code error");
    end else if (Code::code_is(c, CODE_K28_5)) begin
      Lanes::lane_cut(lane, "an idle");
      lane_idles[lane]++;
    end else if (Code::code_is(c, CODE_K27_7)) begin
      if (lane_pattern_running[lane]) Lanes::lane_fault(lane, "frame start while the lane sends its pattern");
      lane_pattern_running[lane] = 1'b0;
      lane_pattern_comma[lane] = 1'b0;
      Lanes::lane_cut(lane, "a start");
      if (lane_framed_once[lane] && lane_idles[lane] < 2)
        Lanes::lane_fault(lane, $sformatf("%0d idles between frames", lane_idles[lane]));
      lane_current[lane] = new;
      lane_current[lane].start_time = $time;
      lane_framed_once[lane] = 1'b1;
    end else if (Code::code_is(c, CODE_K29_7)) begin
      if (lane_current[lane] == null) begin
        Lanes::lane_fault(lane, "end outside a frame");
      end else begin
        lane_current[lane].end_time = $time;
        lane_frames[lane].push_back(lane_current[lane]);
        lane_current[lane] = null;
        Lanes::lane_combine();
      end
      lane_idles[lane] = 0;
    end else if (c.k) begin
      Lanes::lane_fault(lane, $sformatf("unexpected control character %02h", c.data));
      Lanes::lane_cut(lane, "a control character");
    end else if (lane_current[lane] == null) begin
      Lanes::lane_fault(lane, $sformatf("data %02h outside a frame", c.data));
    end else begin
      lane_current[lane].bytes.push_back(c.data);
      lane_current[lane].data_end = ended;
    end
  endfunction

  static function void lane_bit(int lane, bit value, longint ended);
    character_t decoded;
    lane_shift[lane] = {lane_shift[lane][8:0], value};
    lane_bits[lane]++;
    if (lane_shift[lane] == 10'h0FA || lane_shift[lane] == 10'h305) begin
      int phase;
      phase = int'(lane_bits[lane] % 10);
      if (lane_phase[lane] != phase) begin
        if (lane_phase[lane] >= 0)
          Lanes::lane_fault(lane, "comma at a new alignment");
        Lanes::lane_cut(lane, "realignment");
        lane_phase[lane] = phase;
        lane_positive[lane] = lane_shift[lane] == 10'h305;
        lane_idles[lane] = 0;
      end
    end
    if (lane_phase[lane] >= 0 && int'(lane_bits[lane] % 10) == lane_phase[lane]) begin
      if (trace_lanes)
        $display("%t tile_tb: lane %0d code %03h", $time, lane, lane_shift[lane]);
      decoded = Code::code_decode(lane_shift[lane], lane_positive[lane]);
      LinkTests::loop_character(lane, lane_shift[lane], lane_positive[lane], decoded, ended);
      lane_positive[lane] = decoded.positive;
      Lanes::lane_character(lane, decoded, ended);
    end
  endfunction

  // the lane holds its level for a whole number of bit times between edges
  static function void lane_edge(int lane, bit level);
    longint bits;
    bits = ($time - lane_last_edge[lane] + BIT_TIME / 2) / BIT_TIME;
    if (bits > 12) begin
      if (lane_phase[lane] >= 0)
        Lanes::lane_fault(lane, $sformatf("no edge for %0d bit times", bits));
      Lanes::lane_cut(lane, "a stopped lane");
      lane_pattern_running[lane] = 1'b0;
      lane_pattern_comma[lane] = 1'b0;
      lane_phase[lane] = -1;
      bits = 12;
    end
    for (longint i = 0; i < bits; i++)
      Lanes::lane_bit(lane, lane_level[lane], lane_last_edge[lane] + (i + 1) * BIT_TIME);
    lane_last_edge[lane] = $time;
    lane_level[lane] = level;
  endfunction

  // frames of the four lanes are taken together, in order
  static function void lane_combine();
    while (lane_frames[0].size() > 0 && lane_frames[1].size() > 0 && lane_frames[2].size() > 0
           && lane_frames[3].size() > 0) begin
      LaneFrame part [LANE_COUNT];
      bit cut;
      bit bad;
      longint first;
      longint last;
      cut = 1'b0;
      bad = 1'b0;
      for (int k = 0; k < LANE_COUNT; k++) begin
        part[k] = lane_frames[k].pop_front();
        cut |= part[k].cut;
      end
      first = part[0].start_time;
      last = part[0].start_time;
      for (int k = 1; k < LANE_COUNT; k++) begin
        if (part[k].start_time < first) first = part[k].start_time;
        if (part[k].start_time > last) last = part[k].start_time;
      end
      if (cut) begin
        cut_frame_times.push_back(first);
        $display("%t tile_tb: output frame started at %0t ns was cut", $time, first / 1000);
        continue;
      end
      if (last - first > CHAR_TIME) begin
        Lanes::lane_fault(0, $sformatf("frame starts %0d ps apart on the lanes", last - first));
        bad = 1'b1;
      end
      for (int k = 0; k < LANE_COUNT; k++)
        if (part[k].bytes.size() != part[0].bytes.size() || part[k].bytes.size() % 2 != 0
            || part[k].bytes.size() < 4) begin
          Lanes::lane_fault(k, $sformatf("frame of %0d characters, lane 0 has %0d", part[k].bytes.size(),
                                  part[0].bytes.size()));
          bad = 1'b1;
        end
      if (!bad) begin
        OutFrame frame;
        frame = new;
        frame.start_time = first;
        frame.end_time = part[0].end_time;
        frame.trailer_end = part[0].data_end;
        for (int k = 1; k < LANE_COUNT; k++)
          if (part[k].data_end > frame.trailer_end) frame.trailer_end = part[k].data_end;
        for (int w = 0; w < part[0].bytes.size() / 2; w++) begin
          logic [63:0] word;
          for (int k = 0; k < LANE_COUNT; k++)
            word[16*k +: 16] = {part[k].bytes[2*w], part[k].bytes[2*w+1]};
          frame.words.push_back(word);
        end
        if (received_frames.size() + 1 == plant_late) begin
          frame.trailer_end += 64'd200_000_000;
          $display("tile_tb: frame %04h planted 200 us late", frame.words[0][63:48]);
        end
        if (received_frames.size() + 1 == plant_flag) begin
          int count;
          count = frame.words.size();
          frame.words[0][43] = 1'b1;
          frame.words[count - 1][15:0] = Code::crc16_words(frame.words, count - 1);
          $display("tile_tb: frame %04h planted with the late flag", frame.words[0][63:48]);
        end
        received_frames.push_back(frame);
        if (verbose)
          $display("%t tile_tb: frame %04h received, %0d words", $time, frame.words[0][63:48], frame.words.size());
      end
    end
  endfunction

endclass

initial begin
  for (int k = 0; k < LANE_COUNT; k++) begin
    lane_test_expected[k] = 1'b0;
    lane_test_restart[k] = 1'b0;
    lane_test_stop[k] = 1'b0;
    lane_pattern_running[k] = 1'b0;
    lane_pattern_comma[k] = 1'b0;
    lane_pattern_checked[k] = 0;
    lane_pattern_starts[k] = 0;
    lane_pattern_first[k] = -1;
    lane_phase[k] = -1;
    lane_last_edge[k] = 0;
    lane_level[k] = 1'b0;
    lane_current[k] = null;
  end
end

for (genvar k = 0; k < LANE_COUNT; k++) begin : lane_receiver
  always @(trig_tx[k]) Lanes::lane_edge(k, trig_tx[k]);
end
