`timescale 1ns / 1ps

module event_builder_tb;

  localparam int TIMEOUT = 200;
  localparam int WAIT_LIMIT = 20000;

  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic reset;
  logic [7:0] frame_valid, frame_read;
  logic [287:0] frame_word;
  logic [7:0] link_up;
  logic run;
  logic [15:0] event_timeout;
  logic [3:0] loss_limit;
  logic [15:0] window_low, window_high;
  logic spy_enable;
  logic map_write;
  logic [11:0] map_address;
  logic [12:0] map_write_data, map_read_data;
  logic hit_valid, hit_ready;
  logic [13:0] hit_data;
  logic event_valid, event_ready;
  logic [63:0] event_data;
  logic spy_write;
  logic [31:0] spy_data;
  logic [9:0] spy_free;
  logic [7:0] link_active;
  logic [8*4-1:0] link_events;
  logic [8*4*32-1:0] link_counts;
  logic [31:0] spy_gaps;
  logic holding;

  event_builder dut (.*);

  // the counts that the counter bank keeps, cleared by a reset
  always @(posedge clock)
    for (int i = 0; i < 8 * 4; i++)
      if (reset) link_counts[32*i +: 32] <= '0;
      else if (link_events[i]) link_counts[32*i +: 32] <= link_counts[32*i +: 32] + 1'b1;

  int errors = 0;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR [%s] %s", $time, test_name, message);
  endtask

  // Link FIFOs: whole frames appear at once, first-word fall-through. With word_gaps set,
  // the word after each read is held back for up to three cycles, as the register stages
  // in front of the builder can do.
  logic [35:0] fifo0 [$], fifo1 [$], fifo2 [$], fifo3 [$];
  logic [35:0] fifo4 [$], fifo5 [$], fifo6 [$], fifo7 [$];
  logic [35:0] staged [$];
  int staged_link [$];
  bit flush_all = 0;
  logic [7:0] flush_links = '0;
  bit word_gaps = 0;
  int gap [8];

  function automatic int fifo_size(input int i);
    case (i)
      0: return fifo0.size();
      1: return fifo1.size();
      2: return fifo2.size();
      3: return fifo3.size();
      4: return fifo4.size();
      5: return fifo5.size();
      6: return fifo6.size();
      default: return fifo7.size();
    endcase
  endfunction

  function automatic logic [35:0] fifo_head(input int i);
    case (i)
      0: return fifo0.size() > 0 ? fifo0[0] : '0;
      1: return fifo1.size() > 0 ? fifo1[0] : '0;
      2: return fifo2.size() > 0 ? fifo2[0] : '0;
      3: return fifo3.size() > 0 ? fifo3[0] : '0;
      4: return fifo4.size() > 0 ? fifo4[0] : '0;
      5: return fifo5.size() > 0 ? fifo5[0] : '0;
      6: return fifo6.size() > 0 ? fifo6[0] : '0;
      default: return fifo7.size() > 0 ? fifo7[0] : '0;
    endcase
  endfunction

  task automatic fifo_pop(input int i);
    case (i)
      0: void'(fifo0.pop_front());
      1: void'(fifo1.pop_front());
      2: void'(fifo2.pop_front());
      3: void'(fifo3.pop_front());
      4: void'(fifo4.pop_front());
      5: void'(fifo5.pop_front());
      6: void'(fifo6.pop_front());
      default: void'(fifo7.pop_front());
    endcase
  endtask

  task automatic fifo_push(input int i, input logic [35:0] value);
    case (i)
      0: fifo0.push_back(value);
      1: fifo1.push_back(value);
      2: fifo2.push_back(value);
      3: fifo3.push_back(value);
      4: fifo4.push_back(value);
      5: fifo5.push_back(value);
      6: fifo6.push_back(value);
      default: fifo7.push_back(value);
    endcase
  endtask

  always @(posedge clock) begin
    for (int i = 0; i < 8; i++) begin
      if (gap[i] > 0)
        gap[i]--;
      // a read strobe without a valid word reads nothing
      if (frame_read[i] && frame_valid[i]) begin
        if (fifo_size(i) == 0)
          fail($sformatf("link %0d read while empty", i));
        else
          fifo_pop(i);
        if (word_gaps)
          gap[i] = $urandom % 4;
      end
    end
    if (flush_all) begin
      staged.delete();
      staged_link.delete();
    end
    if (flush_all || flush_links[0]) fifo0.delete();
    if (flush_all || flush_links[1]) fifo1.delete();
    if (flush_all || flush_links[2]) fifo2.delete();
    if (flush_all || flush_links[3]) fifo3.delete();
    if (flush_all || flush_links[4]) fifo4.delete();
    if (flush_all || flush_links[5]) fifo5.delete();
    if (flush_all || flush_links[6]) fifo6.delete();
    if (flush_all || flush_links[7]) fifo7.delete();
    while (staged.size() > 0)
      fifo_push(staged_link.pop_front(), staged.pop_front());
    for (int i = 0; i < 8; i++) begin
      frame_valid[i] <= fifo_size(i) > 0 && gap[i] == 0;
      frame_word[36 * i +: 36] <= fifo_head(i);
    end
  end

  // frames
  function automatic logic [8:0] channel_of(input logic [15:0] number, input int k);
    return 9'((int'(number[5:0]) * 8 + k) % 512);
  endfunction

  function automatic logic [31:0] hit_word(input int board, input int channel, input int when);
    return {3'(board), 9'(channel), 4'h0, 16'(when)};
  endfunction

  // Stamps run from just below the wrap of the time base, so that the compare modulo
  // 2^24 is exercised. The latest stamp of the frames with hits sent for each event number
  // is expected in its descriptor, or the latest of its empty frames when none has hits.
  logic [23:0] stamp_clock = 24'hffff00;
  logic [23:0] latest_stamp [logic [15:0]];
  bit stamp_has_hits [logic [15:0]];

  function automatic bit later(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    return !difference[23] && difference != 0;
  endfunction

  task automatic note_stamp(input logic [15:0] number, input logic [23:0] stamp, input bit hits = 1'b1);
    if (!latest_stamp.exists(number) || (hits && !stamp_has_hits[number]))
      latest_stamp[number] = stamp;
    else if (hits == stamp_has_hits[number] && later(stamp, latest_stamp[number]))
      latest_stamp[number] = stamp;
    stamp_has_hits[number] = stamp_has_hits[number] || hits;
  endtask

  function automatic logic [35:0] stamp_word(input logic [23:0] stamp);
    return {2'b10, 10'd0, stamp};
  endfunction

  task automatic send(input int link, input logic [15:0] number, input int count,
                      input bit dropped = 1'b0, input int when = 1000,
                      input int stamp = -1);
    logic [23:0] value;
    if (stamp < 0) begin
      stamp_clock += 24'd5;
      value = stamp_clock;
    end else
      value = 24'(stamp);
    note_stamp(number, value, count != 0);
    staged.push_back({2'b01, dropped, 1'b0, number, 8'h00, 8'(count)});
    staged_link.push_back(link);
    staged.push_back(stamp_word(value));
    staged_link.push_back(link);
    for (int k = 0; k < count; k++) begin
      staged.push_back({2'b00, 2'b00, hit_word(link, int'(channel_of(number, k)), when)});
      staged_link.push_back(link);
    end
  endtask

  task automatic send_words(input int link, input logic [35:0] words [$]);
    foreach (words[k]) begin
      staged.push_back(words[k]);
      staged_link.push_back(link);
    end
  endtask

  // cells that a frame sent by send() gives through the identity map
  task automatic add_cells(inout logic [11:0] cells [$], input int link,
                           input logic [15:0] number, input int count);
    for (int k = 0; k < count; k++)
      cells.push_back({3'(link), channel_of(number, k)});
  endtask

  // consumers
  logic [13:0] beats [$];
  logic [63:0] descriptors [$];
  logic [31:0] spy_words [$];
  bit stall_outputs = 0;
  bit hold_hits = 0;

  always @(posedge clock) begin
    if (reset) begin
      beats.delete();
      descriptors.delete();
      spy_words.delete();
    end else begin
      if (hit_valid && hit_ready)
        beats.push_back(hit_data);
      if (event_valid && event_ready)
        descriptors.push_back(event_data);
      if (spy_write)
        spy_words.push_back(spy_data);
    end
    hit_ready <= hold_hits ? 1'b0 : stall_outputs ? ($urandom % 4 != 0) : 1'b1;
    event_ready <= stall_outputs ? ($urandom % 3 != 0) : 1'b1;
  end

  int unsigned time_now = 0;

  always @(posedge clock)
    time_now <= reset ? 0 : time_now + 1;

  // the builder reads no frame while it is in reset
  always @(posedge clock)
    if (reset && frame_read != '0)
      fail("frame read during reset");

  function automatic logic [31:0] count_of(input int link, input int k);
    return link_counts[32 * (4 * link + k) +: 32];
  endfunction

  task automatic cycles(input int n);
    repeat (n) begin
      @(posedge clock); #1;
      #1;
    end
  endtask

  // waits for the next event and checks its descriptor and hits
  task automatic expect_event(input logic [15:0] number, input logic [7:0] missing,
                              input bit truncated, input bit overflow, input bit resync,
                              input logic [11:0] cells [$], input bit header_only = 1'b0,
                              input bit partial = 1'b0);
    logic [63:0] descriptor;
    logic [13:0] beat;
    logic [11:0] got [$];
    logic [11:0] want [$];
    int waited;
    bit done;

    waited = 0;
    while (descriptors.size() == 0 && waited < WAIT_LIMIT) begin
      @(posedge clock); #1;
      waited++;
    end
    if (descriptors.size() == 0) begin
      fail($sformatf("no event, expected %04h", number));
      return;
    end
    descriptor = descriptors.pop_front();

    done = 1'b0;
    waited = 0;
    while (!done && waited < WAIT_LIMIT) begin
      if (beats.size() > 0) begin
        beat = beats.pop_front();
        if (!beat[12])
          got.push_back(beat[11:0]);
        else if (!beat[13] || beat[11:0] != 0)
          fail($sformatf("bad empty beat %04h", beat));
        done = beat[13];
      end else begin
        @(posedge clock); #1;
        waited++;
      end
    end
    if (!done)
      fail($sformatf("event %04h has no last beat", number));

    if (descriptor[63:48] != number)
      fail($sformatf("event %04h, expected %04h", descriptor[63:48], number));
    if (descriptor[47:40] != missing)
      fail($sformatf("event %04h missing %02h, expected %02h", number, descriptor[47:40], missing));
    if (descriptor[39] != truncated || descriptor[38] != overflow || descriptor[37] != resync)
      fail($sformatf("event %04h flags t%0d o%0d r%0d, expected t%0d o%0d r%0d", number,
                     descriptor[39], descriptor[38], descriptor[37], truncated, overflow, resync));
    if (descriptor[36:32] != 0)
      fail("reserved descriptor bits set");
    if (32'(descriptor[31:24]) != got.size())
      fail($sformatf("event %04h kept count %0d, beats %0d", number, descriptor[31:24], got.size()));
    if (!latest_stamp.exists(number))
      fail($sformatf("event %04h was never sent", number));
    else begin
      if (descriptor[23:0] != latest_stamp[number])
        fail($sformatf("event %04h stamp %06h, expected %06h", number, descriptor[23:0],
                       latest_stamp[number]));
      latest_stamp.delete(number);
      stamp_has_hits.delete(number);
    end

    if (partial) begin
      if (got.size() < cells.size())
        fail($sformatf("event %04h kept %0d hits, expected at least %0d", number, got.size(),
                       cells.size()));
    end else if (header_only) begin
      if (got.size() != cells.size())
        fail($sformatf("event %04h kept %0d hits, expected %0d", number, got.size(), cells.size()));
    end else begin
      want = cells;
      got.sort();
      want.sort();
      if (got != want)
        fail($sformatf("event %04h hits differ: %0d kept, %0d expected", number, got.size(),
                       want.size()));
    end
  endtask

  task automatic expect_no_event(input int n);
    cycles(n);
    if (descriptors.size() != 0)
      fail($sformatf("unexpected event %04h", descriptors[0][63:48]));
  endtask

  task automatic start_test(input string name);
    test_name = name;
    $display("%0t test %s", $time, name);
  endtask

  task automatic do_reset(input int n);
    reset = 1'b1;
    flush_all = 1'b1;
    cycles(n);
    flush_all = 1'b0;
    reset = 1'b0;
  endtask

  // whole map to the identity, as the bitstream loads it
  task automatic load_identity_map();
    for (int a = 0; a < 4096; a++) begin
      map_write = 1'b1;
      map_address = 12'(a);
      map_write_data = {1'b1, 12'(a)};
      @(posedge clock); #1;
    end
    map_write = 1'b0;
  endtask

  task automatic write_map(input logic [11:0] a, input logic [12:0] value);
    map_write = 1'b1;
    map_address = a;
    map_write_data = value;
    @(posedge clock); #1;
    map_write = 1'b0;
  endtask

  task automatic check_map(input logic [11:0] a, input logic [12:0] value);
    map_address = a;
    @(posedge clock); #1;
    if (map_read_data != value)
      fail($sformatf("map[%03h] reads %04h, expected %04h", a, map_read_data, value));
  endtask

  logic [11:0] cells [$];
  logic [11:0] none [$];
  logic [31:0] baseline [8][4];

  task automatic snapshot_counts();
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < 4; k++)
        baseline[i][k] = count_of(i, k);
  endtask

  task automatic check_count(input int link, input int k, input int increase);
    if (count_of(link, k) - baseline[link][k] != 32'(increase))
      fail($sformatf("link %0d counter %0d rose by %0d, expected %0d", link, k,
                     count_of(link, k) - baseline[link][k], increase));
  endtask

  // The taken counter rises in the cycle after the frame's setup, so a spy_free set after
  // this returns applies only to frames sent later.
  task automatic wait_taken(input int link, input int increase);
    int waited;
    waited = 0;
    while (count_of(link, 0) - baseline[link][0] != 32'(increase) && waited < WAIT_LIMIT) begin
      @(posedge clock); #1;
      waited++;
    end
    if (count_of(link, 0) - baseline[link][0] != 32'(increase))
      fail($sformatf("link %0d took %0d frames, expected %0d", link,
                     count_of(link, 0) - baseline[link][0], increase));
  endtask

  // spy words
  task automatic add_record(inout logic [31:0] want [$], input int link,
                            input logic [15:0] number, input int count);
    want.push_back({4'hA, 1'b0, 3'(link), number, 8'(count)});
    for (int k = 0; k < count; k++)
      want.push_back(hit_word(link, int'(channel_of(number, k)), 1000));
  endtask

  // a lost or extra word shifts the rest, so only the first few differences are shown
  task automatic check_spy_words(input logic [31:0] want [$]);
    int differ;
    differ = 0;
    if (spy_words.size() != want.size())
      fail($sformatf("%0d spy words, expected %0d", spy_words.size(), want.size()));
    for (int k = 0; k < spy_words.size() && k < want.size(); k++)
      if (spy_words[k] != want[k]) begin
        differ++;
        if (differ <= 4)
          fail($sformatf("spy word %0d is %08h, expected %08h", k, spy_words[k], want[k]));
      end
    if (differ > 4)
      fail($sformatf("%0d more spy words differ", differ - 4));
  endtask

  // Every taken frame must be in exactly one record or counted by exactly one marker, and
  // the markers must add up to the frames that spy_gaps counted.
  task automatic check_spy_tally(input int frames, input int gaps);
    int records, counted, k;
    records = 0;
    counted = 0;
    k = 0;
    while (k < spy_words.size()) begin
      if (spy_words[k][31:27] == 5'b10100) begin
        records++;
        k += 1 + int'(spy_words[k][7:0]);
      end else if (spy_words[k][31:16] == 16'hB000) begin
        counted += int'(spy_words[k][15:0]);
        k++;
      end else begin
        fail($sformatf("spy word %0d (%08h) is neither a header nor a marker", k, spy_words[k]));
        return;
      end
    end
    if (k != spy_words.size())
      fail("last spy record is cut short");
    if (counted != gaps)
      fail($sformatf("markers count %0d frames, spy_gaps %0d", counted, gaps));
    if (records + counted != frames)
      fail($sformatf("%0d frames recorded and %0d counted by markers, %0d taken", records,
                     counted, frames));
  endtask

  // The builder closes and adopts from flags registered up to four cycles earlier. Every
  // close and adoption is checked here against the rules evaluated on the state of the
  // cycle in which it acts.
  int close_checks = 0;
  int adopt_checks = 0;
  int unsigned last_take = 0;
  bit closed_before = 1'b0;
  logic [7:0] active_at_close;
  logic spy_write_before = 1'b0;

  function automatic bit newer(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return !difference[15] && difference != 0;
  endfunction

  always @(posedge clock) begin
    if (!reset && dut.take_pending)
      last_take <= time_now;
    closed_before <= !reset && dut.close;
    active_at_close <= dut.active;
    if (!reset && closed_before && (dut.active & ~active_at_close) != '0)
      fail($sformatf("links %02h became active in the cycle of a close",
                     dut.active & ~active_at_close));
    if (!reset && dut.close) begin
      logic [15:0] next;
      bit all_in;
      close_checks++;
      if (dut.take_busy || dut.take_grant != '0 || dut.lookup_valid || dut.mapped_valid)
        fail("close while a frame is being taken");
      if (time_now - last_take <= 5)
        fail($sformatf("close %0d cycles after a header was taken", time_now - last_take));
      all_in = 1'b1;
      for (int i = 0; i < 8; i++) begin
        bit present, waited_for;
        present = dut.head_seen[i] && !dut.renumbered && frame_valid[i] && !dut.engaged[i]
                  && dut.usable[i];
        waited_for = dut.active[i] && dut.waited[i] && dut.usable[i];
        if (waited_for && !dut.delivered[i]
            && !(present && newer(frame_word[36 * i + 16 +: 16], dut.current)))
          all_in = 1'b0;
      end
      if (!all_in && dut.timer_count < event_timeout)
        fail($sformatf("event %04h closed before all links were in and before its time-out",
                       dut.current));
      next = dut.all_newer ? dut.current + {1'b0, dut.smallest_step} : dut.current + 1'b1;
      for (int i = 0; i < 8; i++)
        if (dut.head_seen[i] && !dut.renumbered && frame_valid[i] && dut.usable[i]
            && newer(frame_word[36 * i + 16 +: 16], dut.current)
            && newer(next, frame_word[36 * i + 16 +: 16]))
          fail($sformatf("close of %04h skips frame %04h of link %0d", dut.current,
                         frame_word[36 * i + 16 +: 16], i));
    end
    if (!reset && dut.adopt) begin
      logic [15:0] least;
      bit found;
      adopt_checks++;
      found = 1'b0;
      least = '0;
      for (int i = 0; i < 8; i++)
        if (dut.present_flags[i]) begin
          if (!found || newer(least, frame_word[36 * i + 16 +: 16]))
            least = frame_word[36 * i + 16 +: 16];
          found = 1'b1;
        end
      if (!found || dut.first + dut.smallest_from_first != least)
        fail($sformatf("adopted %04h, smallest number at the heads %04h",
                       dut.first + dut.smallest_from_first, least));
    end
    if (!reset && dut.out_push && dut.out_count == 4'd8)
      fail("hit beat pushed into a full buffer");
    // a link is reactivated without clearing its miss counter, which is zero already
    if (!reset && dut.phase == 0)
      for (int i = 0; i < 8; i++)
        if (!dut.active[i] && dut.misses[i] != 0)
          fail($sformatf("inactive link %0d has %0d misses", i, dut.misses[i]));
    spy_write_before <= spy_write;
    if (!reset && dut.setup && (spy_write || spy_write_before))
      fail("spy word written in the two cycles before a setup");
  end

  // cycles of the closes and of the headers that reach the head of link 7
  int unsigned close_cycles [$];
  int unsigned arrival_cycle = 0;
  logic link7_valid_before = 1'b0;

  always @(posedge clock) begin
    if (!reset && dut.close)
      close_cycles.push_back(time_now);
    link7_valid_before <= frame_valid[7];
    if (frame_valid[7] && !link7_valid_before && frame_word[36 * 7 + 34 +: 2] == 2'b01)
      arrival_cycle <= time_now;
  end

  // Link 7 returns from a reset, and its first frame reaches the head of its FIFO at a
  // given offset from the cycle of a close. A first event without link 7 gives the number
  // of cycles from the last send to its close, and the second event repeats the same sends
  // with the frame of link 7 timed against that close. The frame is for the closing event,
  // or for the next one when on_time is set.
  int close_delay = -1;

  task automatic rejoin_around_close(input int offset, input bit on_time,
                                     inout logic [15:0] number);
    int unsigned start, close_cycle, arrival;
    int delay;
    bit joins, discarded, missing;
    logic [23:0] stamp_before;

    // first event, without link 7
    link_up[7] = 1'b0;
    cycles(5);
    link_up[7] = 1'b1;
    cycles(5);
    if (link_active != 8'h7f)
      fail($sformatf("link_active %02h with link 7 reset, expected 7f", link_active));
    cells.delete();
    close_cycles.delete();
    @(posedge clock); #1;
    start = time_now;
    for (int i = 0; i < 7; i++) begin
      send(i, number, 1);
      add_cells(cells, i, number, 1);
    end
    expect_event(number, 8'h80, 0, 0, 0, cells);
    if (close_cycles.size() != 1) begin
      fail($sformatf("%0d closes for event %04h", close_cycles.size(), number));
      return;
    end
    delay = int'(close_cycles[0] - start);
    if (close_delay < 0)
      close_delay = delay;
    else if (delay != close_delay)
      fail($sformatf("event %04h closed %0d cycles after its sends, an earlier one %0d",
                     number, delay, close_delay));
    number++;

    // second event, the same sends and the frame of link 7
    link_up[7] = 1'b0;
    cycles(5);
    link_up[7] = 1'b1;
    cycles(5);
    snapshot_counts();
    cells.delete();
    close_cycles.delete();
    @(posedge clock); #1;
    start = time_now;
    for (int i = 0; i < 7; i++) begin
      send(i, number, 1);
      add_cells(cells, i, number, 1);
    end
    close_cycle = start + delay;
    arrival = close_cycle + offset;
    while (time_now + 1 < arrival) begin
      @(posedge clock); #1;
    end
    stamp_before = latest_stamp[number];
    send(7, on_time ? number + 1'b1 : number, 1);

    // a header in the cycle before the close reactivates its link and defers the close
    joins = !on_time && offset < 0;
    discarded = !on_time && offset >= 0;
    missing = !joins;
    if (joins)
      add_cells(cells, 7, number, 1);
    if (discarded)
      latest_stamp[number] = stamp_before;
    expect_event(number, missing ? 8'h80 : 8'h00, 0, 0, 0, cells);
    cycles(20);
    if (close_cycles.size() > 0)
      $display("%0t   header of link 7 in cycle %0d, close of %04h in cycle %0d", $time,
               arrival_cycle, number, close_cycles[0]);
    if (arrival_cycle != arrival)
      fail($sformatf("header of link 7 at the head in cycle %0d, not %0d", arrival_cycle,
                     arrival));
    if (close_cycles.size() != 1)
      fail($sformatf("%0d closes for event %04h", close_cycles.size(), number));
    else if (offset >= 0 && close_cycles[0] != close_cycle)
      fail($sformatf("event %04h closed in cycle %0d, not in cycle %0d", number,
                     close_cycles[0], close_cycle));
    else if (offset < 0 && close_cycles[0] <= close_cycle)
      fail($sformatf("event %04h closed in cycle %0d, not after cycle %0d", number,
                     close_cycles[0], close_cycle));
    if (link_active != 8'hff)
      fail($sformatf("link_active %02h after the frame of link 7, expected ff", link_active));
    if (dut.misses[7] != 4'(on_time && offset < 0))
      fail($sformatf("link 7 has %0d misses after event %04h, expected %0d", dut.misses[7],
                     number, on_time && offset < 0));
    // a frame for the next event is taken as soon as the close has renumbered
    check_count(7, 0, int'(joins || on_time));
    check_count(7, 2, int'(discarded));
    check_count(7, 3, int'(missing));
    number++;

    // The next event must wait for link 7. A late frame comes well after the cycle in
    // which the others' frames alone would close the event.
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      if (i < 7)
        send(i, number, 1);
      add_cells(cells, i, number, 1);
    end
    if (!on_time) begin
      cycles(delay + 20);
      send(7, number, 1);
    end
    expect_event(number, 8'h00, 0, 0, 0, cells);
    cycles(20);
    if (dut.misses[7] != 0)
      fail($sformatf("link 7 has %0d misses after event %04h", dut.misses[7], number));
    for (int i = 0; i < 8; i++) begin
      check_count(i, 0, i < 7 ? 2 : 1 + int'(joins));
      check_count(i, 2, i < 7 ? 0 : int'(discarded));
      check_count(i, 3, i < 7 ? 0 : int'(missing));
    end
    number++;
  endtask

  initial begin
    reset = 1'b1;
    frame_valid = '0;
    frame_word = '0;
    link_up = 8'hff;
    run = 1'b0;
    event_timeout = 16'(TIMEOUT);
    loss_limit = 4'd2;
    window_low = 16'h0000;
    window_high = 16'hffff;
    spy_enable = 1'b0;
    spy_free = 10'd64;
    map_write = 1'b0;
    map_address = '0;
    map_write_data = '0;
    hit_ready = 1'b1;
    event_ready = 1'b1;
    cycles(4);
    reset = 1'b0;
    load_identity_map();
    check_map(12'h000, 13'h1000);
    check_map(12'h5a5, 13'h15a5);
    check_map(12'hfff, 13'h1fff);
    run = 1'b1;
    cycles(4);

    start_test("builder_basic");
    stall_outputs = 1;
    word_gaps = 1;
    for (int n = 'h100; n < 'h103; n++) begin
      cells.delete();
      for (int i = 0; i < 8; i++) begin
        send(i, 16'(n), 3);
        add_cells(cells, i, 16'(n), 3);
      end
      expect_event(16'(n), 8'h00, 0, 0, n == 'h100, cells);
    end
    if (link_active != 8'hff)
      fail($sformatf("link_active %02h", link_active));

    start_test("builder_frames_out_of_order");
    for (int i = 4; i < 8; i++) begin
      send(i, 16'h0103, 2);
      send(i, 16'h0104, 5);
    end
    cycles(60);
    for (int i = 0; i < 4; i++) begin
      send(i, 16'h0103, 4);
      send(i, 16'h0104, 1);
    end
    cells.delete();
    for (int i = 0; i < 8; i++)
      add_cells(cells, i, 16'h0103, i < 4 ? 4 : 2);
    expect_event(16'h0103, 8'h00, 0, 0, 0, cells);
    cells.delete();
    for (int i = 0; i < 8; i++)
      add_cells(cells, i, 16'h0104, i < 4 ? 1 : 5);
    expect_event(16'h0104, 8'h00, 0, 0, 0, cells);
    stall_outputs = 0;
    word_gaps = 0;

    start_test("builder_silent_link_timeout");
    snapshot_counts();
    for (int n = 'h105; n < 'h10a; n++) begin
      int opened;
      cells.delete();
      for (int i = 0; i < 8; i++)
        if (i != 5) begin
          send(i, 16'(n), 2);
          add_cells(cells, i, 16'(n), 2);
        end
      opened = int'(time_now);
      expect_event(16'(n), 8'h20, 0, 0, 0, cells);
      // the first two events wait for the time-out, later ones do not
      if (n < 'h107 && int'(time_now) - opened < TIMEOUT)
        fail($sformatf("event %04h closed before its time-out", n));
      if (n >= 'h108 && int'(time_now) - opened > TIMEOUT / 2)
        fail($sformatf("event %04h still waited for the lost link", n));
    end
    if (link_active != 8'hdf)
      fail($sformatf("link_active %02h after the silent link, expected df", link_active));
    check_count(5, 3, 5);
    check_count(0, 3, 0);
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      send(i, 16'h010a, 1);
      add_cells(cells, i, 16'h010a, 1);
    end
    expect_event(16'h010a, 8'h00, 0, 0, 0, cells);
    if (link_active != 8'hff)
      fail($sformatf("link_active %02h after return, expected ff", link_active));

    start_test("builder_jump");
    // every active link holds a newer frame, so 010b and 010c produce nothing
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      send(i, 16'h010d, 1);
      add_cells(cells, i, 16'h010d, 1);
    end
    expect_event(16'h010d, 8'h00, 0, 0, 0, cells);

    start_test("builder_old_frame");
    snapshot_counts();
    send(3, 16'h010c, 2);
    cycles(20);
    check_count(3, 2, 1);
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      send(i, 16'h010e, 1);
      add_cells(cells, i, 16'h010e, 1);
    end
    expect_event(16'h010e, 8'h00, 0, 0, 0, cells);

    start_test("builder_overflow_flag");
    snapshot_counts();
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      send(i, 16'h010f, 1, i == 6);
      add_cells(cells, i, 16'h010f, 1);
    end
    expect_event(16'h010f, 8'h00, 0, 1, 0, cells);
    check_count(6, 1, 1);
    check_count(6, 0, 1);
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      send(i, 16'h0110, 1);
      add_cells(cells, i, 16'h0110, 1);
    end
    expect_event(16'h0110, 8'h00, 0, 0, 0, cells);

    start_test("builder_all_links_return");
    // links 0 to 3 deliver, then every link is lost before the others' frames end
    cells.delete();
    for (int i = 0; i < 4; i++) begin
      send(i, 16'h0111, 2);
      add_cells(cells, i, 16'h0111, 2);
    end
    cycles(30);
    link_up = 8'h00;
    expect_event(16'h0111, 8'hf0, 0, 0, 0, cells);
    cycles(1000);
    if (link_active != 8'h00)
      fail($sformatf("link_active %02h with every link down", link_active));
    link_up = 8'hff;
    cycles(20);
    // 40000 events later, beyond half the number range, so only adoption can take them
    for (int i = 4; i < 8; i++)
      send(i, 16'h9c52, 1);
    cycles(TIMEOUT / 4);
    for (int i = 0; i < 4; i++) begin
      send(i, 16'h9c51, 2);
      send(i, 16'h9c52, 1);
    end
    cells.delete();
    for (int i = 0; i < 4; i++)
      add_cells(cells, i, 16'h9c51, 2);
    expect_event(16'h9c51, 8'hf0, 0, 0, 1, cells);
    cells.delete();
    for (int i = 0; i < 8; i++)
      add_cells(cells, i, 16'h9c52, 1);
    expect_event(16'h9c52, 8'h00, 0, 0, 0, cells);
    if (link_active != 8'hff)
      fail($sformatf("link_active %02h after return, expected ff", link_active));

    start_test("builder_number_wrap");
    for (int n = 'h9c53; n < 'h1_0002; n += 'h3fff) begin
      cells.delete();
      for (int i = 0; i < 8; i++) begin
        send(i, 16'(n), 1);
        add_cells(cells, i, 16'(n), 1);
      end
      expect_event(16'(n), 8'h00, 0, 0, 0, cells);
    end
    for (int n = 'hfffe; n < 'h1_0002; n++) begin
      cells.delete();
      for (int i = 0; i < 8; i++) begin
        send(i, 16'(n), 1);
        add_cells(cells, i, 16'(n), 1);
      end
      expect_event(16'(n), 8'h00, 0, 0, 0, cells);
    end
    snapshot_counts();
    send(2, 16'hffff, 1);
    cycles(20);
    check_count(2, 2, 1);

    start_test("builder_window_map_truncation");
    window_low = 16'd200;
    window_high = 16'd300;
    write_map({3'd1, 9'd5}, 13'h0000);
    write_map({3'd1, 9'd6}, {1'b1, 6'd7, 6'd9});
    check_map({3'd1, 9'd6}, {1'b1, 6'd7, 6'd9});
    begin
      logic [35:0] words [$];
      words.push_back({2'b01, 2'b00, 16'h0002, 8'h00, 8'd5});
      words.push_back(stamp_word(24'h000123));
      note_stamp(16'h0002, 24'h000123);
      words.push_back({4'b0, hit_word(1, 5, 250)});
      words.push_back({4'b0, hit_word(1, 6, 250)});
      words.push_back({4'b0, hit_word(1, 7, 199)});
      words.push_back({4'b0, hit_word(1, 8, 301)});
      words.push_back({4'b0, hit_word(1, 9, 300)});
      send_words(1, words);
    end
    for (int i = 0; i < 8; i++)
      if (i != 1)
        send(i, 16'h0002, 0);
    cells.delete();
    cells.push_back({6'd7, 6'd9});
    cells.push_back({3'd1, 9'd9});
    expect_event(16'h0002, 8'h00, 0, 0, 0, cells);
    write_map({3'd1, 9'd5}, {1'b1, 3'd1, 9'd5});
    write_map({3'd1, 9'd6}, {1'b1, 3'd1, 9'd6});
    window_low = 16'h0000;
    window_high = 16'hffff;
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      send(i, 16'h0003, i < 2 ? 70 : 0);
      add_cells(cells, i, 16'h0003, i < 2 ? 70 : 0);
    end
    cells = cells[0:127];
    expect_event(16'h0003, 8'h00, 1, 0, 0, cells, 1'b1);
    cells.delete();
    for (int i = 0; i < 8; i++)
      send(i, 16'h0004, 0);
    expect_event(16'h0004, 8'h00, 0, 0, 0, cells);

    start_test("builder_spy");
    spy_enable = 1'b1;
    spy_free = 10'd64;
    spy_words.delete();
    send(4, 16'h0005, 3);
    cycles(20);
    spy_free = 10'd3;
    send(5, 16'h0005, 3);
    cycles(20);
    spy_free = 10'd0;
    send(6, 16'h0005, 3);
    cycles(20);
    spy_free = 10'd64;
    for (int i = 0; i < 8; i++)
      if (i < 4 || i == 7)
        send(i, 16'h0005, 0);
    cells.delete();
    for (int i = 4; i < 7; i++)
      add_cells(cells, i, 16'h0005, 3);
    expect_event(16'h0005, 8'h00, 0, 0, 0, cells);
    if (spy_gaps != 3)
      fail($sformatf("spy_gaps %0d, expected 3", spy_gaps));
    begin
      logic [31:0] want [$];
      add_record(want, 4, 16'h0005, 3);
      want.push_back({4'hB, 12'd0, 16'd1});
      // Links 0 to 3 and 7 are taken in index order after link 6. The frame of link 0 fits,
      // but the one of link 6 is still uncounted, so link 0 gets the marker for both.
      want.push_back({4'hB, 12'd0, 16'd2});
      for (int i = 1; i < 8; i++)
        if (i < 4 || i == 7)
          add_record(want, i, 16'h0005, 0);
      check_spy_words(want);
    end
    check_spy_tally(8, int'(spy_gaps));
    spy_enable = 1'b0;

    start_test("builder_run_off");
    snapshot_counts();
    run = 1'b0;
    cycles(2);
    for (int i = 0; i < 8; i++)
      send(i, 16'h0006, 2);
    expect_no_event(3 * TIMEOUT);
    for (int i = 0; i < 8; i++)
      check_count(i, 2, 1);
    run = 1'b1;
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      send(i, 16'h0007, 2);
      add_cells(cells, i, 16'h0007, 2);
    end
    expect_event(16'h0007, 8'h00, 0, 0, 1, cells);

    start_test("builder_reset_mid_event");
    for (int i = 0; i < 4; i++)
      send(i, 16'h0008, 3);
    cycles(40);
    do_reset(5);
    // frames are visible in the first cycle after the reset
    for (int i = 0; i < 8; i++)
      send(i, 16'h0009, 2);
    cells.delete();
    for (int i = 0; i < 8; i++)
      add_cells(cells, i, 16'h0009, 2);
    expect_event(16'h0009, 8'h00, 0, 0, 1, cells);
    expect_no_event(2 * TIMEOUT);

    start_test("builder_first_cycle_after_reset");
    reset = 1'b1;
    flush_all = 1'b1;
    cycles(3);
    flush_all = 1'b0;
    for (int i = 0; i < 8; i++)
      send(i, 16'h0010, 1);
    @(posedge clock); #1;
    reset = 1'b0;
    if (frame_valid != 8'hff)
      fail("frames not visible in the first cycle after reset");
    cells.delete();
    for (int i = 0; i < 8; i++)
      add_cells(cells, i, 16'h0010, 1);
    expect_event(16'h0010, 8'h00, 0, 0, 1, cells);

    start_test("builder_link_reset_mid_frame");
    hold_hits = 1;
    send(2, 16'h0011, 100);
    cycles(30);
    link_up[2] = 1'b0;
    flush_links[2] = 1'b1;
    cycles(2);
    flush_links[2] = 1'b0;
    cycles(10);
    hold_hits = 0;
    cells.delete();
    for (int i = 0; i < 8; i++)
      if (i != 2) begin
        send(i, 16'h0011, 2);
        add_cells(cells, i, 16'h0011, 2);
      end
    expect_event(16'h0011, 8'h04, 0, 0, 0, cells, 1'b0, 1'b1);
    link_up[2] = 1'b1;
    cycles(5);
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      send(i, 16'h0012, 1);
      add_cells(cells, i, 16'h0012, 1);
    end
    expect_event(16'h0012, 8'h00, 0, 0, 0, cells);

    start_test("builder_duplicate_at_close");
    // A second frame for the event reaches the head of its FIFO in the cycle before the
    // armed cycle. It must be discarded as old after the close and taken into no event.
    snapshot_counts();
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      send(i, 16'h0013, 1);
      add_cells(cells, i, 16'h0013, 1);
    end
    begin
      int waited;
      waited = 0;
      while (!(dut.close_ready && dut.quiet == 3'd3) && waited < WAIT_LIMIT) begin
        @(posedge clock); #1;
        waited++;
      end
      send(3, 16'h0013, 2, 1'b0, 1000, int'(stamp_clock - 24'd1000));
    end
    expect_event(16'h0013, 8'h00, 0, 0, 0, cells);
    cycles(20);
    check_count(3, 0, 1);
    check_count(3, 2, 1);
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      send(i, 16'h0014, 1);
      add_cells(cells, i, 16'h0014, 1);
    end
    expect_event(16'h0014, 8'h00, 0, 0, 0, cells);

    start_test("builder_stamp");
    word_gaps = 1;
    // the latest stamp comes from a frame taken after others, then from one taken before
    // later frames with older stamps, both across the wrap of the time base
    begin
      int first_stamps [8];
      int second_stamps [8];
      first_stamps = '{'hfffff8, 'hffff00, 'hfffffe, 'h000001, 'hfffff0, 'h000000, 'h000004,
                       'hff0000};
      second_stamps = '{'h7ffff0, 'h800008, 'h800001, 'h7fff00, 'h800007, 'h7ffffe, 'h800000,
                        'h800006};
      cells.delete();
      for (int i = 0; i < 8; i++) begin
        send(i, 16'h0015, 1, 1'b0, 1000, first_stamps[i]);
        add_cells(cells, i, 16'h0015, 1);
      end
      expect_event(16'h0015, 8'h00, 0, 0, 0, cells);
      cells.delete();
      for (int i = 0; i < 8; i++) begin
        send(i, 16'h0016, 1, 1'b0, 1000, second_stamps[i]);
        add_cells(cells, i, 16'h0016, 1);
      end
      expect_event(16'h0016, 8'h00, 0, 0, 0, cells);
    end
    word_gaps = 0;

    start_test("builder_return_at_close");
    // An inactive link's frame reaches its head in the armed cycle. The link must join the
    // next event and be waited for there.
    link_up[7] = 1'b0;
    cycles(5);
    link_up[7] = 1'b1;
    cycles(5);
    if (link_active != 8'h7f)
      fail($sformatf("link_active %02h with link 7 reset, expected 7f", link_active));
    snapshot_counts();
    cells.delete();
    for (int i = 0; i < 7; i++) begin
      send(i, 16'h0017, 1);
      add_cells(cells, i, 16'h0017, 1);
    end
    begin
      int waited;
      waited = 0;
      while (!(dut.close_ready && dut.quiet == 3'd4) && waited < WAIT_LIMIT) begin
        @(posedge clock); #1;
        waited++;
      end
      send(7, 16'h0010, 1);
    end
    expect_event(16'h0017, 8'h80, 0, 0, 0, cells);
    cells.delete();
    begin
      int opened;
      opened = int'(time_now);
      for (int i = 0; i < 7; i++) begin
        send(i, 16'h0018, 1);
        add_cells(cells, i, 16'h0018, 1);
      end
      expect_event(16'h0018, 8'h80, 0, 0, 0, cells);
      if (int'(time_now) - opened < TIMEOUT)
        fail("event 0018 did not wait for the returned link");
    end
    check_count(7, 2, 1);

    start_test("builder_reset_after_miss");
    // a link that missed an event and then goes down returns with no misses counted
    cells.delete();
    for (int i = 0; i < 8; i++)
      if (i != 6) begin
        send(i, 16'h0019, 1);
        add_cells(cells, i, 16'h0019, 1);
      end
    expect_event(16'h0019, 8'h40, 0, 0, 0, cells);
    if (dut.misses[6] != 1)
      fail($sformatf("link 6 has %0d misses, expected 1", dut.misses[6]));
    link_up[6] = 1'b0;
    cycles(5);
    link_up[6] = 1'b1;
    cycles(5);
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      send(i, 16'h001a, 1);
      add_cells(cells, i, 16'h001a, 1);
    end
    expect_event(16'h001a, 8'h00, 0, 0, 0, cells);
    if (link_active != 8'hff)
      fail($sformatf("link_active %02h after link 6 returned, expected ff", link_active));

    start_test("builder_stray_words");
    // words outside a frame are read and thrown away one at a time, with the next frame
    // right behind them, then with gaps
    for (int pass = 0; pass < 2; pass++) begin
      logic [35:0] words [$];
      word_gaps = pass == 1;
      words.push_back(stamp_word(24'h000042));
      words.push_back({4'b0, hit_word(3, 7, 1000)});
      words.push_back({4'b0, hit_word(3, 8, 1000)});
      send_words(3, words);
      send_words(5, words);
      cells.delete();
      for (int i = 0; i < 8; i++) begin
        send(i, 16'(16'h001b + pass), 2);
        add_cells(cells, i, 16'(16'h001b + pass), 2);
      end
      expect_event(16'(16'h001b + pass), 8'h00, 0, 0, 0, cells);
    end
    word_gaps = 0;

    begin
      logic [15:0] number;
      number = 16'h001d;
      for (int on_time = 0; on_time < 2; on_time++)
        for (int offset = -1; offset <= 1; offset++) begin
          start_test($sformatf("builder_rejoin_at_close %s %0d", on_time ? "next" : "late",
                               offset));
          rejoin_around_close(offset, on_time != 0, number);
        end
      if (close_delay < 0 || close_delay + 30 > TIMEOUT)
        fail($sformatf("close %0d cycles after the sends, against a time-out of %0d",
                       close_delay, TIMEOUT));

      start_test("builder_spy_no_room");
      begin
        logic [31:0] want [$];
        logic [31:0] gaps_before;
        snapshot_counts();
        gaps_before = spy_gaps;
        spy_enable = 1'b1;
        spy_words.delete();

        // Three frames find no room even for a marker. The fourth fits, but the three are
        // still uncounted, so it is skipped as well and its marker counts all four.
        spy_free = 10'd0;
        send(0, number, 2);
        send(1, number, 0);
        send(2, number, 3);
        for (int i = 0; i < 3; i++)
          wait_taken(i, 1);
        spy_free = 10'd64;
        send(3, number, 2);
        wait_taken(3, 1);
        want.push_back({4'hB, 12'd0, 16'd4});

        // copied again
        send(4, number, 1);
        send(5, number, 2);
        wait_taken(4, 1);
        wait_taken(5, 1);
        add_record(want, 4, number, 1);
        add_record(want, 5, number, 2);

        // room for a marker only after a frame with none
        spy_free = 10'd0;
        send(6, number, 2);
        wait_taken(6, 1);
        spy_free = 10'd2;
        send(7, number, 4);
        want.push_back({4'hB, 12'd0, 16'd2});

        cells.delete();
        add_cells(cells, 0, number, 2);
        add_cells(cells, 2, number, 3);
        add_cells(cells, 3, number, 2);
        add_cells(cells, 4, number, 1);
        add_cells(cells, 5, number, 2);
        add_cells(cells, 6, number, 2);
        add_cells(cells, 7, number, 4);
        expect_event(number, 8'h00, 0, 0, 0, cells);
        number++;

        // after the marker, frames that need every free word are copied
        spy_free = 10'd3;
        send(0, number, 2);
        wait_taken(0, 2);
        add_record(want, 0, number, 2);
        spy_free = 10'd1;
        send(1, number, 0);
        wait_taken(1, 2);
        add_record(want, 1, number, 0);
        spy_free = 10'd64;
        cells.delete();
        add_cells(cells, 0, number, 2);
        for (int i = 2; i < 8; i++) begin
          send(i, number, 1);
          add_cells(cells, i, number, 1);
          add_record(want, i, number, 1);
        end
        expect_event(number, 8'h00, 0, 0, 0, cells);
        number++;

        check_spy_words(want);
        if (spy_gaps - gaps_before != 6)
          fail($sformatf("spy_gaps rose by %0d, expected 6", spy_gaps - gaps_before));
        for (int i = 0; i < 8; i++)
          check_count(i, 0, 2);
        check_spy_tally(16, int'(spy_gaps - gaps_before));
        spy_enable = 1'b0;
      end

      // A full ring leaves the FIFO with no room for longer than one marker can count.
      // Stretches of 65,535 and 65,536 frames with no room, each followed by frames with
      // room: every frame must reach a marker, and no marker of the tap may read 0.
      for (int stretch = 65535; stretch <= 65536; stretch++) begin
        start_test($sformatf("builder_spy_long_stretch %0d", stretch));
        begin
          logic [31:0] want [$];
          logic [31:0] gaps_before;
          int whole, rest, sent;
          // earlier tests sent frames of numbers that this one reaches and left no event
          latest_stamp.delete();
          stamp_has_hits.delete();
          want.delete();
          snapshot_counts();
          gaps_before = spy_gaps;
          spy_enable = 1'b1;
          spy_words.delete();
          spy_free = 10'd0;
          whole = stretch / 8;
          rest = stretch % 8;
          for (int e = 0; e < whole; e++) begin
            for (int i = 0; i < 8; i++)
              send(i, number, 0);
            expect_event(number, 8'h00, 0, 0, 0, none);
            number++;
          end
          // the rest of the stretch opens the next event
          for (int i = 0; i < rest; i++)
            send(i, number, 0);
          for (int i = 0; i < rest; i++)
            wait_taken(i, whole + 1);
          if (spy_words.size() != 0)
            fail($sformatf("%0d spy words written with no room", spy_words.size()));
          if (spy_gaps - gaps_before != 32'(stretch))
            fail($sformatf("spy_gaps rose by %0d over the stretch, expected %0d",
                           spy_gaps - gaps_before, stretch));

          // room again: the rest of this event, if any, and one more event
          spy_free = 10'd64;
          if (rest != 0) begin
            for (int i = rest; i < 8; i++)
              send(i, number, 0);
            expect_event(number, 8'h00, 0, 0, 0, none);
            number++;
          end
          for (int i = 0; i < 8; i++)
            send(i, number, 0);
          expect_event(number, 8'h00, 0, 0, 0, none);
          cycles(10);
          sent = stretch + (rest != 0 ? 8 - rest : 0) + 8;

          // The first frame with room carries 65,535 of the waiting frames and itself; the
          // rest wait and are counted in the marker of the next frame.
          if (stretch == 65535) begin
            // link 7 closes the stretch's event, then one event of eight frames
            want.push_back({4'hB, 12'd0, 16'hFFFF});
            want.push_back({4'hB, 12'd0, 16'd2});
            for (int i = 1; i < 8; i++)
              add_record(want, i, number, 0);
          end else begin
            want.push_back({4'hB, 12'd0, 16'hFFFF});
            want.push_back({4'hB, 12'd0, 16'd3});
            for (int i = 2; i < 8; i++)
              add_record(want, i, number, 0);
          end
          number++;
          check_spy_words(want);
          check_spy_tally(sent, int'(spy_gaps - gaps_before));
          foreach (spy_words[k])
            if (spy_words[k] == 32'hB0000000)
              fail($sformatf("spy word %0d is a marker of 0 frames from the tap", k));
          spy_enable = 1'b0;
        end
      end
    end
    if (close_checks == 0 || adopt_checks == 0)
      fail($sformatf("%0d closes and %0d adoptions checked", close_checks, adopt_checks));
    $display("%0d closes and %0d adoptions checked against the rules", close_checks,
             adopt_checks);

    cycles(10);
    if (errors != 0)
      $fatal(1, "event_builder_tb FAIL (%0d errors)", errors);
    $display("event_builder_tb PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "event_builder_tb FAIL (time limit)");
  end

endmodule
