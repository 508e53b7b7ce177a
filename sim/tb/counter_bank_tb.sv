`timescale 1ps/1ps
module counter_bank_tb;

  parameter int COUNTERS = 88;

  localparam int SPACING = 20;
  localparam int SETTLE = 100;
  localparam int LATENCY = 3;
  localparam int CLEAR_LIMIT = COUNTERS + 8;
  localparam int ROUND = COUNTERS;
  localparam int ROUND_PULSES = 31;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic [COUNTERS-1:0] increment = '0;
  logic ready;
  logic read = 1'b0;
  logic [6:0] read_index = '0;
  logic read_valid;
  logic [31:0] read_data;

  counter_bank #(.COUNTERS(COUNTERS)) dut (
    .clock(clock), .reset(reset), .increment(increment), .ready(ready), .read(read),
    .read_index(read_index), .read_valid(read_valid), .read_data(read_data)
  );

  initial forever #6667 clock = ~clock;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("%t FAIL cycle %0d: %s", $time, cycle, message);
  endtask

  // reference counts since the last reset, and the cycles of recent pulses
  localparam int RECENT = SETTLE;
  int cycle = 0;
  logic [31:0] count [COUNTERS];
  int recent [COUNTERS][RECENT];
  int recent_head [COUNTERS];
  int last_pulse [COUNTERS];
  int next_pulse [COUNTERS];
  logic [ROUND-1:0] window [COUNTERS];

  // expected read results by the cycle they are due in
  typedef enum int {NONE, CHECK, VALID_ONLY, DONT_CARE} expect_kind_t;
  expect_kind_t due_kind [8];
  logic [31:0] due_low [8];
  logic [31:0] due_span [8];
  int due_index [8];
  int due_read_cycle [8];

  // stimulus settings
  int pulse_mode = 0;          // 0 none, 1 every SPACING cycles, 2 random gaps, 3 paced, 4 bursts
  int pulse_chance = 10;       // percent per allowed cycle in modes 2 and 4
  int pace [COUNTERS];         // eighths of a cycle between pulses in mode 3, 0 for none, 25 for a K27.7 stream
  int pace_due [COUNTERS];
  int burst_start [COUNTERS];
  int read_mode = 0;           // 0 none, 1 random, 2 every cycle
  int read_chance = 50;
  bit reset_request = 1'b1;
  bit force_first_access = 1'b0;
  int directed [$];
  bit readout_active = 1'b0;
  bit sweep_after_ready = 1'b0;
  int sweeps = 0;

  // ready tracking
  bit reset_before = 1'b0;
  bit ready_before = 1'b0;
  bit ready_checked = 1'b0;
  int reset_fall = -1;
  bit ready_pending = 1'b0;
  int ready_latency_max = 0;
  int ready_latency_min = 1 << 30;

  // coverage
  int reads_exact = 0;
  int reads_bounded = 0;
  int reads_out_of_range = 0;
  int reads_not_ready = 0;
  int reads_dont_care = 0;
  int reads_first_cycle = 0;
  int pulses_counted = 0;
  int pulses_in_reset = 0;
  int pulses_not_ready = 0;
  int pulses_first_cycle = 0;
  int burst_now = 0;
  int burst_longest = 0;
  int resets = 0;
  int resets_while_clearing = 0;
  int readouts = 0;
  int pulses_paced = 0;
  int pulses_burst = 0;
  int window_peak = 0;
  int errors_reported = 0;

  function automatic int in_flight(input int counter, input int now);
    int total = 0;
    for (int j = 0; j < RECENT; j++)
      if (recent[counter][j] > now - SETTLE) total++;
    return total;
  endfunction

  task automatic clear_reference;
    foreach (count[i]) begin
      count[i] = '0;
      recent_head[i] = 0;
      for (int j = 0; j < RECENT; j++) recent[i][j] = -1000000;
    end
  endtask

  // every counter straight after ready rises, to find one that is not yet cleared
  task automatic sweep;
    int order [COUNTERS];
    foreach (order[i]) order[i] = sweeps % 3 == 1 ? COUNTERS - 1 - i : i;
    if (sweeps % 3 == 2) order.shuffle();
    foreach (order[i]) directed.push_back(order[i]);
    sweeps++;
  endtask

  // outputs of the current cycle
  task automatic check_outputs;
    int slot;
    slot = cycle % 8;

    if (reset_before) ready_checked = 1'b1;
    if (ready_checked) begin
      if (reset_before && ready !== 1'b0)
        fail("ready not low in the cycle after reset");
      if (!reset_before && ready_before && ready !== 1'b1)
        fail("ready fell without a reset");
      if (ready_pending && ready === 1'b1) begin
        ready_pending = 1'b0;
        if (sweep_after_ready) sweep();
        ready_latency_max = cycle - reset_fall > ready_latency_max ? cycle - reset_fall : ready_latency_max;
        ready_latency_min = cycle - reset_fall < ready_latency_min ? cycle - reset_fall : ready_latency_min;
      end
      if (ready_pending && cycle - reset_fall >= CLEAR_LIMIT) begin
        fail($sformatf("ready still low %0d cycles after reset fell", cycle - reset_fall));
        ready_pending = 1'b0;
      end
    end
    ready_before = ready === 1'b1;

    case (due_kind[slot])
      NONE:
        if (read_valid !== 1'b0) fail("read_valid without a read 3 cycles before");
      CHECK: begin
        if (read_valid !== 1'b1)
          fail($sformatf("no read_valid for the read of counter %0d in cycle %0d", due_index[slot],
                         due_read_cycle[slot]));
        else if (read_data - due_low[slot] > due_span[slot])
          fail($sformatf("counter %0d read in cycle %0d is %0d, expected %0d to %0d", due_index[slot],
                         due_read_cycle[slot], read_data, due_low[slot], due_low[slot] + due_span[slot]));
      end
      VALID_ONLY:
        if (read_valid !== 1'b1)
          fail($sformatf("no read_valid for the read of counter %0d in cycle %0d while not ready",
                         due_index[slot], due_read_cycle[slot]));
      default: ;
    endcase
    due_kind[slot] = NONE;
  endtask

  // inputs of the current cycle and their reference effect
  task automatic drive_inputs;
    logic [COUNTERS-1:0] pulses;
    bit first_cycle;
    first_cycle = reset_before && !reset_request;

    reset = reset_request;
    if (reset_request) begin
      if (!reset_before) resets++;
      if (ready_pending) resets_while_clearing++;
      clear_reference();
      for (int back = 1; back <= LATENCY; back++)
        if (due_kind[(cycle + back) % 8] != NONE) due_kind[(cycle + back) % 8] = DONT_CARE;
    end
    if (first_cycle) begin
      reset_fall = cycle;
      ready_pending = 1'b1;
    end

    // pulses
    pulses = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      bit pulse;
      pulse = 1'b0;
      if (pulse_mode == 1 && cycle >= next_pulse[i]) pulse = 1'b1;
      if (pulse_mode == 2 && cycle - last_pulse[i] >= SPACING && $urandom_range(99) < pulse_chance) pulse = 1'b1;
      if (force_first_access && first_cycle && cycle - last_pulse[i] >= SPACING && (i % 3 == 0 || pulse_mode == 0))
        pulse = 1'b1;
      if (pulse_mode == 3 && pace[i] != 0 && 8 * cycle >= pace_due[i]) begin
        pulse = 1'b1;
        pace_due[i] += pace[i];
      end
      if (pulse_mode == 4 && cycle >= burst_start[i] && $countones(window[i][ROUND-2:0]) < ROUND_PULSES
          && $urandom_range(99) < pulse_chance)
        pulse = 1'b1;
      window[i] = {window[i][ROUND-2:0], pulse};
      if ($countones(window[i]) > window_peak) window_peak = $countones(window[i]);
      if (!pulse) continue;
      if (pulse_mode < 3 && cycle - last_pulse[i] < SPACING) $fatal(1, "FAIL testbench spaced pulses of counter %0d too closely", i);
      if ($countones(window[i]) > ROUND_PULSES)
        $fatal(1, "FAIL testbench gave counter %0d more than %0d pulses in %0d cycles", i, ROUND_PULSES, ROUND);
      if (pulse_mode == 3) pulses_paced++;
      if (pulse_mode == 4) pulses_burst++;
      pulses[i] = 1'b1;
      last_pulse[i] = cycle;
      next_pulse[i] = cycle + SPACING;
      if (reset_request) begin
        pulses_in_reset++;
        continue;
      end
      count[i] = count[i] + 32'd1;
      recent[i][recent_head[i]] = cycle;
      recent_head[i] = (recent_head[i] + 1) % RECENT;
      pulses_counted++;
      if (ready !== 1'b1) pulses_not_ready++;
      if (first_cycle) pulses_first_cycle++;
    end
    increment = pulses;

    // read
    read = 1'b0;
    if (directed.size() > 0 || read_mode == 2 || (read_mode == 1 && $urandom_range(99) < read_chance)
        || (force_first_access && first_cycle)) begin
      int index;
      int slot;
      if (directed.size() > 0) begin
        index = directed.pop_front();
        if (readout_active && index < COUNTERS && (in_flight(index, cycle) != 0 || ready !== 1'b1 || reset_request))
          $fatal(1, "FAIL testbench readout of counter %0d not quiet", index);
      end else begin
        index = $urandom_range(7) == 0 ? $urandom_range(127) : $urandom_range(COUNTERS - 1);
      end
      slot = (cycle + LATENCY) % 8;
      read = 1'b1;
      read_index = 7'(index);
      due_index[slot] = index;
      due_read_cycle[slot] = cycle;
      if (first_cycle) reads_first_cycle++;
      if (reset_request) begin
        due_kind[slot] = DONT_CARE;
        reads_dont_care++;
      end else if (ready !== 1'b1) begin
        due_kind[slot] = VALID_ONLY;
        reads_not_ready++;
      end else begin
        due_kind[slot] = CHECK;
        if (index >= COUNTERS) begin
          due_low[slot] = '0;
          due_span[slot] = '0;
          reads_out_of_range++;
        end else begin
          due_span[slot] = 32'(in_flight(index, cycle));
          due_low[slot] = count[index] - due_span[slot];
          if (due_span[slot] == 0) reads_exact++;
          else reads_bounded++;
        end
      end
      burst_now++;
      if (burst_now > burst_longest) burst_longest = burst_now;
    end else begin
      burst_now = 0;
    end

    reset_before = reset_request;
  endtask

  always @(negedge clock) begin
    check_outputs();
    drive_inputs();
    cycle++;
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clock);
  endtask

  task automatic pulse_phases;
    foreach (next_pulse[i]) next_pulse[i] = cycle + $urandom_range(SPACING - 1);
    foreach (next_pulse[i]) if (next_pulse[i] < last_pulse[i] + SPACING) next_pulse[i] = last_pulse[i] + SPACING;
  endtask

  // start every paced counter within its own period
  task automatic pace_phases;
    foreach (pace_due[i]) pace_due[i] = 8 * cycle + (pace[i] == 0 ? 0 : $urandom_range(pace[i] - 1));
  endtask

  task automatic phase_done(input string name);
    $display("%s: %0d errors, %0d cycles", name, errors - errors_reported, cycle);
    errors_reported = errors;
  endtask

  task automatic apply_reset(input int cycles);
    reset_request = 1'b1;
    run(cycles);
    reset_request = 1'b0;
  endtask

  // quiet long enough for every pulse to be due, then every index back to back
  task automatic readout;
    int saved_mode;
    int latest;
    saved_mode = read_mode;
    pulse_mode = 0;
    read_mode = 0;
    latest = 0;
    foreach (last_pulse[i]) if (last_pulse[i] > latest) latest = last_pulse[i];
    while (cycle <= latest + SETTLE || ready !== 1'b1 || directed.size() > 0) run(1);
    readout_active = 1'b1;
    for (int index = 0; index < 128; index++) directed.push_back(index);
    while (directed.size() > 0) run(1);
    run(LATENCY + 2);
    readout_active = 1'b0;
    readouts++;
    read_mode = saved_mode;
  endtask

  task automatic traffic(input int cycles);
    int left;
    left = cycles;
    while (left > 0) begin
      int length;
      length = $urandom_range(400, 40);
      if (length > left) length = left;
      read_mode = $urandom_range(3) == 0 ? 2 : 1;
      read_chance = $urandom_range(90, 10);
      run(length);
      left -= length;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clear_reference();
    foreach (last_pulse[i]) last_pulse[i] = -1000;
    foreach (window[i]) window[i] = '0;
    foreach (due_kind[i]) due_kind[i] = NONE;

    // reset alone
    run(12);
    reset_request = 1'b0;
    run(CLEAR_LIMIT + 20);
    readout();

    // read and pulses in the first cycle after a one-cycle reset
    sweep_after_ready = 1'b1;
    force_first_access = 1'b1;
    apply_reset(1);
    run(1);
    force_first_access = 1'b0;
    pulse_mode = 1;
    pulse_phases();
    read_mode = 2;
    run(300);
    readout();

    // all counters at the maximum rate with random and back-to-back reads
    pulse_mode = 1;
    pulse_phases();
    read_mode = 2;
    run(2000);
    traffic(30000);
    readout();

    // resets in mid-traffic, some while the counters are still being cleared
    for (int round = 0; round < 12; round++) begin
      pulse_mode = round % 3 == 2 ? 2 : 1;
      pulse_chance = 30;
      pulse_phases();
      traffic($urandom_range(2000, 200));
      force_first_access = 1'b1;
      apply_reset($urandom_range(6, 1));
      if (round % 4 == 1) begin
        run($urandom_range(COUNTERS, 2));
        apply_reset($urandom_range(3, 1));
      end
      run(1);
      force_first_access = 1'b0;
      traffic($urandom_range(600, 150));
      if (round % 4 == 3) readout();
    end
    readout();

    // random gaps between pulses
    for (int round = 0; round < 6; round++) begin
      pulse_mode = 2;
      pulse_chance = $urandom_range(60, 2);
      traffic(4000);
      readout();
    end

    // reset alone after traffic
    sweep_after_ready = 1'b0;
    pulse_mode = 0;
    read_mode = 0;
    run(SETTLE);
    apply_reset(4);
    run(CLEAR_LIMIT + 20);
    readout();
    phase_done("spacing of 20 cycles");

    // one counter every 3 cycles, each in turn, the others quiet
    for (int n = 0; n < COUNTERS; n++) begin
      foreach (pace[i]) pace[i] = i == n ? 24 : 0;
      pace_phases();
      pulse_mode = 3;
      traffic(3 * ROUND);
      readout();
    end
    phase_done("one counter every 3 cycles");

    // every counter every 3 to 4 cycles
    for (int round = 0; round < 8; round++) begin
      foreach (pace[i]) pace[i] = round == 0 ? 24 : round == 1 ? 25 : $urandom_range(2) == 0 ? 32 : 24 + $urandom_range(1);
      pace_phases();
      pulse_mode = 3;
      traffic(3000);
      readout();
    end
    phase_done("all counters every 3 to 4 cycles");

    // bursts of 31 pulses in a round
    for (int round = 0; round < 12; round++) begin
      pulse_mode = 4;
      pulse_chance = round % 3 == 0 ? 100 : $urandom_range(100, 60);
      for (int burst = 0; burst < 4; burst++) begin
        foreach (burst_start[i]) burst_start[i] = cycle + $urandom_range(ROUND - 1);
        traffic($urandom_range(800, 150));
      end
      if (round % 4 == 2) begin
        apply_reset($urandom_range(6, 1));
        traffic($urandom_range(600, 150));
      end
      readout();
    end
    phase_done($sformatf("bursts of 31 pulses in %0d cycles", ROUND));

    $display("reads: %0d exact, %0d bounded, %0d out of range, %0d while not ready, %0d in the first cycle after reset, %0d around reset",
             reads_exact, reads_bounded, reads_out_of_range, reads_not_ready, reads_first_cycle, reads_dont_care);
    $display("pulses: %0d counted, %0d while not ready, %0d in the first cycle after reset, %0d ignored in reset",
             pulses_counted, pulses_not_ready, pulses_first_cycle, pulses_in_reset);
    $display("resets: %0d, %0d while clearing, ready after %0d to %0d cycles (limit %0d), %0d readouts, %0d sweeps after ready, longest read burst %0d",
             resets, resets_while_clearing, ready_latency_max > 0 ? ready_latency_min : 0, ready_latency_max,
             CLEAR_LIMIT, readouts, sweeps, burst_longest);
    $display("fast pulses: %0d paced at 3 to 4 cycles, %0d in bursts, at most %0d of one counter in %0d cycles",
             pulses_paced, pulses_burst, window_peak, ROUND);

    if (reads_first_cycle < 10 || pulses_first_cycle == 0 || reads_not_ready == 0 || resets_while_clearing == 0
        || reads_bounded == 0 || (COUNTERS < 128 && reads_out_of_range == 0) || burst_longest < 100 || sweeps < 12
        || pulses_paced == 0 || pulses_burst == 0 || window_peak != ROUND_PULSES)
      fail("stimulus missed a case it should cover");
    if (errors == 0) $display("PASS counter_bank_tb: %0d cycles", cycle);
    else $display("FAIL counter_bank_tb: %0d errors in %0d cycles", errors, cycle);
    $finish;
  end

endmodule
