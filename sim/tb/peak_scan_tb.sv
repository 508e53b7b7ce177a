`timescale 1ns / 1ps

module peak_scan_tb;

  localparam int MAX_EVENTS = 64;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = !clock;

  logic [7:0] vote_done = '0;
  logic scan_own;
  logic scan_read;
  logic [7:0] scan_address;
  logic [7:0] plane_scan_own;
  logic [7:0] plane_scan_read;
  logic [63:0] plane_scan_address;
  logic [1023:0] scan_counts = '0;
  logic [7:0] peak_threshold = '0;
  logic [39:0] radius = '0;
  logic candidate_valid;
  logic candidate_ready = 1'b0;
  logic [56:0] candidate_data;

  peak_scan dut (.*);

  // vectors from sim/tb/vectors/peak_scan_vectors.py
  logic [127:0] counts [MAX_EVENTS * 8 * 256];
  logic [50:0] settings [MAX_EVENTS];
  logic [54:0] expected [MAX_EVENTS * 64];
  logic [7:0] expected_count [MAX_EVENTS];
  logic [31:0] timing [MAX_EVENTS];
  logic [7:0] event_count [1];
  int events;
  string directory;
  string vector_files [6] = '{"counts.hex", "settings.hex", "expected.hex", "expected_count.hex",
                              "timing.hex", "events.hex"};

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/peakscan/vectors";
    foreach (vector_files[i]) begin
      int file;
      file = $fopen({directory, "/", vector_files[i]}, "r");
      if (file == 0)
        $fatal(1, "FAIL: %s/%s not found", directory, vector_files[i]);
      $fclose(file);
    end
    $readmemh({directory, "/events.hex"}, event_count);
    events = int'(event_count[0]);
    if (events < 1 || events > MAX_EVENTS)
      $fatal(1, "FAIL: %0d events in %s", events, directory);
    $readmemh({directory, "/counts.hex"}, counts, 0, events * 8 * 256 - 1);
    $readmemh({directory, "/timing.hex"}, timing, 0, events - 1);
    $readmemh({directory, "/settings.hex"}, settings, 0, events - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, events * 64 - 1);
    $readmemh({directory, "/expected_count.hex"}, expected_count, 0, events - 1);
  end

  logic [31:0] random_state = 32'h5EED_1234;

  function automatic int unsigned random(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // planes: counts three cycles after each read, reads checked in order
  int current;
  int reads;
  logic [1023:0] read_1;
  logic read_valid_0 = 1'b0, read_valid_1 = 1'b0, read_valid_2 = 1'b0;
  logic [7:0] address_0 = '0;
  logic own_before = 1'b0;
  longint cycle = 0;
  longint scan_end;

  always @(posedge clock) begin
    cycle <= cycle + 1;
    read_valid_0 <= scan_read && !reset;
    address_0 <= scan_address;
    read_valid_1 <= read_valid_0;
    read_valid_2 <= read_valid_1;
    for (int p = 0; p < 8; p++)
      read_1[128*p +: 128] <= counts[(current * 8 + p) * 256 + int'(address_0)];
    scan_counts <= read_valid_1 ? read_1 : {32{32'hDEAD_BEEF}};

    if (!reset) begin
      // the planes' copies of the scan signals equal the sequencer's in every cycle
      if (plane_scan_own !== {8{scan_own}} || plane_scan_read !== {8{scan_read}}
          || plane_scan_address !== {8{scan_address}})
        fail($sformatf("plane copies own %b read %b address %h against %b %b %h", plane_scan_own,
                       plane_scan_read, plane_scan_address, scan_own, scan_read, scan_address));
      if (scan_read && !scan_own)
        fail("scan_read without scan_own");
      if (scan_read) begin
        if (int'(scan_address) != reads)
          fail($sformatf("scan address %0d, expected %0d", scan_address, reads));
        reads++;
      end
      if (own_before && !scan_own) begin
        scan_end = cycle;
        if (reads != 256)
          fail($sformatf("scan_own fell after %0d reads", reads));
        if (read_valid_0 || read_valid_1 || read_valid_2 || scan_read)
          fail("scan_own fell before the last counts returned");
      end
    end
    own_before <= scan_own && !reset;
  end

  // candidate stream
  logic [54:0] received [64];
  int received_count;
  int finished = 0;
  int stall_percent;
  longint last_beat;
  longint final_beat [1024];

  always @(posedge clock) begin
    if (!reset && candidate_valid && candidate_ready) begin
      if (candidate_data[55]) begin
        if (!candidate_data[56] || candidate_data[54:0] != '0)
          fail($sformatf("bad empty beat %015x", candidate_data));
        if (received_count != 0)
          fail("empty beat after candidates");
        final_beat[finished % 1024] = cycle;
        finished <= finished + 1;
      end else begin
        if (received_count < 64)
          received[received_count] = candidate_data[54:0];
        else
          fail("more than 64 candidates");
        received_count++;
        if (candidate_data[56]) begin
          final_beat[finished % 1024] = cycle;
          finished <= finished + 1;
        end
      end
      last_beat = cycle;
    end
    candidate_ready <= random(100) >= stall_percent;
  end

  // a flag read must find the capture stage of the tile fetch free
  always @(posedge clock)
    if (!reset && dut.pending[2] && dut.capture_valid && !dut.capture_move)
      fail("tile flags arrived at an occupied capture stage");

  // a beat holds while it waits
  logic valid_before = 1'b0;
  logic ready_before = 1'b0;
  logic [56:0] data_before;

  always @(posedge clock) begin
    if (!reset && valid_before && !ready_before && (!candidate_valid || candidate_data != data_before))
      fail("candidate beat changed while not accepted");
    valid_before <= candidate_valid && !reset;
    ready_before <= candidate_ready;
    data_before <= candidate_data;
  end

  // list bypass per stage
  // An entry that leaves a stage writing its place while the next entry of the same plane
  // moves into that stage must hand its own value on, because the place read a cycle ahead
  // is stale. Stage k counts only when that next entry is valid and really moves on.
  logic [7:0] bypass_taken;
  longint bypass [8] = '{default: 0};

  for (genvar k = 0; k < 8; k++) begin : bypass_stage
    if (k == 0) begin : first
      assign bypass_taken[k] = dut.lists.stage[k].same && dut.lists.entry_valid;
    end else begin : later
      assign bypass_taken[k] = dut.lists.stage[k].same && dut.lists.moving_valid[k - 1]
                               && dut.lists.present[k - 1];
    end
  end

  always @(posedge clock)
    if (!reset)
      for (int k = 0; k < 8; k++)
        if (bypass_taken[k])
          bypass[k]++;

  function automatic string bypass_counts(input longint start [8]);
    string text;
    text = "";
    for (int k = 0; k < 8; k++)
      text = {text, $sformatf(" %0d", bypass[k] - start[k])};
    return text;
  endfunction

  // the candidates of an event as a set: every expected beat is matched once
  task automatic compare(input int e);
    bit used [64];
    int found;
    if (received_count != int'(expected_count[e]))
      fail($sformatf("event %0d: %0d candidates, expected %0d", e, received_count, expected_count[e]));
    foreach (used[k])
      used[k] = 1'b0;
    for (int w = 0; w < int'(expected_count[e]); w++) begin
      found = -1;
      for (int k = 0; k < received_count && k < 64; k++)
        if (found < 0 && !used[k] && received[k] == expected[e * 64 + w])
          found = k;
      if (found < 0)
        fail($sformatf("event %0d: candidate %014x missing", e, expected[e * 64 + w]));
      else
        used[found] = 1'b1;
    end
  endtask

  task automatic apply_settings(input int e);
    peak_threshold = settings[e][47:40];
    radius = settings[e][39:0];
  endtask

  // one event: the planes report vote_done, the scan runs, the candidates drain
  task automatic run_event(input int e, input int reset_limit, output longint cycles_after_scan);
    int reset_at;
    int cycles;
    int target;
    reset_at = reset_limit;
    target = finished + 1;
    current = e;
    reads = 0;
    received_count = 0;
    cycles_after_scan = -1;
    @(posedge clock);
    apply_settings(e);
    vote_done <= 8'hFF;
    cycles = 0;
    while (!scan_own) begin
      @(posedge clock);
      if (++cycles > 1000) begin
        fail("scan did not start");
        return;
      end
    end
    cycles = 0;
    while (finished != target) begin
      @(posedge clock);
      if (scan_own)
        vote_done <= '0;
      cycles++;
      // The planes keep vote_done high through the reset, so the same event is scanned
      // again from the first cycle after it and must come out whole.
      if (reset_at != 0 && cycles == reset_at) begin
        reset <= 1'b1;
        vote_done <= 8'hFF;
        repeat (3) @(posedge clock);
        if (scan_own || scan_read || candidate_valid)
          fail("outputs active in reset");
        reads = 0;
        received_count = 0;
        target = finished + 1;
        reset <= 1'b0;
        reset_at = 0;
        cycles = 0;
        @(posedge clock);
        @(posedge clock);
        if (!scan_own)
          fail("scan did not start in the first cycle after the reset");
      end
      if (cycles > 200000) begin
        fail($sformatf("event %0d did not finish", e));
        return;
      end
    end
    cycles_after_scan = last_beat - scan_end;
    compare(e);
  endtask

  // request the scan of event e and wait until it has ended; returns the cycles from the
  // request to scan_own
  task automatic scan_event(input int e, output int waited);
    waited = 0;
    current = e;
    reads = 0;
    apply_settings(e);
    vote_done <= 8'hFF;
    @(posedge clock);
    while (!scan_own) begin
      @(posedge clock);
      if (++waited > 200000) begin
        fail($sformatf("scan of event %0d did not start", e));
        return;
      end
    end
    if (dut.phase == dut.WALK && dut.walk_half == dut.scan_half && dut.walk != dut.W_END)
      fail($sformatf("scan of event %0d started on the snapshot half being walked", e));
    vote_done <= '0;
    while (scan_own) @(posedge clock);
    @(posedge clock);
  endtask

  // The scan of b runs while a is walked, and c waits until the walk of a has left its
  // snapshot half. The candidates of all three must come out whole and in order.
  task automatic run_overlap(input int a, input int b, input int c);
    int waited;
    int target;
    int order [3];
    order = '{a, b, c};
    target = finished + 1;
    received_count = 0;
    stall_percent = 95;
    scan_event(a, waited);
    scan_event(b, waited);
    if (waited > 2)
      fail($sformatf("scan of event %0d waited %0d cycles with a free snapshot half", b, waited));
    if (received_count != 0 || finished != target - 1)
      fail("no overlap: the walk had ended before the next scan ended");
    $display("overlap: scan of event %0d ended before the first candidate of event %0d", b, a);
    scan_event(c, waited);
    $display("overlap: scan of event %0d held %0d cycles with both halves busy", c, waited);
    if (waited < 100)
      fail("third scan was not held");
    for (int k = 0; k < 3; k++) begin
      while (finished != target + k) begin
        @(posedge clock);
        if (++waited > 400000) begin
          fail("overlapped events did not finish");
          return;
        end
      end
      compare(order[k]);
      received_count = 0;
    end
    stall_percent = 30;
  endtask

  // The scan of the next event (the same counts again) is requested gap cycles after the
  // end of the scan of event e, so the walk of e holds while that scan writes. The walk of
  // e must end within its limit and both events must come out whole.
  task automatic run_timed(input int e);
    int waited;
    int target;
    int gap;
    int limit;
    longint start;
    longint cycles;
    gap = int'(timing[e][30:16]);
    limit = int'(timing[e][15:0]);
    target = finished + 1;
    received_count = 0;
    stall_percent = 0;
    scan_event(e, waited);
    start = scan_end;
    while (cycle < start + longint'(gap)) @(posedge clock);
    scan_event(e, waited);
    if (waited > 2)
      fail($sformatf("scan during the walk of event %0d waited %0d cycles", e, waited));
    while (finished != target) begin
      @(posedge clock);
      if (++waited > 400000) begin
        fail($sformatf("timed event %0d did not finish", e));
        return;
      end
    end
    compare(e);
    cycles = final_beat[(target - 1) % 1024] - start;
    $display("event %0d with a scan %0d cycles after its own: %0d cycles after the scan, limit %0d",
             e, gap, cycles, limit);
    if (limit != 0 && cycles > longint'(limit))
      fail($sformatf("event %0d took %0d cycles with a scan during its walk, limit %0d", e, cycles, limit));
    received_count = 0;
    while (finished != target + 1) begin
      @(posedge clock);
      if (++waited > 400000) begin
        fail($sformatf("event %0d after the timed one did not finish", e));
        return;
      end
    end
    compare(e);
    received_count = 0;
  endtask

  // The scan of b follows that of a at once, so the walk of a holds during it and the walk
  // of b starts as soon as a is sent.
  task automatic run_pair(input int a, input int b);
    int waited;
    int target;
    target = finished + 1;
    received_count = 0;
    stall_percent = 0;
    scan_event(a, waited);
    scan_event(b, waited);
    waited = 0;
    for (int k = 0; k < 2; k++) begin
      while (finished != target + k) begin
        @(posedge clock);
        if (++waited > 400000) begin
          fail($sformatf("event %0d scanned behind event %0d did not finish", b, a));
          return;
        end
      end
      compare(k == 0 ? a : b);
      received_count = 0;
    end
    $display("pair: event %0d scanned right behind event %0d", b, a);
    stall_percent = 30;
  endtask

  longint worst_typical = 0;
  longint total_typical = 0;
  int typical_events = 0;

  initial begin
    longint cycles_after_scan;
    longint bypass_before [8];
    int bypass_events;
    int errors_before;
    stall_percent = 0;
    bypass_events = 0;
    repeat (5) @(posedge clock);
    reset <= 1'b0;

    // every event without output stalls, timed from the end of the scan to the last beat
    for (int e = 0; e < events; e++) begin
      if ($test$plusargs("stall_only"))
        break;
      bypass_before = bypass;
      errors_before = errors;
      run_event(e, 0, cycles_after_scan);
      $display("event %0d: %0d candidates, %0d cycles after the scan%s", e, received_count,
               cycles_after_scan, settings[e][48] ? ", typical" : "");
      if (settings[e][50]) begin
        bypass_events++;
        for (int k = 0; k < 8; k++)
          if (bypass[k] == bypass_before[k])
            fail($sformatf("event %0d: list bypass of stage %0d not taken", e, k));
        $display("event %0d: list bypass taken at stages 0 to 7:%s, %0d errors", e,
                 bypass_counts(bypass_before), errors - errors_before);
      end
      if (settings[e][48]) begin
        typical_events++;
        total_typical += cycles_after_scan;
        if (cycles_after_scan > worst_typical)
          worst_typical = cycles_after_scan;
      end
    end

    // walks with the scan of the next event during them
    vote_done <= '0;
    for (int e = 0; e < events; e++)
      if (timing[e][31])
        run_timed(e);

    if (!$test$plusargs("timing")) begin
      // again with random output stalls
      stall_percent = 30;
      for (int e = 0; e < events; e++)
        if (int'(expected_count[e]) > 8 && e < 17) begin
          run_event(e, 0, cycles_after_scan);
          $display("event %0d with output stalls: %0d candidates", e, received_count);
        end

      // next scan during the walk
      vote_done <= '0;
      run_overlap(18, 15, 16);

      // the walk after one that ends with its only token
      for (int e = 0; e + 1 < events; e++)
        if (settings[e][49])
          run_pair(e, e + 1);

      // reset in the scan, in the walk, in the candidate stream, then vote_done high in the
      // first cycle after the reset
      run_event(9, 100, cycles_after_scan);
      run_event(9, 400, cycles_after_scan);
      run_event(10, 2000, cycles_after_scan);
      run_event(9, 0, cycles_after_scan);
    end

    // the timing set has no bypass event
    if (!$test$plusargs("timing")) begin
      $display("list bypass, all tests, stages 0 to 7:%s", bypass_counts('{default: 0}));
      if (bypass_events == 0)
        fail("no list bypass event was run");
    end

    $display("typical events: mean %0d, worst %0d cycles from the end of the scan to the last beat",
             typical_events == 0 ? 0 : total_typical / typical_events, worst_typical);
    if (worst_typical > 600)
      fail("a typical event took more than 600 cycles");
    if (errors != 0)
      $fatal(1, "FAIL: peak_scan, %0d errors", errors);
    $display("PASS: peak_scan, %0d events", events);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
