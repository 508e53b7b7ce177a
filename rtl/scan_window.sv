module scan_window (
  input  logic clock,
  input  logic reset,
  input  logic [3:0][3:0][7:0] band,
  input  logic slot_valid,
  input  logic [2:0] slot_plane,
  input  logic [5:0] slot_x,
  input  logic [5:0] slot_y,
  output logic window_valid,
  output logic [2:0] window_plane,
  output logic [5:0] window_x,
  output logic [5:0] window_y,
  output logic [8:0][7:0] window,
  output logic [8:0] window_present
);

  // rows 2k to 2k + 3 of the read
  logic [3:0][7:0] even_a, odd_a, even_b, odd_b;

  assign even_a = band[0];
  assign odd_a = band[1];
  assign even_b = band[2];
  assign odd_b = band[3];

  // columns x - 1 to x + 1, rows y - 1 to y + 1
  logic [8:0][7:0] value;
  logic [8:0] present;

  always_comb
    for (int d = 0; d < 3; d++) begin
      logic [1:0] g;
      g = slot_x[1:0] + 2'(d) - 2'd1;
      if (slot_y[0]) begin
        value[d] = even_a[g];
        value[3 + d] = odd_a[g];
        value[6 + d] = even_b[g];
      end else begin
        value[d] = odd_a[g];
        value[3 + d] = even_b[g];
        value[6 + d] = odd_b[g];
      end
      for (int e = 0; e < 3; e++)
        present[3*e + d] = !(d == 0 && slot_x == 6'd0) && !(d == 2 && slot_x == 6'd63)
          && !(e == 0 && slot_y == 6'd0) && !(e == 2 && slot_y == 6'd63);
    end

  always_ff @(posedge clock) begin
    window_valid <= !reset && slot_valid;
    window_plane <= slot_plane;
    window_x <= slot_x;
    window_y <= slot_y;
    window_present <= present;
    for (int i = 0; i < 9; i++)
      window[i] <= present[i] ? value[i] : 8'd0;
  end

endmodule
