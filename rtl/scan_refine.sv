module scan_refine (
  input  logic clock,
  input  logic reset,
  input  logic [39:0] radius,
  input  logic record_valid,
  output logic record_ready,
  input  logic [72:0] record,
  output logic entry_valid,
  input  logic entry_ready,
  output logic [52:0] entry,
  output logic idle
);

  localparam int STEPS = 9;

  typedef enum logic [2:0] {WAIT, RADIUS, PRODUCT, PREPARE, SETUP, DIVIDE, HOLD} state_t;
  state_t state;
  logic [3:0] step;

  logic [2:0] plane;
  logic [5:0] x, y;
  logic [7:0] center, low, high;
  logic [11:0] total;
  logic signed [10:0] sum_dx, sum_dy;

  assign record_ready = state == WAIT;
  assign idle = state == WAIT;

  // radius shift and weight, one register stage each for the radius steps, the products
  // and their difference
  logic [4:0] radius_own;
  logic signed [5:0] step_low, step_high;
  logic signed [14:0] product_low, product_high;
  logic signed [15:0] shift;
  logic [9:0] weight;

  // The radii are unpacked first, because an indexed part-select of the packed field
  // synthesizes its index product into a multiplier.
  logic [7:0][4:0] radius_of;

  assign radius_of = radius;

  always_ff @(posedge clock) begin
    radius_own <= radius_of[plane];
    step_low <= plane == 3'd0 ? 6'sd0 : 6'(radius_of[plane]) - 6'(radius_of[plane - 3'd1]);
    step_high <= plane == 3'd7 ? 6'sd0 : 6'(radius_of[plane + 3'd1]) - 6'(radius_of[plane]);
    product_low <= 15'(signed'({1'b0, low}) * step_low);
    product_high <= 15'(signed'({1'b0, high}) * step_high);
    shift <= 16'(product_high) - 16'(product_low);
    weight <= 10'(low) + 10'(center) + 10'(high);
  end

  logic start;
  logic signed [5:0] offset_x, offset_y;
  logic signed [STEPS:0] offset_r;

  scan_round #(.A_WIDTH(11), .B_WIDTH(12), .STEPS(5)) round_x (
    .clock, .start, .a(sum_dx), .b(total), .offset(offset_x)
  );

  scan_round #(.A_WIDTH(11), .B_WIDTH(12), .STEPS(5)) round_y (
    .clock, .start, .a(sum_dy), .b(total), .offset(offset_y)
  );

  scan_round #(.A_WIDTH(16), .B_WIDTH(10), .STEPS(STEPS)) round_r (
    .clock, .start, .a(shift), .b(weight), .offset(offset_r)
  );

  assign start = state == SETUP;

  logic signed [11:0] fine_x, fine_y, fine_r;
  logic [9:0] x16, y16, r16;

  function automatic logic [9:0] clamp(input logic signed [11:0] value);
    clamp = value < 0 ? 10'd0 : value > 12'sd1023 ? 10'd1023 : value[9:0];
  endfunction

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= WAIT;
    end else begin
      case (state)
        WAIT:
          if (record_valid) begin
            {plane, x, y, center, total, sum_dx, sum_dy, low, high} <= record;
            state <= RADIUS;
          end
        RADIUS:
          state <= PRODUCT;
        PRODUCT:
          state <= PREPARE;
        PREPARE:
          state <= SETUP;
        SETUP: begin
          step <= 4'd0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          step <= step + 4'd1;
          if (step == 4'(STEPS - 1))
            state <= HOLD;
        end
        HOLD:
          if (entry_ready)
            state <= WAIT;
        default:
          state <= WAIT;
      endcase
    end
  end

  assign fine_x = 12'({x, 4'd0}) + 12'(offset_x);
  assign fine_y = 12'({y, 4'd0}) + 12'(offset_y);
  assign fine_r = 12'({radius_own, 4'd0}) + 12'(offset_r);
  assign x16 = clamp(fine_x);
  assign y16 = clamp(fine_y);
  assign r16 = clamp(fine_r);

  assign entry_valid = state == HOLD;
  assign entry = {plane, center, y, x, x16, y16, r16};

endmodule
