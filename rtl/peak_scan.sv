module peak_scan (
  input  logic clock,
  input  logic reset,
  input  logic [7:0] vote_done,
  output logic scan_own,
  output logic scan_read,
  output logic [7:0] scan_address,
  input  logic [1023:0] scan_counts,
  input  logic [7:0] peak_threshold,
  input  logic [39:0] radius,
  output logic candidate_valid,
  input  logic candidate_ready,
  output logic [56:0] candidate_data
);

  typedef enum logic [1:0] {IDLE, OWN, SCAN} state_t;
  state_t state;
  logic [8:0] step;
  logic [7:0] threshold;
  logic [1:0][39:0] radii;
  logic scan_half;
  logic [1:0] halves_held;
  logic [1:0] events_waiting;
  logic scan_start, scan_end;
  logic walk_start, walk_release;
  logic writing;

  // The snapshot has two halves. A scan may start while the other half is walked, and
  // waits only when both halves still hold an event that is not fully read.
  assign scan_start = state == IDLE && &vote_done && halves_held != 2'd2;
  assign scan_end = state == SCAN && step == 9'd258;
  assign writing = state == SCAN && step >= 9'd2 && step < 9'd258;

  // sequencer; reads 0 to 255, counts return two cycles later and are written one cycle
  // after that, so the last write falls in step 258
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      step <= '0;
      scan_half <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (scan_start) begin
            state <= OWN;
            threshold <= peak_threshold;
            radii[scan_half] <= radius;
          end
        OWN: begin
          state <= SCAN;
          step <= '0;
        end
        SCAN: begin
          step <= step + 9'd1;
          if (scan_end) begin
            state <= IDLE;
            scan_half <= !scan_half;
          end
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  assign scan_own = state == OWN || (state == SCAN && step < 9'd258);
  assign scan_read = state == SCAN && step < 9'd256;
  assign scan_address = step[7:0];

  // walk and send of the oldest scanned event
  typedef enum logic [1:0] {REST, WALK, SEND} phase_t;
  phase_t phase;
  logic walk_half;
  logic walk_done;
  logic sent;

  assign walk_start = phase == REST && events_waiting != '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= REST;
      walk_half <= 1'b0;
      halves_held <= '0;
      events_waiting <= '0;
    end else begin
      halves_held <= halves_held + 2'(scan_start) - 2'(walk_release);
      events_waiting <= events_waiting + 2'(scan_end) - 2'(walk_start);
      case (phase)
        REST:
          if (walk_start)
            phase <= WALK;
        WALK:
          if (walk_done)
            phase <= SEND;
        SEND:
          if (sent) begin
            phase <= REST;
            walk_half <= !walk_half;
          end
        default:
          phase <= REST;
      endcase
    end
  end

  // counts in, hot flags
  logic [1023:0] counts;
  logic [7:0] counts_tile;
  logic counts_valid;
  logic [7:0][15:0] hot;

  always_ff @(posedge clock) begin
    counts_valid <= !reset && state == SCAN && step >= 9'd2 && step < 9'd258;
    counts <= scan_counts;
    counts_tile <= 8'(step - 9'd2);
  end

  always_comb
    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 16; b++)
        hot[p][b] = counts[128*p + 8*b +: 8] >= threshold;

  // hot tiles, one 16-bit mask per tile row
  logic [15:0] hot_rows [2][16];
  logic [14:0] row_bits;
  logic tile_hot;

  assign tile_hot = |hot;

  always_ff @(posedge clock)
    if (counts_valid) begin
      row_bits[counts_tile[3:0]] <= tile_hot;
      if (counts_tile[3:0] == 4'd15)
        hot_rows[scan_half][counts_tile[7:4]] <= {tile_hot, row_bits};
    end

  // snapshot memories, one address for every plane
  logic ram_enable;
  logic ram_write;
  logic [3:0][9:0] ram_address_a, ram_address_b;
  logic [7:0][3:0][17:0] data_a, data_b;

  for (genvar p = 0; p < 8; p++) begin : plane
    scan_snapshot snapshot (
      .clock,
      .enable(ram_enable),
      .write(ram_write),
      .address_a(ram_address_a),
      .address_b(ram_address_b),
      .counts(counts[128*p +: 128]),
      .hot(hot[p]),
      .data_a(data_a[p]),
      .data_b(data_b[p])
    );
  end

  // walk over the hot tiles, their hot cells and the hot planes of each cell
  typedef enum logic [2:0] {W_ROW, W_TILE, W_FLAGS, W_SETTLE, W_FIRST, W_PLANE, W_END} walk_t;
  walk_t walk;
  logic [3:0] row;
  logic [15:0] row_mask;
  logic [3:0] tile_x;
  logic [1:0] wait_count;
  logic [15:0][7:0] cell_planes;
  logic [7:0] plane_mask;
  logic [5:0] cell_x, cell_y;
  logic [4:0] outstanding;
  logic room;
  logic [2:0] plane_next;
  logic plane_last;
  logic cell_issue;

  function automatic logic [3:0] first16(input logic [15:0] value);
    first16 = '0;
    for (int i = 15; i >= 0; i--)
      if (value[i])
        first16 = 4'(i);
  endfunction

  function automatic logic [2:0] first8(input logic [7:0] value);
    first8 = '0;
    for (int i = 7; i >= 0; i--)
      if (value[i])
        first8 = 3'(i);
  endfunction

  assign room = outstanding < 5'd15;
  assign plane_next = first8(plane_mask);
  assign plane_last = (plane_mask & (plane_mask - 8'd1)) == '0;

  // next hot cell of the tile and its window address, registered, without the cell that
  // is issued in the same cycle
  logic following_valid;
  logic [3:0] following_cell;
  logic [7:0] following_planes;
  logic [5:0] following_x, following_y;
  logic [3:0][9:0] following_a, following_b;

  always_ff @(posedge clock) begin
    logic [15:0] any;
    logic [3:0] k;
    logic [5:0] fx, fy;
    for (int i = 0; i < 16; i++)
      any[i] = |cell_planes[i] && !(cell_issue && following_cell == 4'(i));
    k = first16(any);
    fx = {tile_x, k[1:0]};
    fy = {row, k[3:2]};
    following_valid <= any != '0;
    following_cell <= k;
    following_planes <= cell_planes[k];
    following_x <= fx;
    following_y <= fy;
    for (int g = 0; g < 4; g++) begin
      logic [1:0] offset;
      logic [3:0] column;
      // group g holds column x - 1, x or x + 1 of the window, or none of them
      offset = 2'(g) - fx[1:0];
      column = fx[5:2] + 4'(offset != 2'd3 && 3'(fx[1:0]) + 3'(offset) > 3'd3)
               - 4'(offset == 2'd3 && fx[1:0] == 2'd0);
      following_a[g] <= {walk_half, 5'(6'(fy - 6'd1) >> 1), column};
      following_b[g] <= {walk_half, 5'((7'(fy) + 7'd1) >> 1), column};
    end
  end

  // plane tokens, delayed by one cycle to meet the data of the read before them, and by
  // one more for the band registers
  logic token_valid;
  logic [2:0] token_plane;
  logic [5:0] token_x, token_y;
  logic delay_valid, band_valid;
  logic [2:0] delay_plane, band_plane;
  logic [5:0] delay_x, delay_y, band_x, band_y;
  logic [7:0] write_tile;

  assign write_tile = 8'(step - 9'd2);
  assign cell_issue = phase == WALK && !writing && following_valid
                      && (walk == W_FIRST || (walk == W_PLANE && room && plane_last));

  always_ff @(posedge clock) begin
    ram_enable <= 1'b0;
    ram_write <= 1'b0;
    token_valid <= 1'b0;

    // scan writes
    if (writing) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      for (int g = 0; g < 4; g++) begin
        ram_address_a[g] <= {scan_half, write_tile[7:4], 1'b0, write_tile[3:0]};
        ram_address_b[g] <= {scan_half, write_tile[7:4], 1'b1, write_tile[3:0]};
      end
    end

    // The scan writes both ports of every snapshot memory, so the walk holds while it
    // writes. Reads already made are kept, because a write leaves the output register
    // of a port in NORMAL write mode as it was.
    if (reset || phase != WALK) begin
      walk <= W_ROW;
      row <= '0;
    end else if (!(writing && (walk == W_TILE || walk == W_FIRST || walk == W_PLANE))) begin
      case (walk)
        W_ROW: begin
          row_mask <= hot_rows[walk_half][row];
          walk <= W_TILE;
        end
        W_TILE:
          if (row_mask != '0) begin
            tile_x <= first16(row_mask);
            row_mask[first16(row_mask)] <= 1'b0;
            ram_enable <= 1'b1;
            for (int g = 0; g < 4; g++) begin
              ram_address_a[g] <= {walk_half, row, 1'b0, first16(row_mask)};
              ram_address_b[g] <= {walk_half, row, 1'b1, first16(row_mask)};
            end
            wait_count <= '0;
            walk <= W_FLAGS;
          end else if (row == 4'd15) begin
            walk <= W_END;
          end else begin
            row <= row + 4'd1;
            walk <= W_ROW;
          end
        W_FLAGS: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            for (int p = 0; p < 8; p++)
              for (int g = 0; g < 4; g++) begin
                cell_planes[g][p] <= data_a[p][g][8];
                cell_planes[4 + g][p] <= data_a[p][g][17];
                cell_planes[8 + g][p] <= data_b[p][g][8];
                cell_planes[12 + g][p] <= data_b[p][g][17];
              end
            walk <= W_SETTLE;
          end
        end
        W_SETTLE:
          walk <= W_FIRST;
        W_FIRST:
          walk <= following_valid ? W_PLANE : W_TILE;
        W_PLANE:
          if (room) begin
            token_valid <= 1'b1;
            token_plane <= plane_next;
            token_x <= cell_x;
            token_y <= cell_y;
            plane_mask[plane_next] <= 1'b0;
            if (plane_last && !following_valid)
              walk <= W_TILE;
          end
        default:
          ;
      endcase

      // next cell, at the last token of the cell before
      if (cell_issue) begin
        cell_x <= following_x;
        cell_y <= following_y;
        plane_mask <= following_planes;
        cell_planes[following_cell] <= '0;
        ram_enable <= 1'b1;
        ram_address_a <= following_a;
        ram_address_b <= following_b;
      end
    end

    delay_valid <= token_valid && !reset;
    delay_plane <= token_plane;
    delay_x <= token_x;
    delay_y <= token_y;
    band_valid <= delay_valid && !reset;
    band_plane <= delay_plane;
    band_x <= delay_x;
    band_y <= delay_y;
  end

  // window and test
  logic window_valid;
  logic [2:0] window_plane;
  logic [5:0] window_x, window_y;
  logic [8:0][7:0] window;
  logic [8:0] window_present;

  logic [3:0][3:0][7:0] band_low, band_own, band_high;

  scan_band band (
    .clock, .data_a, .data_b, .plane(delay_plane),
    .low(band_low), .own(band_own), .high(band_high)
  );

  scan_window windows (
    .clock, .reset, .band(band_own),
    .slot_valid(band_valid),
    .slot_plane(band_plane),
    .slot_x(band_x),
    .slot_y(band_y),
    .window_valid, .window_plane, .window_x, .window_y, .window, .window_present
  );

  logic [7:0] low_top, low_center, high_top, high_center;

  scan_neighbor low (
    .clock, .band(band_low), .slot_x(band_x), .slot_y(band_y),
    .top(low_top), .center(low_center)
  );

  scan_neighbor high (
    .clock, .band(band_high), .slot_x(band_x), .slot_y(band_y),
    .top(high_top), .center(high_center)
  );

  logic record_valid;
  logic record_pass;
  logic [72:0] record;

  scan_evaluate evaluate (
    .clock, .reset, .window_valid, .window_plane, .window_x, .window_y, .window,
    .window_present, .low_top, .low_center, .high_top, .high_center,
    .record_valid, .record_pass, .record
  );

  // candidate queue
  logic [72:0] queue [16];
  logic [3:0] queue_write, queue_read;
  logic [4:0] queue_size;
  logic queue_pop;
  logic queue_push;

  assign queue_push = record_valid && record_pass;

  always_ff @(posedge clock)
    if (queue_push)
      queue[queue_write] <= record;

  // the head of the queue is dropped when its list is full of stronger candidates, and
  // is otherwise given to a free refinement unit
  logic stage_valid;
  logic [72:0] stage;
  logic stage_drop;
  logic stage_given;
  logic [1:0] refine_ready;
  logic [7:0] lists_full;
  logic [7:0][19:0] lists_tail;
  logic [19:0] stage_key, tail_key;

  assign stage_key = {stage[57:50], ~stage[63:58], ~stage[69:64]};
  assign tail_key = {lists_tail[stage[72:70]][19:12], ~lists_tail[stage[72:70]][11:0]};
  assign stage_drop = stage_valid && lists_full[stage[72:70]] && !(stage_key > tail_key);
  assign stage_given = stage_valid && !stage_drop && |refine_ready;
  assign queue_pop = queue_size != '0 && (!stage_valid || stage_drop || stage_given);

  always_ff @(posedge clock) begin
    if (queue_pop)
      stage <= queue[queue_read];
    if (reset || phase == REST) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_size <= '0;
      outstanding <= '0;
      stage_valid <= 1'b0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 4'd1;
      if (queue_pop)
        queue_read <= queue_read + 4'd1;
      queue_size <= queue_size + 5'(queue_push) - 5'(queue_pop);
      if (queue_pop)
        stage_valid <= 1'b1;
      else if (stage_drop || stage_given)
        stage_valid <= 1'b0;
      outstanding <= outstanding + 5'(token_valid)
                     - 5'(record_valid && !record_pass) - 5'(stage_drop) - 5'(stage_given);
    end
  end

  // two refinement units and the lists
  logic [1:0] refine_idle;
  logic [1:0] entry_valid;
  logic [1:0][52:0] entry;
  logic lists_ready;
  logic lists_idle;

  for (genvar k = 0; k < 2; k++) begin : unit
    scan_refine refine (
      .clock, .reset, .radius(radii[walk_half]),
      .record_valid(stage_valid && !stage_drop && (k == 0 || !refine_ready[0])),
      .record_ready(refine_ready[k]),
      .record(stage),
      .entry_valid(entry_valid[k]),
      .entry_ready(lists_ready && (k == 0 || !entry_valid[0])),
      .entry(entry[k]),
      .idle(refine_idle[k])
    );
  end

  scan_lists lists (
    .clock, .reset,
    .clear(walk_start),
    .entry_valid(|entry_valid), .entry_ready(lists_ready),
    .entry(entry_valid[0] ? entry[0] : entry[1]),
    .idle(lists_idle), .full(lists_full), .tail(lists_tail),
    .send(phase == WALK && walk_done),
    .sent,
    .candidate_valid, .candidate_ready, .candidate_data
  );

  assign walk_release = phase == WALK && walk == W_TILE && row_mask == '0 && row == 4'd15
                        && !writing;
  assign walk_done = walk == W_END && outstanding == '0 && &refine_idle && lists_idle;

endmodule
