`timescale 1ns / 1ps

module radius_plane_tb;

  import default_patterns_pkg::*;

  parameter int PLANE = 0;

  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_EVENTS = 4096;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = !clock;

  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [13:0] hit_data = '0;
  logic [4:0] vote_cycles;
  logic [7:0] stall_test = '0;
  logic pattern_write = 1'b0;
  logic [7:0] pattern_address = '0;
  logic [12:0] pattern_write_data = '0;
  logic [12:0] pattern_read_data;
  logic sweep_done;
  logic vote_done;
  logic scan_own = 1'b0;
  logic scan_read = 1'b0;
  logic [7:0] scan_address = '0;
  logic [127:0] scan_counts;

  radius_plane #(.PLANE(PLANE)) dut (.*);

  // random numbers, the same sequence in every simulator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int unsigned random(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%0t ERROR %s", $time, message);
  endtask

  // reference pattern table
  logic [12:0] pattern [16][16];
  int reference_cycles;

  initial begin
    for (int l = 0; l < 16; l++)
      for (int e = 0; e < 16; e++)
        pattern[l][e] = default_pattern(256*PLANE + 16*l + e);
    reference_cycles = default_vote_cycles(PLANE);
    vote_cycles = default_vote_cycles(PLANE);
  end

  // event store
  logic [13:0] beat [MAX_BEATS];
  int beat_count = 0;
  int event_first [MAX_EVENTS];
  int event_beats [MAX_EVENTS];
  int event_count = 0;

  task automatic add_event(input int hits, input int region);
    int x, y;
    event_first[event_count] = beat_count;
    if (hits == 0) begin
      beat[beat_count++] = {1'b1, 1'b1, 12'd0};
    end else
      for (int i = 0; i < hits; i++) begin
        x = region == 0 ? random(64) : 30 + random(region);
        y = region == 0 ? random(64) : 30 + random(region);
        beat[beat_count++] = {i == hits - 1, 1'b0, 6'(y), 6'(x)};
      end
    event_beats[event_count] = beat_count - event_first[event_count];
    event_count++;
  endtask

  // hits come from hx and hy
  int hx [5];
  int hy [5];

  task automatic add_hits(input int count, input int repeats);
    event_first[event_count] = beat_count;
    for (int r = 0; r < repeats; r++)
      for (int i = 0; i < count; i++)
        beat[beat_count++] = {r == repeats - 1 && i == count - 1, 1'b0, 6'(hy[i]), 6'(hx[i])};
    event_beats[event_count] = beat_count - event_first[event_count];
    event_count++;
  endtask

  // expected counts of one event
  int expected [64][64];

  task automatic expect_event(input int index);
    int cycles, cx, cy;
    logic [5:0] source_x, source_y;
    logic signed [5:0] dx, dy;
    for (int x = 0; x < 64; x++)
      for (int y = 0; y < 64; y++)
        expected[x][y] = 0;
    cycles = reference_cycles > 16 ? 16 : reference_cycles;
    for (int i = 0; i < event_beats[index]; i++) begin
      if (beat[event_first[index] + i][12])
        continue;
      source_x = beat[event_first[index] + i][5:0];
      source_y = beat[event_first[index] + i][11:6];
      for (int l = 0; l < 16; l++)
        for (int e = 0; e < cycles; e++)
          if (pattern[l][e][12]) begin
            dx = pattern[l][e][5:0];
            dy = pattern[l][e][11:6];
            cx = int'(source_x) + int'(dx);
            cy = int'(source_y) + int'(dy);
            if (cx >= 0 && cx < 64 && cy >= 0 && cy < 64)
              expected[cx][cy]++;
          end
    end
  endtask

  // hit driver
  int send_index = 0;
  int gap_percent = 10;
  logic driver_flush = 1'b0;

  always @(posedge clock) begin
    if (hit_valid && hit_ready) begin
      if (reset)
        fail("hit accepted in reset");
      send_index <= send_index + 1;
    end
    if (driver_flush) begin
      send_index <= beat_count;
      hit_valid <= 1'b0;
    end else if (send_index + (hit_valid && hit_ready) < beat_count && random(100) >= gap_percent) begin
      hit_valid <= 1'b1;
      hit_data <= beat[send_index + (hit_valid && hit_ready)];
    end else begin
      hit_valid <= 1'b0;
      hit_data <= 'x;
    end
  end

  // scan sequencer
  int scan_event = 0;
  int scanned_events = 0;
  int scan_delay_limit = 4;
  int scan_gap_percent = 10;
  logic scanner_abort = 1'b0;
  bit fifo_check = 1'b0;
  int event_end = 0;

  task automatic scan_one_event();
    int delay, next_address, read_time [256], cx, cy, got;
    bit read_done [256];
    int cycle;
    delay = random(scan_delay_limit);
    expect_event(scan_event);
    event_end = event_first[scan_event] + event_beats[scan_event];
    fifo_check = 1'b1;
    repeat (delay) begin
      @(negedge clock);
      if (scanner_abort) begin
        fifo_check = 1'b0;
        return;
      end
      if (!vote_done)
        fail("vote_done fell before the scan");
    end

    // scan reads with zero written behind
    scan_own <= 1'b1;
    next_address = 0;
    cycle = 0;
    for (int a = 0; a < 256; a++)
      read_done[a] = 1'b0;
    while (next_address < 256 || !read_done[255]) begin
      if (next_address < 256 && random(100) >= scan_gap_percent) begin
        scan_read <= 1'b1;
        scan_address <= 8'(next_address);
        read_time[next_address] = cycle;
        next_address++;
      end else begin
        scan_read <= 1'b0;
        scan_address <= 'x;
      end
      @(negedge clock);
      cycle++;
      if (scanner_abort) begin
        fifo_check = 1'b0;
        scan_read <= 1'b0;
        scan_own <= 1'b0;
        return;
      end
      if (cycle >= 1 && vote_done)
        fail("vote_done stayed high in the scan");
      for (int a = 0; a < 256; a++)
        if (!read_done[a] && a < next_address && read_time[a] + 3 == cycle) begin
          read_done[a] = 1'b1;
          for (int b = 0; b < 16; b++) begin
            cx = 4 * (a % 16) + b % 4;
            cy = 4 * (a / 16) + b / 4;
            got = int'(scan_counts[8*b +: 8]);
            checks++;
            if (^scan_counts[8*b +: 8] === 1'bx || got != expected[cx][cy])
              fail($sformatf("event %0d cell (%0d, %0d) count %0d expected %0d",
                             scan_event, cx, cy, got, expected[cx][cy]));
          end
        end
    end
    scan_read <= 1'b0;
    repeat (random(3)) begin
      @(negedge clock);
      if (scanner_abort) begin
        fifo_check = 1'b0;
        scan_own <= 1'b0;
        return;
      end
    end
    fifo_check = 1'b0;
    scan_own <= 1'b0;
    scan_event++;
    scanned_events++;
  endtask

  // The scan starts in the cycle after vote_done is seen in about a quarter of the
  // events, which is the hand-over that loses a late vote.
  initial begin
    forever begin
      @(negedge clock);
      if (!reset && vote_done && !scanner_abort) begin
        if (scan_event >= event_count)
          fail("vote_done with no event sent");
        else if (send_index < event_first[scan_event] + event_beats[scan_event])
          fail("vote_done before the last beat of the event was sent");
        else
          scan_one_event();
      end
    end
  end

  // hit fifo depth, seen while the plane waits for its scan
  always @(posedge clock)
    if (fifo_check && !reset && hit_ready !== (send_index - event_end < 64))
      fail($sformatf("hit_ready %b with %0d hits buffered", hit_ready, send_index - event_end));

  // nothing of the event in flight while vote_done is high
  always @(posedge clock)
    if (vote_done && (dut.issue || dut.lanes.fetched || dut.lane_valid != '0
                      || dut.dispatch.row_valid != '0 || dut.bank_valid != '0))
      fail("vote_done with votes in the lanes or the rotation");

  // skid buffer limit and forwarding coverage
  int forward_last = 0;
  int forward_older = 0;
  int stall_cycles = 0;
  int skid_peak = 0;

  for (genvar b = 0; b < 16; b++) begin : watch
    always @(posedge clock) begin
      if (dut.bank[b].unit.skid_count_next > 16)
        fail($sformatf("skid buffer %0d overflow", b));
      if (dut.bank[b].unit.pop && (scan_own || scan_read))
        fail($sformatf("bank %0d takes a vote in the scan", b));
      if (vote_done && (dut.bank[b].unit.skid_not_empty || dut.bank[b].unit.read_valid
                        || dut.bank[b].unit.output_valid || dut.bank[b].unit.write_valid))
        fail($sformatf("vote_done with votes in bank %0d", b));
      if (vote_done && dut.bank[b].unit.last_valid)
        fail($sformatf("vote_done with the last write of bank %0d still held", b));
      if (int'(dut.bank[b].unit.skid_count_next) > skid_peak)
        skid_peak = int'(dut.bank[b].unit.skid_count_next);
      if (dut.bank[b].unit.write_valid && dut.bank[b].unit.select_last)
        forward_last++;
      if (dut.bank[b].unit.write_valid && dut.bank[b].unit.select_older)
        forward_older++;
      if (dut.bank[b].unit.stall)
        stall_cycles++;
    end
  end

  // phases
  task automatic wait_scanned(input int limit);
    int waited = 0;
    while (scan_event < event_count && waited < limit) begin
      @(negedge clock);
      waited++;
    end
    if (scan_event < event_count)
      fail($sformatf("time-out with %0d of %0d events scanned", scan_event, event_count));
  endtask

  task automatic random_events(input int count, input int stall, input int region);
    stall_test <= 8'(stall);
    for (int i = 0; i < count; i++)
      add_event(random(5) == 0 ? random(3) : random(129), region);
    wait_scanned(2000000);
  endtask

  task automatic write_pattern(input int lane, input int entry, input logic [12:0] value);
    @(negedge clock);
    pattern_write <= 1'b1;
    pattern_address <= {4'(lane), 4'(entry)};
    pattern_write_data <= value;
    pattern[lane][entry] = value;
    @(negedge clock);
    pattern_write <= 1'b0;
  endtask

  task automatic check_patterns();
    for (int a = 0; a < 256; a++) begin
      pattern_address <= 8'(a);
      // the plane registers the address, each lane its index, the fetch registers the
      // lane words and the output the selected word: four cycles
      repeat (4) @(negedge clock);
      checks++;
      if (pattern_read_data !== pattern[a / 16][a % 16])
        fail($sformatf("pattern %0d reads %h expected %h", a, pattern_read_data, pattern[a / 16][a % 16]));
    end
  endtask

  task automatic set_cycles(input int cycles);
    @(negedge clock);
    vote_cycles <= 5'(cycles);
    reference_cycles = cycles;
  endtask

  task automatic clear_patterns();
    for (int l = 0; l < 16; l++)
      for (int e = 0; e < 16; e++)
        write_pattern(l, e, 13'd0);
  endtask

  // lane (a, b) gets random offsets that keep its residues
  task automatic random_patterns(input int cycles, input int span);
    int dx, dy;
    for (int l = 0; l < 16; l++)
      for (int e = 0; e < 16; e++) begin
        dx = 4 * (int'(random(2 * span + 1)) - span) + l % 4;
        dy = 4 * (int'(random(2 * span + 1)) - span) + l / 4;
        write_pattern(l, e, {random(4) != 0 && e < cycles, 6'(dy), 6'(dx)});
      end
    set_cycles(cycles);
  endtask

  task automatic pulse_reset(input int length);
    @(negedge clock);
    reset <= 1'b1;
    driver_flush <= 1'b1;
    scanner_abort <= 1'b1;
    repeat (length) @(negedge clock);
    driver_flush <= 1'b0;
    scan_event = event_count;
    repeat (2) @(negedge clock);
    scanner_abort <= 1'b0;
  endtask

  // sweep after reset, with a hit offered in the first cycle after reset
  task automatic release_reset();
    int cycles = 0;
    reset <= 1'b0;
    @(negedge clock);
    while (!sweep_done && cycles < 400) begin
      if (vote_done)
        fail("vote_done in the sweep");
      @(negedge clock);
      cycles++;
    end
    checks++;
    if (cycles < 256 || !sweep_done)
      fail($sformatf("sweep_done after %0d cycles", cycles));
  endtask

  // named tests
  int passed = 0;
  int failed = 0;
  int test_errors;
  string test_name;

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = errors;
  endtask

  task automatic end_test();
    $display("%s: %0d events scanned, %0d errors", test_name, scanned_events, errors - test_errors);
    if (errors == test_errors)
      passed++;
    else
      failed++;
  endtask

  // longest run of stalled cycles of one bank
  int stall_run [16];
  int longest_stall = 0;

  for (genvar b = 0; b < 16; b++) begin : stall_watch
    always @(posedge clock)
      if (dut.bank[b].unit.stall) begin
        stall_run[b] <= stall_run[b] + 1;
        if (stall_run[b] + 1 > longest_stall)
          longest_stall <= stall_run[b] + 1;
      end else
        stall_run[b] <= 0;
  end

  initial begin
    $display("radius_plane_tb plane %0d", PLANE);

    begin_test("plane_reset_sweep");
    repeat (4) @(negedge clock);
    if (hit_ready)
      fail("hit_ready in reset");
    check_patterns();
    release_reset();
    end_test();

    begin_test("plane_default_votes");
    random_events(12, 0, 0);
    random_events(8, 0, 8);
    random_events(10, 40, 0);
    random_events(6, 200, 6);
    scan_delay_limit = 1;
    random_events(6, 128, 0);
    scan_delay_limit = 4;
    end_test();

    // The last vote of the event lands on address 0, the first one scanned, and the
    // scan starts in the cycle in which vote_done is first seen.
    begin_test("plane_vote_done_drain");
    scan_delay_limit = 1;
    hx[0] = 9; hy[0] = 1;
    add_hits(1, 1);
    hx[0] = 40; hy[0] = 40; hx[1] = 9; hy[1] = 1;
    add_hits(2, 3);
    stall_test <= 8'd160;
    add_hits(2, 20);
    wait_scanned(200000);
    clear_patterns();
    write_pattern(0, 3, 13'h1000);
    set_cycles(4);
    for (int stall = 0; stall < 256; stall += 60) begin
      stall_test <= 8'(stall);
      hx[0] = 0; hy[0] = 0;
      add_hits(1, 1);
      hx[0] = 50; hy[0] = 50; hx[1] = 0; hy[1] = 0;
      add_hits(2, 1 + random(30));
      hx[0] = 4; hy[0] = 0;
      add_hits(1, 1);
      wait_scanned(200000);
    end
    scan_delay_limit = 4;
    end_test();

    // one vote per hit on the hit cell, so n hits in turn give votes n cycles apart
    begin_test("plane_vote_spacing");
    clear_patterns();
    write_pattern(0, 0, 13'h1000);
    set_cycles(1);
    check_patterns();
    for (int stall = 0; stall < 256; stall += 85) begin
      stall_test <= 8'(stall);
      hx[0] = 17; hy[0] = 33;
      add_hits(1, 100);
      hx[1] = 2; hy[1] = 3;
      add_hits(2, 60);
      hx[2] = 63; hy[2] = 63;
      add_hits(3, 40);
      hx[3] = 1; hy[3] = 62;
      add_hits(4, 32);
      hx[4] = 62; hy[4] = 1;
      add_hits(5, 25);
      hx[0] = 0; hy[0] = 0; hx[1] = 0; hy[1] = 4;
      add_hits(2, 64);
      wait_scanned(400000);
    end
    end_test();

    // every lane votes in every cycle while banks stall for runs of cycles
    begin_test("plane_bank_stall_hold");
    longest_stall = 0;
    for (int l = 0; l < 16; l++)
      write_pattern(l, 0, {1'b1, 6'(l / 4), 6'(l % 4)});
    check_patterns();
    for (int stall = 0; stall < 256; stall += 120) begin
      stall_test <= 8'(stall);
      hx[0] = 21; hy[0] = 22; hx[1] = 21; hy[1] = 26;
      add_hits(2, 50);
      add_event(128, 3);
      wait_scanned(400000);
    end
    if (longest_stall < 2)
      fail("no bank stalled two cycles in a row");
    $display("longest stall of one bank %0d cycles", longest_stall);
    end_test();

    begin_test("plane_random_patterns");
    for (int round = 0; round < 6; round++) begin
      random_patterns(1 + random(16), 1 + random(3));
      check_patterns();
      random_events(4, random(4) == 0 ? 0 : random(256), 3 + random(6));
    end
    random_patterns(16, 2);
    set_cycles(20);
    random_events(2, 30, 4);
    set_cycles(0);
    random_events(2, 30, 4);
    end_test();

    // reset in mid-vote and in mid-scan, with a hit offered in the first cycle after it
    begin_test("plane_reset_mid_vote");
    random_patterns(8, 2);
    for (int round = 0; round < 8; round++) begin
      stall_test <= 8'(random(2) * 100);
      add_event(100, 6);
      add_event(60, 6);
      repeat (50 + random(round < 4 ? 1500 : 3000)) @(negedge clock);
      pulse_reset(1 + random(4));
      add_event(30 + random(90), 6);
      release_reset();
      wait_scanned(400000);
    end
    check_patterns();
    end_test();

    begin_test("plane_default_restored");
    for (int l = 0; l < 16; l++)
      for (int e = 0; e < 16; e++)
        write_pattern(l, e, default_pattern(256*PLANE + 16*l + e));
    set_cycles(default_vote_cycles(PLANE));
    random_events(6, 60, 0);
    end_test();

    // Each event is one hit with one vote, which fires alone in the cycle after the hit is
    // taken and lands on address 0, and the scan starts as soon as vote_done is seen.
    begin_test("plane_single_vote_drain");
    clear_patterns();
    write_pattern(0, 0, 13'h1000);
    set_cycles(1);
    scan_delay_limit = 1;
    for (int stall = 0; stall < 256; stall += 100) begin
      stall_test <= 8'(stall);
      for (int i = 0; i < 16; i++) begin
        hx[0] = i % 4; hy[0] = i / 4;
        add_hits(1, 1);
      end
      wait_scanned(100000);
    end
    scan_delay_limit = 4;
    end_test();

    $display("forwarded from the last write %0d, from the one before %0d, stall cycles %0d",
             forward_last, forward_older, stall_cycles);
    // The hold stops the lanes at 10 entries and at most five more votes arrive, so the
    // peak stays at 15 of the 16 entries.
    $display("skid buffer peak %0d of 16", skid_peak);
    if (skid_peak > 15) begin
      fail("skid buffer above the 15 entries that the hold allows");
      failed++;
    end
    if (forward_last == 0 || forward_older == 0) begin
      fail("forwarding not exercised");
      failed++;
    end
    $display("%0d events scanned, %0d counts checked, %0d errors", scanned_events, checks, errors);
    $display("%0d passed, %0d failed", passed, failed);
    if (errors != 0)
      $fatal(1, "radius_plane_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "radius_plane_tb: global time-out");
  end

endmodule
