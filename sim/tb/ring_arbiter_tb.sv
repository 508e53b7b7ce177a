`timescale 1ns / 1ps

module ring_arbiter_tb;

  localparam int DEPTH = 1 << 18;
  localparam int EVENTS = 4096;
  localparam int TIMEOUT = 4000000;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = !clock;

  logic hit_valid, hit_ready;
  logic [13:0] hit_data;
  logic event_valid, event_ready;
  logic [63:0] event_data;
  logic candidate_valid, candidate_ready;
  logic [56:0] candidate_data;
  logic [7:0] ring_threshold;
  logic [5:0] strip_width;
  logic [5:0] rank_band = 6'd16;
  logic [3:0] share_band = 4'd12;
  logic [7:0] report_threshold = 8'd8;
  logic [39:0] radius;
  logic [23:0] time_now;
  logic result_valid, result_ready, result_last;
  logic [63:0] result_data;

  ring_arbiter dut (.*);

  // vectors
  logic [13:0] hit_memory [DEPTH];
  logic [63:0] event_memory [EVENTS];
  logic [56:0] candidate_memory [DEPTH];
  logic [64:0] expected_memory [DEPTH];
  logic [39:0] settings [9];
  int event_total, hit_total, candidate_total, expected_total;
  int hit_start [EVENTS + 1];
  int candidate_start [EVENTS + 1];
  int expected_start [EVENTS + 1];
  logic [23:0] stamp [EVENTS];

  string directory, line;
  int seed, stall, reset_at, reset_length, file, fields;
  int reset_event, reset_delay, reset_word, radius_switch, error_limit, settings_lines;
  bit serial;

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      $fatal(1, "no +vectors directory");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 0;
    // a reset placed in one event: cycles after its last candidate, or after one of its words
    if (!$value$plusargs("reset_event=%d", reset_event))
      reset_event = -1;
    if (!$value$plusargs("reset_delay=%d", reset_delay))
      reset_delay = -1;
    if (!$value$plusargs("reset_word=%d", reset_word))
      reset_word = -1;
    if (reset_event >= 0 && (reset_delay < 0) == (reset_word < 0))
      $fatal(1, "+reset_event needs one of +reset_delay and +reset_word");
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 20;
    serial = $test$plusargs("serial");
    reset_length = 20;
    file = $fopen({directory, "/sizes.txt"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/sizes.txt", directory);
    fields = $fscanf(file, "%d %d %d %d", event_total, hit_total, candidate_total, expected_total);
    $fclose(file);
    if (fields != 4 || event_total < 1 || event_total > EVENTS || hit_total > DEPTH
        || candidate_total > DEPTH || expected_total > DEPTH)
      $fatal(1, "bad sizes.txt");
    $readmemh({directory, "/hits.txt"}, hit_memory, 0, hit_total - 1);
    $readmemh({directory, "/events.txt"}, event_memory, 0, event_total - 1);
    $readmemh({directory, "/candidates.txt"}, candidate_memory, 0, candidate_total - 1);
    $readmemh({directory, "/expected.txt"}, expected_memory, 0, expected_total - 1);
    $readmemh({directory, "/settings.txt"}, settings);

    // a sixth line gives the event from which the fifth line's radii apply, and lines seven
    // to nine the rank band, the sharing band and the report threshold
    radius_switch = -1;
    file = $fopen({directory, "/settings.txt"}, "r");
    settings_lines = 0;
    while ($fgets(line, file) > 0)
      settings_lines++;
    $fclose(file);
    if (settings_lines >= 6) begin
      radius_switch = int'(settings[5]);
      if (radius_switch < event_total)
        $display("radius registers %010x from event %0d", settings[4], radius_switch);
    end
    if (settings_lines >= 9) begin
      rank_band = settings[6][5:0];
      share_band = settings[7][3:0];
      report_threshold = settings[8][7:0];
      $display("rank band %0d, sharing band %0d, report threshold %0d", rank_band, share_band, report_threshold);
    end
    ring_threshold = settings[0][7:0];
    strip_width = settings[1][5:0];
    radius = settings[2];
    void'($urandom(seed));
  end

  // event boundaries in each stream
  initial begin
    int h, c, e;
    #1;
    h = 0;
    c = 0;
    e = 0;
    for (int n = 0; n < event_total; n++) begin
      hit_start[n] = h;
      candidate_start[n] = c;
      expected_start[n] = e;
      while (h < hit_total && !hit_memory[h][13])
        h++;
      h++;
      while (c < candidate_total && !candidate_memory[c][56])
        c++;
      c++;
      while (e < expected_total && !expected_memory[e][64])
        e++;
      e++;
    end
    hit_start[event_total] = h;
    candidate_start[event_total] = c;
    expected_start[event_total] = e;
    if (h != hit_total || c != candidate_total || e != expected_total)
      $fatal(1, "streams do not hold %0d events (%0d %0d %0d)", event_total, h, c, e);
  end

  // time base, started close to the wrap of the 24-bit counter
  int cycle;
  always @(posedge clock) begin
    cycle <= cycle + 1;
    time_now <= time_now + 24'd1;
  end
  initial begin
    cycle = 0;
    time_now = 24'hFFFFFF - 24'd3000;
  end

  // reset at start and once in mid-traffic when asked
  int restart_event;
  bit restart;
  int errors;
  int check_event, check_index;

  bit reset_due, reset_done;
  int reset_from;

  // The streams and the checker go back to the first unfinished event while the reset is
  // held, so the first beats after the reset are offered in its last cycle.
  initial begin
    restart = 1'b0;
    repeat (10) @(posedge clock);
    reset <= 1'b0;
    if (reset_at > 0)
      repeat (reset_at) @(posedge clock);
    else if (reset_event >= 0)
      wait (reset_due);
    if (reset_at > 0 || reset_event >= 0) begin
      reset <= 1'b1;
      @(posedge clock);
      #1;
      restart_event = check_event;
      restart = 1'b1;
      $display("reset at cycle %0d, restart from event %0d", cycle, restart_event);
      @(posedge clock);
      #1;
      restart = 1'b0;
      repeat (reset_length) @(posedge clock);
      reset <= 1'b0;
      reset_done = 1'b1;
    end
  end

  initial begin
    reset_due = 1'b0;
    reset_done = 1'b0;
    reset_from = -1;
  end

  always @(posedge clock)
    if (reset_delay >= 0 && reset_from >= 0 && cycle - reset_from >= reset_delay)
      reset_due <= 1'b1;

  // radius registers changed between events
  always @(posedge clock)
    if (radius_switch >= 0 && check_event >= radius_switch)
      radius <= settings[4];

  // serial pacing for the cycle budget
  int allowed_event, candidate_event;
  int hit_next, event_next, candidate_next;
  int hits_done_cycle, candidate_first_cycle, candidate_last_cycle, header_cycle;
  bit candidates_open;

  function automatic bit gap();
    return stall > 0 && $urandom_range(99) < stall;
  endfunction

  // hit stream
  always @(posedge clock) begin
    if (hit_valid && hit_ready) begin
      if (reset)
        errors++;
      hit_next = hit_next + 1;
    end
    if (restart)
      hit_next = hit_start[restart_event];
    if (reset) begin
      hit_valid <= hit_next < hit_start[allowed_event + 1];
      hit_data <= hit_memory[hit_next];
    end else if (!hit_valid || hit_ready || restart)
      if (hit_next < hit_start[allowed_event + 1] && (restart || !gap())) begin
        hit_valid <= 1'b1;
        hit_data <= hit_memory[hit_next];
      end else
        hit_valid <= 1'b0;
  end

  // descriptor stream, with a stamp taken at the first offer
  always @(posedge clock) begin
    if (event_valid && event_ready) begin
      if (reset)
        errors++;
      event_next = event_next + 1;
    end
    if (restart)
      event_next = restart_event;
    if (reset) begin
      event_valid <= event_next <= allowed_event && event_next < event_total;
      if (event_next < event_total) begin
        event_data <= {event_memory[event_next][63:24], time_now};
        stamp[event_next] = time_now;
      end
    end else if (!event_valid || event_ready || restart)
      if (event_next <= allowed_event && event_next < event_total && (restart || !gap())) begin
        event_valid <= 1'b1;
        event_data <= {event_memory[event_next][63:24], time_now};
        stamp[event_next] = time_now;
      end else
        event_valid <= 1'b0;
  end

  // candidate stream
  always @(posedge clock) begin
    if (candidate_valid && candidate_ready) begin
      if (reset)
        errors++;
      candidate_next = candidate_next + 1;
      candidate_last_cycle = cycle;
      if (reset_event >= 0 && candidate_next == candidate_start[reset_event + 1] && reset_from < 0)
        reset_from = cycle;
    end
    if (restart)
      candidate_next = candidate_start[restart_event];
    if (reset) begin
      candidate_valid <= candidate_next < candidate_start[candidate_event + 1];
      candidate_data <= candidate_memory[candidate_next];
    end else if (!candidate_valid || candidate_ready || restart)
      if (candidate_next < candidate_start[candidate_event + 1] && (restart || !gap())) begin
        if (candidate_next == candidate_start[candidate_event])
          candidate_first_cycle = cycle;
        candidate_valid <= 1'b1;
        candidate_data <= candidate_memory[candidate_next];
      end else
        candidate_valid <= 1'b0;
  end

  // result checks
  bit pending;
  logic [63:0] pending_data;
  int words_seen;

  always @(posedge clock) begin
    if (restart) begin
      check_event = restart_event;
      check_index = expected_start[restart_event];
      pending = 1'b0;
    end
    result_ready <= serial || !gap();

    // reduction rather than $isunknown, which Icarus 13 gets wrong on concatenations
    if (!reset && (^{hit_ready, event_ready, candidate_ready, result_valid}) === 1'bx) begin
      $display("unknown control output at cycle %0d: ready %b %b %b, result_valid %b", cycle,
               hit_ready, event_ready, candidate_ready, result_valid);
      errors++;
    end
    if (!reset && result_valid && (^{result_last, result_data}) === 1'bx) begin
      $display("unknown result beat at cycle %0d", cycle);
      errors++;
    end
    if (result_valid && reset) begin
      $display("result offered in reset at cycle %0d", cycle);
      errors++;
    end
    if (pending && (!result_valid || result_data != pending_data)) begin
      $display("result beat changed before it was taken at cycle %0d", cycle);
      errors++;
    end
    if (result_valid && !reset) begin
      if (check_index >= expected_total) begin
        $display("extra result %016x at cycle %0d", result_data, cycle);
        errors++;
      end else if (result_ready) begin
        logic [63:0] expected, got;
        expected = expected_memory[check_index][63:0];
        got = result_data;
        // the header carries the descriptor's stamp, and the late flag is left to the output link
        if (check_index == expected_start[check_event]) begin
          header_cycle = cycle;
          if (got[31:0] != {8'd0, stamp[check_event]}) begin
            $display("event %0d header stamp %06x, expected %06x", check_event, got[23:0],
                     stamp[check_event]);
            errors++;
          end
          got[31:0] = 32'd0;
        end
        if (got != expected || result_last != expected_memory[check_index][64]) begin
          $display("event %0d word %0d: got %016x last %b, expected %016x last %b", check_event,
                   check_index - expected_start[check_event], result_data, result_last, expected,
                   expected_memory[check_index][64]);
          if (check_index != expected_start[check_event] && got[63:16] == expected[63:16])
            $display("event %0d ring %0d: quality %0d, expected %0d", check_event,
                     check_index - expected_start[check_event] - 1, got[15:0], expected[15:0]);
          errors++;
        end
        if (check_event == reset_event && check_index - expected_start[check_event] == reset_word)
          reset_due <= 1'b1;
        words_seen++;
        check_index++;
        if (check_index == expected_start[check_event + 1]) begin
          if (serial)
            $display("event %0d: %0d hits, %0d candidates, %0d rings, %0d cycles from the first candidate, %0d from the last, header %0d from the last",
                     check_event, hit_start[check_event + 1] - hit_start[check_event] ,
                     candidate_start[check_event + 1] - candidate_start[check_event],
                     expected_start[check_event + 1] - expected_start[check_event] - 1,
                     cycle - candidate_first_cycle, cycle - candidate_last_cycle, header_cycle - candidate_last_cycle);
          check_event++;
        end
      end
    end
    pending = result_valid && !result_ready && !reset;
    pending_data = result_data;
    if (errors > error_limit)
      $fatal(1, "FAIL: too many errors");
  end

  // pacing: all at once, or one event at a time with candidates after the hits
  always @(posedge clock) begin
    if (!serial) begin
      allowed_event = event_total - 1;
      candidate_event = event_total - 1;
    end else begin
      allowed_event = check_event;
      if (hit_next == hit_start[allowed_event + 1] && event_next > allowed_event) begin
        if (hits_done_cycle < 0)
          hits_done_cycle = cycle;
        if (cycle - hits_done_cycle >= 20)
          candidate_event = allowed_event;
      end else
        hits_done_cycle = -1;
    end
  end

  initial begin
    hit_valid = 1'b0;
    event_valid = 1'b0;
    candidate_valid = 1'b0;
    result_ready = 1'b0;
    hit_next = 0;
    event_next = 0;
    candidate_next = 0;
    allowed_event = 0;
    candidate_event = -1;
    hits_done_cycle = -1;
    check_event = 0;
    check_index = 0;
    errors = 0;
    words_seen = 0;
    pending = 1'b0;
    wait (check_index == expected_total || cycle > TIMEOUT);
    repeat (200) @(posedge clock);
    if (cycle > TIMEOUT)
      $display("time-out with %0d of %0d words checked", check_index, expected_total);
    if (reset_event >= 0 && !reset_done) begin
      $display("no reset in event %0d", reset_event);
      errors++;
    end
    if (errors == 0 && check_index == expected_total)
      $display("PASS: %0d events, %0d words, %0d cycles", event_total, words_seen, cycle);
    else
      $fatal(1, "FAIL: %0d errors, %0d of %0d words checked", errors, check_index, expected_total);
    $finish;
  end

endmodule
