module scan_neighbor (
  input  logic clock,
  input  logic [127:0] band,
  input  logic [5:0] early_x,
  input  logic [5:0] early_y,
  output logic [7:0] top = '0,
  output logic [7:0] center = '0
);

  // The band holds rows 2k to 2k + 3 of the four column groups, row r of group g at
  // 32 r + 8 g. One row and one group lie outside the window, and cells off the grid are
  // set to zero, so the maximum is taken over all sixteen without moving any of them.
  // The cell arrives a cycle ahead of its band, so that the masks leave registers.
  logic [3:0] row_in, group_in;
  logic [1:0] center_row;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_in[g] = 2'(g) != 2'(early_x[1:0] + 2'd2) && !(early_x == 6'd0 && g == 3)
                    && !(early_x == 6'd63 && g == 0);
    end
    if (early_y[0])
      row_in = {1'b0, early_y != 6'd63, 2'b11};
    else
      row_in = {early_y != 6'd63, 1'b1, early_y != 6'd0, 1'b0};
    center_row = early_y[0] ? 2'd1 : 2'd2;
  end

  logic [15:0] kept = '0;
  logic [3:0] center_cell = '0;

  always_ff @(posedge clock) begin
    for (int r = 0; r < 4; r++)
      for (int g = 0; g < 4; g++)
        kept[4*r + g] <= row_in[r] && group_in[g];
    center_cell <= {center_row, early_x[1:0]};
  end

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    larger = a > b ? a : b;
  endfunction

  // One comparison per stage in the first two: the larger of each pair of masked cells,
  // then the top of each row; the last stage takes the top of the four rows.
  logic [63:0] pair_top = '0;
  logic [31:0] row_top = '0;
  logic [7:0] center_1 = '0, center_2 = '0;

  always_ff @(posedge clock) begin
    for (int r = 0; r < 4; r++)
      for (int h = 0; h < 2; h++)
        pair_top[16*r + 8*h +: 8] <= larger(kept[4*r + 2*h] ? band[32*r + 16*h +: 8] : 8'd0,
                                            kept[4*r + 2*h + 1] ? band[32*r + 16*h + 8 +: 8] : 8'd0);
    center_1 <= band[8*center_cell +: 8];

    for (int r = 0; r < 4; r++)
      row_top[8*r +: 8] <= larger(pair_top[16*r +: 8], pair_top[16*r + 8 +: 8]);
    center_2 <= center_1;

    top <= larger(larger(row_top[7:0], row_top[15:8]), larger(row_top[23:16], row_top[31:24]));
    center <= center_2;
  end

endmodule
