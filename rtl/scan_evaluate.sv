module scan_evaluate (
  input  logic clock,
  input  logic reset,
  input  logic window_valid,
  input  logic [2:0] window_plane,
  input  logic [5:0] window_x,
  input  logic [5:0] window_y,
  input  logic [71:0] window,
  input  logic [8:0] window_present,
  input  logic [7:0] low_top,
  input  logic [7:0] low_center,
  input  logic [7:0] high_top,
  input  logic [7:0] high_center,
  output logic record_valid = 1'b0,
  output logic record_pass = 1'b0,
  output logic [72:0] record = '0
);

  // own plane test: cells of a lower key (y, x) must be smaller, cells of a higher key may
  // be equal, cells off the grid always pass
  logic [7:0] count;
  logic [8:0] pass;

  assign count = window[39:32];

  always_comb
    for (int i = 0; i < 9; i++)
      pass[i] = !window_present[i] || i == 4 || {count, i >= 4} > {window[8*i +: 8], 1'b0};

  // column sums
  logic [29:0] column;
  logic [9:0] top, bottom;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      column[10*d +: 10] = 10'(window[8*d +: 8]) + 10'(window[8*(3 + d) +: 8])
                           + 10'(window[8*(6 + d) +: 8]);
    end
    top = 10'(window[7:0]) + 10'(window[15:8]) + 10'(window[23:16]);
    bottom = 10'(window[55:48]) + 10'(window[63:56]) + 10'(window[71:64]);
  end

  logic sum_valid = 1'b0;
  logic sum_pass = 1'b0;
  logic [2:0] sum_plane = '0;
  logic [5:0] sum_x = '0, sum_y = '0;
  logic [7:0] sum_center = '0;
  logic [29:0] sum_column = '0;
  logic [9:0] sum_top = '0, sum_bottom = '0;

  always_ff @(posedge clock) begin
    sum_valid <= !reset && window_valid;
    sum_pass <= &pass;
    sum_plane <= window_plane;
    sum_x <= window_x;
    sum_y <= window_y;
    sum_center <= window[39:32];
    sum_column <= column;
    sum_top <= top;
    sum_bottom <= bottom;
  end

  // window maximum, sums
  logic plane_valid = 1'b0;
  logic plane_pass = 1'b0;
  logic [2:0] plane = '0;
  logic [5:0] plane_x = '0, plane_y = '0;
  logic [7:0] plane_center = '0;
  logic [11:0] plane_total = '0;
  logic signed [10:0] plane_dx = '0, plane_dy = '0;

  always_ff @(posedge clock) begin
    plane_valid <= !reset && sum_valid;
    plane_pass <= sum_pass;
    plane <= sum_plane;
    plane_x <= sum_x;
    plane_y <= sum_y;
    plane_center <= sum_center;
    plane_total <= 12'(sum_column[9:0]) + 12'(sum_column[19:10]) + 12'(sum_column[29:20]);
    plane_dx <= 11'(sum_column[29:20]) - 11'(sum_column[9:0]);
    plane_dy <= 11'(sum_bottom) - 11'(sum_top);
  end

  // decision, with the maxima and centers of planes p - 1 and p + 1 from the same read
  always_ff @(posedge clock) begin
    record_valid <= !reset && plane_valid;
    record_pass <= plane_pass && (plane == 3'd0 || plane_center > low_top)
                   && (plane == 3'd7 || plane_center >= high_top);
    record <= {plane, plane_x, plane_y, plane_center, plane_total, plane_dx, plane_dy,
               plane == 3'd0 ? 8'd0 : low_center, plane == 3'd7 ? 8'd0 : high_center};
  end

endmodule
