/* verilator lint_off UNUSEDPARAM */
module link_receiver #(
  parameter int LINK = 0
) (
  input  logic serial_in,
  input  logic clock_link,
  input  logic clock_edge,
  input  logic reset_link,
  input  logic [23:0] time_now,
  input  logic clock_core,
  input  logic reset_core,
  output logic frame_valid,
  input  logic frame_read,
  output logic [35:0] frame_word,
  output logic link_up,
  output logic [4:0] frame_events,           // clk_core: overflow, length, crc, code, released
  output logic [30:0] eye,                   // sclk_link, steady while eye_load is high
  output logic eye_load,
  output logic link_drop,
  input  logic link_test,
  input  logic link_test_start,
  output logic test_seen,                    // sclk_link
  input  logic test_take,
  output logic [19:0] test_offer
);
  /* verilator lint_on UNUSEDPARAM */

  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K29_7 = 8'hFD;

  localparam int RELEASED = 0;
  localparam int CODE = 1;
  localparam int CHECKSUM_BAD = 2;
  localparam int LENGTH = 3;
  localparam int OVERFLOW = 4;

  logic symbol_valid;
  logic [7:0] symbol_data;
  logic symbol_k;
  logic symbol_error;
  logic up;
  logic [6:0] tap;
  logic scan_end;

  link_deserializer deserializer (
    .serial_in(serial_in), .clock_link(clock_link), .clock_edge(clock_edge), .reset_link(reset_link),
    .symbol_valid(symbol_valid), .symbol_data(symbol_data), .symbol_k(symbol_k),
    .symbol_error(symbol_error), .link_up(up), .tap(tap), .scan_end(scan_end), .eye(eye)
  );

  // Test bit and start toggle. Their synchronizers and the checker carry no reset, so a
  // link or core reset neither ends a test nor restarts it.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] test_sync = '0;
  (* async_reg = "true" *) logic [1:0] start_sync = '0;
  logic start_last = 1'b0;
  /* verilator lint_on PROCASSINIT */

  initial test_seen = 1'b0;

  always_ff @(posedge clock_link) begin
    test_sync <= {test_sync[0], link_test};
    start_sync <= {start_sync[0], link_test_start};
    start_last <= start_sync[1];
    test_seen <= test_sync[1];
  end

  link_checker pattern_checker (
    .clock(clock_link), .symbol_valid(symbol_valid), .symbol_data(symbol_data), .symbol_k(symbol_k),
    .symbol_error(symbol_error), .up(up), .test(test_seen), .start(start_sync[1] != start_last),
    .take(test_take), .offer(test_offer)
  );

  // frame parser
  typedef enum logic [1:0] {IDLE, HITS, TRAILER_WORD, CHECKSUM} parse_state_t;

  parse_state_t state = IDLE;
  logic write_held;
  logic read_held;
  logic frame_begin;
  logic word_write;
  logic frame_commit;
  logic frame_drop;
  logic frame_overflow;
  logic [4:0] event_pulse;
  logic [1:0] byte_index = '0;
  logic [31:0] word = '0;
  logic [8:0] hits = '0;
  logic length_bad = 1'b0;
  logic [15:0] crc = '1;
  logic [15:0] crc_next;
  logic [7:0] crc_high = '0;
  logic symbol;
  logic start_symbol;
  logic stamp_write;
  logic [23:0] stamp = '0;
  logic [23:0] stamp_data;

  crc16 #(.WIDTH(8)) checksum (.crc_in(crc), .data(symbol_data), .crc_out(crc_next));

  assign symbol = symbol_valid && up && !symbol_error;
  assign start_symbol = symbol && symbol_k && symbol_data == K27_7;

  always_comb begin
    frame_begin = 1'b0;
    word_write = 1'b0;
    stamp_write = 1'b0;
    frame_commit = 1'b0;
    frame_drop = 1'b0;
    event_pulse = '0;
    if (state == IDLE) begin
      frame_begin = start_symbol && !test_seen;
    end else if (!up || (symbol_valid && symbol_error)) begin
      frame_drop = 1'b1;
      event_pulse[CODE] = 1'b1;
    end else if (symbol_valid && symbol_k) begin
      if (!(state == HITS && symbol_data == K29_7 && byte_index == 0)) begin
        frame_drop = 1'b1;
        frame_begin = symbol_data == K27_7 && !test_seen;
        if (symbol_data == K27_7 || symbol_data == K28_5 || (state == HITS && symbol_data == K29_7))
          event_pulse[LENGTH] = 1'b1;
        else
          event_pulse[CODE] = 1'b1;
      end
    end else if (symbol_valid) begin
      if (state == HITS && byte_index == 2'd3)
        word_write = !length_bad && hits != 9'd255;
      if (state == TRAILER_WORD && byte_index == 2'd3)
        stamp_write = 1'b1;
      if (state == CHECKSUM && byte_index == 2'd1) begin
        if (length_bad || hits[7:0] != word[7:0]) begin
          frame_drop = 1'b1;
          event_pulse[LENGTH] = 1'b1;
        end else if (crc != {crc_high, symbol_data}) begin
          frame_drop = 1'b1;
          event_pulse[CHECKSUM_BAD] = 1'b1;
        end else if (frame_overflow) begin
          frame_drop = 1'b1;
          event_pulse[OVERFLOW] = 1'b1;
        end else begin
          frame_commit = 1'b1;
          event_pulse[RELEASED] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock_link) begin
    if (write_held) begin
      state <= IDLE;
      byte_index <= '0;
      word <= '0;
      hits <= '0;
      length_bad <= 1'b0;
      crc <= 16'hFFFF;
      crc_high <= '0;
      stamp <= '0;
    end else if (frame_begin) begin
      state <= HITS;
      byte_index <= '0;
      hits <= '0;
      length_bad <= 1'b0;
      crc <= 16'hFFFF;
    end else if (frame_drop || frame_commit) begin
      state <= IDLE;
    end else if (state != IDLE && symbol_valid) begin
      if (symbol_k) begin
        state <= TRAILER_WORD;
        byte_index <= '0;
      end else begin
        byte_index <= byte_index + 1'b1;
        if (state != CHECKSUM) begin
          word <= {word[23:0], symbol_data};
          crc <= crc_next;
        end
        if (state == HITS && byte_index == 2'd3) begin
          stamp <= time_now;
          if (hits == 9'd255) length_bad <= 1'b1;
          else hits <= hits + 1'b1;
        end
        if (state == TRAILER_WORD && byte_index == 2'd3) state <= CHECKSUM;
        if (state == CHECKSUM) crc_high <= symbol_data;
      end
    end
  end

  // an empty frame takes the time of its last end-of-event character
  assign stamp_data = hits == 9'd0 ? time_now : stamp;

  frame_fifo fifo (
    .clock_link(clock_link), .reset_link(reset_link), .clock_core(clock_core), .reset_core(reset_core),
    .write_held(write_held), .frame_begin(frame_begin), .word_write(word_write),
    .word_data({word[23:0], symbol_data}), .stamp_write(stamp_write), .stamp_data(stamp_data),
    .frame_commit(frame_commit), .header_data(word),
    .frame_drop(frame_drop), .frame_overflow(frame_overflow), .read_held(read_held),
    .frame_valid(frame_valid), .frame_read(frame_read), .frame_word(frame_word)
  );

  // link state into clk_core
  sync_bits #(.WIDTH(1)) up_to_core (
    .clock(clock_core), .reset(reset_core), .data_in(up), .data_out(link_up)
  );

  // Frame events cross as toggles. The toggles and their edge detectors carry no reset,
  // so that a reset of either side cannot fake an event; frames are at least 20 link
  // cycles apart, far more than the synchronizer needs.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] event_toggle = '0;
  logic [4:0] toggle_last = '0;
  /* verilator lint_on PROCASSINIT */
  logic [4:0] toggle_seen;

  always_ff @(posedge clock_link) event_toggle <= event_toggle ^ (write_held ? 5'b0 : event_pulse);

  sync_bits #(.WIDTH(5)) events_to_core (
    .clock(clock_core), .reset(1'b0), .data_in(event_toggle), .data_out(toggle_seen)
  );

  always_ff @(posedge clock_core) toggle_last <= toggle_seen;

  // the counter bank drops the pulses of a core reset
  assign frame_events = toggle_seen ^ toggle_last;

  // Eye results cross by a four-phase handshake, and the fall of the up level is found
  // on clk_core. Neither carries a reset, so that a link or core reset can neither fake nor
  // cut a transfer. A new result is loaded only at the end of a scan, at least 384 us after
  // the last, and the handshake is idle again within 0.3 us.
  /* verilator lint_off PROCASSINIT */
  logic eye_pending = 1'b0;
  logic eye_request = 1'b0;
  logic eye_acknowledge = 1'b0;
  (* async_reg = "true" *) logic [1:0] acknowledge_seen = '0;
  (* async_reg = "true" *) logic [1:0] request_seen = '0;
  (* async_reg = "true" *) logic [1:0] up_seen = '0;
  logic up_last = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // link side
  always_ff @(posedge clock_link) begin
    acknowledge_seen <= {acknowledge_seen[0], eye_acknowledge};
    if (eye_request && acknowledge_seen[1])
      eye_request <= 1'b0;
    else if (eye_pending && !eye_request && !acknowledge_seen[1])
      eye_request <= 1'b1;
    if (scan_end)
      eye_pending <= 1'b1;
    else if (!eye_request && !acknowledge_seen[1])
      eye_pending <= 1'b0;
  end

  // core side; eye_load is also the scan pulse for the counter bank
  always_ff @(posedge clock_core) begin
    request_seen <= {request_seen[0], eye_request};
    eye_acknowledge <= request_seen[1];
    up_seen <= {up_seen[0], up};
    up_last <= up_seen[1];
  end

  assign eye_load = request_seen[1] && !eye_acknowledge;
  assign link_drop = up_last && !up_seen[1];

  logic [7:0] unused;
  assign unused = {tap, read_held};

endmodule
