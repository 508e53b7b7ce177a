`timescale 1ps/1ps

module sdram_controller_tb;

  localparam int PERIOD = 10000;
  localparam int T_CO = 4500;
  localparam int PHASE = 5000;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic reset_power = 1'b1;
  always #(PERIOD / 2) clock = ~clock;

  logic spy_held = 1'b0;
  logic spy_valid = 1'b0;
  logic spy_read;
  logic [31:0] spy_word = '0;
  logic [22:0] write_pointer;
  logic [22:0] read_pointer = '0;
  logic read_request = 1'b0;
  logic [22:0] read_address = '0;
  logic read_done, read_word_valid;
  logic [2:0] read_word_index;
  logic [31:0] read_data;
  logic ready;
  logic [15:0] dq_out, dq_in;
  logic dq_enable;
  logic cke_reg, cs_reg, ras_reg, cas_reg, we_reg;
  logic [1:0] ba_reg, dqm_reg;
  logic [12:0] a_reg;

  sdram_controller #(.INIT_CYCLES(10100), .CAPTURE_DELAY(4)) dut (
    .clock(clock), .reset(reset), .reset_power(reset_power), .spy_held(spy_held),
    .spy_valid(spy_valid), .spy_read(spy_read), .spy_word(spy_word),
    .write_pointer(write_pointer), .read_pointer(read_pointer),
    .read_request(read_request), .read_address(read_address), .read_done(read_done),
    .read_word_valid(read_word_valid), .read_word_index(read_word_index), .read_data(read_data),
    .ready(ready),
    .sdram_cke(cke_reg), .sdram_cs_n(cs_reg), .sdram_ras_n(ras_reg), .sdram_cas_n(cas_reg), .sdram_we_n(we_reg),
    .sdram_ba(ba_reg), .sdram_a(a_reg), .sdram_dqm(dqm_reg), .dq_out(dq_out), .dq_enable(dq_enable), .dq_in(dq_in)
  );

  // The sequencer decides on registered flags of its wait counter; they must equal the
  // compares they replace in every cycle once the counter has been loaded by a reset.
  int flag_errors = 0;
  logic counter_loaded = 1'b0;

  always @(posedge clock) begin
    if (reset) counter_loaded <= 1'b1;
    if (counter_loaded && !reset
        && (dut.wait_zero !== (dut.wait_count == 15'd0) || dut.wait_column !== (dut.wait_count == 15'd6))) begin
      if (flag_errors < 5)
        $display("wait flags %b %b against wait_count %0d", dut.wait_zero, dut.wait_column, dut.wait_count);
      flag_errors++;
    end
  end

  // the pin clock is the controller clock shifted by PHASE; both leave through I/O registers
  logic clock_pin = 1'b0;
  initial begin
    #(PERIOD / 2 + PHASE);
    forever begin
      clock_pin = ~clock_pin;
      #(PERIOD / 2);
    end
  end

  logic clk_io, cke_io, cs_io, ras_io, cas_io, we_io;
  logic [1:0] ba_io, dqm_io;
  logic [12:0] a_io;
  wire [15:0] dq_io;

  sdram_io pads (
    .clock(clock), .clock_pin(clock_pin),
    .cke(cke_reg), .cs_n(cs_reg), .ras_n(ras_reg), .cas_n(cas_reg), .we_n(we_reg), .ba(ba_reg), .a(a_reg),
    .dqm(dqm_reg), .dq_out(dq_out), .dq_enable(dq_enable), .dq_in(dq_in),
    .sdram_clk(clk_io), .sdram_cke(cke_io), .sdram_cs_n(cs_io), .sdram_ras_n(ras_io), .sdram_cas_n(cas_io),
    .sdram_we_n(we_io), .sdram_ba(ba_io), .sdram_a(a_io), .sdram_dqm(dqm_io), .sdram_dq(dq_io)
  );

  // pad and board delays
  logic pin_clock, cke_pin, cs_pin, ras_pin, cas_pin, we_pin;
  logic [1:0] ba_pin, dqm_pin;
  logic [12:0] a_pin;
  assign #(T_CO) {pin_clock, cke_pin, cs_pin, ras_pin, cas_pin, we_pin, ba_pin, dqm_pin, a_pin} =
      {clk_io, cke_io, cs_io, ras_io, cas_io, we_io, ba_io, dqm_io, a_io};

  sdram_model memory (.clk(pin_clock), .cke(cke_pin), .cs_n(cs_pin), .ras_n(ras_pin), .cas_n(cas_pin),
                      .we_n(we_pin), .ba(ba_pin), .a(a_pin), .dqm(dqm_pin), .dq(dq_io));

  int failures = 0;
  logic [31:0] written [int];

  task automatic push(input logic [31:0] word);
    spy_word = word;
    spy_valid = 1'b1;
    do @(posedge clock); while (!spy_read);
    #1 spy_valid = 1'b0;
  endtask

  // a read returns the words from its address to the end of the group of eight, each once
  // and in order, and the group's other words are checked against what was written
  logic [31:0] group_words [8];
  logic [7:0] group_seen;
  int burst_errors = 0;

  always @(posedge clock)
    if (read_word_valid) begin
      group_words[read_word_index] = read_data;
      if (group_seen[read_word_index]) burst_errors++;
      group_seen[read_word_index] = 1'b1;
    end

  task automatic read_word(input logic [22:0] address, output logic [31:0] value);
    group_seen = '0;
    read_address = address;
    read_request = 1'b1;
    do @(posedge clock); while (!read_done);
    value = group_words[address[2:0]];
    if (group_seen != 8'hFF << address[2:0]) begin
      $display("read of word %0d filled the group words %b", address, group_seen);
      burst_errors++;
    end
    for (int i = int'(address[2:0]) + 1; i < 8; i++)
      if (written.exists(int'({address[22:3], 3'(i)})) && group_words[i] !== written[int'({address[22:3], 3'(i)})]) begin
        $display("read of word %0d: word %0d of the group %h, written %h", address, i, group_words[i],
                 written[int'({address[22:3], 3'(i)})]);
        burst_errors++;
      end
    read_request = 1'b0;
    do @(posedge clock); while (read_done);
  endtask

  // a frame record of a header and its hit words, the words also kept in written
  task automatic push_record(input int first, input int hits);
    written[first] = {4'hA, 1'b0, 3'(first), 16'(first), 8'(hits)};
    push(written[first]);
    for (int h = 1; h <= hits; h++) begin
      written[first + h] = 32'h0500_0000 ^ ((first + h) * 32'h0101_0101) ^ ((first + h) << 20);
      push(written[first + h]);
    end
  endtask

  task automatic expect_word(input logic [22:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_word(address, value);
    if (value !== expected) begin
      $display("%s: word %0d read %h, expected %h", what, address, value, expected);
      failures++;
    end
  endtask

  task automatic expect_pointer(input logic [22:0] expected, input string what);
    if (write_pointer != expected) begin
      $display("%s: write pointer %0d, expected %0d", what, write_pointer, expected);
      failures++;
    end
  endtask

  initial begin
    logic [31:0] value;
    repeat (5) @(posedge clock);
    reset = 1'b0;
    reset_power = 1'b0;
    wait (ready);

    // spy records then host reads; the pointer moves a record at a time
    for (int first = 0; first < 64; first += 4) begin
      written[first] = {4'hA, 1'b0, 3'(first), 16'(first), 8'd3};
      push(written[first]);
      for (int h = 1; h <= 3; h++) begin
        if (h == 3) begin
          repeat (12) @(posedge clock);
          expect_pointer(23'(first), "inside a record");
        end
        written[first + h] = 32'h0600_0000 + 32'(first + h);
        push(written[first + h]);
      end
    end
    repeat (20) @(posedge clock);
    if (write_pointer != 23'd64) begin
      $display("write pointer %0d, expected 64", write_pointer);
      failures++;
    end
    for (int i = 0; i < 64; i++) begin
      read_word(23'(i), value);
      if (value !== written[i]) begin
        $display("word %0d read %h, expected %h", i, value, written[i]);
        failures++;
      end
    end

    // ring full: the writer stops one word before the read pointer
    read_pointer = 23'd70;
    push_record(64, 4);
    spy_word = 32'hB000BAD0;
    spy_valid = 1'b1;
    repeat (200) @(posedge clock);
    if (write_pointer != 23'd69 || spy_read) begin
      $display("full ring: write pointer %0d, expected 69", write_pointer);
      failures++;
    end
    spy_valid = 1'b0;

    // refresh keeps running through 200 us of idle time
    repeat (20000) @(posedge clock);
    read_word(23'd3, value);
    if (value !== written[3]) begin
      $display("after idle: word 3 read %h, expected %h", value, written[3]);
      failures++;
    end

    // a hold of the crossing inside a record: the record is dropped and a gap marker with
    // frames skipped 0 takes its place
    read_pointer = 23'd69;
    repeat (20) @(posedge clock);
    push_record(69, 1);
    push({4'hA, 1'b0, 3'd1, 16'd71, 8'd5});
    push(32'h0700_0001);
    repeat (12) @(posedge clock);
    spy_held = 1'b1;
    repeat (20) @(posedge clock);
    spy_held = 1'b0;
    push_record(72, 1);
    repeat (20) @(posedge clock);
    expect_pointer(23'd74, "after a hold");
    written[71] = 32'hB000_0000;
    expect_word(23'd71, 32'hB000_0000, "marker after a hold");
    expect_word(23'd72, written[72], "record after a hold");

    // reset in mid-record, then a write in the first cycle after it ends; the pointers
    // are kept and the marker is written first
    read_pointer = 23'd74;
    repeat (20) @(posedge clock);
    fork
      push_record(74, 8);
      begin
        repeat (30) @(posedge clock);
        reset = 1'b1;
      end
    join_any
    disable fork;
    spy_valid = 1'b0;
    @(posedge clock);
    reset = 1'b0;
    if (ready) begin
      $display("controller ready right after reset");
      failures++;
    end
    expect_pointer(23'd74, "right after reset");
    for (int i = 75; i <= 82; i++) written.delete(i);
    written[74] = 32'hB000_0000;
    written[75] = 32'hB000_0003;
    wait (ready);
    push(32'hB000_0003);
    repeat (20) @(posedge clock);
    expect_pointer(23'd76, "after reset");
    expect_word(23'd74, 32'hB000_0000, "marker after reset");
    expect_word(23'd75, 32'hB000_0003, "first word after reset");

    // the power-up reset clears the pointer and writes no marker
    reset = 1'b1;
    reset_power = 1'b1;
    repeat (5) @(posedge clock);
    reset = 1'b0;
    reset_power = 1'b0;
    read_pointer = 23'd0;
    repeat (5) @(posedge clock);
    expect_pointer(23'd0, "power-up reset");
    wait (ready);
    push(32'h3333_0000);
    repeat (20) @(posedge clock);
    expect_pointer(23'd1, "after the power-up reset");
    expect_word(23'd0, 32'h3333_0000, "after the power-up reset");

    failures += memory.errors;
    failures += burst_errors;
    failures += flag_errors;
    $display("sdram_controller_tb: %0d wait flag errors", flag_errors);
    $display("sdram_controller_tb: %0d refreshes, %0d model errors, %0d failures", memory.refreshes, memory.errors, failures);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #(5_000_000_000);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
