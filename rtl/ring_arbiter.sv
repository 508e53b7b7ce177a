module ring_arbiter (
  input  logic clock,
  input  logic reset,
  input  logic hit_valid,
  output logic hit_ready,
  input  logic [13:0] hit_data,
  input  logic event_valid,
  output logic event_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] event_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic candidate_valid,
  output logic candidate_ready,
  input  logic [56:0] candidate_data,
  input  logic [7:0] ring_threshold,
  input  logic [5:0] strip_width,
  input  logic [5:0] rank_band,
  input  logic [3:0] share_band,
  input  logic [7:0] report_threshold,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] radius,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic result_valid,
  input  logic result_ready,
  output logic [63:0] result_data = '0,
  output logic result_last = 1'b0
);

  import tile_pkg::MAX_RINGS;

  localparam int TAG_WIDTH = 24;

  typedef enum logic [3:0] {
    LOAD, WAIT, PREPARE, PASS, CHOOSE, SETUP, STRIP, COMPETE, COMPETE_DRAIN, REPORT, FINISH
  } state_t;

  typedef enum logic [1:0] {
    EMIT_IDLE, EMIT_HEADER, EMIT_RINGS, EMIT_DRAIN
  } emit_state_t;

  (* fsm_encoding = "auto" *) state_t state = LOAD;
  (* fsm_encoding = "auto" *) emit_state_t emit_state = EMIT_IDLE;

  // event descriptors, {number, missing, truncation, overflow, resync, last-hit stamp}
  logic [50:0] descriptors [16];
  logic [3:0] descriptor_in = '0, descriptor_out = '0;
  logic [4:0] descriptor_count = '0;
  logic [50:0] descriptor_head;
  logic descriptor_push, descriptor_pop;

  assign event_ready = !reset && !descriptor_count[4];
  assign descriptor_push = event_valid && event_ready;
  assign descriptor_head = descriptors[descriptor_out];

  always_ff @(posedge clock)
    if (descriptor_push)
      descriptors[descriptor_in] <= {event_data[63:37], event_data[23:0]};

  always_ff @(posedge clock) begin
    if (reset) begin
      descriptor_in <= '0;
      descriptor_out <= '0;
      descriptor_count <= '0;
    end else begin
      if (descriptor_push)
        descriptor_in <= descriptor_in + 4'd1;
      if (descriptor_pop)
        descriptor_out <= descriptor_out + 4'd1;
      descriptor_count <= descriptor_count + {4'd0, descriptor_push} - {4'd0, descriptor_pop};
    end
  end

  // hit store and candidate list
  logic fetch, beat_valid;
  logic [13:0] beat_data;
  logic event_full, release_event;
  logic [5:0] event_count;
  logic [4:0] read_slot;
  logic [1:0] read_word;
  logic [17:0] candidate_word;

  arbiter_hit_store hit_store (
    .clock(clock),
    .reset(reset),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .fetch(fetch),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  arbiter_candidates candidates (
    .clock(clock),
    .reset(reset),
    .candidate_valid(candidate_valid),
    .candidate_ready(candidate_ready),
    .candidate_data(candidate_data),
    .event_full(event_full),
    .event_count(event_count),
    .read_slot(read_slot),
    .read_word(read_word),
    .read_data(candidate_word),
    .release_event(release_event)
  );

  // band test datapath
  logic load_write;
  logic issue_valid = 1'b0, issue_setup = 1'b0;
  logic [2:0] issue_row = '0;
  logic [9:0] center_x = '0, center_y = '0;
  logic [21:0] bound_low = '0, bound_high = '0;
  logic [10:0] root_low = '0, root_high = '0;
  logic [TAG_WIDTH-1:0] issue_tag = '0;
  logic band_valid;
  logic [2:0] band_row;
  logic [15:0] band;
  logic [TAG_WIDTH-1:0] band_tag;
  logic square_valid;
  logic [21:0] square_low, square_high;
  logic clear, clear_done;
  logic count_valid;
  logic [4:0] live_count;
  logic [TAG_WIDTH-3:0] count_tag;

  logic [7:0] hit_index = '0, hit_count = '0;

  arbiter_recount #(.TAG_WIDTH(TAG_WIDTH)) recount (
    .clock(clock),
    .reset(reset),
    .load_write(load_write),
    .load_index(hit_index[6:0]),
    .load_hit(beat_data[11:0]),
    .issue_valid(issue_valid),
    .issue_setup(issue_setup),
    .issue_row(issue_row),
    .center_x(center_x),
    .center_y(center_y),
    .bound_low(bound_low),
    .bound_high(bound_high),
    .setup_low(root_low),
    .setup_high(root_high),
    .issue_tag(issue_tag),
    .band_valid(band_valid),
    .band_row(band_row),
    .band(band),
    .band_tag(band_tag),
    .square_valid(square_valid),
    .square_low(square_low),
    .square_high(square_high)
  );

  arbiter_strip #(.TAG_WIDTH(TAG_WIDTH - 2)) strip (
    .clock(clock),
    .reset(reset),
    .clear(clear),
    .clear_done(clear_done),
    .hit_count(hit_count),
    .band_valid(band_valid),
    .band_strip(band_tag[TAG_WIDTH-1]),
    .band_member(band_tag[TAG_WIDTH-2]),
    .band_row(band_row),
    .band(band),
    .band_tag(band_tag[TAG_WIDTH-3:0]),
    .count_valid(count_valid),
    .live_count(live_count),
    .count_tag(count_tag)
  );

  // member hits of the sharing rows, one a cycle
  logic member_valid, member_member, member_end, member_row_taken;
  logic [6:0] member_index;
  logic [11:0] member_hit;

  arbiter_members members (
    .clock(clock),
    .reset(reset),
    .load_write(load_write),
    .load_index(hit_index[6:0]),
    .load_hit(beat_data[11:0]),
    .hit_count(hit_count),
    .row_valid(band_valid && band_tag[TAG_WIDTH-2]),
    .row(band_row),
    .band(band),
    .row_last(band_tag[20]),
    .row_taken(member_row_taken),
    .beat_valid(member_valid),
    .beat_member(member_member),
    .beat_end(member_end),
    .beat_index(member_index),
    .beat_hit(member_hit)
  );

  // circle of every candidate, {key, x16, y16, r16, rank band low, rank band high}
  logic [88:0] circles [32];
  logic [4:0] circle_slot;
  logic [14:0] circle_key;
  logic [9:0] circle_x16, circle_y16, circle_r16;
  logic [21:0] circle_low, circle_high;
  logic circle_write;
  logic [4:0] circle_write_slot;
  logic [44:0] circle_write_data;

  always_ff @(posedge clock)
    if (circle_write)
      circles[circle_write_slot] <= {circle_write_data, square_low, square_high};

  assign {circle_key, circle_x16, circle_y16, circle_r16, circle_low, circle_high} = circles[circle_slot];

  // sharing band and squared radius of every taken ring
  logic [65:0] shares [8];
  logic [2:0] share_index;
  logic [21:0] share_low, share_high, share_square, share_held_low = '0, share_held_high = '0;

  assign {share_low, share_high, share_square} = shares[share_index];

  // sharing of the hits among the taken rings
  logic ring_push, compete_busy, event_begin, compete_clear = 1'b0;
  logic [2:0] report_index = '0;
  logic [7:0] owned;
  logic [21:0] owned_sum;

  arbiter_compete compete (
    .clock(clock),
    .reset(reset),
    .clear(compete_clear),
    .load_write(load_write),
    .load_index(hit_index[6:0]),
    .ring_push(ring_push),
    .ring_index(report_index),
    .ring_x16(circle_x16),
    .ring_y16(circle_y16),
    .ring_square(share_square),
    .beat_valid(member_valid),
    .beat_member(member_member),
    .beat_end(member_end),
    .beat_index(member_index),
    .beat_hit(member_hit),
    .busy(compete_busy),
    .count_index(report_index),
    .count(owned),
    .sum(owned_sum)
  );

  // event and pass state
  logic [2:0] last_row = '0;
  logic [5:0] total = '0, untaken = '0, evaluated = '0, prepared = '0;
  logic [31:0] taken = '0;
  logic [4:0] taken_slots [8];
  logic [3:0] rings = '0, taken_count = '0;
  logic [5:0] cursor_slot = '0;
  logic [2:0] cursor_row = '0, strip_row = '0, ring_row = '0;
  logic cursor_running = 1'b0, ring_started = 1'b0, last_ring, slot_settled;
  logic [4:0] ring_slot = '0;
  logic [2:0] settled_index = '0;
  logic [4:0] fetch_slot = '0;
  logic [1:0] fetch_word = '0;
  logic fetch_running = 1'b0;
  logic [14:0] fetch_key = '0;
  logic [17:0] fetch_circle = '0;
  logic [4:0] word_slot [2];
  initial foreach (word_slot[i]) word_slot[i] = '0;
  logic [1:0] word_kind [2];
  initial word_kind = '{2'd3, 2'd0};
  logic [1:0] setup_count = '0, square_count = '0;
  logic [4:0] rows_out = '0;
  logic [9:0] ring_x16 = '0, ring_y16 = '0, ring_r16 = '0;
  logic [21:0] strip_low = '0, strip_high = '0;
  logic begin_pass, setup_issue, prepare_issue, emit_start, emit_free, ring_room, row_issue;
  logic report_begin, report_write;

  // slots of the rank band squares in flight, in issue order
  logic [44:0] pending [4];
  logic [4:0] pending_slot [4];
  logic [1:0] pending_in = '0, pending_out = '0;

  logic [7:0] accumulated = '0, strength;
  logic done_valid = 1'b0;
  logic [7:0] done_strength = '0;
  logic [4:0] done_slot = '0;
  logic [14:0] done_key = '0;
  logic best_valid = 1'b0;
  logic [7:0] best_strength = '0;
  logic [4:0] best_slot = '0;
  logic [14:0] best_key = '0;

  logic [40:0] ring_buffer [8];

  // ring-rule settings of the event, taken in the cycle that begins it
  logic [7:0] event_ring_threshold = '0, event_report_threshold = '0;
  logic [5:0] event_strip_width = '0, event_rank_band = '0;
  logic [3:0] event_share_band = '0;

  always_ff @(posedge clock)
    if (state == WAIT) begin
      event_ring_threshold <= ring_threshold;
      event_strip_width <= strip_width;
      event_rank_band <= rank_band;
      event_share_band <= share_band;
      event_report_threshold <= report_threshold;
    end

  // The sharing unit's counts and sums are cleared a cycle after the event begins, so the
  // event start does not also fan out to their resets. Nothing writes them before COMPETE.
  always_ff @(posedge clock)
    if (reset)
      compete_clear <= 1'b0;
    else
      compete_clear <= event_begin;

  assign fetch = state == LOAD;
  assign load_write = beat_valid && !beat_data[12] && !hit_index[7];

  assign emit_free = emit_state == EMIT_IDLE || emit_state == EMIT_DRAIN;

  // The strip unit's clear_done also falls with its clear pulse, which is emit_start and
  // comes only in FINISH. The FINISH term takes the emitter out of the event start's logic
  // without changing its value in WAIT.
  assign event_begin = state == WAIT && event_full && descriptor_count != 5'd0
                       && (clear_done || state == FINISH);
  assign begin_pass = (state == PREPARE && prepared == total)
                      || (state == STRIP && strip_row == last_row);
  assign setup_issue = prepare_issue || (state == SETUP && setup_count != 2'd3);
  assign emit_start = state == FINISH && emit_state == EMIT_IDLE;

  // the ring words and the divider's operands of the event before must have left
  assign report_begin = state == COMPETE_DRAIN && rows_out == 5'd0 && !compete_busy && !member_valid
                        && emit_free;
  assign descriptor_pop = emit_start;
  assign release_event = emit_start;
  assign clear = emit_start;

  // a ring issues its sharing rows when the member queue has room for all of them
  assign ring_room = {1'b0, rows_out} + {3'd0, last_row} + 6'd1 <= 6'd16 && slot_settled;
  assign row_issue = state == COMPETE && (ring_started || ring_room);
  assign ring_push = state == COMPETE && !ring_started && ring_room;

  // The slot of the ring being shared or reported is registered, so a new ring index
  // waits a cycle for it. The report decision is registered in that cycle as well, because
  // the counts no longer change once the sharing has drained.
  logic report_pass = 1'b0;

  always_ff @(posedge clock) begin
    ring_slot <= taken_slots[report_index];
    settled_index <= report_index;
    report_pass <= owned >= event_report_threshold;
  end

  assign slot_settled = settled_index == report_index;
  assign last_ring = {1'b0, report_index} == taken_count - 4'd1;

  always_comb begin
    read_slot = fetch_slot;
    read_word = fetch_word;
    share_index = report_index;
    case (state)
      PASS: circle_slot = cursor_slot[4:0];
      COMPETE, REPORT: circle_slot = ring_slot;
      default: circle_slot = best_slot;
    endcase
  end

  // candidate words arrive two cycles after their address; the third word of a slot
  // completes its circle and issues the square of its rank band limits
  always_ff @(posedge clock) begin
    word_slot[0] <= fetch_slot;
    word_slot[1] <= word_slot[0];
    if (reset || state != PREPARE || !fetch_running)
      word_kind[0] <= 2'd3;
    else
      word_kind[0] <= fetch_word;
    word_kind[1] <= word_kind[0];
    case (word_kind[1])
      2'd0: fetch_key <= candidate_word[14:0];
      2'd1: fetch_circle <= candidate_word;
      default: ;
    endcase
  end

  assign prepare_issue = word_kind[1] == 2'd2;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending_in <= '0;
      pending_out <= '0;
    end else begin
      if (prepare_issue)
        pending_in <= pending_in + 2'd1;
      if (circle_write)
        pending_out <= pending_out + 2'd1;
    end
    if (prepare_issue) begin
      pending[pending_in] <= {fetch_key, fetch_circle, candidate_word[11:0]};
      pending_slot[pending_in] <= word_slot[1];
    end
  end

  assign circle_write = state == PREPARE && square_valid;
  assign circle_write_slot = pending_slot[pending_out];
  assign circle_write_data = pending[pending_out];

  always_ff @(posedge clock) begin
    if (reset)
      rows_out <= '0;
    else
      rows_out <= rows_out + {4'd0, row_issue} - {4'd0, member_row_taken};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= LOAD;
      hit_index <= '0;
      hit_count <= '0;
      cursor_running <= 1'b0;
      fetch_running <= 1'b0;
      ring_started <= 1'b0;
      rings <= '0;
    end else begin
      // The move to PASS sits in PREPARE and STRIP, so the extracted state machine has no
      // transition to PASS from the other states.
      if (begin_pass) begin
        cursor_slot <= '0;
        cursor_row <= '0;
        cursor_running <= 1'b1;
      end

      case (state)
        LOAD:
          if (beat_valid) begin
            if (load_write)
              hit_index <= hit_index + 8'd1;
            if (beat_data[13]) begin
              hit_count <= hit_index + {7'd0, load_write};
              state <= WAIT;
            end
          end

        WAIT: begin
          last_row <= hit_count == 8'd0 ? 3'd0 : 3'((hit_count - 8'd1) >> 4);
          total <= event_count;
          untaken <= event_count;
          prepared <= '0;
          taken <= '0;
          taken_count <= '0;
          rings <= '0;
          fetch_slot <= '0;
          fetch_word <= '0;
          ring_row <= '0;
          fetch_running <= event_begin;
          if (event_begin && event_count == 6'd0)
            state <= FINISH;
          else if (event_begin)
            state <= PREPARE;
        end

        PREPARE: begin
          if (fetch_running) begin
            fetch_word <= fetch_word == 2'd2 ? 2'd0 : fetch_word + 2'd1;
            if (fetch_word == 2'd2) begin
              fetch_slot <= fetch_slot + 5'd1;
              if (fetch_slot == 5'(total - 6'd1))
                fetch_running <= 1'b0;
            end
          end
          if (circle_write)
            prepared <= prepared + 6'd1;
          if (prepared == total)
            state <= PASS;
        end

        PASS: begin
          if (cursor_running) begin
            if (taken[cursor_slot[4:0]] || cursor_row == last_row) begin
              cursor_row <= '0;
              cursor_slot <= cursor_slot + 6'd1;
              if (cursor_slot + 6'd1 == total)
                cursor_running <= 1'b0;
            end else
              cursor_row <= cursor_row + 3'd1;
          end else if (evaluated == untaken)
            state <= CHOOSE;
        end

        CHOOSE:
          if (best_valid && best_strength >= event_ring_threshold) begin
            taken[best_slot] <= 1'b1;
            taken_slots[taken_count[2:0]] <= best_slot;
            taken_count <= taken_count + 4'd1;
            untaken <= untaken - 6'd1;
            ring_x16 <= circle_x16;
            ring_y16 <= circle_y16;
            ring_r16 <= circle_r16;
            setup_count <= '0;
            square_count <= '0;
            state <= SETUP;
          end else if (taken_count == 4'd0)
            state <= FINISH;
          else
            state <= COMPETE;

        // strip band, sharing band and squared radius of the ring just taken
        SETUP: begin
          if (setup_count != 2'd3)
            setup_count <= setup_count + 2'd1;
          if (square_valid) begin
            square_count <= square_count + 2'd1;
            case (square_count)
              2'd0: begin
                strip_low <= square_low;
                strip_high <= square_high;
              end
              2'd1: begin
                share_held_low <= square_low;
                share_held_high <= square_high;
              end
              default: begin
                strip_row <= '0;
                // the eighth ring and the last candidate leave nothing to rank
                if (taken_count == 4'(MAX_RINGS) || untaken == 6'd0)
                  state <= COMPETE;
                else
                  state <= STRIP;
              end
            endcase
          end
        end

        STRIP: begin
          strip_row <= strip_row + 3'd1;
          if (strip_row == last_row)
            state <= PASS;
        end

        COMPETE:
          if (row_issue) begin
            ring_started <= 1'b1;
            ring_row <= ring_row + 3'd1;
            if (ring_row == last_row) begin
              ring_started <= 1'b0;
              ring_row <= '0;
              if (last_ring)
                state <= COMPETE_DRAIN;
              else
                report_index <= report_index + 3'd1;
            end
          end

        COMPETE_DRAIN:
          if (report_begin) begin
            report_index <= '0;
            state <= REPORT;
          end

        // rings that keep the report threshold after the sharing, in the order taken
        REPORT:
          if (slot_settled) begin
            report_index <= report_index + 3'd1;
            if (report_pass)
              rings <= rings + 4'd1;
            if (last_ring)
              state <= FINISH;
          end

        FINISH:
          if (emit_start) begin
            hit_index <= '0;
            state <= LOAD;
          end

        default: ;
      endcase

      if (state == CHOOSE || state == WAIT)
        report_index <= '0;
    end
  end

  always_ff @(posedge clock)
    if (state == SETUP && square_valid && square_count == 2'd2)
      shares[taken_count[2:0] - 3'd1] <= {share_held_low, share_held_high, square_low};

  assign report_write = state == REPORT && slot_settled && report_pass;

  always_ff @(posedge clock)
    if (report_write)
      ring_buffer[rings[2:0]] <= {circle_x16, circle_y16, circle_r16, owned, circle_key[14:12]};

  // quality of the reported rings, r16 n from the multiplier two cycles after the report
  logic operand_write_1 = 1'b0, operand_write_2 = 1'b0, divide_start, divide_free, quality_valid, quality_take;
  logic [2:0] operand_slot_1 = '0, operand_slot_2 = '0;
  logic [21:0] operand_sum_1 = '0, operand_sum_2 = '0;
  logic [16:0] ring_product;
  logic [38:0] operands [8];
  logic [3:0] operand_count = '0, divide_index = '0;
  logic [21:0] divide_sum;
  logic [16:0] divide_product;
  logic [15:0] quality;

  arbiter_multiply multiply (
    .clock(clock),
    .radius(circle_r16),
    .count(owned),
    .product(ring_product)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      operand_write_1 <= 1'b0;
      operand_write_2 <= 1'b0;
    end else begin
      operand_write_1 <= report_write;
      operand_write_2 <= operand_write_1;
    end
    operand_slot_1 <= rings[2:0];
    operand_slot_2 <= operand_slot_1;
    operand_sum_1 <= owned_sum;
    operand_sum_2 <= operand_sum_1;
  end

  always_ff @(posedge clock)
    if (operand_write_2)
      operands[operand_slot_2] <= {operand_sum_2, ring_product};

  assign {divide_sum, divide_product} = operands[divide_index[2:0]];

  // the divider takes the rings in report order as their operands land, ahead of the emitter
  always_ff @(posedge clock) begin
    if (reset || report_begin) begin
      operand_count <= '0;
      divide_index <= '0;
    end else begin
      if (operand_write_2)
        operand_count <= operand_count + 4'd1;
      if (divide_start)
        divide_index <= divide_index + 4'd1;
    end
  end

  assign divide_start = divide_free && divide_index != operand_count;

  arbiter_divide divide (
    .clock(clock),
    .reset(reset),
    .start(divide_start),
    .sum(divide_sum),
    .product(divide_product),
    .take(quality_take),
    .free(divide_free),
    .valid(quality_valid),
    .quality(quality)
  );

  // setup beats: rank band limits while preparing, then three for each ring taken
  always_ff @(posedge clock) begin
    if (prepare_issue) begin
      root_low <= candidate_word[9:0] > {4'd0, event_rank_band} ? {1'b0, candidate_word[9:0] - {4'd0, event_rank_band}} : 11'd0;
      root_high <= {1'b0, candidate_word[9:0]} + {5'd0, event_rank_band};
    end else
      case (setup_count)
        2'd0: begin
          root_low <= ring_r16 > {4'd0, event_strip_width} ? {1'b0, ring_r16 - {4'd0, event_strip_width}} : 11'd0;
          root_high <= {1'b0, ring_r16} + {5'd0, event_strip_width};
        end
        2'd1: begin
          root_low <= ring_r16 > {6'd0, event_share_band} ? {1'b0, ring_r16 - {6'd0, event_share_band}} : 11'd0;
          root_high <= {1'b0, ring_r16} + {7'd0, event_share_band};
        end
        default: begin
          root_low <= {1'b0, ring_r16};
          root_high <= {1'b0, ring_r16};
        end
      endcase
  end

  // issue into the band test pipeline
  always_ff @(posedge clock) begin
    if (reset)
      issue_valid <= 1'b0;
    else
      issue_valid <= row_issue || (state == PASS && cursor_running && !taken[cursor_slot[4:0]])
                     || state == STRIP || setup_issue;
    issue_setup <= setup_issue;
    case (state)
      PASS: begin
        issue_row <= cursor_row;
        center_x <= circle_x16;
        center_y <= circle_y16;
        bound_low <= circle_low;
        bound_high <= circle_high;
        issue_tag <= {2'b00, cursor_row == 3'd0, cursor_row == last_row, cursor_slot[4:0], circle_key};
      end
      COMPETE: begin
        issue_row <= ring_row;
        center_x <= circle_x16;
        center_y <= circle_y16;
        bound_low <= share_low;
        bound_high <= share_high;
        issue_tag <= {2'b01, 1'b0, ring_row == last_row, 20'd0};
      end
      default: begin
        issue_row <= strip_row;
        center_x <= ring_x16;
        center_y <= ring_y16;
        bound_low <= strip_low;
        bound_high <= strip_high;
        issue_tag <= {1'b1, {(TAG_WIDTH-1){1'b0}}};
      end
    endcase
  end

  // strength of each candidate and the strongest of the pass
  assign strength = (count_tag[21] ? 8'd0 : accumulated) + {3'd0, live_count};

  always_ff @(posedge clock) begin
    if (reset)
      done_valid <= 1'b0;
    else
      done_valid <= count_valid && count_tag[20];
    if (count_valid)
      accumulated <= strength;
    done_strength <= strength;
    done_slot <= count_tag[19:15];
    done_key <= count_tag[14:0];
  end

  always_ff @(posedge clock) begin
    if (reset || begin_pass) begin
      best_valid <= 1'b0;
      evaluated <= '0;
    end else if (done_valid) begin
      evaluated <= evaluated + 6'd1;
      if (!best_valid || done_strength > best_strength
          || (done_strength == best_strength && done_key < best_key)) begin
        best_valid <= 1'b1;
        best_strength <= done_strength;
        best_slot <= done_slot;
        best_key <= done_key;
      end
    end
  end

  // result frame
  logic [50:0] emit_descriptor = '0;
  logic [3:0] emit_rings = '0;
  logic [2:0] emit_index = '0;
  logic result_loaded = 1'b0, advance;

  // no beat is offered while in reset
  assign result_valid = result_loaded && !reset;
  assign advance = !result_loaded || result_ready;
  assign quality_take = emit_state == EMIT_RINGS && advance && quality_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      emit_state <= EMIT_IDLE;
      result_loaded <= 1'b0;
      result_last <= 1'b0;
    end else begin
      if (result_loaded && result_ready)
        result_loaded <= 1'b0;

      case (emit_state)
        EMIT_IDLE:
          if (emit_start) begin
            emit_descriptor <= descriptor_head;
            emit_rings <= rings;
            emit_state <= EMIT_HEADER;
          end

        EMIT_HEADER:
          if (advance) begin
            result_loaded <= 1'b1;
            result_last <= emit_rings == 4'd0;
            result_data <= {emit_descriptor[50:35], emit_rings, 1'b0, emit_descriptor[26:24],
                            emit_descriptor[34:27], 8'd0, emit_descriptor[23:0]};
            emit_index <= '0;
            if (emit_rings == 4'd0)
              emit_state <= EMIT_DRAIN;
            else
              emit_state <= EMIT_RINGS;
          end

        EMIT_RINGS:
          if (quality_take) begin
            result_loaded <= 1'b1;
            result_last <= {1'b0, emit_index} == emit_rings - 4'd1;
            result_data <= {ring_buffer[emit_index], 7'd0, quality};
            emit_index <= emit_index + 3'd1;
            if ({1'b0, emit_index} == emit_rings - 4'd1)
              emit_state <= EMIT_DRAIN;
          end

        EMIT_DRAIN:
          if (advance)
            emit_state <= EMIT_IDLE;

        default: ;
      endcase
    end
  end

endmodule
