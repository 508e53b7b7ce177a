module arbiter_compete (
  input  logic clock,
  input  logic reset,
  input  logic clear,
  input  logic load_write,
  input  logic [6:0] load_index,
  input  logic ring_push,
  input  logic [2:0] ring_index,
  input  logic [9:0] ring_x16,
  input  logic [9:0] ring_y16,
  input  logic [21:0] ring_square,
  input  logic beat_valid,
  input  logic beat_member,
  input  logic beat_end,
  input  logic [6:0] beat_index,
  input  logic [11:0] beat_hit,
  output logic busy,
  input  logic [2:0] count_index,
  output logic [7:0] count,
  output logic [21:0] sum
);

  // rings in the order they were taken
  logic [44:0] rings [8];
  logic [2:0] ring_in = '0, ring_out = '0;
  logic [3:0] ring_count = '0;
  logic [44:0] head;
  logic pop;

  assign head = rings[ring_out];
  assign pop = beat_valid && beat_end;

  always_ff @(posedge clock)
    if (ring_push)
      rings[ring_in] <= {ring_index, ring_x16, ring_y16, ring_square};

  always_ff @(posedge clock) begin
    if (reset) begin
      ring_in <= '0;
      ring_out <= '0;
      ring_count <= '0;
    end else begin
      if (ring_push)
        ring_in <= ring_in + 3'd1;
      if (pop)
        ring_out <= ring_out + 3'd1;
      ring_count <= ring_count + {3'd0, ring_push} - {3'd0, pop};
    end
  end

  // error |d^2 - r^2| of each member about its ring, in sixteenths squared
  logic valid_1 = 1'b0, valid_2 = 1'b0, valid_3 = 1'b0;
  logic end_1 = 1'b0, end_2 = 1'b0, end_3 = 1'b0;
  logic [6:0] index_1 = '0, index_2 = '0, index_3 = '0;
  logic [2:0] owner_1 = '0, owner_2 = '0, owner_3 = '0;
  logic [21:0] square_1 = '0, square_2 = '0;
  logic signed [11:0] dx_1 = '0, dy_1 = '0;
  logic [21:0] dx_2 = '0, dy_2 = '0;
  logic signed [22:0] difference;
  logic [14:0] error_3 = '0;

  assign difference = $signed({1'b0, dx_2 + dy_2}) - $signed({1'b0, square_2});

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      end_1 <= 1'b0;
      end_2 <= 1'b0;
      end_3 <= 1'b0;
    end else begin
      valid_1 <= beat_valid && beat_member;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      end_1 <= pop;
      end_2 <= end_1;
      end_3 <= end_2;
    end
    index_1 <= beat_index;
    owner_1 <= head[44:42];
    square_1 <= head[21:0];
    dx_1 <= $signed({2'b00, beat_hit[5:0], 4'd0}) - $signed({2'b00, head[41:32]});
    dy_1 <= $signed({2'b00, beat_hit[11:6], 4'd0}) - $signed({2'b00, head[31:22]});
    index_2 <= index_1;
    owner_2 <= owner_1;
    square_2 <= square_1;
    dx_2 <= 22'(dx_1 * dx_1);
    dy_2 <= 22'(dy_1 * dy_1);
    index_3 <= index_2;
    owner_3 <= owner_2;
    // a member lies within 15 sixteenths of the radius, so the error, at most
    // 30 r16 + 225, stays below 2^15 for any r16 the candidate beat carries
    error_3 <= 15'(difference < 0 ? -difference : difference);
  end

  // best ring of each hit, kept first on ties, and the hits each ring holds. The entry is
  // read two cycles ahead of its write, so a write still pending is forwarded; consecutive
  // members never share a hit, because a new row always costs the serializer a cycle.
  (* ram_style = "distributed" *)
  logic [18:0] best [128];
  logic valid_4 = 1'b0, write_5 = 1'b0, end_4 = 1'b0, end_5 = 1'b0;
  logic [6:0] index_4 = '0, index_5 = '0;
  logic [2:0] owner_4 = '0;
  logic [14:0] error_4 = '0;
  logic [18:0] entry = 19'h40000, update_5 = 19'h40000, previous_5 = '0;
  logic better;
  logic [7:0] counts [8];
  initial foreach (counts[i]) counts[i] = '0;

  assign better = !entry[18] || error_4 < entry[14:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_4 <= 1'b0;
      write_5 <= 1'b0;
      end_4 <= 1'b0;
      end_5 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      write_5 <= valid_4 && better;
      end_4 <= end_3;
      end_5 <= end_4;
    end
    index_4 <= index_3;
    owner_4 <= owner_3;
    error_4 <= error_3;
    if (write_5 && index_5 == index_3)
      entry <= update_5;
    else
      entry <= best[index_3];
    index_5 <= index_4;
    update_5 <= {1'b1, owner_4, error_4};
    previous_5 <= entry;
  end

  always_ff @(posedge clock)
    if (load_write)
      best[load_index] <= '0;
    else if (write_5)
      best[index_5] <= update_5;

  always_ff @(posedge clock)
    if (clear)
      for (int k = 0; k < 8; k++)
        counts[k] <= '0;
    else if (write_5)
      for (int k = 0; k < 8; k++)
        if (k[2:0] == update_5[17:15])
          counts[k] <= counts[k] + 8'd1;
        else if (previous_5[18] && k[2:0] == previous_5[17:15])
          counts[k] <= counts[k] - 8'd1;

  assign count = counts[count_index];

  // Error sum of every ring over the hits it holds. A ring's own gains are added up while
  // its members pass and written at its end; a hit that a later ring takes away then
  // subtracts its old error from the earlier ring. The end write lands a cycle after the
  // end beat, which never meets a subtraction because rows are a cycle apart.
  (* ram_style = "distributed" *)
  logic [21:0] sums [8];
  logic [21:0] gain = '0, gain_next, kept_sum;
  logic store_6 = 1'b0, moved;
  logic [2:0] store_owner_6 = '0, sum_address;
  logic [21:0] store_sum_6 = '0;

  assign moved = write_5 && previous_5[18];
  assign gain_next = gain + (write_5 ? {7'd0, update_5[14:0]} : 22'd0);
  assign sum_address = moved ? previous_5[17:15] : count_index;
  assign kept_sum = sums[sum_address];
  assign sum = kept_sum;

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      gain <= '0;
      store_6 <= 1'b0;
    end else begin
      gain <= end_5 ? 22'd0 : gain_next;
      store_6 <= end_5;
    end
    store_owner_6 <= update_5[17:15];
    store_sum_6 <= gain_next;
  end

  always_ff @(posedge clock)
    if (store_6)
      sums[store_owner_6] <= store_sum_6;
    else if (moved)
      sums[previous_5[17:15]] <= kept_sum - {7'd0, previous_5[14:0]};

  assign busy = ring_count != 4'd0 || valid_1 || valid_2 || valid_3 || valid_4 || write_5
                || end_1 || end_2 || end_3 || end_4 || end_5 || store_6;

endmodule
