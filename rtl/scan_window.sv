module scan_window (
  input  logic clock,
  input  logic reset,
  input  logic [127:0] band,
  input  logic slot_valid,
  input  logic [2:0] slot_plane,
  input  logic [5:0] early_x,
  input  logic [5:0] early_y,
  output logic window_valid = 1'b0,
  output logic [2:0] window_plane = '0,
  output logic [5:0] window_x = '0,
  output logic [5:0] window_y = '0,
  output logic [71:0] window = '0,
  output logic [8:0] window_present = '0
);

  // The band holds rows 2k to 2k + 3 of the read, row r of column group g at 32 r + 8 g.
  // Window cell 3 e + d is column x - 1 + d and row y - 1 + e. The cell arrives a cycle
  // ahead of its band, so that the selects and the grid edges leave registers.
  logic [5:0] slot_x = '0, slot_y = '0;
  logic [8:0] present = 9'h010, early_present;
  logic first_row = 1'b0;
  logic [5:0] groups = '0;
  logic [71:0] value;

  always_comb
    for (int d = 0; d < 3; d++)
      for (int e = 0; e < 3; e++)
        early_present[3*e + d] = !(d == 0 && early_x == 6'd0) && !(d == 2 && early_x == 6'd63)
          && !(e == 0 && early_y == 6'd0) && !(e == 2 && early_y == 6'd63);

  always_ff @(posedge clock) begin
    slot_x <= early_x;
    slot_y <= early_y;
    present <= early_present;
    first_row <= !early_y[0];
    for (int d = 0; d < 3; d++)
      groups[2*d +: 2] <= early_x[1:0] + 2'(d) - 2'd1;
  end

  always_comb
    for (int d = 0; d < 3; d++)
      for (int e = 0; e < 3; e++)
        value[8*(3*e + d) +: 8] = band[32*(32'(first_row) + e) + 8*32'(groups[2*d +: 2]) +: 8];

  always_ff @(posedge clock) begin
    window_valid <= !reset && slot_valid;
    window_plane <= slot_plane;
    window_x <= slot_x;
    window_y <= slot_y;
    window_present <= present;
    for (int i = 0; i < 9; i++)
      window[8*i +: 8] <= present[i] ? value[8*i +: 8] : 8'd0;
  end

endmodule
