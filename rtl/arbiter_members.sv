module arbiter_members (
  input  logic clock,
  input  logic reset,
  input  logic load_write,
  input  logic [6:0] load_index,
  input  logic [11:0] load_hit,
  input  logic [7:0] hit_count,
  input  logic row_valid,
  input  logic [2:0] row,
  input  logic [15:0] band,
  input  logic row_last,
  output logic row_taken,
  output logic beat_valid = 1'b0,
  output logic beat_member = 1'b0,
  output logic beat_end = 1'b0,
  output logic [6:0] beat_index = '0,
  output logic [11:0] beat_hit = '0
);

  // hit copy for the member reads
  (* ram_style = "distributed" *)
  logic [11:0] hits [128];

  always_ff @(posedge clock)
    if (load_write)
      hits[load_index] <= load_hit;

  // row queue; the issuing side keeps at most 16 rows between its issue and this queue
  logic [19:0] queue [16];
  logic [3:0] queue_in = '0, queue_out = '0;
  logic [4:0] queue_count = '0;
  logic [15:0] kept;
  logic push, pop;

  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      kept[lane] = {1'b0, row} < hit_count[7:4] || ({1'b0, row} == hit_count[7:4] && lane < hit_count[3:0]);
  end

  assign push = row_valid;

  always_ff @(posedge clock)
    if (push)
      queue[queue_in] <= {row, row_last, band & kept};

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_in <= '0;
      queue_out <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        queue_in <= queue_in + 4'd1;
      if (pop)
        queue_out <= queue_out + 4'd1;
      queue_count <= queue_count + {4'd0, push} - {4'd0, pop};
    end
  end

  assign row_taken = pop;

  // one member a cycle, lowest lane first; its hit is read a cycle later from the
  // registered index
  logic pick_valid = 1'b0, pick_member = 1'b0, pick_end = 1'b1;
  logic [6:0] pick_index = '0;
  logic have = 1'b0, last = 1'b0;
  logic [2:0] current_row = '0;
  logic [15:0] mask = '0, rest;
  logic [3:0] lane;

  always_comb begin
    lane = '0;
    for (int k = 15; k >= 0; k--)
      if (mask[k])
        lane = 4'(k);
  end

  assign rest = mask & (mask - 16'd1);
  assign pop = !have && queue_count != 5'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      have <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= 1'b0;
      if (!have) begin
        if (pop) begin
          have <= 1'b1;
          {current_row, last, mask} <= queue[queue_out];
        end
      end else if (mask != 16'd0) begin
        pick_valid <= 1'b1;
        pick_member <= 1'b1;
        pick_end <= last && rest == 16'd0;
        pick_index <= {current_row, lane};
        mask <= rest;
        if (rest == 16'd0)
          have <= 1'b0;
      end else begin
        pick_valid <= last;
        pick_member <= 1'b0;
        pick_end <= 1'b1;
        have <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= pick_valid;
    beat_member <= pick_member;
    beat_end <= pick_end;
    beat_index <= pick_index;
    beat_hit <= hits[pick_index];
  end

endmodule
