module arbiter_strip #(
  parameter int TAG_WIDTH = 8
) (
  input  logic clock,
  input  logic reset,
  input  logic clear,
  output logic clear_done,
  input  logic [7:0] hit_count,
  input  logic band_valid,
  input  logic band_strip,
  input  logic band_member,
  input  logic [2:0] band_row,
  input  logic [15:0] band,
  input  logic [TAG_WIDTH-1:0] band_tag,
  output logic count_valid = 1'b0,
  output logic [4:0] live_count = '0,
  output logic [TAG_WIDTH-1:0] count_tag = '0
);

  logic [15:0] stripped [8];
  logic [15:0] stripped_row, kept, live;
  logic clearing = 1'b1;
  logic [2:0] clear_row = '0;

  logic counted_valid = 1'b0;
  logic [15:0] counted = '0;
  logic [TAG_WIDTH-1:0] counted_tag = '0;

  // hits 16 row + lane below hit_count were loaded for the event
  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      kept[lane] = {1'b0, band_row} < hit_count[7:4]
                   || ({1'b0, band_row} == hit_count[7:4] && lane < hit_count[3:0]);
  end

  assign stripped_row = stripped[band_row];
  assign live = kept & ~stripped_row;

  // The stripped marks live in distributed RAM, which has no reset, so they are cleared by
  // a sweep of the eight rows at reset and at the start of each event.
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 3'd1;
      if (clear_row == 3'd7)
        clearing <= 1'b0;
    end
  end

  assign clear_done = !clearing && !clear;

  always_ff @(posedge clock)
    if (clearing)
      stripped[clear_row] <= '0;
    else if (band_valid && band_strip)
      stripped[band_row] <= stripped_row | band;

  // live band count of the row
  always_ff @(posedge clock) begin
    if (reset) begin
      counted_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      counted_valid <= band_valid && !band_strip && !band_member;
      count_valid <= counted_valid;
    end
    counted <= band & live;
    counted_tag <= band_tag;
    live_count <= 5'($countones(counted));
    count_tag <= counted_tag;
  end

endmodule
