// checks of the output frames against the case and the rules of the specification

int check_errors = 0;
longint worst_latency = 0;
int check_reported = 0;
// LATE_LIMIT as the case writes it, 100 us after power-up
int late_limit_us = 100;
// results flagged late must have a latency of at least this, LATE_LIMIT - 3 us unless a
// run sets it: the flag's worst error
int late_floor_us = -1;
int frame_latency_file = 0;
int over_limit = 0;
// set for runs whose stalls may delay a result past the limit
bit late_allowed = 1'b0;

class Frames;

  static function string frame_text(logic [63:0] words[$]);
    string text;
    text = "";
    foreach (words[i])
      text = {text, $sformatf(" %016h", words[i])};
    return text;
  endfunction

  // framing, reserved fields and trailer crc of one received frame
  static function bit frame_wellformed(OutFrame frame, output string why);
    logic [63:0] header;
    logic [63:0] trailer;
    int count;
    why = "";
    count = frame.words.size();
    header = frame.words[0];
    trailer = frame.words[count - 1];
    if (int'(header[47:44]) > 8 || count != int'(header[47:44]) + 2)
      why = $sformatf("ring count %0d with %0d words", header[47:44], count);
    else if (header[15:0] != 16'h0)
      why = "reserved header bits set";
    else if (trailer[63:16] != 48'h0)
      why = "trailer bits 63:16 set";
    else if (trailer[15:0] != Code::crc16_words(frame.words, count - 1))
      why = $sformatf("trailer crc %04h, computed %04h", trailer[15:0], Code::crc16_words(frame.words, count - 1));
    else
      for (int r = 1; r < count - 1; r++)
        if (frame.words[r][22:16] != 7'h0)
          why = $sformatf("reserved bits set in ring word %0d", r);
    return why == "";
  endfunction

  localparam logic [63:0] HEADER_LATE = 64'h0000_0800_0000_0000;
  localparam logic [63:0] HEADER_FLAGS = 64'h0000_0300_0000_0000;
  localparam logic [63:0] HEADER_LOST = 64'h0000_0000_FFFF_0000;

  // compares one frame with the model's, the late bit and the header bits in `ignore` aside
  static function bit frame_matches(OutFrame frame, ExpectedFrame expected, logic [63:0] ignore, output string why);
    logic [63:0] mask;
    why = "";
    mask = ~(Frames::HEADER_LATE | ignore);
    if ((frame.words[0] & mask) != (expected.words[0] & mask)) begin
      why = $sformatf("header %016h, expected %016h", frame.words[0], expected.words[0]);
    end else if (!expected.header_only) begin
      if (frame.words.size() != expected.words.size()) begin
        why = $sformatf("%0d words, expected %0d", frame.words.size(), expected.words.size());
      end else begin
        for (int w = 1; w < frame.words.size() - 1; w++)
          if (frame.words[w] != expected.words[w] && why == "")
            why = $sformatf("ring word %0d %016h, expected %016h", w, frame.words[w], expected.words[w]);
        // the trailer follows the header, so it is compared only when the header is the model's
        if (why == "" && frame.words[0] == expected.words[0]
            && frame.words[frame.words.size() - 1] != expected.words[expected.words.size() - 1])
          why = "trailer differs";
      end
    end
    return why == "";
  endfunction

endclass

// link up history, from the synchronized level that the builder sees
longint link_down_begin [LINK_COUNT][$];
longint link_down_end [LINK_COUNT][$];

// eye scan before the first link up, from the delay lines of the receivers
localparam int EYE_LAST_TAP = 127;
longint side_release [2] = '{-1, -1};
longint eye_first_up [LINK_COUNT] = '{default: -1};
int eye_moves [LINK_COUNT] = '{default: 0};
int eye_top_tap [LINK_COUNT] = '{default: 0};

class Checks;

  static function void check_fail(string text);
    check_errors++;
    if (check_reported < 40)
      $display("tile_tb: FAIL %s", text);
    else if (check_reported == 40)
      $display("tile_tb: further failures not printed");
    check_reported++;
  endfunction

  // rules that hold for every run
  static function void check_common(longint fault_begin, longint fault_end);
    int late = 0;
    foreach (received_frames[i]) begin
      string why;
      OutFrame frame;
      bit cut;
      frame = received_frames[i];
      if (!Frames::frame_wellformed(frame, why))
        Checks::check_fail($sformatf("frame %04h at %0t ns: %s:%s", frame.words[0][63:48], frame.start_time / 1000, why,
                             Frames::frame_text(frame.words)));
      if (i == 0) begin
        if (frame.words[0][31:16] != 16'h0)
          Checks::check_fail($sformatf("first frame %04h reports %0d lost events", frame.words[0][63:48],
                               frame.words[0][31:16]));
      end else begin
        logic [15:0] gap;
        gap = frame.words[0][63:48] - received_frames[i-1].words[0][63:48] - 16'd1;
        cut = 1'b0;
        foreach (cut_frame_times[c])
          if (cut_frame_times[c] > received_frames[i-1].start_time && cut_frame_times[c] < frame.start_time)
            cut = 1'b1;
        // a frame cut on the lanes was sent, so it is not counted as lost
        if (cut ? frame.words[0][31:16] > gap : frame.words[0][31:16] != gap)
          Checks::check_fail($sformatf("frame %04h reports %0d lost events after frame %04h", frame.words[0][63:48],
                               frame.words[0][31:16], received_frames[i-1].words[0][63:48]));
        if (gap[15])
          Checks::check_fail($sformatf("frame %04h follows frame %04h", frame.words[0][63:48],
                               received_frames[i-1].words[0][63:48]));
      end
      if (frame.words[0][43]) late++;
    end
    Checks::check_latency();
    // a flag between the floor and the limit is allowed, so the case's expectation is on the latency
    if (!case_expect_late && !late_allowed && worst_latency > Checks::late_bound())
      Checks::check_fail($sformatf("%0d frames later than the %0d us limit, the case expects none", over_limit,
                                   late_limit_us));
    if (case_expect_late && late == 0)
      Checks::check_fail("no frame flagged late, the case expects late frames");
    foreach (lane_fault_times[i])
      if (lane_fault_times[i] < fault_begin || lane_fault_times[i] > fault_end)
        Checks::check_fail($sformatf("at %0t ns %s", lane_fault_times[i] / 1000, lane_fault_texts[i]));
    foreach (cut_frame_times[i])
      if (cut_frame_times[i] < fault_begin || cut_frame_times[i] > fault_end)
        Checks::check_fail($sformatf("output frame cut at %0t ns outside a reset", cut_frame_times[i] / 1000));
  endfunction

  // End of the event's last hit at the pins: the last bit of the latest hit word over the
  // good frames of all links, or of the latest end-of-event word when the event has no hit.
  // The two are searched in separate loops, because Verilator 5.046 lost the hit word's
  // end when one loop kept both and returned the latest end-of-event word instead.
  static function longint event_last_hit(logic [15:0] number);
    longint hit_end = -1;
    longint word_end = -1;
    foreach (link_frames[i]) begin
      LinkFrame frame;
      frame = link_frames[i];
      if (frame.number != number || !frame.good || frame.hit_count == 0) continue;
      hit_end = Checks::later(hit_end, Links::link_pin_end(frame.link, frame.first + 4 * frame.hit_count));
    end
    if (hit_end >= 0) return hit_end;
    foreach (link_frames[i]) begin
      LinkFrame frame;
      frame = link_frames[i];
      if (frame.number != number || !frame.good) continue;
      word_end = Checks::later(word_end, Links::link_pin_end(frame.link, frame.first + 4 * frame.hit_count + 5));
    end
    return word_end;
  endfunction

  static function longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // the last LATE_LIMIT write of the case
  static function longint late_bound();
    foreach (case_config[i])
      if (case_config[i].address == REG_LATE_LIMIT) late_limit_us = int'(case_config[i].data[15:0]);
    if (late_floor_us < 0) late_floor_us = late_limit_us - 3;
    return longint'(late_limit_us) * 1000000;
  endfunction

  // A result leaves within LATE_LIMIT of its event's last hit, or is flagged late. A
  // result flagged late must be later than the flag's worst error allows.
  static function void check_latency();
    longint unflagged = -1;
    longint earliest_flagged = -1;
    int measured = 0;
    longint bound;
    bound = Checks::late_bound();
    foreach (received_frames[i]) begin
      OutFrame frame;
      longint last_hit;
      longint latency;
      frame = received_frames[i];
      last_hit = Checks::event_last_hit(frame.words[0][63:48]);
      if (last_hit < 0) continue;
      latency = frame.trailer_end - last_hit;
      measured++;
      if (frame_latency_file != 0)
        $fdisplay(frame_latency_file, "%04h %0d %0d", frame.words[0][63:48], frame.words[0][43], latency);
      if (latency > worst_latency) worst_latency = latency;
      if (latency > bound) over_limit++;
      if (!frame.words[0][43]) begin
        unflagged = Checks::later(unflagged, latency);
        if (latency > bound)
          Checks::check_fail($sformatf("frame %04h left %0t ns after its last hit, without the late flag",
                                       frame.words[0][63:48], latency / 1000));
      end else begin
        if (earliest_flagged < 0 || latency < earliest_flagged) earliest_flagged = latency;
        if (latency < longint'(late_floor_us) * 1000000)
          Checks::check_fail($sformatf("frame %04h flagged late %0t ns after its last hit, below the %0d us bound",
                                       frame.words[0][63:48], latency / 1000, late_floor_us));
      end
    end
    $display("tile_tb: latency from the last hit to the trailer end, %0d frames: worst %0t ns, worst unflagged %0t ns, earliest flagged %0t ns, LATE_LIMIT %0d us",
             measured, worst_latency / 1000, unflagged / 1000, earliest_flagged / 1000, late_limit_us);
  endfunction

  // every frame in order, word for word
  static function void check_exact();
    int count;
    count = (received_frames.size() > expected_frames.size()) ? received_frames.size() : expected_frames.size();
    for (int i = 0; i < count; i++) begin
      string why;
      if (i >= received_frames.size()) begin
        Checks::check_fail($sformatf("frame %04h missing", expected_frames[i].number));
      end else if (i >= expected_frames.size()) begin
        Checks::check_fail($sformatf("extra frame%s", Frames::frame_text(received_frames[i].words)));
      end else if (!Frames::frame_matches(received_frames[i], expected_frames[i], '0, why)) begin
        Checks::check_fail($sformatf("frame %0d (%04h): %s\n    seen    %s\n    expected%s", i, expected_frames[i].number,
                             why, Frames::frame_text(received_frames[i].words), Frames::frame_text(expected_frames[i].words)));
      end
    end
  endfunction

  static function bit link_was_down(int link, longint first, longint last);
    foreach (link_down_begin[link][i]) begin
      longint ended;
      ended = (link_down_end[link][i] < 0) ? $time : link_down_end[link][i];
      if (link_down_begin[link][i] <= last && ended >= first)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  static function int received_index(logic [15:0] number);
    int found = -1;
    foreach (received_frames[i])
      if (received_frames[i].words[0][63:48] == number) begin
        if (found >= 0)
          Checks::check_fail($sformatf("frame %04h received twice", number));
        found = i;
      end
    return found;
  endfunction

  // frames around a disturbance between fault_begin and recovered: events whose frame had
  // not left before it and that started before the recovery, and the event after them, may
  // differ in the ways the specification allows; every other frame must be the model's
  static function void check_rules(longint fault_begin, longint recovered, bit [7:0] links, bit allow_loss,
                                   bit expect_resync);
    int first_window;
    int last_window;
    int resumed = 0;
    bit marked = 1'b0;
    bit need_mark = 1'b0;
    int first_after;

    first_window = expected_frames.size();
    last_window = -1;
    foreach (expected_frames[j]) begin
      int index;
      int first;
      int last;
      index = Checks::received_index(expected_frames[j].number);
      CaseFiles::case_event_span(expected_frames[j].number, first, last);
      if (first_window == expected_frames.size()
          && (index < 0 || received_frames[index].end_time > fault_begin))
        first_window = j;
      if (first >= 0 && Links::link_index_time(first) < recovered)
        last_window = j;
    end
    last_window++;
    $display("tile_tb: disturbance from %0t ns to %0t ns, frames %0d to %0d may differ", fault_begin / 1000,
             recovered / 1000, first_window, last_window);

    foreach (received_frames[i])
      $display("tile_tb: frame %04h left at %0t ns:%s", received_frames[i].words[0][63:48],
               received_frames[i].start_time / 1000, Frames::frame_text(received_frames[i].words));

    // the first frame that left after the disturbance began
    first_after = -1;
    foreach (received_frames[i])
      if (first_after < 0 && received_frames[i].start_time > fault_begin)
        first_after = i;
    if (expect_resync) begin
      if (first_after < 0)
        Checks::check_fail("no frame after the reset");
      else if (!received_frames[first_after].words[0][40])
        Checks::check_fail($sformatf("first frame after the reset (%04h) carries no resync flag",
                             received_frames[first_after].words[0][63:48]));
    end

    foreach (received_frames[i]) begin
      bit known = 1'b0;
      foreach (expected_frames[j])
        if (expected_frames[j].number == received_frames[i].words[0][63:48]) known = 1'b1;
      if (!known)
        Checks::check_fail($sformatf("frame %04h is not in the case", received_frames[i].words[0][63:48]));
    end

    foreach (expected_frames[j]) begin
      ExpectedFrame expected;
      int index;
      string why;
      bit in_window;
      logic [7:0] mask;
      logic [7:0] mask_expected;
      expected = expected_frames[j];
      index = Checks::received_index(expected.number);
      in_window = j >= first_window && j <= last_window;
      mask_expected = expected.words[0][39:32];

      // links that were down while their frame of this event arrived must be marked missing
      for (int link = 0; link < LINK_COUNT; link++)
        foreach (link_frames[f])
          if (link_frames[f].link == link && link_frames[f].number == expected.number
              && Checks::link_was_down(link, Links::link_index_time(link_frames[f].first), Links::link_index_time(link_frames[f].last + 1))) begin
            need_mark = need_mark || (links[link] && index >= 0);
            if (index >= 0 && !received_frames[index].words[0][32 + link])
              Checks::check_fail($sformatf("frame %04h: link %0d was down during its frame and is not marked missing",
                                   expected.number, link));
          end

      if (index < 0) begin
        if (!in_window || !allow_loss)
          Checks::check_fail($sformatf("frame %04h missing", expected.number));
        continue;
      end
      mask = received_frames[index].words[0][39:32];
      if (mask & links) marked = 1'b1;
      if (!in_window) begin
        if (!Frames::frame_matches(received_frames[index], expected,
                           Frames::HEADER_LOST | ((index == first_after) ? Frames::HEADER_FLAGS : '0), why))
          Checks::check_fail($sformatf("frame %04h outside the disturbance: %s\n    seen    %s\n    expected%s", expected.number,
                               why, Frames::frame_text(received_frames[index].words), Frames::frame_text(expected.words)));
        else if (j > last_window)
          resumed++;
      end else begin
        if ((mask & ~links) != (mask_expected & ~links))
          Checks::check_fail($sformatf("frame %04h: missing-link mask %02h, expected %02h outside links %02h", expected.number,
                               mask, mask_expected, links));
        if (received_frames[index].words[0][40] && !expected.words[0][40] && !(expect_resync && index == first_after))
          Checks::check_fail($sformatf("frame %04h carries a resync flag", expected.number));
        if (mask == mask_expected && received_frames[index].words[0][42] == expected.words[0][42]
            && !Frames::frame_matches(received_frames[index], expected, Frames::HEADER_LOST | Frames::HEADER_FLAGS, why))
          Checks::check_fail($sformatf("frame %04h has all its links and differs: %s\n    seen    %s\n    expected%s",
                               expected.number, why, Frames::frame_text(received_frames[index].words),
                               Frames::frame_text(expected.words)));
      end
    end
    if (resumed == 0)
      Checks::check_fail("no frame after the disturbance matches the model, the tile did not resume");
    if (need_mark && !marked)
      Checks::check_fail($sformatf("no frame marks links %02h missing", links));
  endfunction

endclass

for (genvar i = 0; i < LINK_COUNT; i++) begin : link_history
  always @(dut.link_up[i]) begin
    if (dut.link_up[i] && eye_first_up[i] < 0) eye_first_up[i] = $time;
    if (verbose) $display("%t tile_tb: link %0d %s", $time, i, dut.link_up[i] ? "up" : "down");
    if (!dut.link_up[i]) begin
      link_down_begin[i].push_back($time);
      link_down_end[i].push_back(-1);
    end else if (link_down_end[i].size() > 0) begin
      link_down_end[i][link_down_end[i].size() - 1] = $time;
    end
  end
end

// the synthesized netlist has no hierarchy to probe
`ifndef TILE_NETLIST
for (genvar i = 0; i < LINK_COUNT; i++) begin : eye_watch
  always @(posedge dut.trigger.receiver[i].receiver.deserializer.delay_line.MOVE)
    if (eye_first_up[i] < 0) eye_moves[i]++;
  always @(dut.trigger.receiver[i].receiver.deserializer.delay_line.tap)
    if (eye_first_up[i] < 0 && dut.trigger.receiver[i].receiver.deserializer.delay_line.tap > eye_top_tap[i])
      eye_top_tap[i] = dut.trigger.receiver[i].receiver.deserializer.delay_line.tap;
end
`endif
