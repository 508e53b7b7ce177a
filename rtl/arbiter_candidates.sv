module arbiter_candidates (
  input  logic clock,
  input  logic reset,
  input  logic candidate_valid,
  output logic candidate_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [56:0] candidate_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic event_full,
  output logic [5:0] event_count,
  input  logic [4:0] read_slot,
  input  logic [1:0] read_word,
  output logic [17:0] read_data,
  input  logic release_event
);

  logic collect_buffer = 1'b0, work_buffer = 1'b0;
  logic [1:0] full = '0;
  logic [5:0] kept [2];
  initial foreach (kept[i]) kept[i] = '0;
  logic [5:0] size = '0;
  logic [22:0] weakest_key = '0;
  logic [4:0] weakest_slot = '0;
  logic [1:0] write_phase = '0;
  logic [4:0] target_slot = '0;
  logic [29:0] refined = '0;
  logic closing = 1'b0, finish;

  logic scanning = 1'b0;
  logic [4:0] scan_slot = '0, scan_weakest_slot = '0;
  logic [22:0] scan_weakest_key = '0, scan_key;

  logic [22:0] keys [32];

  logic accept, keep, last, empty;
  logic [22:0] key;
  logic [4:0] slot;

  // strength order: count descending, then (p, y, x) ascending
  assign key = {candidate_data[39:32], ~candidate_data[54:52], ~candidate_data[45:40],
                ~candidate_data[51:46]};
  assign last = candidate_data[56];
  assign empty = candidate_data[55];

  assign candidate_ready = !reset && !full[collect_buffer] && write_phase == 2'd0 && !scanning
                           && !closing;
  assign accept = candidate_valid && candidate_ready;
  assign keep = accept && !empty && (!size[5] || key > weakest_key);
  assign slot = size[5] ? weakest_slot : size[4:0];
  assign finish = closing && write_phase == 2'd0 && !scanning;

  assign event_full = full[work_buffer];
  assign event_count = kept[work_buffer];

  // intake
  always_ff @(posedge clock) begin
    if (reset) begin
      size <= '0;
      write_phase <= 2'd0;
      closing <= 1'b0;
      collect_buffer <= 1'b0;
      weakest_key <= '0;
      weakest_slot <= '0;
    end else begin
      if (keep) begin
        target_slot <= slot;
        refined <= candidate_data[29:0];
        write_phase <= 2'd1;
        if (!size[5]) begin
          size <= size + 6'd1;
          if (size == 6'd0 || key < weakest_key) begin
            weakest_key <= key;
            weakest_slot <= slot;
          end
        end
      end else if (write_phase != 2'd0)
        write_phase <= write_phase == 2'd2 ? 2'd0 : 2'd2;

      if (accept && last)
        closing <= 1'b1;

      if (scanning && scan_slot == 5'd31) begin
        weakest_key <= scan_key < scan_weakest_key ? scan_key : scan_weakest_key;
        weakest_slot <= scan_key < scan_weakest_key ? scan_slot : scan_weakest_slot;
      end

      if (finish) begin
        closing <= 1'b0;
        size <= '0;
        collect_buffer <= !collect_buffer;
      end
    end
  end

  always_ff @(posedge clock)
    if (keep)
      keys[slot] <= key;

  // search for the weakest after a replacement
  assign scan_key = keys[scan_slot];

  always_ff @(posedge clock) begin
    if (reset) begin
      scanning <= 1'b0;
      scan_slot <= '0;
    end else if (keep && size[5]) begin
      scanning <= 1'b1;
      scan_slot <= '0;
    end else if (scanning) begin
      scan_slot <= scan_slot + 5'd1;
      if (scan_slot == 5'd31)
        scanning <= 1'b0;
    end
  end

  // No candidate is taken while scanning, so the running minimum needs no term of the
  // intake: its enable stays off the key comparison of the candidate stage.
  always_ff @(posedge clock)
    if (scanning && (scan_slot == 5'd0 || scan_key < scan_weakest_key)) begin
      scan_weakest_key <= scan_key;
      scan_weakest_slot <= scan_slot;
    end

  // hand-over between the collecting and the working buffer
  always_ff @(posedge clock) begin
    if (reset) begin
      full <= 2'b00;
      work_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++)
        if (finish && collect_buffer == b[0])
          full[b] <= 1'b1;
        else if (release_event && work_buffer == b[0])
          full[b] <= 1'b0;
      if (release_event)
        work_buffer <= !work_buffer;
    end
  end

  always_ff @(posedge clock)
    if (finish)
      kept[collect_buffer] <= size;

  // candidate words: 0 {p, y, x}, 1 {x16, y16[9:2]}, 2 {y16[1:0], r16}
  logic write_enable;
  logic [9:0] write_address;
  logic [17:0] write_data;

  always_comb begin
    write_enable = keep || write_phase != 2'd0;
    write_address = {2'b00, collect_buffer, keep ? slot : target_slot, keep ? 2'd0 : write_phase};
    case (write_phase)
      2'd1: write_data = {refined[29:20], refined[19:12]};
      2'd2: write_data = {6'd0, refined[11:0]};
      default: write_data = {3'd0, candidate_data[54:52], candidate_data[45:40], candidate_data[51:46]};
    endcase
  end

  arbiter_ram memory (
    .clock(clock),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_address({2'b00, work_buffer, read_slot, read_word}),
    .read_data(read_data)
  );

endmodule
