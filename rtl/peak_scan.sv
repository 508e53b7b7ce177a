module peak_scan (
  input  logic clock,
  input  logic reset,
  input  logic [7:0] vote_done,
  output logic scan_own,
  output logic scan_read,
  output logic [7:0] scan_address,
  // the same three signals from one copy of the sequencer per plane
  output logic [7:0] plane_scan_own,
  output logic [7:0] plane_scan_read,
  output logic [63:0] plane_scan_address,
  input  logic [1023:0] scan_counts,
  input  logic [7:0] peak_threshold,
  input  logic [39:0] radius,
  output logic candidate_valid,
  input  logic candidate_ready,
  output logic [56:0] candidate_data
);

  // the planes register the scan address, so counts return three cycles after each read
  localparam int SCAN_LATENCY = 3;

  // the slices deliver the flags of a tile FLAG_DELAY + 2 cycles after its counts arrive
  localparam int FLAG_DELAY = 6;

  typedef enum logic [1:0] {IDLE, OWN, SCAN} state_t;
  state_t state = IDLE;
  logic [8:0] step = '0;
  logic [63:0] thresholds = '0;
  logic [39:0] radii [2];
  logic scan_half = 1'b0;
  logic [1:0] halves_held = '0;
  logic [1:0] events_waiting = '0;
  logic scan_start, scan_end;
  logic [FLAG_DELAY+2:0] scan_closing = '0;
  logic walk_start, walk_release;
  logic writing = 1'b0;
  logic [FLAG_DELAY:0] flag_valid = '0;

  // The snapshot has two halves. A scan may start while the other half is walked, and
  // waits only when both halves still hold an event that is not fully read. The planes'
  // vote_done flags lie across the device and are ANDed into a register first. A plane
  // clears its flag only once it sees the scan own the memories, never in IDLE, so the
  // registered flag is never stale there.
  logic all_voted = 1'b0;

  always_ff @(posedge clock)
    all_voted <= !reset && &vote_done;

  assign scan_start = state == IDLE && all_voted && halves_held != 2'd2;
  assign scan_end = state == SCAN && step == 9'(256 + SCAN_LATENCY);

  logic [7:0] write_tile, arrive_tile;

  assign write_tile = 8'(step - 9'(SCAN_LATENCY - 1));
  assign arrive_tile = 8'(step - 9'(SCAN_LATENCY));

  // sequencer; reads 0 to 255, counts return SCAN_LATENCY cycles later and are written
  // two cycles after that in the slices, whose commands leave here a cycle after the
  // decision, so the writes are decided a cycle before the counts arrive
  logic writing_next;

  assign writing_next = !reset && state == SCAN && step >= 9'(SCAN_LATENCY - 2)
                        && step < 9'(256 + SCAN_LATENCY - 2);

  // next state and step of the sequencer, for the sequencer and for its copies
  state_t state_next;
  logic [8:0] step_next;

  always_comb begin
    state_next = state;
    step_next = step;
    if (reset) begin
      state_next = IDLE;
      step_next = '0;
    end else begin
      case (state)
        IDLE:
          if (scan_start)
            state_next = OWN;
        OWN: begin
          state_next = SCAN;
          step_next = '0;
        end
        SCAN: begin
          step_next = step + 9'd1;
          if (scan_end)
            state_next = IDLE;
        end
        default:
          state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    writing <= writing_next;
    state <= state_next;
    step <= step_next;
    if (reset) begin
      scan_half <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (scan_start) begin
            // Every plane compares with its own copy of the threshold, to split the fanout
            // of 128 compares. The copies hold the plane number XORed in, so that
            // synthesis does not merge them back into one register.
            for (int p = 0; p < 8; p++)
              thresholds[8*p +: 8] <= peak_threshold ^ 8'(p);
            radii[scan_half] <= radius;
          end
        SCAN:
          if (scan_end)
            scan_half <= !scan_half;
        default: ;
      endcase
    end
  end

  // The walk holds while the scan owns the memory ports, from its first snapshot write to
  // its last flag write.

  assign scan_own = state == OWN || (state == SCAN && step < 9'(256 + SCAN_LATENCY));
  assign scan_read = state == SCAN && step < 9'd256;
  assign scan_address = step[7:0];

  // Each plane takes the scan signals from a copy of the sequencer's state and step of its
  // own, loaded from the same next values, so the route from the centre to a plane is cut
  // at a register that the placer can put between them. With one step register for all
  // planes the scan address reached plane 4 over a 13.5 ns route on seed 1 of the
  // seventeenth full run. keep stops synthesis from merging the copies.
  logic [7:0][1:0] plane_state = '0;
  logic [7:0][8:0] plane_step = '0;

  // One always_ff and packed arrays for all eight copies: as unpacked arrays written in one
  // always_ff per generate iteration, synthesis merged the eight copies into one (netlist
  // of commit 5862bde).
  (* keep *) always_ff @(posedge clock)
    for (int p = 0; p < 8; p++) begin
      plane_state[p] <= 2'(state_next);
      plane_step[p] <= step_next;
    end

  for (genvar p = 0; p < 8; p++) begin : plane_copy
    assign plane_scan_own[p] = plane_state[p] == 2'(OWN)
                               || (plane_state[p] == 2'(SCAN) && plane_step[p] < 9'(256 + SCAN_LATENCY));
    assign plane_scan_read[p] = plane_state[p] == 2'(SCAN) && plane_step[p] < 9'd256;
    assign plane_scan_address[8*p +: 8] = plane_step[p][7:0];
  end

  // walk and send of the oldest scanned event; an event is ready for its walk once the
  // hot-tile masks of its last tile row are written
  typedef enum logic [1:0] {REST, WALK, SEND} phase_t;
  (* fsm_encoding = "auto" *) phase_t phase = REST;
  logic walk_half = 1'b0;
  logic walk_done;
  logic sent;
  logic [39:0] walk_radii = '0;
  logic advance = 1'b0;
  logic walk_advance = 1'b0;

  assign walk_start = phase == REST && events_waiting != '0;

  // the walk steps in the cycles of WALK that the scan leaves free; advance is decided a
  // cycle ahead from the next phase and the scan writes, because it enables the whole walk
  always_ff @(posedge clock)
    advance <= !reset && !writing_next && !writing && !flag_valid[FLAG_DELAY - 1]
               && (phase == REST ? walk_start : phase == WALK && !walk_done);

  // The cell registers of the walk take their enable from a copy of their own. From the
  // one register that also feeds the tile selection, the take reached cell_planes over
  // 12.5 ns of routes on a full-size layout.
  (* keep *) always_ff @(posedge clock)
    walk_advance <= !reset && !writing_next && !writing && !flag_valid[FLAG_DELAY - 1]
                    && (phase == REST ? walk_start : phase == WALK && !walk_done);

  always_ff @(posedge clock) begin
    scan_closing <= reset ? '0 : {scan_closing[FLAG_DELAY+1:0], scan_end};
    if (reset) begin
      phase <= REST;
      walk_half <= 1'b0;
      halves_held <= '0;
      events_waiting <= '0;
    end else begin
      halves_held <= halves_held + 2'(scan_start) - 2'(walk_release);
      events_waiting <= events_waiting + 2'(scan_closing[FLAG_DELAY+2]) - 2'(walk_start);
      case (phase)
        REST:
          if (walk_start) begin
            phase <= WALK;
            walk_radii <= radii[walk_half];
          end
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

  // tile of the counts, followed until its walk flags arrive
  logic [FLAG_DELAY:0] flag_half = '0;
  logic [7:0] flag_tile [FLAG_DELAY + 1];
  initial foreach (flag_tile[i]) flag_tile[i] = '0;
  logic [127:0] walk_flags;

  always_ff @(posedge clock) begin
    flag_valid <= reset ? '0 : {flag_valid[FLAG_DELAY-1:0],
                                state == SCAN && step >= 9'(SCAN_LATENCY) && step < 9'(256 + SCAN_LATENCY)};
    flag_half <= {flag_half[FLAG_DELAY-1:0], scan_half};
    flag_tile[0] <= arrive_tile;
    for (int k = 1; k <= FLAG_DELAY; k++)
      flag_tile[k] <= flag_tile[k - 1];
  end

  // tiles with a flag, one 16-bit mask per tile row and half, and one bit per row; they
  // are complete three cycles after the last flags
  logic [15:0] hot_rows [32];
  logic [31:0] rows_hot = '0;
  logic [14:0] row_bits = '0;
  logic [7:0] plane_hot = '0;
  logic tile_hot = 1'b0;
  logic [2:0] tile_valid = '0;
  logic [7:0] tile_number [3];
  initial foreach (tile_number[i]) tile_number[i] = '0;
  logic [2:0] tile_half = '0;

  always_ff @(posedge clock) begin
    tile_valid <= reset ? '0 : {tile_valid[1:0], flag_valid[FLAG_DELAY]};
    tile_number[0] <= flag_tile[FLAG_DELAY];
    tile_number[1] <= tile_number[0];
    tile_number[2] <= tile_number[1];
    tile_half <= {tile_half[1:0], flag_half[FLAG_DELAY]};
    for (int p = 0; p < 8; p++)
      plane_hot[p] <= |walk_flags[16*p +: 16];
    tile_hot <= |plane_hot;
    if (tile_valid[2]) begin
      row_bits[tile_number[2][3:0]] <= tile_hot;
      if (tile_number[2][3:0] == 4'd15) begin
        hot_rows[{tile_half[2], tile_number[2][7:4]}] <= {tile_hot, row_bits};
        rows_hot[{tile_half[2], tile_number[2][7:4]}] <= tile_hot || row_bits != '0;
      end
    end
  end

  // Plane slices: counts, snapshot and tile flags beside each plane's banks. Commands
  // reach every slice through two registers, and the flags and windows come back on two
  // chains that move one slice per cycle, planes 0 to 3 upwards and 7 to 4 downwards, so
  // that each plane talks only to its neighbours and the centre only to slices 3 and 4.
  logic [28:0] command;
  logic [7:0] gates = '0;
  logic [127:0] plane_counts [8];
  logic [15:0] upper_wins [8];
  logic [63:0] flag_chain [8];
  logic [383:0] window_chain [8];

  for (genvar p = 0; p < 8; p++) begin : plane
    logic [127:0] upper_counts;
    logic [15:0] wins_below;
    logic [63:0] flags_in;
    logic [383:0] window_in;

    if (p < 7) begin : upper
      assign upper_counts = plane_counts[p + 1];
    end else begin : top
      assign upper_counts = '0;
    end

    if (p > 0) begin : lower
      assign wins_below = upper_wins[p - 1];
    end else begin : bottom
      assign wins_below = '1;
    end

    if (p == 0 || p == 7) begin : chain_end
      assign flags_in = '0;
      assign window_in = '0;
    end else if (p < 4) begin : chain_up
      assign flags_in = flag_chain[p - 1];
      assign window_in = window_chain[p - 1];
    end else begin : chain_down
      assign flags_in = flag_chain[p + 1];
      assign window_in = window_chain[p + 1];
    end

    scan_slice #(.PLANE(p)) slice (
      .clock,
      .scan_counts(scan_counts[128*p +: 128]),
      .threshold(thresholds[8*p +: 8]),
      .counts(plane_counts[p]),
      .upper_counts,
      .upper_wins(upper_wins[p]),
      .wins_below,
      .flags_in,
      .flags_out(flag_chain[p]),
      .command,
      .chosen(gates[p]),
      .window_in,
      .window_out(window_chain[p])
    );
  end

  assign walk_flags = {flag_chain[4], flag_chain[3]};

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

  // Plane masks are cleared and tested bit by bit rather than with x & (x - 1), so that the
  // walk's next-state logic maps to LUTs and holds no carry chain.
  function automatic logic [7:0] without_lowest(input logic [7:0] mask);
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < 8; p++) begin
      without_lowest[p] = mask[p] && seen;
      seen = seen || mask[p];
    end
  endfunction

  function automatic logic at_most_one(input logic [7:0] mask);
    logic seen;
    at_most_one = 1'b1;
    seen = 1'b0;
    for (int p = 0; p < 8; p++) begin
      if (mask[p] && seen)
        at_most_one = 1'b0;
      seen = seen || mask[p];
    end
  endfunction

  // a cell of a tile: its bit among the sixteen, its flagged planes and its place
  typedef struct packed {
    logic valid;
    logic [15:0] first;
    logic [7:0] planes;
    logic [5:0] x, y;
  } next_t;

  // Planes holds the eight flags of cell c at 8 c. The first cell is chosen inside each
  // row of four cells and then among the rows, so the search is two short priority
  // selections and holds no carry chain.
  function automatic next_t find(input logic [127:0] planes, input logic [15:0] any,
                                 input logic [3:0] column_tile, input logic [3:0] row_tile);
    logic [15:0] first;
    logic [31:0] row_planes;
    logic [7:0] row_cell;
    logic [3:0] row_any;
    logic [7:0] chosen;
    logic [3:0] k;
    logic below;

    // first cell of every row
    for (int j = 0; j < 4; j++) begin
      row_any[j] = any[4*j +: 4] != '0;
      row_planes[8*j +: 8] = '0;
      row_cell[2*j +: 2] = '0;
      below = 1'b0;
      for (int i = 0; i < 4; i++) begin
        first[4*j + i] = any[4*j + i] && !below;
        row_planes[8*j +: 8] |= first[4*j + i] ? planes[8*(4*j + i) +: 8] : 8'd0;
        row_cell[2*j +: 2] |= first[4*j + i] ? 2'(i) : 2'd0;
        below = below || any[4*j + i];
      end
    end

    // first row
    chosen = '0;
    k = '0;
    below = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (below)
        first[4*j +: 4] = '0;
      chosen |= row_any[j] && !below ? row_planes[8*j +: 8] : 8'd0;
      k |= row_any[j] && !below ? {2'(j), row_cell[2*j +: 2]} : 4'd0;
      below = below || row_any[j];
    end

    find.valid = row_any != '0;
    find.first = first;
    find.planes = chosen;
    find.x = {column_tile, k[1:0]};
    find.y = {row_tile, k[3:2]};
  endfunction

  // lowest flagged cell as a one-hot mask, without a carry chain
  function automatic logic [15:0] lowest(input logic [15:0] any);
    logic seen;
    seen = 1'b0;
    for (int c = 0; c < 16; c++) begin
      lowest[c] = any[c] && !seen;
      seen = seen || any[c];
    end
  endfunction

  // the cell of a one-hot mask, its planes and its place
  function automatic next_t pick(input logic [127:0] planes, input logic [15:0] hot,
                                 input logic [3:0] column_tile, input logic [3:0] row_tile);
    logic [7:0] chosen;
    logic [3:0] k;
    chosen = '0;
    k = '0;
    for (int c = 0; c < 16; c++) begin
      chosen |= hot[c] ? planes[8*c +: 8] : 8'd0;
      k |= hot[c] ? 4'(c) : 4'd0;
    end
    pick.valid = hot != '0;
    pick.first = hot;
    pick.planes = chosen;
    pick.x = {column_tile, k[1:0]};
    pick.y = {row_tile, k[3:2]};
  endfunction

  // snapshot address of the 3 x 3 window around (x, y): the half, the row pair of y + 1
  // for port B and of y - 1 for port A, and the tile column of group g at 4 g
  function automatic logic [26:0] window_address(input logic [5:0] x, input logic [5:0] y,
                                                 input logic half);
    logic [15:0] columns;
    for (int g = 0; g < 4; g++) begin
      logic [1:0] offset;
      // group g holds column x - 1, x or x + 1 of the window, or none of them
      offset = 2'(g) - x[1:0];
      columns[4*g +: 4] = x[5:2] + 4'(offset != 2'd3 && 3'(x[1:0]) + 3'(offset) > 3'd3)
                          - 4'(offset == 2'd3 && x[1:0] == 2'd0);
    end
    window_address = {half, 5'((7'(y) + 7'd1) >> 1), 5'(6'(y - 6'd1) >> 1), columns};
  endfunction

  // Tile fetch. The flags of the tiles ahead are read from their own memories, one tile
  // per cycle. The first two flagged cells of each are found as masks in one stage and
  // their planes and places picked in the next, before the tile reaches the head, which
  // the walk takes. The four places from the capture to the head
  // are shared out when a read is issued, so a read always finds the capture free.
  typedef enum logic [1:0] {S_ROW, S_MASK, S_TILE, S_END} select_t;
  (* fsm_encoding = "auto" *) select_t select = S_ROW;
  logic [15:0] rows_left = '0;
  logic [3:0] select_row = '0;
  logic [15:0] select_mask = '0;
  logic [3:0] select_x;
  logic issue;
  logic [2:0] pending = '0;
  logic [7:0] pending_tile [3];
  initial foreach (pending_tile[i]) pending_tile[i] = '0;
  logic [2:0] load;
  logic flags_enable = 1'b1, flags_write = 1'b0;
  logic [8:0] flags_address = '0;
  logic [127:0] flags;

  logic capture_valid = 1'b0, found_valid = 1'b0, spare_valid = 1'b0, head_valid = 1'b0;
  logic [127:0] capture_planes = '0, found_planes = '0, spare_planes = '0, head_planes = '0;
  logic [15:0] capture_any = '0, found_first = '0, found_second = '0, found_rest = '0, spare_rest = '0, head_rest = '0;
  logic [7:0] capture_tile = '0, found_tile = '0, spare_tile = '0, head_tile = '0;
  next_t spare_first = '0, spare_after = '0, head_first = '0, head_after = '0;
  logic [26:0] head_address = '0;
  logic head_free, spare_move, spare_free, found_move, found_free, capture_move;
  logic take;

  scan_flags tile_flags (
    .clock, .enable(flags_enable), .write(flags_write), .address(flags_address),
    .write_flags(walk_flags), .flags
  );

  assign select_x = first16(select_mask);
  assign load = 3'(pending[0]) + 3'(pending[1]) + 3'(pending[2]) + 3'(capture_valid)
                + 3'(found_valid) + 3'(spare_valid) + 3'(head_valid);
  assign issue = advance && select == S_TILE && select_mask != '0 && load < 3'd4;

  // Only the head refills in the cycle it is taken. The stages behind it move on from
  // registers alone, so the late take decides no more than the head's load.
  assign head_free = !head_valid || take;
  assign spare_move = spare_valid && head_free;
  assign spare_free = !spare_valid || !head_valid;
  assign found_move = found_valid && spare_free;
  assign found_free = !found_valid || found_move;
  assign capture_move = capture_valid && found_free;

  always_ff @(posedge clock) begin
    flags_enable <= 1'b0;
    flags_write <= 1'b0;
    if (flag_valid[FLAG_DELAY]) begin
      flags_enable <= 1'b1;
      flags_write <= 1'b1;
      flags_address <= {flag_half[FLAG_DELAY], flag_tile[FLAG_DELAY]};
    end
    if (issue) begin
      flags_enable <= 1'b1;
      flags_address <= {walk_half, select_row, select_x};
    end

    // tile selection
    if (reset || phase != WALK) begin
      select <= S_ROW;
      rows_left <= rows_hot[16*walk_half +: 16];
    end else begin
      case (select)
        S_ROW:
          if (rows_left == '0) begin
            select <= S_END;
          end else begin
            select_row <= first16(rows_left);
            rows_left[first16(rows_left)] <= 1'b0;
            select <= S_MASK;
          end
        S_MASK: begin
          select_mask <= hot_rows[{walk_half, select_row}];
          select <= S_TILE;
        end
        S_TILE:
          if (select_mask == '0)
            select <= S_ROW;
          else if (issue)
            select_mask[select_x] <= 1'b0;
        default:
          ;
      endcase
    end

    // reads in flight, three cycles to the output register of the flag memories
    pending <= reset || phase != WALK ? '0 : {pending[1:0], issue};
    pending_tile[0] <= {select_row, select_x};
    pending_tile[1] <= pending_tile[0];
    pending_tile[2] <= pending_tile[1];

    // capture, first cell, second cell, head
    if (reset || phase != WALK) begin
      capture_valid <= 1'b0;
      found_valid <= 1'b0;
      spare_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (pending[2])
        capture_valid <= 1'b1;
      else if (capture_move)
        capture_valid <= 1'b0;
      if (capture_move)
        found_valid <= 1'b1;
      else if (found_move)
        found_valid <= 1'b0;
      if (found_move)
        spare_valid <= 1'b1;
      else if (spare_move)
        spare_valid <= 1'b0;
      if (spare_move)
        head_valid <= 1'b1;
      else if (take)
        head_valid <= 1'b0;
    end

    if (pending[2]) begin
      for (int c = 0; c < 16; c++) begin
        logic [7:0] planes;
        for (int p = 0; p < 8; p++)
          planes[p] = flags[16*p + c];
        capture_planes[8*c +: 8] <= planes;
        capture_any[c] <= |planes;
      end
      capture_tile <= pending_tile[2];
    end
    if (capture_move) begin
      logic [15:0] first, second;
      first = lowest(capture_any);
      second = lowest(capture_any & ~first);
      found_planes <= capture_planes;
      found_tile <= capture_tile;
      found_first <= first;
      found_second <= second;
      found_rest <= capture_any & ~first & ~second;
    end
    if (found_move) begin
      spare_planes <= found_planes;
      spare_rest <= found_rest;
      spare_tile <= found_tile;
      spare_first <= pick(found_planes, found_first, found_tile[3:0], found_tile[7:4]);
      spare_after <= pick(found_planes, found_second, found_tile[3:0], found_tile[7:4]);
    end
    if (spare_move) begin
      head_planes <= spare_planes;
      head_rest <= spare_rest;
      head_tile <= spare_tile;
      head_first <= spare_first;
      head_after <= spare_after;
      head_address <= window_address(spare_first.x, spare_first.y, walk_half);
    end
  end

  // Walk over the cells of the tile in hand, one flagged plane per cycle. The next cell
  // and the flagged cells after it are registers, so an issue only finds the first of
  // those cells and moves it up.
  typedef enum logic [1:0] {W_WAIT, W_PLANE, W_END} walk_t;
  (* fsm_encoding = "auto" *) walk_t walk = W_WAIT;
  logic [3:0] row = '0;
  logic [3:0] tile_x = '0;
  logic [127:0] cell_planes = '0;
  logic [15:0] cell_rest = '0;
  logic [7:0] plane_mask = '0;
  logic [5:0] cell_x = '0, cell_y = '0;
  logic waiting = 1'b1, closing = 1'b0;
  logic cell_issue;
  logic tile_end;
  logic fetch_over;
  /* verilator lint_off UNUSEDSIGNAL */
  next_t following = '0, source, coming;
  /* verilator lint_on UNUSEDSIGNAL */

  assign coming = find(cell_planes, cell_rest, tile_x, row);
  assign source = take ? head_first : following;

  assign fetch_over = select == S_END && pending == '0 && !capture_valid && !found_valid
                      && !spare_valid && !head_valid;
  // The walk state is also kept as two flags, waiting (W_WAIT) and closing (W_PLANE at
  // the last flagged plane of the cell), so that the issue and the take are decided one
  // LUT level from registers.
  assign tile_end = walk_advance && closing && !following.valid;
  assign cell_issue = walk_advance && closing && following.valid;
  assign take = walk_advance && head_valid && (waiting || tile_end);

  // window address of the next cell, for the head tile ahead of time
  logic [26:0] follow_address;

  assign follow_address = window_address(following.x, following.y, walk_half);

  // Plane tokens meet the data of the read before them at the slices' gates three cycles
  // later. The window then takes a cycle per slice on the chain to slice 3 or 4 and two
  // more in the band registers.
  localparam int WINDOW_DELAY = 9;

  logic ram_enable = 1'b0;
  logic ram_write = 1'b0;
  logic [26:0] ram_address = 27'h0200000;
  logic token_valid = 1'b0;
  logic [2:0] token_plane = '0;
  logic [5:0] token_x = '0, token_y = '0;
  logic [WINDOW_DELAY:1] slot_valid = '0;
  logic [2:0] slot_plane [1:WINDOW_DELAY];
  initial foreach (slot_plane[i]) slot_plane[i] = '0;
  logic [5:0] slot_x [1:WINDOW_DELAY-1];
  initial foreach (slot_x[i]) slot_x[i] = '0;
  logic [5:0] slot_y [1:WINDOW_DELAY-1];
  initial foreach (slot_y[i]) slot_y[i] = '0;
  logic [1:0] band_turn = '0;
  logic band_valid;
  logic [2:0] band_plane;
  logic [5:0] bus_x, bus_y;

  assign command = {ram_enable, ram_write, ram_address};

  always_ff @(posedge clock) begin
    ram_enable <= 1'b0;
    ram_write <= 1'b0;
    token_valid <= 1'b0;

    // scan writes, otherwise the window of the cell the walk may read next; the address
    // is loaded in every cycle and used only with the enable
    if (writing) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= {scan_half, write_tile[7:4], 1'b1, write_tile[7:4], 1'b0, {4{write_tile[3:0]}}};
    end else begin
      ram_address <= take ? head_address : follow_address;
    end

    // Reads already made survive the scan writes, because a write leaves the output
    // register of a port in NORMAL write mode as it was.
    if (reset || phase != WALK) begin
      walk <= W_WAIT;
      waiting <= 1'b1;
      closing <= 1'b0;
    end else if (walk_advance) begin
      case (walk)
        W_WAIT:
          if (!take && fetch_over) begin
            walk <= W_END;
            waiting <= 1'b0;
          end
        W_PLANE: begin
          logic [7:0] remaining;
          remaining = without_lowest(plane_mask);
          token_valid <= 1'b1;
          token_plane <= first8(plane_mask);
          token_x <= cell_x;
          token_y <= cell_y;
          plane_mask <= remaining;
          closing <= at_most_one(remaining);
          if (tile_end && !take) begin
            closing <= 1'b0;
            waiting <= !fetch_over;
            if (fetch_over)
              walk <= W_END;
            else
              walk <= W_WAIT;
          end
        end
        default:
          ;
      endcase

      // next cell, at the last token of the cell before, from this tile or the next
      if (cell_issue || take) begin
        cell_x <= source.x;
        cell_y <= source.y;
        plane_mask <= source.planes;
        closing <= at_most_one(source.planes);
        ram_enable <= 1'b1;
        walk <= W_PLANE;
        waiting <= 1'b0;
      end
      if (take) begin
        cell_planes <= head_planes;
        cell_rest <= head_rest;
        following <= head_after;
        tile_x <= head_tile[3:0];
        row <= head_tile[7:4];
      end else if (cell_issue) begin
        cell_rest <= cell_rest & ~coming.first;
        following <= coming;
      end
    end

    slot_valid <= reset ? '0 : {slot_valid[WINDOW_DELAY-1:1], token_valid};
    slot_plane[1] <= token_plane;
    slot_x[1] <= token_x;
    slot_y[1] <= token_y;
    for (int k = 2; k <= WINDOW_DELAY; k++)
      slot_plane[k] <= slot_plane[k - 1];
    for (int k = 2; k < WINDOW_DELAY; k++) begin
      slot_x[k] <= slot_x[k - 1];
      slot_y[k] <= slot_y[k - 1];
    end
    band_turn <= 2'(slot_plane[WINDOW_DELAY - 3] % 3'd3);

    // gates of the planes p - 1, p and p + 1 of each token
    for (int q = 0; q < 8; q++)
      gates[q] <= 3'(q) == token_plane
                  || (3'(q) == token_plane - 3'd1 && token_plane != 3'd0)
                  || (3'(q) == token_plane + 3'd1 && token_plane != 3'd7);
  end

  assign band_valid = slot_valid[WINDOW_DELAY];
  assign band_plane = slot_plane[WINDOW_DELAY];
  assign bus_x = slot_x[WINDOW_DELAY - 1];
  assign bus_y = slot_y[WINDOW_DELAY - 1];

  // window and test
  logic window_valid;
  logic [2:0] window_plane;
  logic [5:0] window_x, window_y;
  logic [71:0] window;
  logic [8:0] window_present;
  logic [127:0] band_low, band_own, band_high;

  scan_band band (
    .clock, .lower_chain(window_chain[3]), .upper_chain(window_chain[4]), .turn(band_turn),
    .low(band_low), .own(band_own), .high(band_high)
  );

  scan_window windows (
    .clock, .reset, .band(band_own),
    .slot_valid(band_valid),
    .slot_plane(band_plane),
    .early_x(bus_x),
    .early_y(bus_y),
    .window_valid, .window_plane, .window_x, .window_y, .window, .window_present
  );

  logic [7:0] low_top, low_center, high_top, high_center;

  scan_neighbor low (
    .clock, .band(band_low), .early_x(bus_x), .early_y(bus_y),
    .top(low_top), .center(low_center)
  );

  scan_neighbor high (
    .clock, .band(band_high), .early_x(bus_x), .early_y(bus_y),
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

  // tokens between the walk and the decision
  logic [4:0] outstanding = '0;

  always_ff @(posedge clock)
    if (reset || phase == REST)
      outstanding <= '0;
    else
      outstanding <= outstanding + 5'(token_valid) - 5'(record_valid);

  // refinement and the lists take one candidate per cycle, so nothing waits behind them
  logic entry_valid;
  logic [52:0] entry;
  logic refine_busy, lists_busy;

  scan_refine refine (
    .clock, .reset, .radius(walk_radii),
    .record_valid(record_valid && record_pass), .record,
    .entry_valid, .entry, .busy(refine_busy)
  );

  scan_lists lists (
    .clock, .reset,
    .clear(walk_start),
    .entry_valid, .entry,
    .busy(lists_busy),
    .send(phase == WALK && walk_done),
    .sent,
    .candidate_valid, .candidate_ready, .candidate_data
  );

  // The last token is issued in the cycle the walk ends and counted one cycle later, so
  // walk_done waits for it. Otherwise a walk whose other tokens are all decided is sent
  // without it, and its record lands in the next walk.
  assign walk_release = walk_advance && fetch_over && !take && (waiting || tile_end);
  assign walk_done = walk == W_END && !token_valid && outstanding == '0 && !refine_busy && !lists_busy;

endmodule
