module event_builder (
  input  logic clock,
  input  logic reset,
  input  logic [7:0] frame_valid,
  output logic [7:0] frame_read,
  input  logic [287:0] frame_word,
  input  logic [7:0] link_up,
  input  logic run,
  input  logic [15:0] event_timeout,
  input  logic [3:0] loss_limit,
  input  logic [15:0] window_low,
  input  logic [15:0] window_high,
  input  logic spy_enable,
  input  logic map_write,
  input  logic [11:0] map_address,
  input  logic [12:0] map_write_data,
  output logic [12:0] map_read_data,
  output logic hit_valid,
  input  logic hit_ready,
  output logic [13:0] hit_data,
  output logic event_valid = 1'b0,
  input  logic event_ready,
  output logic [63:0] event_data = '0,
  output logic spy_write = 1'b0,
  output logic [31:0] spy_data = '0,
  input  logic [9:0] spy_free,
  output logic [7:0] link_active,
  output logic [8*4-1:0] link_events,
  output logic [31:0] spy_gaps = '0,
  output logic holding = 1'b0
);

  localparam int LINKS = 8;
  localparam int MAX_HITS = 128;
  localparam int OUT_DEPTH = 8;
  localparam int QUIET_CYCLES = 4;

  typedef enum logic [1:0] {
    RUNNING,
    ADOPT_WAIT,
    ADOPT_WINDOW
  } phase_t;

  (* fsm_encoding = "auto" *) phase_t phase = ADOPT_WAIT;
  logic [15:0] current = '0;
  logic [15:0] first = '0;
  logic [LINKS-1:0] active = '0, waited = '0, delivered = '0;
  logic [3:0] misses [LINKS];
  initial foreach (misses[i]) misses[i] = '0;
  logic timer_running = 1'b0;
  logic [15:0] timer_count = '0;
  logic timer_expired = 1'b0;
  logic resync = 1'b0, truncated = 1'b0, overflow = 1'b0;
  logic took = 1'b0;
  logic [7:0] kept = '0;

  // run gate, registered here because run and core_ready come from across the device
  logic running = 1'b0;

  always_ff @(posedge clock)
    running <= !reset && run;

  // take engine and map stage
  logic take_pending = 1'b0;
  logic setup = 1'b0;
  logic taking = 1'b0;
  logic at_stamp = 1'b0;
  logic take_busy;
  logic [LINKS-1:0] take_select = '0;
  logic [2:0] take_link = '0;
  logic [8:0] take_remaining = '0;
  logic [LINKS-1:0] body_read;
  logic word_read, hit_read, stamp_read;
  logic room = 1'b0;
  logic copying = 1'b0;
  logic lookup_valid = 1'b0;
  logic [15:0] lookup_time = '0;
  logic mapped_valid = 1'b0, mapped_in_window = 1'b0;
  logic [12:0] mapped_entry = '0;
  logic [12:0] lookup_data;
  logic [11:0] lookup_address;

  // output beats
  logic held_valid = 1'b0;
  logic [11:0] held_cell = '0;
  logic [13:0] out_beat [OUT_DEPTH];
  initial foreach (out_beat[i]) out_beat[i] = '0;
  logic [2:0] out_write = '0, out_read = '0;
  logic [3:0] out_count = '0;
  logic out_push;
  logic [13:0] out_push_data;

  // head of every link
  logic [35:0] word [LINKS];
  logic [15:0] head_number [LINKS];
  logic [8:0] draining [LINKS];
  initial foreach (draining[i]) draining[i] = '0;
  logic [LINKS-1:0] drain_busy = '0, discard_pending = '0, stray_pending = '0, engaged;
  logic [LINKS-1:0] usable, head, stray;

  assign take_busy = take_pending || setup || taking;

  for (genvar i = 0; i < LINKS; i++) begin : heads
    assign word[i] = frame_word[36 * i +: 36];
    assign head_number[i] = word[i][31:16];
    assign usable[i] = link_up[i] && running;
    assign engaged[i] = drain_busy[i] || discard_pending[i] || (take_busy && take_select[i]);
    assign head[i] = frame_valid[i] && !engaged[i] && word[i][35:34] == 2'b01;
    assign stray[i] = frame_valid[i] && !engaged[i] && !stray_pending[i] && link_up[i]
                      && word[i][35:34] != 2'b01;
  end

  // Header numbers are compared one cycle after they appear, so a head counts only when
  // it was already there in the previous cycle and no number moved since.
  logic renumber, renumbered = 1'b0;
  logic [LINKS-1:0] head_seen = '0;
  logic [15:0] distance [LINKS];
  initial foreach (distance[i]) distance[i] = '0;
  logic [15:0] from_first [LINKS];
  initial foreach (from_first[i]) from_first[i] = '0;
  logic [LINKS-1:0] head_same = '0;

  always_ff @(posedge clock) begin
    for (int i = 0; i < LINKS; i++) begin
      logic [15:0] difference;
      difference = head_number[i] - current;
      head_seen[i] <= !reset && head[i] && !frame_read[i];
      distance[i] <= difference;
      head_same[i] <= difference == 16'd0;
      from_first[i] <= head_number[i] - first;
    end
  end

  // requests of this cycle, from registers only
  logic any_active;
  logic processing = 1'b0;
  logic armed, close_armed = 1'b0, adopt_armed = 1'b0;
  logic [LINKS-1:0] waiting_head, present, discard, take_request, take_grant;
  logic [LINKS-1:0] head_old, head_newer, newer_at_head, reactivate;
  logic [LINKS-1:0] lost, survivors, satisfied;
  logic [LINKS-1:0] last_chance = '0;

  assign any_active = |active;

  // Registered, so it adds no depth to the read strobes. It rises only at an adoption and
  // falls only at a close or when the last active link becomes unusable, and in the cycle
  // after either no head can be taken or discarded as old.
  always_ff @(posedge clock)
    processing <= !reset && phase == RUNNING && (any_active || timer_running);

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      waiting_head[i] = head_seen[i] && !renumbered && frame_valid[i] && !discard_pending[i];
      head_old[i] = distance[i][15];
      head_newer[i] = !distance[i][15] && !head_same[i];
      present[i] = waiting_head[i] && usable[i];
      // the header of a pending take is still at the head for one cycle
      discard[i] = waiting_head[i] && !(take_pending && take_select[i])
                   && (!usable[i] || (processing && head_old[i]));
      take_request[i] = present[i] && processing && head_same[i];
      newer_at_head[i] = present[i] && head_newer[i];
      // waited for in the event already open, so a link whose first frame back is late
      // for its own event still delivers the next one
      reactivate[i] = processing && head[i] && usable[i] && !active[i];
      lost[i] = active[i] && waited[i] && !delivered[i] && last_chance[i];
      satisfied[i] = !(active[i] && waited[i] && usable[i]) || delivered[i] || newer_at_head[i];
    end
    survivors = active & usable & ~lost;
  end

  // lowest link first; no new take while a close or an adoption is armed
  always_comb begin
    logic blocked;
    blocked = take_busy || armed;
    take_grant = '0;
    for (int i = 0; i < LINKS; i++) begin
      take_grant[i] = take_request[i] && !blocked;
      blocked = blocked || take_request[i];
    end
  end

  always_ff @(posedge clock)
    for (int i = 0; i < LINKS; i++)
      last_chance[i] <= 5'(misses[i]) + 5'd1 >= 5'(loss_limit);

  // close and adoption pipeline: per-link flags, then their reductions and the compare
  // trees, then the armed cycle, then the close
  logic [LINKS-1:0] satisfied_flags = '0, survivor_flags = '0, newer_flags = '0, present_flags = '0;
  logic [LINKS-1:0] satisfied_before = '0, survivors_before = '0, newer_before = '0, present_before = '0;
  logic all_in = 1'b0, all_newer = 1'b0, no_survivors = 1'b0;
  logic flags_moved;

  always_ff @(posedge clock) begin
    satisfied_flags <= satisfied;
    survivor_flags <= survivors;
    newer_flags <= survivors & newer_at_head;
    present_flags <= present;
    satisfied_before <= satisfied_flags;
    survivors_before <= survivor_flags;
    newer_before <= newer_flags;
    present_before <= present_flags;
    all_in <= &satisfied_flags;
    all_newer <= survivor_flags != '0 && newer_flags == survivor_flags;
    no_survivors <= survivor_flags == '0;
  end

  assign flags_moved = satisfied_flags != satisfied_before || survivor_flags != survivors_before
                       || newer_flags != newer_before || present_flags != present_before;

  // compare trees, one level per cycle; adoption offsets are compared with the sign bit
  // flipped, which orders them as signed numbers
  logic [14:0] step_level1 [4];
  initial foreach (step_level1[i]) step_level1[i] = '0;
  logic [14:0] step_level2 [2];
  initial foreach (step_level2[i]) step_level2[i] = '0;
  logic [14:0] smallest_step = '0;
  logic [15:0] offset_level1 [4];
  initial foreach (offset_level1[i]) offset_level1[i] = '0;
  logic [15:0] offset_level2 [2];
  initial foreach (offset_level2[i]) offset_level2[i] = '0;
  logic [15:0] least_offset = '0;
  logic [15:0] smallest_from_first;

  function automatic logic [14:0] smaller_step(input logic [14:0] a, input logic [14:0] b);
    return a < b ? a : b;
  endfunction

  function automatic logic [15:0] smaller_offset(input logic [15:0] a, input logic [15:0] b);
    return a < b ? a : b;
  endfunction

  always_ff @(posedge clock) begin
    for (int k = 0; k < 4; k++) begin
      step_level1[k] <= smaller_step(newer_flags[2 * k] ? distance[2 * k][14:0] : '1,
                                     newer_flags[2 * k + 1] ? distance[2 * k + 1][14:0] : '1);
      offset_level1[k] <= smaller_offset(
          present_flags[2 * k] ? from_first[2 * k] ^ 16'h8000 : '1,
          present_flags[2 * k + 1] ? from_first[2 * k + 1] ^ 16'h8000 : '1);
    end
    for (int k = 0; k < 2; k++) begin
      step_level2[k] <= smaller_step(step_level1[2 * k], step_level1[2 * k + 1]);
      offset_level2[k] <= smaller_offset(offset_level1[2 * k], offset_level1[2 * k + 1]);
    end
    smallest_step <= smaller_step(step_level2[0], step_level2[1]);
    least_offset <= smaller_offset(offset_level2[0], offset_level2[1]);
  end

  assign smallest_from_first = least_offset ^ 16'h8000;

  // Anything that can move a flag resets the quiet count. A close or an adoption is armed
  // only after the flags and the trees have been still for QUIET_CYCLES and in the cycle
  // before, and it acts in the armed cycle, which admits no take and no reactivation. The
  // registered flags therefore still describe the links when it acts.
  logic disturbed;
  logic [2:0] quiet = '0;
  logic close_ready, adopt_ready;
  logic close, adopt, give_up, first_seen, emit;

  assign disturbed = take_busy || lookup_valid || mapped_valid || take_request != '0
                     || reactivate != '0 || renumbered || flags_moved;

  assign close_ready = phase == RUNNING && timer_running && (all_in || timer_expired)
                       && !event_valid;
  assign adopt_ready = phase == ADOPT_WINDOW && timer_expired;

  always_ff @(posedge clock) begin
    if (reset || disturbed)
      quiet <= '0;
    else if (quiet != 3'd7)
      quiet <= quiet + 1'b1;
    close_armed <= !reset && !armed && !disturbed && quiet >= 3'(QUIET_CYCLES) && close_ready;
    adopt_armed <= !reset && !armed && !disturbed && quiet >= 3'(QUIET_CYCLES) && adopt_ready;
  end

  assign armed = close_armed || adopt_armed;
  assign close = close_armed;
  assign adopt = adopt_armed && present_flags != '0;
  assign give_up = adopt_armed && present_flags == '0;
  assign first_seen = phase == ADOPT_WAIT && present_flags != '0;
  assign renumber = close || first_seen || adopt;

  always_ff @(posedge clock)
    renumbered <= reset || renumber;

  // the time-out starts a cycle after a frame of the event or a newer one reaches a head
  logic frame_due = 1'b0;

  always_ff @(posedge clock)
    frame_due <= (present & ~head_old) != '0;

  // an event that took no frame leaves no trace and counts as lost downstream
  assign emit = close && took;

  // event state
  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= ADOPT_WAIT;
      current <= '0;
      first <= '0;
      active <= '0;
      waited <= '0;
      delivered <= '0;
      for (int i = 0; i < LINKS; i++)
        misses[i] <= '0;
      timer_running <= 1'b0;
      timer_count <= '0;
      timer_expired <= 1'b0;
      resync <= 1'b0;
      took <= 1'b0;
    end else begin
      if (take_pending)
        took <= 1'b1;
      if (close)
        took <= 1'b0;

      if (timer_running) begin
        if (!timer_expired)
          timer_count <= timer_count + 1'b1;
        if (timer_count >= event_timeout)
          timer_expired <= 1'b1;
      end

      case (phase)
        RUNNING: begin
          for (int i = 0; i < LINKS; i++) begin
            if (!usable[i]) begin
              active[i] <= 1'b0;
              misses[i] <= '0;
            end else if (reactivate[i] && !armed) begin
              active[i] <= 1'b1;
              waited[i] <= 1'b1;
            end
          end
          if (take_pending)
            delivered <= delivered | take_select;

          // a frame cut by a link reset counts as missing, though its hits so far are kept
          if ((setup || taking) && (take_select & ~link_up) != '0)
            delivered <= delivered & ~take_select;
          if (processing && !timer_running && frame_due && !renumbered) begin
            timer_running <= 1'b1;
            timer_count <= '0;
            timer_expired <= 1'b0;
          end

          if (close) begin
            for (int i = 0; i < LINKS; i++) begin
              if (delivered[i])
                misses[i] <= '0;
              else if (lost[i]) begin
                active[i] <= 1'b0;
                misses[i] <= '0;
              end else if (active[i] && waited[i] && misses[i] != 4'hf)
                misses[i] <= misses[i] + 1'b1;
            end
            current <= all_newer ? current + {1'b0, smallest_step} : current + 1'b1;
            waited <= survivor_flags;
            delivered <= '0;
            timer_running <= 1'b0;
            if (emit)
              resync <= 1'b0;
            if (no_survivors)
              phase <= ADOPT_WAIT;
          end else if (!any_active && !timer_running) begin
            phase <= ADOPT_WAIT;
            waited <= '0;
            delivered <= '0;
          end
        end

        ADOPT_WAIT: begin
          active <= '0;
          timer_running <= 1'b0;
          // Loaded in every waiting cycle until a head has been seen, so it holds the
          // number of the lowest link in present_flags when first_seen acts on them.
          if (!first_seen) begin
            first <= head_number[LINKS - 1];
            for (int i = LINKS - 2; i >= 0; i--)
              if (present[i])
                first <= head_number[i];
          end
          if (first_seen) begin
            phase <= ADOPT_WINDOW;
            timer_running <= 1'b1;
            timer_count <= '0;
            timer_expired <= 1'b0;
          end
        end

        default: begin
          if (give_up) begin
            phase <= ADOPT_WAIT;
            timer_running <= 1'b0;
          end else if (adopt) begin
            phase <= RUNNING;
            current <= first + smallest_from_first;
            active <= present_flags;
            waited <= present_flags;
            delivered <= '0;
            for (int i = 0; i < LINKS; i++)
              misses[i] <= '0;
            resync <= 1'b1;
            timer_count <= '0;
            timer_expired <= 1'b0;
          end
        end
      endcase
    end
  end

  // discards and stray words, one engine per link; like a take, a discard or a stray word
  // is read in the cycle after it is found, from a register
  logic [LINKS-1:0] dropped_bits;
  logic [LINKS-1:0] header_popped;

  for (genvar i = 0; i < LINKS; i++) begin : drains
    // A link reset empties the FIFO, so while link_up is low every word is thrown away
    // and no count of a cut frame is kept. A discarded frame is followed by its stamp
    // word and its hit words.
    assign header_popped[i] = discard_pending[i] || (take_pending && take_select[i]);

    always_ff @(posedge clock) begin
      if (reset || !link_up[i]) begin
        draining[i] <= '0;
        drain_busy[i] <= 1'b0;
        discard_pending[i] <= 1'b0;
        stray_pending[i] <= 1'b0;
      end else begin
        discard_pending[i] <= discard[i];
        stray_pending[i] <= stray[i];
        if (discard_pending[i]) begin
          draining[i] <= {1'b0, word[i][7:0]} + 9'd1;
          drain_busy[i] <= 1'b1;
        end else if (drain_busy[i] && frame_valid[i]) begin
          draining[i] <= draining[i] - 1'b1;
          drain_busy[i] <= draining[i] != 9'd1;
        end
      end
    end
  end

  // take engine; the header is read in the cycle after the grant and the stamp word is
  // the first word read after it

  for (genvar i = 0; i < LINKS; i++) begin : bodies
    assign body_read[i] = taking && take_select[i] && frame_valid[i] && link_up[i] && room;
  end

  assign word_read = body_read != '0;
  assign stamp_read = word_read && at_stamp;
  assign hit_read = word_read && !at_stamp;

  // Every read strobe is a gate of registers, so the register stages in front wait on no
  // decision. A strobe can be high while no word is valid, which reads nothing.
  assign frame_read = reset ? '0 : discard_pending | stray_pending | drain_busy | ~link_up
                                   | (take_pending ? take_select : '0)
                                   | (taking && room ? take_select & link_up : '0);

  logic [31:0] take_word;
  logic [15:0] take_number = '0;
  logic [7:0] take_count = '0;

  assign take_word = word[take_link][31:0];
  assign lookup_address = take_word[31:20];

  always_ff @(posedge clock) begin
    if (reset) begin
      take_pending <= 1'b0;
      setup <= 1'b0;
      taking <= 1'b0;
      at_stamp <= 1'b0;
      take_select <= '0;
      take_link <= '0;
      take_number <= '0;
      take_count <= '0;
      take_remaining <= '0;
      lookup_valid <= 1'b0;
      lookup_time <= '0;
    end else begin
      take_pending <= take_grant != '0;
      if (!take_busy) begin
        take_select <= take_grant;
        take_link <= '0;
        for (int i = LINKS - 1; i >= 0; i--)
          if (take_grant[i])
            take_link <= 3'(i);
      end
      setup <= take_pending;
      if (take_pending) begin
        take_number <= head_number[take_link];
        take_count <= word[take_link][7:0];
      end
      if (setup) begin
        taking <= 1'b1;
        at_stamp <= 1'b1;
        take_remaining <= {1'b0, take_count} + 9'd1;
      end else if (word_read) begin
        at_stamp <= 1'b0;
        take_remaining <= take_remaining - 1'b1;
        if (take_remaining == 9'd1)
          taking <= 1'b0;
      end
      if ((setup || taking) && (take_select & ~link_up) != '0)
        taking <= 1'b0;
      lookup_valid <= hit_read;
      lookup_time <= take_word[15:0];
    end
  end

  builder_map map (
    .clock(clock),
    .lookup_address(lookup_address),
    .lookup_data(lookup_data),
    .host_write(map_write),
    .host_address(map_address),
    .host_write_data(map_write_data),
    .host_read_data(map_read_data)
  );

  // latest stamp of the frames taken into the event, compared modulo 2^24. An empty
  // frame is stamped at its end-of-event word, which can come long after the hits of
  // other links, so it counts only while no frame of the event has carried a hit.
  logic [23:0] stamp = '0;
  logic stamp_new = 1'b0;
  logic stamp_hits = 1'b0;
  logic [23:0] latest = '0;
  logic [23:0] stamp_ahead;
  logic stamped = 1'b0;
  logic stamped_hits = 1'b0;

  always_ff @(posedge clock) begin
    stamp_new <= !reset && stamp_read;
    if (stamp_read) begin
      stamp <= take_word[23:0];
      stamp_hits <= take_count != 8'd0;
    end
  end

  assign stamp_ahead = stamp - latest;

  always_ff @(posedge clock) begin
    if (reset) begin
      latest <= '0;
      stamped <= 1'b0;
      stamped_hits <= 1'b0;
    end else if (close) begin
      stamped <= 1'b0;
      stamped_hits <= 1'b0;
    end else if (stamp_new) begin
      stamped <= 1'b1;
      stamped_hits <= stamped_hits || stamp_hits;
      if (stamp_hits && !stamped_hits)
        latest <= stamp;
      else if (stamp_hits == stamped_hits && (!stamped || (!stamp_ahead[23] && stamp_ahead != 24'd0)))
        latest <= stamp;
    end
  end

  // the map entry is registered straight out of the EBR
  always_ff @(posedge clock) begin
    mapped_valid <= !reset && lookup_valid;
    mapped_entry <= lookup_data;
    mapped_in_window <= lookup_time >= window_low && lookup_time <= window_high;
  end

  // kept hits; the newest is held back so that it can carry the last-beat bit
  logic keep;

  assign keep = mapped_valid && mapped_entry[12] && mapped_in_window;

  // A close needs an empty map pipeline, so the last beat never meets a kept hit.
  always_comb begin
    out_push = 1'b0;
    out_push_data = '0;
    if (emit) begin
      out_push = 1'b1;
      out_push_data = held_valid ? {2'b10, held_cell} : {2'b11, 12'd0};
    end else if (keep && 32'(kept) < MAX_HITS && held_valid) begin
      out_push = 1'b1;
      out_push_data = {2'b00, held_cell};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      held_valid <= 1'b0;
      held_cell <= '0;
      kept <= '0;
      truncated <= 1'b0;
    end else if (close) begin
      held_valid <= 1'b0;
      kept <= '0;
      truncated <= 1'b0;
    end else if (keep) begin
      if (32'(kept) < MAX_HITS) begin
        held_valid <= 1'b1;
        held_cell <= mapped_entry[11:0];
        kept <= kept + 1'b1;
      end else
        truncated <= 1'b1;
    end
  end

  // Room is decided a cycle ahead. Besides the words in the map stages, the words read in
  // this cycle and the next and the last beat can still land in the buffer, hence the
  // three places of margin.
  always_ff @(posedge clock) begin
    if (reset) begin
      out_write <= '0;
      out_read <= '0;
      out_count <= '0;
      room <= 1'b0;
      for (int k = 0; k < OUT_DEPTH; k++)
        out_beat[k] <= '0;
    end else begin
      if (out_push) begin
        out_beat[out_write] <= out_push_data;
        out_write <= out_write + 1'b1;
      end
      if (hit_valid && hit_ready)
        out_read <= out_read + 1'b1;
      out_count <= out_count + 4'(out_push) - 4'(hit_valid && hit_ready);
      room <= 32'(out_count) + 32'(lookup_valid) + 32'(mapped_valid) + 3 <= OUT_DEPTH;
    end
  end

  assign hit_valid = out_count != 0;
  assign hit_data = out_beat[out_read];

  // descriptor, loaded at the close; the previous one has left by then

  for (genvar i = 0; i < LINKS; i++) begin : dropped
    assign dropped_bits[i] = header_popped[i] && word[i][33];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      event_valid <= 1'b0;
      event_data <= '0;
      overflow <= 1'b0;
    end else begin
      if (event_valid && event_ready)
        event_valid <= 1'b0;
      if (emit) begin
        event_valid <= 1'b1;
        event_data <= {current, ~delivered, truncated, overflow || dropped_bits != '0, resync,
                       5'd0, kept, latest};
      end
      if (emit)
        overflow <= 1'b0;
      else if (dropped_bits != '0)
        overflow <= 1'b1;
    end
  end

  // spy tap; a frame is copied only when all of it fits, so the tap never waits. Frames
  // skipped and not yet counted in a marker wait in skipped: those that found no room even
  // for a marker, and those beyond the 65,535 that one marker carries. No frame is copied
  // while any wait; the next frame is skipped too, and its marker counts them. skipped is
  // as wide as spy_gaps and wraps with it, so the markers add up to spy_gaps modulo 2^32.
  logic [31:0] skipped = '0;
  logic spy_fits, spy_copy, skipped_full;

  // The free count comes from the spy FIFO beside the SDRAM controller and is registered
  // here, so it misses the words written in this cycle and the one before. The tap writes
  // nothing in the two cycles before a setup, so at a setup the count is exact.
  logic [9:0] spy_free_near = '0;

  always_ff @(posedge clock)
    spy_free_near <= spy_free;

  assign spy_fits = spy_free_near > {2'd0, take_count};
  assign spy_copy = spy_enable && spy_fits && skipped == 0;
  // with this frame, 65,535 or more frames wait: the marker carries 65,535 of them
  assign skipped_full = skipped[31:16] != 0 || skipped[15:0] == 16'hFFFF;

  always_ff @(posedge clock) begin
    if (reset) begin
      copying <= 1'b0;
      skipped <= '0;
      spy_gaps <= '0;
      spy_write <= 1'b0;
      spy_data <= '0;
    end else begin
      spy_write <= 1'b0;
      spy_data <= take_word[31:0];
      if (setup) begin
        copying <= spy_copy;
        if (spy_copy) begin
          spy_write <= 1'b1;
          spy_data <= {4'hA, 1'b0, take_link, take_number, take_count};
        end else if (spy_enable) begin
          // a marker counts this frame and those waiting, at most 65,535, and never 0
          spy_gaps <= spy_gaps + 1'b1;
          spy_write <= spy_free_near != 0;
          spy_data <= {4'hB, 12'd0, skipped_full ? 16'hFFFF : skipped[15:0] + 1'b1};
          if (spy_free_near == 0)
            skipped <= skipped + 1'b1;
          else
            skipped <= skipped_full ? skipped - 32'd65534 : 32'd0;
        end
      end else if (hit_read && copying)
        spy_write <= 1'b1;
    end
  end

  // counter events: frames taken, frames dropped, frames discarded, events missed; each
  // is a registered copy of its strobe
  logic [LINKS-1:0] taken_strobe = '0, dropped_strobe = '0, discard_strobe = '0, missed_strobe = '0;

  always_ff @(posedge clock) begin
    taken_strobe <= !reset && take_pending ? take_select : '0;
    dropped_strobe <= reset ? '0 : dropped_bits;
    discard_strobe <= reset ? '0 : discard;
    missed_strobe <= !reset && close ? ~delivered : '0;
  end

  for (genvar i = 0; i < LINKS; i++) begin : counters
    assign link_events[4 * i +: 4] = {missed_strobe[i], discard_strobe[i], dropped_strobe[i], taken_strobe[i]};
  end

  assign link_active = active;

  // an event is open, being taken, being mapped or waiting for the arbiter
  always_ff @(posedge clock)
    holding <= !reset && (took || take_busy || lookup_valid || mapped_valid || hit_valid || event_valid);

endmodule
