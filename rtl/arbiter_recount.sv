module arbiter_recount #(
  parameter int TAG_WIDTH = 8
) (
  input  logic clock,
  input  logic reset,
  input  logic load_write,
  input  logic [6:0] load_index,
  input  logic [11:0] load_hit,
  input  logic issue_valid,
  input  logic issue_setup,
  input  logic [2:0] issue_row,
  input  logic [9:0] center_x,
  input  logic [9:0] center_y,
  input  logic [21:0] bound_low,
  input  logic [21:0] bound_high,
  input  logic [10:0] setup_low,
  input  logic [10:0] setup_high,
  input  logic [TAG_WIDTH-1:0] issue_tag,
  output logic band_valid,
  output logic [2:0] band_row,
  output logic [15:0] band,
  output logic [TAG_WIDTH-1:0] band_tag,
  output logic square_valid,
  output logic [21:0] square_low,
  output logic [21:0] square_high
);

  localparam int STAGES = 5;

  logic [STAGES:1] valid = '0, setup = '0;
  logic [2:0] row [STAGES:1];
  initial foreach (row[i]) row[i] = '0;
  logic [TAG_WIDTH-1:0] tag [STAGES:1];
  initial foreach (tag[i]) tag[i] = '0;
  logic [21:0] low [3:1];
  initial foreach (low[i]) low[i] = '0;
  logic [21:0] high [3:1];
  initial foreach (high[i]) high[i] = '0;

  logic [21:0] square_x [16];
  logic [21:0] square_y [16];

  // control pipeline
  always_ff @(posedge clock) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[STAGES-1:1], issue_valid};
    setup <= {setup[STAGES-1:1], issue_setup};
    row[1] <= issue_row;
    tag[1] <= issue_tag;
    low[1] <= bound_low;
    high[1] <= bound_high;
    for (int s = 2; s <= STAGES; s++) begin
      row[s] <= row[s-1];
      tag[s] <= tag[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      low[s] <= low[s-1];
      high[s] <= high[s-1];
    end
  end

  // Each group of four lanes compares with a copy of the band limits of its own, because
  // one copy fanned out to all sixteen lanes was the most congested net group of the
  // arbiter. The keep stops synthesis from merging the copies.
  for (genvar group = 0; group < 4; group++) begin : limits
    logic [21:0] low_copy = '0, high_copy = '0;

    (* keep *) always_ff @(posedge clock) begin
      low_copy <= low[3];
      high_copy <= high[3];
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    logic [11:0] hits [8];
    logic [11:0] hit;
    logic [11:0] difference_x, difference_y;
    logic [11:0] operand_x = '0, operand_y = '0;
    logic [21:0] distance = '0;
    logic in_band = 1'b0;

    always_ff @(posedge clock)
      if (load_write && load_index[3:0] == lane)
        hits[load_index[6:4]] <= load_hit;

    assign hit = hits[issue_row];

    // offsets in sixteenths of a cell
    assign difference_x = {2'b00, hit[5:0], 4'b0000} - {2'b00, center_x};
    assign difference_y = {2'b00, hit[11:6], 4'b0000} - {2'b00, center_y};

    // lane 0 squares the strip band limits in the setup beat
    always_ff @(posedge clock) begin
      if (lane == 0 && issue_setup) begin
        operand_x <= {1'b0, setup_low};
        operand_y <= {1'b0, setup_high};
      end else begin
        operand_x <= difference_x;
        operand_y <= difference_y;
      end
    end

    arbiter_square multiplier_x (.clock(clock), .operand(operand_x), .square(square_x[lane]));
    arbiter_square multiplier_y (.clock(clock), .operand(operand_y), .square(square_y[lane]));

    always_ff @(posedge clock) begin
      distance <= square_x[lane] + square_y[lane];
      in_band <= distance >= limits[lane / 4].low_copy && distance <= limits[lane / 4].high_copy;
    end

    assign band[lane] = in_band;
  end

  assign band_valid = valid[STAGES] && !setup[STAGES];
  assign band_row = row[STAGES];
  assign band_tag = tag[STAGES];

  assign square_valid = valid[3] && setup[3];
  assign square_low = square_x[0];
  assign square_high = square_y[0];

endmodule
