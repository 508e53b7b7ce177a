module scan_suppress (
  input  logic clock,
  input  logic [1023:0] counts,
  input  logic [63:0] thresholds,
  output logic [127:0] flags
);

  // Cell c = 16 p + 4 (y mod 4) + (x mod 4) of the scan word. Each pair of neighbours in
  // one tile row, one tile column or the same cell of planes p and p + 1 is compared once,
  // and the cell that the other beats under the candidate rule loses its flag, so that
  // only cells that can still pass the 3 x 3 x 3 test are walked.

  // Written as a priority chain rather than a subtraction, so that it maps to LUTs. The
  // 432 comparisons as carry chains took about 860 more logic cells, most of them carry
  // feed-ins, and tied the placer to their columns.
  function automatic logic above(input logic [7:0] high, input logic [7:0] low);
    logic equal;
    above = 1'b0;
    equal = 1'b1;
    for (int i = 7; i >= 0; i--) begin
      above = above || (equal && high[i] && !low[i]);
      equal = equal && high[i] == low[i];
    end
  endfunction

  logic [127:0] hot, beaten;

  always_comb begin
    beaten = '0;
    for (int c = 0; c < 128; c++) begin
      hot[c] = !above(thresholds[8*(c / 16) +: 8] ^ 8'(c / 16), counts[8*c +: 8]);

      // the second cell of each pair has the larger key, so it must be strictly larger
      // to beat the first, and loses on a tie
      if (c % 4 != 3) begin
        if (above(counts[8*(c + 1) +: 8], counts[8*c +: 8]))
          beaten[c] = 1'b1;
        else
          beaten[c + 1] = 1'b1;
      end
      if (c % 16 < 12) begin
        if (above(counts[8*(c + 4) +: 8], counts[8*c +: 8]))
          beaten[c] = 1'b1;
        else
          beaten[c + 4] = 1'b1;
      end
      if (c < 112) begin
        if (above(counts[8*(c + 16) +: 8], counts[8*c +: 8]))
          beaten[c] = 1'b1;
        else
          beaten[c + 16] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock)
    flags <= hot & ~beaten;

endmodule
