module scan_suppress (
  input  logic clock,
  input  logic [127:0] counts,
  input  logic [127:0] upper_counts,
  input  logic [7:0] threshold,
  output logic [15:0] flags = '0,
  output logic [15:0] upper_wins
);

  // Cell c = 4 (y mod 4) + (x mod 4) of one plane's scan word. Each pair of neighbours in
  // one tile row or one tile column is compared once, and so is each cell with the same
  // cell of the plane above. The cell that the other beats under the candidate rule loses
  // its flag, so that only cells that can still pass the 3 x 3 x 3 test are walked. The
  // plane above learns its side of the plane pairs from upper_wins.

  // Written as a priority chain rather than a subtraction, so that it maps to LUTs. The
  // 432 comparisons of the eight planes as carry chains took about 860 more logic cells,
  // most of them carry feed-ins, and tied the placer to their columns.
  function automatic logic above(input logic [7:0] high, input logic [7:0] low);
    logic equal;
    above = 1'b0;
    equal = 1'b1;
    for (int i = 7; i >= 0; i--) begin
      above = above || (equal && high[i] && !low[i]);
      equal = equal && high[i] == low[i];
    end
  endfunction

  // The compares are registered before the flags are formed from them, because in one
  // cycle with the routes between the memories and the compares they took up to nine
  // LUT levels.
  logic [15:0] hot = '0, wins = '0;
  logic [11:0] right_larger = '0, lower_larger = '0;

  always_ff @(posedge clock)
    for (int c = 0; c < 16; c++) begin
      hot[c] <= !above(threshold, counts[8*c +: 8]);
      wins[c] <= above(upper_counts[8*c +: 8], counts[8*c +: 8]);
      if (c % 4 != 3)
        right_larger[3*(c / 4) + c % 4] <= above(counts[8*(c + 1) +: 8], counts[8*c +: 8]);
      if (c < 12)
        lower_larger[c] <= above(counts[8*(c + 4) +: 8], counts[8*c +: 8]);
    end

  // the second cell of each pair has the larger key, so it must be strictly larger to beat
  // the first, and loses on a tie
  logic [15:0] beaten;

  always_comb begin
    beaten = '0;
    for (int c = 0; c < 16; c++) begin
      if (c % 4 != 3) begin
        if (right_larger[3*(c / 4) + c % 4])
          beaten[c] = 1'b1;
        else
          beaten[c + 1] = 1'b1;
      end
      if (c < 12) begin
        if (lower_larger[c])
          beaten[c] = 1'b1;
        else
          beaten[c + 4] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock)
    flags <= hot & ~beaten & ~wins;

  assign upper_wins = wins;

endmodule
