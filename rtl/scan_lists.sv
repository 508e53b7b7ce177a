module scan_lists (
  input  logic clock,
  input  logic reset,
  input  logic clear,
  input  logic entry_valid,
  input  logic [52:0] entry,
  output logic busy,
  input  logic send,
  output logic sent = 1'b0,
  output logic candidate_valid = 1'b0,
  input  logic candidate_ready,
  output logic [56:0] candidate_data = 57'h180000000000000
);

  // Stage k holds the k-th strongest entry of every plane (count, y, x, x16, y16, r16).
  // An entry moves down one stage per cycle. Where it is stronger it takes the place and
  // carries the weaker entry on, and it stops in the first empty place, so a new entry
  // may follow in every cycle and the eight places of a plane fill from stage 0.
  function automatic logic [19:0] key(input logic [19:0] value);
    key = {value[19:12], ~value[11:0]};
  endfunction

  typedef enum logic [1:0] {WAIT, COUNT, SEND, LAST} state_t;
  (* fsm_encoding = "auto" *) state_t state = WAIT;
  logic [2:0] plane = '0, plane_next;
  logic [3:0] index = '0;

  logic [7:0] moving_valid = '0;
  logic [23:0] moving_plane = '0;
  logic [399:0] moving = '0;
  logic [63:0] filled = '0;
  logic [23:3] read_plane = '0;
  logic sending = 1'b0;
  logic [399:0] stored = '0, read;
  logic [7:0] present = '0, stronger = '0, write;
  logic [7:1] follows = '0;

  // Each stage reads the place of the entry that arrives in the next cycle. The entry that
  // leaves the stage writes the place it reads when both are of one plane, and then it is
  // taken instead of the read. Behind stage 0 the read address and the plane match
  // (follows) are registered a cycle ahead. The match holds for the reads of the walk
  // only, which is enough because no entry moves while the lists are sent.
  logic sending_next;

  assign sending_next = !reset && (state == COUNT || state == SEND);

  always_ff @(posedge clock) begin
    sending <= sending_next;
    read_plane[5:3] <= sending_next ? plane_next : entry[52:50];
    for (int k = 2; k < 8; k++)
      read_plane[3*k +: 3] <= sending_next ? plane_next : moving_plane[3*(k - 2) +: 3];
  end

  for (genvar k = 0; k < 8; k++) begin : stage
    logic [49:0] slots [8];
    logic [2:0] address;
    logic same;

    if (k == 0) begin : first_address
      assign address = sending ? plane : entry[52:50];
    end else begin : later_address
      assign address = read_plane[3*k +: 3];
    end
    assign read[50*k +: 50] = slots[address];
    if (k == 0) begin : first
      assign same = write[k] && moving_plane[3*k +: 3] == address;
    end else begin : later
      assign same = write[k] && follows[k];
    end
    assign write[k] = moving_valid[k] && (!present[k] || stronger[k]);

    // The compare of the entry that arrives next with its place is made a cycle ahead for
    // both entries it can be (the one or the place of the stage before) and both places
    // it can meet (the read or the entry leaving now), so that the bypass loop holds no
    // compare.
    logic ahead;

    if (k == 0) begin : first_compare
      logic over_read, over_leaving;

      assign over_read = key(entry[49:30]) > key(read[30 +: 20]);
      assign over_leaving = key(entry[49:30]) > key(moving[30 +: 20]);
      assign ahead = same ? over_leaving : over_read;
    end else begin : later_compare
      logic [3:0] over;

      assign over[0] = key(moving[50*(k - 1) + 30 +: 20]) > key(read[50*k + 30 +: 20]);
      assign over[1] = key(stored[50*(k - 1) + 30 +: 20]) > key(read[50*k + 30 +: 20]);
      assign over[2] = key(moving[50*(k - 1) + 30 +: 20]) > key(moving[50*k + 30 +: 20]);
      assign over[3] = key(stored[50*(k - 1) + 30 +: 20]) > key(moving[50*k + 30 +: 20]);
      assign ahead = over[{same, stronger[k - 1]}];
    end

    always_ff @(posedge clock) begin
      stronger[k] <= ahead;
      stored[50*k +: 50] <= same ? moving[50*k +: 50] : read[50*k +: 50];
      present[k] <= same || filled[8*k + 32'(address)];
      if (write[k])
        slots[moving_plane[3*k +: 3]] <= moving[50*k +: 50];
    end
  end

  always_ff @(posedge clock) begin
    moving_valid[0] <= !reset && entry_valid;
    moving_plane[2:0] <= entry[52:50];
    moving[49:0] <= entry[49:0];
    follows[1] <= moving_plane[2:0] == entry[52:50];
    for (int k = 2; k < 8; k++)
      follows[k] <= moving_plane[3*(k - 1) +: 3] == moving_plane[3*(k - 2) +: 3];
    for (int k = 0; k < 7; k++) begin
      moving_valid[k + 1] <= !reset && moving_valid[k] && present[k];
      moving_plane[3*(k + 1) +: 3] <= moving_plane[3*k +: 3];
      moving[50*(k + 1) +: 50] <= stronger[k] ? stored[50*k +: 50] : moving[50*k +: 50];
    end

    if (reset || clear)
      filled <= '0;
    else
      for (int k = 0; k < 8; k++)
        if (write[k])
          filled[8*k + 32'(moving_plane[3*k +: 3])] <= 1'b1;
  end

  assign busy = entry_valid || moving_valid != '0;

  // places taken per plane, one cycle behind the places
  logic [3:0] size [8];
  initial foreach (size[i]) size[i] = '0;
  logic [3:0] plane_size = '0;
  logic [6:0] total;

  always_ff @(posedge clock)
    for (int p = 0; p < 8; p++) begin
      logic [3:0] taken;
      taken = '0;
      for (int k = 0; k < 8; k++)
        taken = taken + 4'(filled[8*k + p]);
      size[p] <= taken;
    end

  always_comb begin
    total = '0;
    for (int p = 0; p < 8; p++)
      total = total + 7'(size[p]);
  end

  // output, plane by plane; the sizes are complete in COUNT, one cycle after the last
  // entry has found its place
  logic [6:0] remaining = '0;
  logic [49:0] head;
  logic advance;

  // The send takes the places of its plane straight from the reads. Because the read
  // data then has a second load, synthesis keeps the stored register behind the LUT RAM
  // instead of moving it to the read address, which would put the read back in front of
  // the compare.
  assign head = read[50*index[2:0] +: 50];
  assign advance = !candidate_valid || candidate_ready;

  always_comb begin
    plane_next = plane;
    if (state == WAIT)
      plane_next = '0;
    else if (state == SEND && advance && remaining != '0 && index >= plane_size)
      plane_next = plane + 3'd1;
  end

  always_ff @(posedge clock) begin
    sent <= 1'b0;
    if (candidate_ready)
      candidate_valid <= 1'b0;
    plane <= plane_next;
    plane_size <= size[plane_next];
    if (reset) begin
      state <= WAIT;
      plane <= '0;
      candidate_valid <= 1'b0;
    end else begin
      case (state)
        WAIT:
          if (send)
            state <= COUNT;
        COUNT: begin
          index <= '0;
          remaining <= total;
          state <= SEND;
        end
        SEND:
          if (advance) begin
            if (remaining == '0) begin
              candidate_valid <= 1'b1;
              candidate_data <= {2'b11, 55'd0};
              state <= LAST;
            end else if (index < plane_size) begin
              candidate_valid <= 1'b1;
              candidate_data <= {remaining == 7'd1, 1'b0, plane, head[35:30], head[41:36],
                                 head[49:42], 2'b00, head[29:0]};
              remaining <= remaining - 7'd1;
              index <= index + 4'd1;
              if (remaining == 7'd1)
                state <= LAST;
            end else begin
              index <= '0;
            end
          end
        LAST:
          if (candidate_ready) begin
            sent <= 1'b1;
            state <= WAIT;
          end
        default:
          state <= WAIT;
      endcase
    end
  end

endmodule
