module link_deserializer #(
  parameter int DWELL = 64,
  parameter int SETTLE = 8,
  parameter int CHECK_LIMIT = 1024
) (
  input  logic serial_in,
  input  logic clock_link,
  input  logic clock_edge,
  input  logic reset_link,
  output logic symbol_valid = 1'b0,
  output logic [7:0] symbol_data = '0,
  output logic symbol_k = 1'b0,
  output logic symbol_error = 1'b0,
  output logic link_up = 1'b0,
  output logic [6:0] tap = '0,
  output logic scan_end = 1'b0,
  output logic [30:0] eye
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;
  localparam logic [6:0] LAST_TAP = 7'd127;

  typedef enum logic [3:0] {
    CHECK, UP, SCAN_LOAD, SCAN_SETTLE, SCAN_DWELL, SCAN_RECORD, SCAN_FINISH, CENTER
  } state_t;

  (* fsm_encoding = "auto" *) state_t state = SCAN_LOAD;

  // delay line and input register
  logic delayed;
  logic load_n = 1'b1;
  logic move = 1'b0;
  logic delay_limit;
  logic [3:0] bits;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay_line (
    .A(serial_in), .LOADN(load_n), .MOVE(move), .DIRECTION(1'b0), .Z(delayed), .CFLAG(delay_limit)
  );

  IDDRX2F input_register (
    .D(delayed), .SCLK(clock_link), .ECLK(clock_edge), .RST(reset_link), .ALIGNWD(1'b0),
    .Q0(bits[0]), .Q1(bits[1]), .Q2(bits[2]), .Q3(bits[3])
  );

  // 4-to-10 gearbox with comma alignment, newest bit at position 0
  logic [8:0] window = '0;
  logic [3:0] pending = '0;
  logic [12:0] window_next;
  logic [4:0] filled;
  logic [3:0] comma_at;
  logic [12:0] stream = '0;
  logic [3:0] stream_comma = '0;
  logic align_enable;
  logic emit;
  logic realign;
  logic [1:0] emit_offset;
  logic [3:0] pending_next;
  logic character_valid = 1'b0;
  logic character_realigned = 1'b0;
  logic [9:0] character_next;

  assign window_next = {window[8:0], bits[0], bits[1], bits[2], bits[3]};
  assign filled = {1'b0, pending} + 5'd4;
  assign align_enable = state != UP;

  always_comb begin
    for (int o = 0; o < 4; o++)
      comma_at[o] = window_next[o +: 10] == COMMA_NEGATIVE || window_next[o +: 10] == COMMA_POSITIVE;
  end

  // the bits and their comma flags are registered once before the character
  // boundary is chosen, to keep the comma compare out of the boundary loop
  always_ff @(posedge clock_link) begin
    if (reset_link) begin
      window <= '0;
      stream <= '0;
      stream_comma <= '0;
    end else begin
      window <= window_next[8:0];
      stream <= window_next;
      stream_comma <= comma_at;
    end
  end

  always_comb begin
    logic [1:0] comma_offset;
    comma_offset = 2'd0;
    for (int o = 3; o >= 0; o--)
      if (stream_comma[o]) comma_offset = 2'(o);
    realign = align_enable && stream_comma != 4'b0
              && !(filled >= 5'd10 && filled - 5'd10 == {3'b0, comma_offset});
    if (realign) begin
      emit = 1'b1;
      emit_offset = comma_offset;
      pending_next = {2'b0, comma_offset};
    end else if (filled >= 5'd10) begin
      emit = 1'b1;
      emit_offset = 2'(filled - 5'd10);
      pending_next = 4'(filled - 5'd10);
    end else begin
      emit = 1'b0;
      emit_offset = 2'd0;
      pending_next = 4'(filled);
    end
  end

  always_ff @(posedge clock_link) begin
    if (reset_link) begin
      pending <= '0;
      character_valid <= 1'b0;
      character_realigned <= 1'b0;
    end else begin
      pending <= pending_next;
      character_valid <= emit;
      character_realigned <= realign;
    end
  end

  // The character register is the address register of the decode table. The reset does
  // not clear it, because character_valid is low in the cycle after a reset.
  assign character_next = stream[{2'b0, emit_offset} +: 10];

  // 8b/10b decode
  // The table decodes the character against both running disparities, and the running
  // disparity picks one result a cycle later. This keeps the decode out of the disparity
  // loop.
  logic [7:0] decoded_data;
  logic decoded_k;
  logic [1:0] code_error;
  logic [1:0] disparity_error;
  logic [1:0] disparity_next;

  decode_table decode (
    .clock(clock_link), .code(character_next), .data(decoded_data), .k(decoded_k),
    .code_error(code_error), .disparity_error(disparity_error), .disparity_out(disparity_next)
  );

  logic decode_valid = 1'b0;
  logic decode_realigned = 1'b0;
  logic [7:0] decode_data = '0;
  logic decode_k = 1'b0;
  logic decode_comma = 1'b0;
  logic [1:0] decode_bad = '0;
  logic [1:0] decode_disparity = '0;

  always_ff @(posedge clock_link) begin
    if (reset_link) begin
      decode_valid <= 1'b0;
      decode_realigned <= 1'b0;
      decode_data <= '0;
      decode_k <= 1'b0;
      decode_comma <= 1'b0;
      decode_bad <= '0;
      decode_disparity <= '0;
    end else begin
      decode_valid <= character_valid;
      decode_realigned <= character_valid && character_realigned;
      if (character_valid) begin
        decode_data <= decoded_data;
        decode_k <= decoded_k;
        decode_comma <= decoded_k && decoded_data == 8'hBC;
        decode_bad <= code_error | disparity_error;
        decode_disparity <= disparity_next;
      end
    end
  end

  logic disparity = 1'b0;
  logic symbol_comma = 1'b0;
  logic symbol_realigned = 1'b0;

  always_ff @(posedge clock_link) begin
    if (reset_link) begin
      disparity <= 1'b0;
      symbol_valid <= 1'b0;
      symbol_data <= '0;
      symbol_k <= 1'b0;
      symbol_error <= 1'b0;
      symbol_comma <= 1'b0;
      symbol_realigned <= 1'b0;
    end else begin
      symbol_valid <= decode_valid;
      symbol_realigned <= decode_valid && decode_realigned;
      if (decode_valid) begin
        disparity <= decode_disparity[disparity];
        symbol_data <= decode_data;
        symbol_k <= decode_k;
        symbol_error <= decode_bad[disparity];
        symbol_comma <= decode_comma && !decode_bad[disparity];
      end
    end
  end

  // tap stepping, one MOVE pulse of two cycles high and two low per tap
  logic step_start;
  logic load_start;
  logic [1:0] pulse_count = '0;
  logic step_busy;

  assign step_busy = pulse_count != 0;

  // The delay line keeps its setting through a link reset, and every scan begins by
  // loading tap 0, so the count is cleared with the reset and again at that load.
  always_ff @(posedge clock_link) begin
    if (reset_link || load_start)
      tap <= '0;
    else if (step_start)
      tap <= tap + 1'b1;
  end

  always_ff @(posedge clock_link) begin
    if (reset_link) begin
      move <= 1'b0;
      load_n <= 1'b1;
      pulse_count <= '0;
    end else if (step_busy) begin
      pulse_count <= pulse_count - 1'b1;
      if (pulse_count == 2'd2) begin
        move <= 1'b0;
        load_n <= 1'b1;
      end
    end else if (load_start) begin
      load_n <= 1'b0;
      pulse_count <= 2'd3;
    end else if (step_start) begin
      move <= 1'b1;
      pulse_count <= 2'd3;
    end
  end

  // alignment, eye scan and link monitor
  logic [11:0] count = '0;
  logic [4:0] comma_count = '0;
  logic [1:0] error_count = '0;
  logic aligned = 1'b0;
  logic tap_error = 1'b0;
  logic [7:0] run_length = '0;
  logic [6:0] run_start = '0;
  logic [7:0] best_length = '0;
  logic [6:0] best_start = '0;
  logic [6:0] target = '0;
  logic [7:0] good_taps = '0;
  logic [7:0] error_age [3];
  initial foreach (error_age[i]) error_age[i] = '0;
  logic check_passed, check_failed, sweep_failed;

  // ends of a scan
  assign check_passed = state == CHECK && symbol_valid && symbol_comma && !symbol_realigned
                        && comma_count == 5'd15;
  assign check_failed = state == CHECK && symbol_valid && !check_passed
                        && ((aligned && symbol_error && error_count == 2'd3) || count == 12'(CHECK_LIMIT - 1));
  assign sweep_failed = state == SCAN_FINISH && !step_busy && best_length == 0;

  always_comb begin
    load_start = 1'b0;
    step_start = 1'b0;
    if (!step_busy) begin
      case (state)
        SCAN_LOAD: load_start = 1'b1;
        SCAN_FINISH: load_start = best_length != 0;
        SCAN_RECORD: step_start = tap != LAST_TAP;
        CENTER: step_start = tap != target;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clock_link) begin
    if (reset_link) begin
      state <= SCAN_LOAD;
      link_up <= 1'b0;
      count <= '0;
      comma_count <= '0;
      error_count <= '0;
      aligned <= 1'b0;
      tap_error <= 1'b0;
      run_length <= '0;
      run_start <= '0;
      best_length <= '0;
      best_start <= '0;
      target <= '0;
      good_taps <= '0;
      for (int i = 0; i < 3; i++) error_age[i] <= 8'hFF;
    end else begin
      case (state)
        CHECK: begin
          if (symbol_valid) begin
            count <= count + 1'b1;
            if (symbol_comma) aligned <= 1'b1;
            if (symbol_realigned) comma_count <= '0;
            if (aligned && symbol_error) begin
              comma_count <= '0;
              error_count <= error_count + 1'b1;
            end else if (symbol_comma) begin
              comma_count <= (symbol_realigned ? 5'd0 : comma_count) + 1'b1;
            end
            if (check_passed) begin
              state <= UP;
              link_up <= 1'b1;
              count <= '0;
              for (int i = 0; i < 3; i++) error_age[i] <= 8'hFF;
            end else if (check_failed) begin
              state <= SCAN_LOAD;
            end
          end
        end

        UP: begin
          if (symbol_valid) begin
            for (int i = 0; i < 3; i++)
              if (error_age[i] != 8'hFF) error_age[i] <= error_age[i] + 1'b1;
            if (symbol_error) begin
              error_age[0] <= 8'd0;
              error_age[1] <= error_age[0];
              error_age[2] <= error_age[1];
            end
            count <= symbol_comma ? 12'd0 : count + 1'b1;
            if ((symbol_error && error_age[2] != 8'hFF) || (!symbol_comma && count == 12'hFFF)) begin
              state <= SCAN_LOAD;
              link_up <= 1'b0;
            end
          end
        end

        SCAN_LOAD: begin
          run_length <= '0;
          best_length <= '0;
          good_taps <= '0;
          tap_error <= 1'b0;
          if (load_start) begin
            state <= SCAN_SETTLE;
            count <= '0;
          end
        end

        // A new character boundary after a step means that the sampling point crossed a
        // bit edge, so the tap counts as bad even if no code error follows. Tap 0 is
        // exempt because the first alignment after the load happens there.
        SCAN_SETTLE: begin
          if (symbol_valid) count <= count + 1'b1;
          if (symbol_realigned && tap != 0) tap_error <= 1'b1;
          if (symbol_valid && count == 12'(SETTLE - 1)) begin
            state <= SCAN_DWELL;
            count <= '0;
          end
        end

        SCAN_DWELL: begin
          if (symbol_valid) begin
            count <= count + 1'b1;
            if (symbol_error || (symbol_realigned && tap != 0)) tap_error <= 1'b1;
            if (count == 12'(DWELL - 1)) state <= SCAN_RECORD;
          end
        end

        SCAN_RECORD: begin
          if (!step_busy) begin
            if (!tap_error) begin
              if (run_length == 0) run_start <= tap;
              run_length <= run_length + 1'b1;
              good_taps <= good_taps + 1'b1;
              if (run_length + 1'b1 > best_length) begin
                best_length <= run_length + 1'b1;
                best_start <= (run_length == 0) ? tap : run_start;
              end
            end else begin
              run_length <= '0;
            end
            if (tap == LAST_TAP) state <= SCAN_FINISH;
            else state <= SCAN_SETTLE;
            count <= '0;
            tap_error <= 1'b0;
          end
        end

        SCAN_FINISH: begin
          if (sweep_failed) begin
            state <= SCAN_LOAD;
          end else if (!step_busy) begin
            target <= best_start + 7'((best_length - 1'b1) >> 1);
            state <= CENTER;
          end
        end

        CENTER: begin
          if (!step_busy && tap == target) begin
            state <= CHECK;
            count <= '0;
            comma_count <= '0;
            error_count <= '0;
            aligned <= 1'b0;
          end
        end

        default: begin
          state <= SCAN_LOAD;
          link_up <= 1'b0;
        end
      endcase
    end
  end

  // eye result of the last scan that ended
  localparam logic [1:0] OUTCOME_UP = 2'd1;
  localparam logic [1:0] OUTCOME_NO_TAP = 2'd2;
  localparam logic [1:0] OUTCOME_NO_COMMA = 2'd3;

  // The result is not cleared by a link reset, because it is the eye of the last scan that
  // ended and the crossing to the core may still be taking it.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] eye_outcome = '0;
  logic [7:0] eye_good = '0;
  logic [6:0] eye_last = '0;
  logic [6:0] eye_first = '0;
  logic [6:0] eye_chosen = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock_link) begin
    if (!reset_link && sweep_failed) begin
      eye_outcome <= OUTCOME_NO_TAP;
      eye_good <= '0;
      eye_last <= '0;
      eye_first <= '0;
      eye_chosen <= '0;
    end else if (!reset_link && (check_passed || check_failed)) begin
      eye_outcome <= check_passed ? OUTCOME_UP : OUTCOME_NO_COMMA;
      eye_good <= good_taps;
      eye_last <= best_start + 7'(best_length - 1'b1);
      eye_first <= best_start;
      eye_chosen <= target;
    end
  end

  always_ff @(posedge clock_link) begin
    if (reset_link)
      scan_end <= 1'b0;
    else
      scan_end <= sweep_failed || check_passed || check_failed;
  end

  assign eye = {eye_outcome, eye_good, eye_last, eye_first, eye_chosen};

  logic unused;
  assign unused = delay_limit;

endmodule
