module output_link (
  input  logic clock_core,
  input  logic reset_core,
  input  logic result_valid,
  output logic result_ready,
  input  logic [63:0] result_data,
  input  logic result_last,
  output logic frame_sent = 1'b0,
  input  logic [15:0] late_limit,
  output logic late_event = 1'b0,
  input  logic clock_link,
  input  logic clock_edge,
  input  logic reset_link,
  input  logic [23:0] time_now,
  output logic [3:0] lane_out,
  input  logic [3:0] lane_test,
  input  logic [3:0] lane_test_start,
  output logic [3:0] lane_test_seen,
  output logic results_empty = 1'b1
);

  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [9:0] K28_5_NEGATIVE = 10'b0011111010;

  // result crossing
  logic write_held;
  logic read_held;
  logic fifo_ready;
  logic fifo_empty;
  logic in_frame = 1'b0;
  logic discard = 1'b0;
  logic accept;
  logic head_valid;
  logic head_read;
  logic [80:0] head;

  // A link reset empties the crossing; the rest of a frame that was being written then
  // is taken and dropped, so that the crossing always starts on a header.
  assign result_ready = !write_held && (discard || fifo_ready);
  assign accept = result_valid && result_ready;

  always_ff @(posedge clock_core) begin
    if (reset_core) begin
      in_frame <= 1'b0;
      discard <= 1'b0;
      frame_sent <= 1'b0;
      results_empty <= 1'b1;
    end else begin
      results_empty <= fifo_empty && !in_frame && !result_valid;
      frame_sent <= accept && result_last && !discard;
      if (write_held && in_frame) discard <= 1'b1;
      if (accept) begin
        in_frame <= !result_last;
        if (result_last) discard <= 1'b0;
      end
    end
  end

  // the limit travels with every word, so a frame is judged by the setting of its own run
  async_fifo #(.WIDTH(81), .ADDRESS_BITS(4)) results (
    .clock_write(clock_core), .reset_write(reset_core), .clock_read(clock_link), .reset_read(reset_link),
    .write_held(write_held), .read_held(read_held),
    .write_valid(result_valid && !discard), .write_ready(fifo_ready), .write_empty(fifo_empty),
    .write_data({late_limit, result_last, result_data}), .write_commit(result_last),
    .read_valid(head_valid), .read_ready(head_read), .read_data(head)
  );

  // character slots, two in every five link cycles on all four lanes together
  logic [3:0] count = '0;
  logic slot;
  logic encode_pending = 1'b0;
  logic [12:0] buffer [4];
  initial foreach (buffer[i]) buffer[i] = '0;
  logic [12:0] combined [4];
  logic [9:0] lane_code [4];
  initial foreach (lane_code[i]) lane_code[i] = K28_5_NEGATIVE;
  logic [9:0] next_code [4];
  logic disparity [4];
  initial foreach (disparity[i]) disparity[i] = 1'b1;
  logic next_disparity [4];

  assign slot = count < 4'd4;

  always_comb begin
    for (int k = 0; k < 4; k++)
      combined[k] = buffer[k] | (slot ? 13'({lane_code[k], 3'b0} >> count) : 13'b0);
  end

  always_ff @(posedge clock_link) begin
    if (reset_link) begin
      count <= '0;
      for (int k = 0; k < 4; k++) buffer[k] <= '0;
    end else begin
      count <= count + (slot ? 4'd6 : 4'hC);
      for (int k = 0; k < 4; k++) buffer[k] <= combined[k] << 4;
    end
  end

  // lane test bits and start toggles, synchronized without reset so that no reset of either
  // side stops or restarts a test
  (* async_reg = "true" *) logic [3:0] test_meta = '0, start_meta = '0;
  (* async_reg = "true" *) logic [3:0] test_synced = '0, start_synced = '0;
  logic [3:0] start_taken = '0;

  always_ff @(posedge clock_link) begin
    test_meta <= lane_test;
    test_synced <= test_meta;
    start_meta <= lane_test_start;
    start_synced <= start_meta;
    start_taken <= start_synced;
  end

  assign lane_test_seen = test_synced;

  // PRBS-7 generators
  function automatic logic [7:0] prbs_character(input logic [6:0] state);
    logic [6:0] shifted = state;
    for (int i = 7; i >= 0; i--) begin
      prbs_character[i] = shifted[6] ^ shifted[5];
      shifted = {shifted[5:0], shifted[6] ^ shifted[5]};
    end
  endfunction

  logic [3:0] lane_testing = '0, lane_running = '0;
  logic [4:0] block_position = '0;
  logic block_start;
  logic [6:0] sequence_state [4];
  initial foreach (sequence_state[i]) sequence_state[i] = 7'(7'h7F - 16 * i);
  logic [7:0] pattern_data [4];
  logic pattern_slot;

  assign block_start = block_position == '0;

  always_comb
    for (int k = 0; k < 4; k++)
      pattern_data[k] = prbs_character(sequence_state[k]);

  // framing
  typedef enum logic [2:0] {IDLE, START, HIGH, LOW, FINISH} frame_state_t;

  (* fsm_encoding = "auto" *) frame_state_t state = IDLE;
  logic idle_seen = 1'b0;
  logic [3:0] symbol_k = '0;
  logic [31:0] symbol_data = '0;
  logic [63:0] word = '0;
  logic last = 1'b0;
  logic trailer = 1'b0;
  logic [15:0] crc = '1;
  logic [15:0] crc_next;
  logic [15:0] previous = '0;
  logic [15:0] number = '0;
  logic have_previous = 1'b0;
  logic [15:0] lost;
  logic [23:0] age;
  logic late;
  logic [63:0] header;

  crc16 #(.WIDTH(64)) checksum (.crc_in(crc), .data(word), .crc_out(crc_next));

  // late when the age of the last hit has reached two ticks short of the limit
  assign age = time_now - head[23:0];
  assign late = {1'b0, age} + 25'd2 >= {9'd0, head[80:65]};

  assign lost = have_previous ? head[63:48] - previous - 1'b1 : 16'd0;
  assign header = {head[63:44], late, head[42:32], lost, 16'h0000};
  assign head_read = slot && !read_held && (state == START || (state == LOW && !trailer && !last));

  always_ff @(posedge clock_link) begin
    if (read_held) begin
      state <= IDLE;
      idle_seen <= 1'b0;
      symbol_k <= 4'hF;
      symbol_data <= {4{K28_5}};
      word <= '0;
      number <= '0;
      last <= 1'b0;
      trailer <= 1'b0;
      crc <= 16'hFFFF;
    end else if (slot) begin
      case (state)
        IDLE: begin
          symbol_k <= 4'hF;
          symbol_data <= {4{K28_5}};
          idle_seen <= 1'b1;
          if (idle_seen && head_valid) state <= START;
        end
        START: begin
          symbol_k <= 4'hF;
          symbol_data <= {4{K27_7}};
          word <= header;
          number <= head[63:48];
          last <= head[64];
          trailer <= 1'b0;
          crc <= 16'hFFFF;
          state <= HIGH;
        end
        HIGH: begin
          symbol_k <= 4'h0;
          for (int k = 0; k < 4; k++) symbol_data[8*k +: 8] <= word[16*k + 8 +: 8];
          if (!trailer) crc <= crc_next;
          state <= LOW;
        end
        LOW: begin
          symbol_k <= 4'h0;
          for (int k = 0; k < 4; k++) symbol_data[8*k +: 8] <= word[16*k +: 8];
          if (trailer) begin
            state <= FINISH;
          end else if (last) begin
            word <= {48'b0, crc};
            trailer <= 1'b1;
            state <= HIGH;
          end else begin
            word <= head[63:0];
            last <= head[64];
            state <= HIGH;
          end
        end
        default: begin
          symbol_k <= 4'hF;
          symbol_data <= {4{K29_7}};
          idle_seen <= 1'b0;
          state <= IDLE;
        end
      endcase
    end

    // a lane in test sends the data characters of the pattern in place of its idles, also
    // while a core reset holds the framing; its commas are the idles themselves
    if (pattern_slot && !block_start)
      for (int k = 0; k < 4; k++)
        if (lane_running[k]) begin
          symbol_k[k] <= 1'b0;
          symbol_data[8*k +: 8] <= pattern_data[k];
        end
  end

  // A lane takes its test bit only in an idle slot, so it never leaves or joins a frame part
  // way. The lanes share one block position, and a lane starts at the next block with the
  // comma and its own state, also after a new start toggle and a link reset.
  assign pattern_slot = slot && (read_held || state == IDLE);

  always_ff @(posedge clock_link) begin
    if (reset_link) begin
      lane_testing <= '0;
      lane_running <= '0;
      block_position <= '0;
      for (int k = 0; k < 4; k++)
        sequence_state[k] <= 7'(7'h7F - 16 * k);
    end else begin
      if (pattern_slot) begin
        lane_testing <= test_synced;
        block_position <= block_position + 5'd1;
      end
      for (int k = 0; k < 4; k++)
        if (!lane_testing[k] || start_synced[k] != start_taken[k]) begin
          lane_running[k] <= 1'b0;
          sequence_state[k] <= 7'(7'h7F - 16 * k);
        end else if (pattern_slot) begin
          if (block_start)
            lane_running[k] <= 1'b1;
          else if (lane_running[k])
            sequence_state[k] <= pattern_data[k][6:0];
        end
    end
  end

  // the last event number survives every reset and is cleared only at configuration, so
  // the first frame after a reset or a clock loss counts the events lost meanwhile
  //
  // A frame counts as sent only once its end character has left the serializers, eight
  // cycles after the slot that loads it. A link reset in between cuts the end character, so
  // the number of the frame before is put back and the next frame counts this one as lost.
  // A core reset holds the framing only, and the encoder still sends the loaded character.
  logic [3:0] finish_wait = '0;
  logic [15:0] previous_before = '0;
  logic have_before = 1'b0;

  always_ff @(posedge clock_link) begin
    if (reset_link) begin
      finish_wait <= '0;
      if (finish_wait != '0) begin
        previous <= previous_before;
        have_previous <= have_before;
      end
    end else if (slot && !read_held && state == FINISH) begin
      finish_wait <= 4'd8;
      previous_before <= previous;
      have_before <= have_previous;
      previous <= number;
      have_previous <= 1'b1;
    end else if (finish_wait != '0) begin
      finish_wait <= finish_wait - 1'b1;
    end
  end

  // late frames, counted on clk_core through a toggle that no reset clears
  logic late_toggle = 1'b0;
  logic late_synced;
  logic late_seen = 1'b0;

  always_ff @(posedge clock_link) begin
    if (slot && !read_held && state == START && late) late_toggle <= !late_toggle;
  end

  sync_bits late_sync (.clock(clock_core), .reset(1'b0), .data_in(late_toggle), .data_out(late_synced));

  always_ff @(posedge clock_core) begin
    late_seen <= late_synced;
    late_event <= !reset_core && late_synced != late_seen;
  end

  // 8b/10b, encoded in the cycle after each slot
  for (genvar k = 0; k < 4; k++) begin : lane
    encoder_8b10b encoder (
      .data(symbol_data[8*k +: 8]), .k(symbol_k[k]), .disparity_in(disparity[k]),
      .code(next_code[k]), .disparity_out(next_disparity[k])
    );

    always_ff @(posedge clock_link) begin
      if (reset_link) begin
        lane_code[k] <= K28_5_NEGATIVE;
        disparity[k] <= 1'b1;
      end else if (encode_pending) begin
        lane_code[k] <= next_code[k];
        disparity[k] <= next_disparity[k];
      end
    end

    ODDRX2F serializer (
      .SCLK(clock_link), .ECLK(clock_edge), .RST(reset_link),
      .D0(combined[k][12]), .D1(combined[k][11]), .D2(combined[k][10]), .D3(combined[k][9]),
      .Q(lane_out[k])
    );
  end

  always_ff @(posedge clock_link) begin
    if (reset_link) encode_pending <= 1'b0;
    else encode_pending <= slot;
  end

endmodule
