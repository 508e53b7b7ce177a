`timescale 1ps/1ps

// icarus variant of sim/models/sdram_model.sv: icarus 13 has no associative arrays, so the
// memory is a direct-mapped window of 64K words with an address tag per word and the read
// beats sit in a ring of 16 slots. A write that evicts another address is reported as an
// error, which a short run never reaches.

// x16 SDR SDRAM, 4 banks x 8192 rows x 512 columns, CAS latency 2 or 3, bursts of 1 to 8.
// Assumed datasheet figures of a 133 MHz part, in ps.
module sdram_model #(
  parameter int T_AC = 5400,
  parameter int T_OH = 2700,
  parameter int T_RCD = 15000,
  parameter int T_RP = 15000,
  parameter int T_RC = 60000,
  parameter int T_RAS = 37000,
  parameter int T_WR = 14000,
  parameter int T_RFC = 66000,
  parameter longint T_REFRESH_WINDOW = 64_000_000_000,
  parameter int INIT_TIME = 100_000_000
) (
  input  logic clk,
  input  logic cke,
  input  logic cs_n,
  input  logic ras_n,
  input  logic cas_n,
  input  logic we_n,
  input  logic [1:0] ba,
  input  logic [12:0] a,
  input  logic [1:0] dqm,
  inout  wire  [15:0] dq
);

  localparam int WINDOW_BITS = 16;
  logic [15:0] memory [0:(1 << WINDOW_BITS) - 1];
  int memory_tag [0:(1 << WINDOW_BITS) - 1];
  int errors = 0;
  int refreshes = 0;
  logic mode_set = 1'b0;
  int cas_latency = 3;
  int burst_length = 1;
  logic [3:0] row_open = '0;
  logic [12:0] open_row [4];
  longint last_active [4];
  longint last_precharge [4];
  longint last_write_end [4];
  longint last_refresh = 0;
  longint first_command = -1;

  // read data: a beat sampled at edge m is driven from edge m-1 + T_AC to edge m + T_OH
  logic [15:0] read_beats [0:15];
  longint read_edge [0:15];
  longint edge_count = 0;
  logic [15:0] out_data = '0;
  logic out_enable = 1'b0;
  assign dq = out_enable ? out_data : 16'hzzzz;

  function automatic int index(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    return {bank, row, column};
  endfunction

  function automatic bit beat_exists(input longint edge_number);
    return read_edge[edge_number % 16] == edge_number;
  endfunction

  function automatic logic [15:0] stored(input int address);
    return memory_tag[address % (1 << WINDOW_BITS)] == address ? memory[address % (1 << WINDOW_BITS)] : 16'hDEAD;
  endfunction

  // byte lanes of a write, with the window slot claimed first
  task automatic store(input int address, input logic [1:0] mask, input logic [15:0] data);
    int slot;
    slot = address % (1 << WINDOW_BITS);
    if (memory_tag[slot] != address) begin
      if (memory_tag[slot] >= 0) fail("write outside the simulated window");
      memory_tag[slot] = address;
      memory[slot] = 16'hDEAD;
    end
    if (!mask[0]) memory[slot][7:0] = data[7:0];
    if (!mask[1]) memory[slot][15:8] = data[15:8];
  endtask

  task automatic fail(input string message);
    errors++;
    $display("%0t sdram_model: %s", $time, message);
  endtask

  initial begin
    for (int slot = 0; slot < (1 << WINDOW_BITS); slot++) memory_tag[slot] = -1;
    for (int slot = 0; slot < 16; slot++) read_edge[slot] = -1;
    for (int bank = 0; bank < 4; bank++) begin
      last_active[bank] = -1_000_000;
      last_precharge[bank] = -1_000_000;
      last_write_end[bank] = -1_000_000;
    end
  end

  task automatic schedule_output(input longint edge_now);
    fork
      begin
        #(T_OH);
        if (!beat_exists(edge_now + 1)) out_enable = 1'b0;
        else out_data = 16'hxxxx;
        if (beat_exists(edge_now)) read_edge[edge_now % 16] = -1;
      end
      begin
        #(T_AC);
        if (beat_exists(edge_now + 1)) begin
          out_data = read_beats[(edge_now + 1) % 16];
          out_enable = 1'b1;
`ifdef SDRAM_TRACE
          $display("%0t sdram_model: drive %h", $time, out_data);
