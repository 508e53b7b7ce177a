module scan_refine (
  input  logic clock,
  input  logic reset,
  input  logic [39:0] radius,
  input  logic record_valid,
  input  logic [72:0] record,
  output logic entry_valid = 1'b0,
  output logic [52:0] entry = '0,
  output logic busy
);

  // stages 1 to 3 form the radius shift and weight, stages 4 to 13 divide it, and the x
  // and y divisions of stages 1 to 6 wait for it; one record enters every cycle
  localparam int LAST = 13;

  logic [2:0] plane;
  logic [5:0] x, y;
  logic [7:0] center, low, high;
  logic [11:0] total;
  logic signed [10:0] sum_dx, sum_dy;

  assign {plane, x, y, center, total, sum_dx, sum_dy, low, high} = record;

  // The radii are unpacked first, because an indexed part-select of the packed field
  // synthesizes its index product into a multiplier.
  logic [4:0] radius_of [8];

  always_comb
    for (int p = 0; p < 8; p++)
      radius_of[p] = radius[5*p +: 5];

  // plane, cell and count carried to the end
  logic [LAST:1] valid = '0;
  logic [22:0] carried [1:LAST];
  initial foreach (carried[i]) carried[i] = '0;

  always_ff @(posedge clock) begin
    valid <= reset ? '0 : {valid[LAST-1:1], record_valid};
    carried[1] <= {plane, x, y, center};
    for (int s = 2; s <= LAST; s++)
      carried[s] <= carried[s - 1];
  end

  // radius shift and weight
  logic [7:0] low_1 = '0, high_1 = '0;
  logic signed [5:0] step_low = '0, step_high = '0;
  logic [9:0] weight_1 = '0, weight_2 = '0, weight_3 = '0;
  logic signed [14:0] product_low = '0, product_high = '0;
  logic signed [15:0] shift = '0;

  always_ff @(posedge clock) begin
    low_1 <= low;
    high_1 <= high;
    step_low <= plane == 3'd0 ? 6'sd0 : 6'(radius_of[plane]) - 6'(radius_of[plane - 3'd1]);
    step_high <= plane == 3'd7 ? 6'sd0 : 6'(radius_of[plane + 3'd1]) - 6'(radius_of[plane]);
    weight_1 <= 10'(low) + 10'(center) + 10'(high);

    product_low <= 15'(signed'({1'b0, low_1}) * step_low);
    product_high <= 15'(signed'({1'b0, high_1}) * step_high);
    weight_2 <= weight_1;

    shift <= 16'(product_high) - 16'(product_low);
    weight_3 <= weight_2;
  end

  // divisions
  logic signed [5:0] offset_x, offset_y;
  logic signed [9:0] offset_r;
  logic [11:0] offsets [LAST - 6];
  initial foreach (offsets[i]) offsets[i] = '0;

  scan_round #(.A_WIDTH(11), .B_WIDTH(12), .STEPS(5)) round_x (
    .clock, .a(sum_dx), .b(total), .offset(offset_x)
  );

  scan_round #(.A_WIDTH(11), .B_WIDTH(12), .STEPS(5)) round_y (
    .clock, .a(sum_dy), .b(total), .offset(offset_y)
  );

  scan_round #(.A_WIDTH(16), .B_WIDTH(10), .STEPS(9)) round_r (
    .clock, .a(shift), .b(weight_3), .offset(offset_r)
  );

  always_ff @(posedge clock) begin
    offsets[0] <= {offset_x, offset_y};
    for (int s = 1; s <= LAST - 7; s++)
      offsets[s] <= offsets[s - 1];
  end

  // refined values
  logic [2:0] plane_last;
  logic [5:0] x_last, y_last;
  logic [7:0] center_last;
  logic signed [5:0] offset_x_last, offset_y_last;
  logic signed [11:0] fine_x, fine_y, fine_r;

  function automatic logic [9:0] clamp(input logic signed [11:0] value);
    clamp = value < 0 ? 10'd0 : value > 12'sd1023 ? 10'd1023 : value[9:0];
  endfunction

  assign {plane_last, x_last, y_last, center_last} = carried[LAST];
  assign {offset_x_last, offset_y_last} = offsets[LAST - 7];
  assign fine_x = 12'({x_last, 4'd0}) + 12'(offset_x_last);
  assign fine_y = 12'({y_last, 4'd0}) + 12'(offset_y_last);
  assign fine_r = 12'({radius_of[plane_last], 4'd0}) + 12'(offset_r);

  always_ff @(posedge clock) begin
    entry_valid <= !reset && valid[LAST];
    entry <= {plane_last, center_last, y_last, x_last, clamp(fine_x), clamp(fine_y), clamp(fine_r)};
  end

  assign busy = record_valid || valid != '0 || entry_valid;

endmodule
