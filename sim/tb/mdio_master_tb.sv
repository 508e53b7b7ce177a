`timescale 1ps/1ps

module mdio_master_tb;
  import tile_pkg::*;

  localparam longint CLOCK_HALF = 4000;
  localparam longint MDC_PHASE = 256_000;
  localparam longint MDC_PERIOD = 512_000;
  // the first start bit is sampled 32.5 periods after the falling edge that begins the frame
  localparam longint START_OFFSET = 32 * MDC_PERIOD + MDC_PHASE;
  localparam longint CYCLE = 2 * CLOCK_HALF;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_OUT_OF_RANGE = 4;
  localparam int STATUS_FRAME = 5;

  function automatic bit contains(input string text, input string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern) return 1'b1;
    return 1'b0;
  endfunction

  // Failures are counted by check. A check named in +known_failing= is a listed failure,
  // and it must fail, so that the list stays true.
  localparam int CHECK_COUNT = 11;
  string check_names [CHECK_COUNT] = '{"model", "pins", "power_up", "single", "refusals", "back_to_back", "reset",
                                       "mdc", "phy", "status_load", "frame_edges"};
  int check_failures [CHECK_COUNT];
  int check = 0;
  string known_failing = "";

  function automatic int check_index(input string name);
    foreach (check_names[i])
      if (check_names[i] == name) return i;
    return -1;
  endfunction

  task automatic fail(input string message, input string name = "");
    int index;
    index = name == "" ? check : check_index(name);
    check_failures[index]++;
    if (check_failures[index] > 20)
      return;
    if (contains(known_failing, check_names[index]))
      $display("%0t mdio_master_tb: listed failure of check %s: %s", $time, check_names[index], message);
    else
      $display("%0t mdio_master_tb: FAIL check %s: %s", $time, check_names[index], message);
  endtask

  // clk_eth and the resets; an Ethernet reset lasts 16 cycles, as in the clock and reset unit
  logic clock = 1'b0;
  always #(CLOCK_HALF) clock = !clock;

  logic reset_power = 1'b1;
  logic soft_reset = 1'b0;
  wire reset_eth = reset_power || soft_reset;

  // register_address file, with the core, the crossings and the spy buffer idle
  logic access_request = 1'b0;
  logic access_write = 1'b0;
  logic [31:0] access_address = '0;
  logic [31:0] access_write_data = '0;
  wire access_done;
  wire [2:0] access_status;
  wire [31:0] access_read_data;
  wire [4:0] reset_request;
  wire run, config_acknowledge, core_request, core_write, spy_read_request;
  core_config_t configuration;
  wire [13:0] core_address;
  wire [31:0] core_write_data;
  wire [23:0] spy_read_pointer, spy_read_address;
  wire mdio_start;
  wire [27:0] mdio_write_data, mdio_command;
  wire [31:0] mdio_status;

  register_file registers (
    .clock(clock), .reset_power(reset_power), .reset(reset_eth), .reset_core(1'b0),
    .access_request(access_request), .access_write(access_write), .access_address(access_address),
    .access_write_data(access_write_data), .access_done(access_done), .access_status(access_status),
    .access_read_data(access_read_data), .bridge_idle(!access_request), .ethernet_reset_waiting(),
    .reset_request(reset_request), .clock_status(6'h3F), .link_up(8'h00), .link_active(8'h00), .core_ready(1'b0),
    .run(run), .configuration(configuration), .config_request(1'b0), .config_acknowledge(config_acknowledge),
    .core_request(core_request), .core_write(core_write), .core_address(core_address),
    .core_write_data(core_write_data), .core_acknowledge(1'b0), .core_read_data(32'h0), .core_status(1'b0),
    .spy_write_pointer(24'h0), .spy_read_pointer(spy_read_pointer), .spy_reset(1'b0),
    .spy_read_request(spy_read_request), .spy_read_address(spy_read_address), .spy_read_data(32'h0),
    .spy_read_valid(1'b0),
    .mdio_start(mdio_start), .mdio_write_data(mdio_write_data), .mdio_command(mdio_command),
    .mdio_status(mdio_status)
  );

  // master, reset by the power-up reset alone
  wire mdc, mdio_low;
  wire mdio;
  pullup (mdio);
  assign mdio = mdio_low ? 1'b0 : 1'bz;

  mdio_master master (
    .clock(clock), .reset(reset_power), .start(mdio_start), .start_command(mdio_write_data),
    .command(mdio_command), .status(mdio_status), .mdc(mdc), .mdio_low(mdio_low), .mdio_in(mdio)
  );

  phy_model #(.ADDRESS(5'd1), .SEED(7)) phy (
    .reset_n(!reset_power), .mdc(mdc), .mdio(mdio), .station_drive(mdio_low)
  );

  always @(posedge clock) begin
    int count;
    if (reset_request[4]) count = 16;
    if (count > 0) begin
      soft_reset <= 1'b1;
      count--;
    end else
      soft_reset <= 1'b0;
  end

  // accesses as the protocol engine makes them: a request pulse, the fields held until done
  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data, output int status,
                        output logic [31:0] read_data);
    access_write <= write;
    access_address <= address;
    access_write_data <= data;
    access_request <= 1'b1;
    @(posedge clock);
    access_request <= 1'b0;
    do @(posedge clock); while (access_done !== 1'b1);
    status = access_status;
    read_data = access_read_data;
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] data);
    int status;
    access(1'b0, address, 32'h0, status, data);
    if (status != STATUS_DONE)
      fail($sformatf("read of %04h: status %0d", address, status));
  endtask

  function automatic logic [31:0] command_word(input logic [1:0] operation, input logic [4:0] phy_address,
                                               input logic [4:0] register_address, input logic [15:0] data);
    return {4'h0, operation, phy_address, register_address, data};
  endfunction

  // commands accepted, in order, with the clk_eth edges at which their accesses ended
  logic [31:0] accepted [$];
  longint accepted_at [$];
  logic [31:0] last_accepted = '0;

  // one write of MDIO_COMMAND; accepted commands are logged
  task automatic command(input logic [31:0] word, output int status);
    logic [31:0] echo;
    access(1'b1, REG_MDIO_COMMAND, word, status, echo);
    if (status == STATUS_DONE) begin
      accepted.push_back(word);
      accepted_at.push_back($time - CYCLE);
      last_accepted = word;
    end
  endtask

  // writes of MDIO_COMMAND in every access slot until one is accepted
  int refused_busy = 0;

  task automatic command_when_free(input logic [31:0] word);
    int status;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      command(word, status);
      if (status == STATUS_DONE) return;
      if (status != STATUS_FRAME) begin
        fail($sformatf("command %08h: status %0d, expected 0 or 5", word, status));
        return;
      end
      refused_busy++;
    end
    fail($sformatf("command %08h never accepted", word));
  endtask

  // MDIO_STATUS until busy is clear
  task automatic wait_idle(output logic [31:0] status_word);
    for (int attempt = 0; attempt < 40000; attempt++) begin
      read_register(REG_MDIO_STATUS, status_word);
      if (!status_word[31]) return;
    end
    fail("MDIO_STATUS busy for more than 40000 reads");
  endtask

  // pins and status, cycle by cycle; a change is dated to the edge before the one at
  // which it is seen
  bit powered = 1'b0;
  logic [31:0] previous_status;
  longint busy_cleared [$];
  logic [31:0] status_cleared [$];

  int reset_edges = 0;

  always @(posedge clock)
    if (reset_power && reset_edges < 3)
      reset_edges++;
    else if (reset_power && (mdc !== 1'b0 || mdio_low !== 1'b0))
      fail($sformatf("MDC %b and MDIO drive %b during the power-up reset", mdc, mdio_low), "pins");

  always @(posedge clock)
    if (powered) begin
      if (mdc !== 1'b0 && mdc !== 1'b1)
        fail($sformatf("MDC is %b", mdc), "pins");
      if (mdio_low !== 1'b0 && mdio_low !== 1'b1)
        fail($sformatf("MDIO drive is %b", mdio_low), "pins");
      if (^mdio_status === 1'bx)
        fail($sformatf("MDIO_STATUS is %h", mdio_status), "pins");
      if (mdio_status[30:0] !== previous_status[30:0] && !(previous_status[31] && !mdio_status[31]))
        fail($sformatf("MDIO_STATUS fields changed from %08h to %08h without the end of a frame", previous_status,
                       mdio_status), "status_load");
      if (previous_status[31] && !mdio_status[31]) begin
        busy_cleared.push_back($time - CYCLE);
        status_cleared.push_back(mdio_status);
      end
      previous_status = mdio_status;
    end

  longint reset_requested [$];

  always @(posedge clock)
    if (reset_request[4] === 1'b1)
      reset_requested.push_back($time - CYCLE);

  // MDC high and low times
  longint mdc_rise = -1;
  longint mdc_fall = -1;
  longint high_min = 0, high_max = 0, low_min = 0, low_max = 0;
  longint first_rise = -1;
  longint released_at = 0;

  always @(mdc)
    if (powered && (mdc === 1'b1 || mdc === 1'b0)) begin
      if (mdc) begin
        if (first_rise < 0) first_rise = $time;
        if (mdc_fall >= 0) begin
          if (low_min == 0 || $time - mdc_fall < low_min) low_min = $time - mdc_fall;
          if ($time - mdc_fall > low_max) low_max = $time - mdc_fall;
        end
        mdc_rise = $time;
      end else begin
        if (mdc_rise >= 0) begin
          if (high_min == 0 || $time - mdc_rise < high_min) high_min = $time - mdc_rise;
          if ($time - mdc_rise > high_max) high_max = $time - mdc_rise;
        end
        mdc_fall = $time;
      end
    end

  // The model's frame `index` must carry the command accepted as `index`, and the status
  // taken after it must describe it.
  int frames_checked = 0;

  task automatic check_frame(input int index, input logic [31:0] status_word, input bit back_to_back);
    logic [31:0] word;
    longint frame_begin;
    logic [15:0] expected;
    word = accepted[index];
    if (index >= phy.frames) begin
      fail($sformatf("command %08h accepted, no frame seen", word));
      return;
    end
    if (phy.log_operation[index] != word[27:26] || phy.log_phy[index] != word[25:21]
        || phy.log_register[index] != word[20:16])
      fail($sformatf("frame %0d is operation %b phy %0d register %0d, command %08h", index, phy.log_operation[index],
                     phy.log_phy[index], phy.log_register[index], word));
    if (word[27:26] == 2'b01 && phy.log_data[index] != word[15:0])
      fail($sformatf("write frame %0d carries %04h, command %08h", index, phy.log_data[index], word));

    // the frame begins at the first falling edge of MDC two or more cycles after the
    // command is accepted, and ends at the falling edge after its 64th bit, where busy
    // clears; frames that follow at once are one MDC period apart
    frame_begin = phy.log_start[index] - START_OFFSET;
    if (frame_begin - accepted_at[index] < 2 * CYCLE || frame_begin - accepted_at[index] > MDC_PERIOD + CYCLE)
      fail($sformatf("frame %0d begins %0d ps after its command is accepted", index, frame_begin - accepted_at[index]),
           "frame_edges");
    if (back_to_back && phy.log_preamble[index] != 33)
      fail($sformatf("frame %0d follows the one before with %0d ones, a command was waiting", index,
                     phy.log_preamble[index]), "frame_edges");
    if (index >= busy_cleared.size())
      fail($sformatf("busy never cleared after frame %0d", index));
    else if (busy_cleared[index] != phy.log_end[index] + MDC_PHASE)
      fail($sformatf("busy cleared %0d ps after the last rising edge of frame %0d, not at the falling edge after it",
                     busy_cleared[index] - phy.log_end[index], index), "frame_edges");

    // the status names the frame and holds its data
    expected = phy.log_data[index];
    if (status_word !== {1'b0, word[27:26] == 2'b10 && !phy.log_answered[index], 2'b00, word[27:16], expected})
      fail($sformatf("MDIO_STATUS %08h after frame %0d, expected %08h", status_word, index,
                     {1'b0, word[27:26] == 2'b10 && !phy.log_answered[index], 2'b00, word[27:16], expected}));
    frames_checked++;
  endtask

  // one command, then its status once the frame has ended
  task automatic transfer(input logic [1:0] operation, input logic [4:0] phy_address, input logic [4:0] register_address,
                          input logic [15:0] data, output logic [15:0] result);
    logic [31:0] status_word, word;
    command_when_free(command_word(operation, phy_address, register_address, data));
    wait_idle(status_word);
    check_frame(accepted.size() - 1, status_word, 1'b0);
    result = status_word[15:0];
    read_register(REG_MDIO_COMMAND, word);
    if (word !== {4'h0, last_accepted[27:0]})
      fail($sformatf("MDIO_COMMAND reads %08h, the last command accepted is %08h", word, last_accepted));
  endtask

  task automatic read_expect(input logic [4:0] phy_address, input logic [4:0] register_address, input logic [15:0] expected,
                             input bit answered);
    logic [15:0] result;
    logic [31:0] status_word;
    transfer(2'b10, phy_address, register_address, 16'h0, result);
    read_register(REG_MDIO_STATUS, status_word);
    if (result !== expected || status_word[30] !== !answered)
      fail($sformatf("read of phy %0d register %0d: %04h, bit 30 %b, expected %04h and %b", phy_address, register_address,
                     result, status_word[30], expected, !answered));
  endtask

  task automatic write_expect(input logic [4:0] phy_address, input logic [4:0] register_address, input logic [15:0] data);
    logic [15:0] result;
    transfer(2'b01, phy_address, register_address, data, result);
    if (phy_address == phy.address && phy.present && phy.registers[register_address] !== data)
      fail($sformatf("phy register %0d holds %04h after a write of %04h", register_address,
                     phy.registers[register_address], data));
  endtask

  // refusals change neither the frame in progress nor the registers
  task automatic check_refusals();
    int status;
    logic [31:0] command_before, status_before, now;
    int frames_before;
    logic [15:0] result;

    // bits 31:28 of a command are ignored, and MDIO_STATUS takes no write
    command_when_free(command_word(2'b01, 5'd1, 5'd5, 16'h5AA5) | 32'hA000_0000);
    wait_idle(now);
    check_frame(accepted.size() - 1, now, 1'b0);
    read_register(REG_MDIO_COMMAND, now);
    if (now !== command_word(2'b01, 5'd1, 5'd5, 16'h5AA5))
      fail($sformatf("MDIO_COMMAND reads %08h after a command with bits 31:28 set", now));
    access(1'b1, REG_MDIO_STATUS, 32'h0000_0000, status, now);
    if (status != 3)
      fail($sformatf("write of MDIO_STATUS: status %0d, expected 3", status));

    read_register(REG_MDIO_COMMAND, command_before);
    read_register(REG_MDIO_STATUS, status_before);
    frames_before = phy.frames;
    for (int operation = 0; operation < 4; operation += 3) begin
      command(command_word(operation, 5'd1, 5'd4, 16'h1234), status);
      if (status != STATUS_OUT_OF_RANGE)
        fail($sformatf("command with operation %0d: status %0d, expected 4", operation, status));
    end
    read_register(REG_MDIO_COMMAND, now);
    if (now[27:0] !== command_before[27:0])
      fail($sformatf("MDIO_COMMAND %08h after refused commands, %08h before", now, command_before));
    read_register(REG_MDIO_STATUS, now);
    if (now !== status_before)
      fail($sformatf("MDIO_STATUS %08h after refused commands, %08h before", now, status_before));
    repeat (2 * 64 * 64) @(posedge clock);
    if (phy.frames != frames_before)
      fail("a refused command started a frame");

    // a write and a read while a frame runs
    command_when_free(command_word(2'b01, 5'd1, 5'd6, 16'hBEEF));
    read_register(REG_MDIO_STATUS, status_before);
    if (!status_before[31])
      fail("busy clear right after a command was accepted");
    repeat (20 * 64) @(posedge clock);
    command(command_word(2'b10, 5'd1, 5'd7, 16'h0), status);
    if (status != STATUS_FRAME)
      fail($sformatf("read command during a frame: status %0d, expected 5", status));
    command(command_word(2'b01, 5'd1, 5'd6, 16'h0BAD), status);
    if (status != STATUS_FRAME)
      fail($sformatf("write command during a frame: status %0d, expected 5", status));
    for (int operation = 0; operation < 4; operation += 3) begin
      command(command_word(operation, 5'd1, 5'd6, 16'h0BAD), status);
      if (status != STATUS_FRAME)
        fail($sformatf("command with operation %0d during a frame: status %0d, expected 5", operation, status));
    end
    read_register(REG_MDIO_COMMAND, now);
    if (now[27:0] !== last_accepted[27:0])
      fail($sformatf("MDIO_COMMAND %08h after refused commands, last accepted %08h", now, last_accepted));
    read_register(REG_MDIO_STATUS, now);
    if (now !== status_before)
      fail($sformatf("MDIO_STATUS %08h after refused commands during a frame, %08h before", now, status_before));
    wait_idle(now);
    check_frame(accepted.size() - 1, now, 1'b0);
    if (phy.registers[6] !== 16'hBEEF)
      fail($sformatf("phy register 6 holds %04h, the accepted write was BEEF", phy.registers[6]));
  endtask

  // commands offered in every access slot, so each frame follows the one before at once;
  // the status of each is taken from the master when busy clears
  task automatic back_to_back(input int count);
    logic [31:0] status_word;
    int first;
    logic [4:0] phy_address;
    logic [15:0] data;
    first = accepted.size();
    for (int i = 0; i < count; i++) begin
      phy_address = (i % 5 == 4) ? 5'd1 ^ 5'(i) : phy.address;
      data = {i[3:0], ~i[3:0], 8'hA5} ^ (16'h1 << (i % 16));
      command_when_free(command_word((i % 3 == 1) ? 2'b10 : 2'b01, phy_address, 5'(3 * i + 1), data));
    end
    wait_idle(status_word);
    for (int i = 0; i < count; i++)
      check_frame(first + i, status_cleared[first + i], i > 0);
  endtask

  // An Ethernet reset requested in the middle of a write waits for the frame, and the first
  // access after it is answered.
  task automatic reset_in_frame();
    int status;
    logic [31:0] echo, status_word;
    longint frame_end, reset_begin;
    int index;
    command_when_free(command_word(2'b01, phy.address, 5'd0, 16'h1140));
    index = accepted.size() - 1;
    repeat (40 * 64) @(posedge clock);
    access(1'b1, REG_CONTROL, 32'h20, status, echo);
    if (status != STATUS_DONE)
      fail($sformatf("CONTROL write: status %0d", status));
    while (!soft_reset) @(posedge clock);
    reset_begin = $time;
    if (phy.frames <= index) begin
      fail("Ethernet reset before the write frame completed");
      return;
    end
    frame_end = phy.log_end[index];
    $display("mdio_master_tb: Ethernet reset %0d ns after the last rising edge of the frame",
             (reset_begin - frame_end) / 1000);

    // the master holds the reset back for at most 4,163 cycles after the last command
    if (reset_requested.size() != 1)
      fail($sformatf("%0d Ethernet reset requests", reset_requested.size()));
    else if (reset_requested[0] - accepted_at[index] > 4163 * CYCLE)
      fail($sformatf("Ethernet reset requested %0d cycles after the last command was accepted",
                     (reset_requested[0] - accepted_at[index]) / CYCLE));
    else
      $display("mdio_master_tb: Ethernet reset requested %0d cycles after the last command was accepted",
               (reset_requested[0] - accepted_at[index]) / CYCLE);
    if (phy.registers[0] !== 16'h1140)
      fail($sformatf("phy register 0 holds %04h after the frame cut by the reset, written 1140", phy.registers[0]));
    while (soft_reset) @(posedge clock);
    access(1'b0, REG_MDIO_STATUS, 32'h0, status, status_word);
    if (status != STATUS_DONE)
      fail($sformatf("MDIO_STATUS read in the first cycle after the Ethernet reset: status %0d", status));
    check_frame(index, status_word, 1'b0);
    read_expect(phy.address, 5'd0, 16'h1140, 1'b1);
  endtask

  // the model flags every broken rule of a station that the testbench drives
  logic probe_reset_n = 1'b0;
  logic probe_mdc = 1'b0;
  logic probe_low = 1'b0;
  wire probe_mdio;
  pullup (probe_mdio);
  assign probe_mdio = probe_low ? 1'b0 : 1'bz;

  phy_model #(.ADDRESS(5'd3), .SEED(5)) probe (
    .reset_n(probe_reset_n), .mdc(probe_mdc), .mdio(probe_mdio), .station_drive(probe_low)
  );

  // station timing; bit `odd_bit` has its own
  longint period_low = 256_000;
  longint period_high = 256_000;
  int odd_bit = -1;
  longint odd_low = 256_000;
  longint odd_high = 256_000;
  longint odd_change = 0;
  logic [15:0] probe_read;

  task automatic probe_bit(input int index, input logic value, input bit released);
    longint low, high, change;
    logic sampled;
    low = index == odd_bit ? odd_low : period_low;
    high = index == odd_bit ? odd_high : period_high;
    change = index == odd_bit ? odd_change : 0;
    probe_mdc = 1'b0;
    if (change < low) begin
      if (change > 0) #(change);
      probe_low = !released && !value;
      #(low - change);
      sampled = probe_mdio;
      probe_mdc = 1'b1;
      #(high);
    end else begin
      #(low);
      sampled = probe_mdio;
      probe_mdc = 1'b1;
      #(change - low);
      probe_low = !released && !value;
      #(high - change + low);
    end
    if (index >= 48) probe_read = {probe_read[14:0], sampled};
  endtask

  // a read releases MDIO after bit `hold_to`
  task automatic probe_frame(input int preamble, input logic [1:0] start, input logic [1:0] operation,
                             input logic [4:0] phy_address, input logic [4:0] register_address,
                             input logic [1:0] turnaround, input logic [15:0] data, input int hold_to = 45);
    logic [63:0] bits;
    bits = {32'hFFFF_FFFF, start, operation, phy_address, register_address, turnaround, data};
    for (int i = 0; i < preamble - 32; i++)
      probe_bit(0, 1'b1, 1'b1);
    for (int i = preamble < 32 ? 32 - preamble : 0; i < 64; i++)
      probe_bit(i, bits[63 - i], operation == 2'b10 && i > hold_to);
    probe_mdc = 1'b0;
    probe_low = 1'b0;
  endtask

  task automatic probe_restart(output int previous);
    probe_reset_n = 1'b0;
    period_low = 256_000;
    period_high = 256_000;
    odd_bit = -1;
    #2us;
    probe_reset_n = 1'b1;
    #1us;
    previous = probe.errors;
  endtask

  task automatic probe_expect(input string title, input string expected, input int previous);
    bit found;
    found = 1'b0;
    for (int i = previous; i < probe.errors; i++)
      if (contains(probe.error_log[i], expected)) found = 1'b1;
    if (expected == "") begin
      if (probe.errors != previous)
        fail($sformatf("model check '%s': error '%s' on good frames", title, probe.last_error));
    end else if (!found)
      fail($sformatf("model check '%s': no error '%s' among %0d", title, expected, probe.errors - previous));
    else
      $display("mdio_master_tb: model check '%s' flagged: %s", title, expected);
  endtask

  task automatic probe_checks();
    int previous;

    probe_restart(previous);
    probe_frame(32, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'hA5C3);
    probe_frame(32, 2'b01, 2'b10, 5'd3, 5'd9, 2'b10, 16'h0000);
    if (probe_read !== 16'hA5C3)
      fail($sformatf("model check: register 9 reads %04h, written A5C3", probe_read));
    probe_frame(40, 2'b01, 2'b10, 5'd4, 5'd9, 2'b10, 16'h0000);
    if (probe_read !== 16'hFFFF)
      fail($sformatf("model check: a read of another address returns %04h", probe_read));
    probe_expect("good frames", "", previous);

    probe_restart(previous);
    probe_frame(31, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'h1234);
    probe_expect("preamble of 31", "preamble of 31", previous);

    probe_restart(previous);
    probe_frame(32, 2'b00, 2'b01, 5'd3, 5'd9, 2'b10, 16'h1234);
    probe_expect("start 00", "start bits", previous);

    probe_restart(previous);
    probe_frame(32, 2'b01, 2'b11, 5'd3, 5'd9, 2'b10, 16'h1234);
    probe_expect("operation 11", "operation 11", previous);

    probe_restart(previous);
    probe_frame(32, 2'b01, 2'b00, 5'd3, 5'd9, 2'b10, 16'h1234);
    probe_expect("operation 00", "operation 00", previous);

    probe_restart(previous);
    probe_frame(32, 2'b01, 2'b01, 5'd3, 5'd9, 2'b11, 16'h1234);
    probe_expect("write turnaround 11", "second turnaround bit of a write", previous);

    probe_restart(previous);
    probe_frame(32, 2'b01, 2'b01, 5'd3, 5'd9, 2'b00, 16'h1234);
    probe_expect("write turnaround 00", "first turnaround bit", previous);

    probe_restart(previous);
    probe_frame(32, 2'b01, 2'b10, 5'd3, 5'd9, 2'b00, 16'h0000, 46);
    probe_expect("read turnaround driven", "first turnaround bit of a read", previous);

    probe_restart(previous);
    probe_frame(32, 2'b01, 2'b10, 5'd3, 5'd9, 2'b10, 16'h0000, 50);
    probe_expect("read data driven", "station drives MDIO", previous);

    probe_restart(previous);
    odd_bit = 40;
    odd_low = 256_000;
    odd_high = 150_000;
    odd_change = 0;
    probe_frame(32, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'h1234);
    probe_expect("MDC high 150 ns", "MDC high", previous);

    probe_restart(previous);
    odd_bit = 40;
    odd_low = 150_000;
    odd_high = 300_000;
    probe_frame(32, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'h1234);
    probe_expect("MDC low 150 ns", "MDC low", previous);

    probe_restart(previous);
    period_low = 195_000;
    period_high = 195_000;
    probe_frame(32, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'h1234);
    probe_expect("MDC period 390 ns", "MDC period", previous);

    // bit 39 releases after bit 38 drove low
    probe_restart(previous);
    odd_bit = 39;
    odd_low = 256_000;
    odd_high = 256_000;
    odd_change = 251_000;
    probe_frame(32, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'h1234);
    probe_expect("setup 5 ns", "before the rising edge", previous);

    probe_restart(previous);
    odd_bit = 39;
    odd_change = 261_000;
    probe_frame(32, 2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'h1234);
    probe_expect("hold 5 ns", "after the rising edge", previous);
  endtask

  task automatic summary();
    int passed, failed, known;
    passed = 0;
    failed = 0;
    known = 0;
    foreach (check_names[i]) begin
      bit listed;
      listed = contains(known_failing, check_names[i]);
      if (check_failures[i] == 0 && !listed) begin
        passed++;
      end else if (check_failures[i] != 0 && listed) begin
        known++;
        $display("mdio_master_tb: check %s fails as listed (%0d failures)", check_names[i], check_failures[i]);
      end else if (listed) begin
        failed++;
        $display("mdio_master_tb: FAIL check %s passes but is listed as failing", check_names[i]);
      end else begin
        failed++;
        $display("mdio_master_tb: FAIL check %s (%0d failures)", check_names[i], check_failures[i]);
      end
    end
    if (failed == 0) $display("mdio_master_tb: PASS");
    if (known == 0)
      $display("%0d passed, %0d failed", passed, failed);
    else if (known == 1)
      $display("%0d passed, %0d failed, 1 known failure", passed, failed);
    else
      $display("%0d passed, %0d failed, %0d known failures", passed, failed, known);
  endtask

  // sequence
  initial begin
    logic [31:0] word;
    int delay_ns;
    void'($value$plusargs("known_failing=%s", known_failing));
    if ($value$plusargs("phy_delay_ns=%d", delay_ns)) begin
      phy.delay_min = longint'(delay_ns) * 1000;
      phy.delay_max = longint'(delay_ns) * 1000;
    end
    $display("mdio_master_tb: PHY read data %0d to %0d ns after the rising edge of MDC", phy.delay_min / 1000,
             phy.delay_max / 1000);

    check = check_index("model");
    probe_checks();

    // power-up
    check = check_index("power_up");
    repeat (20) @(posedge clock);
    reset_power <= 1'b0;
    released_at = $time;
    @(posedge clock);
    powered = 1'b1;
    previous_status = mdio_status;
    read_register(REG_MDIO_STATUS, word);
    if (word !== 32'h0)
      fail($sformatf("MDIO_STATUS %08h after power-up", word));
    read_register(REG_MDIO_COMMAND, word);
    if (word !== 32'h0)
      fail($sformatf("MDIO_COMMAND %08h after power-up", word));
    repeat (200) @(posedge clock);
    if (first_rise < 0 || first_rise - released_at > 66 * 2 * CLOCK_HALF)
      fail("MDC does not run from the end of the power-up reset");

    // single frames
    check = check_index("single");
    read_expect(5'd1, 5'd2, 16'h5A3C, 1'b1);
    read_expect(5'd1, 5'd3, 16'hC3E1, 1'b1);
    write_expect(5'd1, 5'd0, 16'h3100);
    read_expect(5'd1, 5'd0, 16'h3100, 1'b1);
    write_expect(5'd1, 5'd31, 16'hFFFF);
    read_expect(5'd1, 5'd31, 16'hFFFF, 1'b1);
    write_expect(5'd1, 5'd16, 16'h0000);
    read_expect(5'd1, 5'd16, 16'h0000, 1'b1);

    // every address bit, and reads that no PHY answers
    phy.address = 5'd30;
    write_expect(5'd30, 5'd21, 16'h8001);
    read_expect(5'd30, 5'd21, 16'h8001, 1'b1);
    phy.address = 5'd17;
    read_expect(5'd17, 5'd10, phy.registers[10], 1'b1);
    read_expect(5'd30, 5'd21, 16'hFFFF, 1'b0);
    phy.present = 1'b0;
    read_expect(5'd17, 5'd10, 16'hFFFF, 1'b0);
    write_expect(5'd17, 5'd10, 16'h1234);
    if (phy.registers[10] !== phy.reset_value(10))
      fail("a write reached the absent PHY");
    phy.present = 1'b1;
    phy.address = 5'd1;

    check = check_index("refusals");
    check_refusals();
    check = check_index("back_to_back");
    back_to_back(12);
    check = check_index("reset");
    reset_in_frame();
    check = check_index("back_to_back");
    back_to_back(6);

    // MDC is clk_eth divided by 64 with equal halves
    check = check_index("mdc");
    if (high_min != MDC_PHASE || high_max != MDC_PHASE || low_min != MDC_PHASE || low_max != MDC_PHASE)
      fail($sformatf("MDC high %0d to %0d ps, low %0d to %0d ps, expected %0d", high_min, high_max, low_min, low_max,
                     MDC_PHASE));
    $display("mdio_master_tb: MDC high %0d to %0d ns, low %0d to %0d ns", high_min / 1000, high_max / 1000,
             low_min / 1000, low_max / 1000);
    check = check_index("phy");
    if (phy.errors != 0)
      fail($sformatf("%0d errors of the PHY model on the master's frames", phy.errors));
    $display("mdio_master_tb: %0d frames checked, %0d commands refused while busy", frames_checked, refused_busy);
    summary();
    $finish;
  end

  initial begin
    #10ms;
    fail("time-out");
    summary();
    $finish;
  end

endmodule