`endif
        end
      end
    join_none
  endtask

  task automatic queue_read(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column,
                            input int latency, input int length);
    for (int beat = 0; beat < length; beat++) begin
      logic [8:0] col;
      col = {column[8:3], 3'(column[2:0] + beat)};
      read_beats[(edge_count + latency + beat) % 16] = stored(index(bank, row, col));
      read_edge[(edge_count + latency + beat) % 16] = edge_count + latency + beat;
    end
  endtask

  logic write_active = 1'b0;
  int write_beat;
  logic [1:0] write_bank;
  logic [12:0] write_row;
  logic [8:0] write_column;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    schedule_output(edge_count);

    if (write_active) begin
      if (write_beat < burst_length) begin
        logic [8:0] col;
        col = {write_column[8:3], 3'(write_column[2:0] + write_beat)};
        store(index(write_bank, write_row, col), dqm, dq);
        write_beat++;
      end
      if (write_beat >= burst_length) begin
        write_active = 1'b0;
        last_write_end[write_bank] = $time;
      end
    end

    if (cke && !cs_n) begin
`ifdef SDRAM_TRACE
      if ({ras_n, cas_n, we_n} != 3'b111)
        $display("%0t sdram_model: command %b bank %0d address %h dq %h", $time, {ras_n, cas_n, we_n}, ba, a, dq);
`endif
      if (first_command < 0) first_command = $time;
      case ({ras_n, cas_n, we_n})
        3'b011: begin
          if (!mode_set) fail("ACTIVE before mode register set");
          if (row_open[ba]) fail($sformatf("ACTIVE to open bank %0d", ba));
          if ($time - last_precharge[ba] < T_RP) fail("tRP violated");
          if ($time - last_active[ba] < T_RC) fail("tRC violated");
          if ($time - last_refresh < T_RFC) fail("tRFC violated");
          row_open[ba] = 1'b1;
          open_row[ba] = a;
          last_active[ba] = $time;
        end
        3'b101, 3'b100: begin
          if (!row_open[ba]) fail("READ or WRITE to a closed bank");
          if ($time - last_active[ba] < T_RCD) fail("tRCD violated");
          if (!we_n) begin
            write_active = 1'b1;
            write_beat = 0;
            write_bank = ba;
            write_row = open_row[ba];
            write_column = a[8:0];
            store(index(ba, open_row[ba], a[8:0]), dqm, dq);
            write_beat = 1;
            if (burst_length == 1) begin
              write_active = 1'b0;
              last_write_end[ba] = $time;
            end
          end else begin
            queue_read(ba, open_row[ba], a[8:0], cas_latency, burst_length);
          end
          if (a[10]) begin
            row_open[ba] = 1'b0;
            last_precharge[ba] = $time + longint'(burst_length) * 10000 + (we_n ? 0 : T_WR);
            if ($time - last_active[ba] + longint'(burst_length) * 10000 < T_RAS) fail("tRAS violated");
          end
        end
        3'b010: begin
          for (int bank = 0; bank < 4; bank++) begin
            if (a[10] || bank == ba) begin
              if (row_open[bank] && $time - last_write_end[bank] < T_WR) fail("tWR violated");
              row_open[bank] = 1'b0;
              last_precharge[bank] = $time;
            end
          end
        end
        3'b001: begin
          if (row_open != 0) fail("REFRESH with a bank open");
          for (int bank = 0; bank < 4; bank++)
            if ($time - last_precharge[bank] < T_RP) fail("tRP before REFRESH violated");
          if ($time - last_refresh < T_RFC) fail("tRFC violated");
          if ($time < INIT_TIME) fail("REFRESH before the power-up wait");
          last_refresh = $time;
          refreshes++;
        end
        3'b000: begin
          if (row_open != 0) fail("MODE with a bank open");
          if ($time < INIT_TIME) fail("MODE before the power-up wait");
          mode_set = 1'b1;
          cas_latency = int'(a[6:4]);
          burst_length = 1 << a[2:0];
          if (cas_latency != 2 && cas_latency != 3) fail("unsupported CAS latency");
          if (a[2:0] > 3) fail("unsupported burst length");
        end
        default: ;
      endcase
    end
  end

  // refresh gap: at most eight postponed refreshes of 7.8 us
  longint previous_refresh = -1;
  always @(posedge clk) begin
    if (mode_set && last_refresh != previous_refresh) begin
      if (previous_refresh > 0 && last_refresh - previous_refresh > 70_300_000) fail("refresh gap too long");
      previous_refresh = last_refresh;
    end
    if (mode_set && last_refresh > 0 && $time - last_refresh > 70_300_000) begin
      fail("no refresh for 70 us");
      last_refresh = $time;
    end
  end

endmodule
