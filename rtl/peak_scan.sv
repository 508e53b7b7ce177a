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

  // the planes register the scan address, so counts return three cycles after each read
  localparam int SCAN_LATENCY = 3;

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
  assign scan_end = state == SCAN && step == 9'(256 + SCAN_LATENCY);

  logic [7:0] write_tile;

  assign write_tile = 8'(step - 9'(SCAN_LATENCY));

  // sequencer; reads 0 to 255, counts return SCAN_LATENCY cycles later and are written
  // one cycle after that
  always_ff @(posedge clock) begin
    writing <= !reset && state == SCAN && step >= 9'(SCAN_LATENCY - 1) && step < 9'(256 + SCAN_LATENCY - 1);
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

  assign scan_own = state == OWN || (state == SCAN && step < 9'(256 + SCAN_LATENCY));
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
    counts_valid <= !reset && state == SCAN && step >= 9'(SCAN_LATENCY) && step < 9'(256 + SCAN_LATENCY);
    counts <= scan_counts;
    counts_tile <= 8'(step - 9'(SCAN_LATENCY));
  end

  always_comb
    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 16; b++)
        hot[p][b] = counts[128*p + 8*b +: 8] >= threshold;

  // hot tiles, one 16-bit mask per tile row, two cycles behind the snapshot writes
  logic [15:0] hot_rows [2][16];
  logic [14:0] row_bits;
  logic [7:0] plane_hot;
  logic tile_hot;
  logic [1:0] tile_valid;
  logic [1:0][7:0] tile_number;
  logic [1:0] tile_half;

  always_ff @(posedge clock) begin
    tile_valid <= {tile_valid[0], counts_valid && !reset};
    for (int p = 0; p < 8; p++)
      plane_hot[p] <= |hot[p];
    tile_hot <= |plane_hot;
    tile_number <= {tile_number[0], counts_tile};
    tile_half <= {tile_half[0], scan_half};
    if (tile_valid[1]) begin
      row_bits[tile_number[1][3:0]] <= tile_hot;
      if (tile_number[1][3:0] == 4'd15)
        hot_rows[tile_half[1]][tile_number[1][7:4]] <= {tile_hot, row_bits};
    end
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
      .data_a(data_a[p]),
      .data_b(data_b[p])
    );
  end

  // walk over the hot tiles, their hot cells and the hot planes of each cell
  typedef enum logic [1:0] {W_WAIT, W_PLANE, W_END} walk_t;
  walk_t walk;
  logic [3:0] row;
  logic [3:0] tile_x;
  logic [15:0][7:0] cell_planes;
  logic [7:0] plane_mask;
  logic [5:0] cell_x, cell_y;
  logic [4:0] outstanding;
  logic room;
  logic [2:0] plane_next;
  logic plane_last;
  logic cell_issue;
  logic take;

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

  // room is registered and misses the last two tokens, so the limit leaves space for them
  always_ff @(posedge clock)
    room <= outstanding < 5'd14;
  assign plane_next = first8(plane_mask);

  typedef struct packed {
    logic valid;
    logic [15:0] first;
    logic [7:0] planes;
    logic [5:0] x, y;
  } next_t;

  function automatic next_t find(input logic [15:0][7:0] planes, input logic [15:0] any,
                                 input logic [3:0] column_tile, input logic [3:0] row_tile);
    logic [3:0] k;
    k = first16(any);
    find.valid = any != '0;
    find.first = any & ~(any - 16'd1);
    find.planes = '0;
    for (int i = 0; i < 16; i++)
      find.planes |= find.first[i] ? planes[i] : 8'd0;
    find.x = {column_tile, k[1:0]};
    find.y = {row_tile, k[3:2]};
  endfunction

  // tile fetch; the hot flags of the next hot tile are read from their own memories while
  // the tile before is walked, and its first two hot cells are found before it is taken
  typedef enum logic [2:0] {F_ROW, F_TILE, F_WAIT, F_FIRST, F_AFTER, F_FULL, F_END} fetch_t;
  fetch_t fetch;
  logic [3:0] fetch_row;
  logic [15:0] fetch_mask;
  logic [3:0] fetch_x;
  logic [1:0] wait_count;
  logic flags_enable, flags_write;
  logic [8:0] flags_address;
  logic [7:0][15:0] flags;
  logic [15:0][7:0] next_planes;
  logic [15:0] next_any;
  next_t next_first, next_after;

  scan_flags tile_flags (
    .clock, .enable(flags_enable), .write(flags_write), .address(flags_address), .hot, .flags
  );

  always_ff @(posedge clock) begin
    flags_enable <= 1'b0;
    flags_write <= 1'b0;
    if (writing) begin
      flags_enable <= 1'b1;
      flags_write <= 1'b1;
      flags_address <= {scan_half, write_tile};
    end

    if (reset || phase != WALK) begin
      fetch <= F_ROW;
      fetch_row <= '0;
    end else begin
      case (fetch)
        F_ROW: begin
          fetch_mask <= hot_rows[walk_half][fetch_row];
          fetch <= F_TILE;
        end
        F_TILE:
          if (fetch_mask != '0) begin
            if (!writing) begin
              fetch_x <= first16(fetch_mask);
              fetch_mask[first16(fetch_mask)] <= 1'b0;
              flags_enable <= 1'b1;
              flags_address <= {walk_half, fetch_row, first16(fetch_mask)};
              wait_count <= '0;
              fetch <= F_WAIT;
            end
          end else if (fetch_row == 4'd15) begin
            fetch <= F_END;
          end else begin
            fetch_row <= fetch_row + 4'd1;
            fetch <= F_ROW;
          end
        F_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            for (int c = 0; c < 16; c++) begin
              logic [7:0] planes;
              for (int p = 0; p < 8; p++)
                planes[p] = flags[p][c];
              next_planes[c] <= planes;
              next_any[c] <= |planes;
            end
            fetch <= F_FIRST;
          end
        end
        F_FIRST: begin
          next_first <= find(next_planes, next_any, fetch_x, fetch_row);
          fetch <= F_AFTER;
        end
        F_AFTER: begin
          next_after <= find(next_planes, next_any & ~next_first.first, fetch_x, fetch_row);
          fetch <= F_FULL;
        end
        F_FULL:
          if (take)
            fetch <= F_TILE;
        default:
          ;
      endcase
    end
  end

  // next hot cell of the tile in hand. Both the first hot cell and the first one after
  // the cell now being issued are registered, so that the choice between them is the
  // only logic after an issue.
  next_t first_cell, after_issue, following;
  /* verilator lint_off UNUSEDSIGNAL */
  next_t source;
  /* verilator lint_on UNUSEDSIGNAL */
  logic issued, taken;
  logic [15:0] cell_any;

  always_ff @(posedge clock) begin
    first_cell <= find(cell_planes, cell_any, tile_x, row);
    after_issue <= find(cell_planes, cell_any & ~following.first, tile_x, row);
    issued <= cell_issue;
    taken <= take;
  end

  assign following = taken ? next_after : issued ? after_issue : first_cell;
  assign source = take ? next_first : following;

  // window address of the next cell
  logic [3:0][9:0] source_a, source_b;

  always_comb
    for (int g = 0; g < 4; g++) begin
      logic [1:0] offset;
      logic [3:0] column;
      // group g holds column x - 1, x or x + 1 of the window, or none of them
      offset = 2'(g) - source.x[1:0];
      column = source.x[5:2]
               + 4'(offset != 2'd3 && 3'(source.x[1:0]) + 3'(offset) > 3'd3)
               - 4'(offset == 2'd3 && source.x[1:0] == 2'd0);
      source_a[g] = {walk_half, 5'(6'(source.y - 6'd1) >> 1), column};
      source_b[g] = {walk_half, 5'((7'(source.y) + 7'd1) >> 1), column};
    end

  // plane tokens, delayed by one cycle to meet the data of the read before them, and by
  // one more for the band registers
  logic token_valid;
  logic [2:0] token_plane;
  logic [5:0] token_x, token_y;
  logic delay_valid, band_valid;
  logic [2:0] delay_plane, band_plane;
  logic [5:0] delay_x, delay_y, band_x, band_y;
  logic tile_end;

  assign tile_end = walk == W_PLANE && room && plane_last && !following.valid;
  assign cell_issue = phase == WALK && !writing && walk == W_PLANE && room && plane_last
                      && following.valid;
  assign take = phase == WALK && !writing && fetch == F_FULL && (walk == W_WAIT || tile_end);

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
      walk <= W_WAIT;
    end else if (!writing) begin
      case (walk)
        W_WAIT:
          if (!take && fetch == F_END)
            walk <= W_END;
        W_PLANE:
          if (room) begin
            logic [7:0] remaining;
            remaining = plane_mask & (plane_mask - 8'd1);
            token_valid <= 1'b1;
            token_plane <= plane_next;
            token_x <= cell_x;
            token_y <= cell_y;
            plane_mask[plane_next] <= 1'b0;
            plane_last <= (remaining & (remaining - 8'd1)) == '0;
            if (tile_end && !take)
              walk <= fetch == F_END ? W_END : W_WAIT;
          end
        default:
          ;
      endcase

      // next cell, at the last token of the cell before, from this tile or the next
      if (cell_issue || take) begin
        cell_x <= source.x;
        cell_y <= source.y;
        plane_mask <= source.planes;
        plane_last <= (source.planes & (source.planes - 8'd1)) == '0;
        cell_any <= cell_any & ~source.first;
        ram_enable <= 1'b1;
        ram_address_a <= source_a;
        ram_address_b <= source_b;
        walk <= W_PLANE;
      end
      if (take) begin
        cell_planes <= next_planes;
        cell_any <= next_any & ~next_first.first;
        tile_x <= fetch_x;
        row <= fetch_row;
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

  // The head of the queue is checked against its list in the first stage and, in the
  // second, dropped when the list is full of stronger candidates or given to a free
  // refinement unit. The list may have grown stronger meanwhile, which only lets a
  // candidate through that the insertion will then discard.
  logic check_valid;
  logic [72:0] check;
  logic stage_valid;
  logic [72:0] stage;
  logic stage_weak;
  logic stage_drop;
  logic stage_given;
  logic stage_free;
  logic [1:0] refine_ready;
  logic [7:0] lists_full;
  logic [7:0][19:0] lists_tail;
  logic [19:0] check_key, tail_key;

  assign check_key = {check[57:50], ~check[63:58], ~check[69:64]};
  assign tail_key = {lists_tail[check[72:70]][19:12], ~lists_tail[check[72:70]][11:0]};
  assign stage_drop = stage_valid && stage_weak;
  assign stage_given = stage_valid && !stage_weak && |refine_ready;
  assign stage_free = !stage_valid || stage_drop || stage_given;
  assign queue_pop = queue_size != '0 && (!check_valid || stage_free);

  always_ff @(posedge clock) begin
    if (queue_pop)
      check <= queue[queue_read];
    if (check_valid && stage_free) begin
      stage <= check;
      stage_weak <= lists_full[check[72:70]] && !(check_key > tail_key);
    end
    if (reset || phase == REST) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_size <= '0;
      outstanding <= '0;
      check_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 4'd1;
      if (queue_pop)
        queue_read <= queue_read + 4'd1;
      queue_size <= queue_size + 5'(queue_push) - 5'(queue_pop);
      if (queue_pop)
        check_valid <= 1'b1;
      else if (stage_free)
        check_valid <= 1'b0;
      if (stage_free)
        stage_valid <= check_valid;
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
      .record_valid(stage_valid && !stage_weak && (k == 0 || !refine_ready[0])),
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

  assign walk_release = phase == WALK && !writing && fetch == F_END && !take
                        && (walk == W_WAIT || (tile_end && walk == W_PLANE));
  assign walk_done = walk == W_END && outstanding == '0 && &refine_idle && lists_idle;

endmodule
