module arbiter_divide (
  input  logic clock,
  input  logic reset,
  input  logic start,
  input  logic [21:0] sum,
  input  logic [16:0] product,
  input  logic take,
  output logic free,
  output logic valid = 1'b0,
  output logic [15:0] quality
);

  // quotient of 16 sum / product, one bit a cycle
  logic running = 1'b0, zero = 1'b0;
  logic [3:0] step = 4'hb;
  logic [16:0] remainder = '0, divisor = '0;
  logic [11:0] shift = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] rounded;

  assign trial = {1'b0, remainder, shift[11]} - {2'b00, divisor};
  assign free = !running && (!valid || take);

  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
      valid <= 1'b0;
    end else begin
      if (take)
        valid <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step <= 4'd11;
      end else if (running) begin
        step <= step - 4'd1;
        if (step == 4'd0) begin
          running <= 1'b0;
          valid <= 1'b1;
        end
      end
    end
  end

  // Every member has |e| at most 2 B r16 + B^2 inside a sharing band B of at most 15, below
  // 256 r16, so 16 sum / product stays below 2^12 and the top of the dividend starts below
  // the divisor.
  always_ff @(posedge clock)
    if (start) begin
      remainder <= {3'd0, sum[21:8]};
      shift <= {sum[7:0], 4'd0};
      divisor <= product;
      zero <= product == 17'd0;
    end else if (running) begin
      remainder <= trial[18] ? {remainder[15:0], shift[11]} : trial[16:0];
      shift <= {shift[10:0], !trial[18]};
    end

  // floor((16 sum + product) / (2 product)) is the quotient above rounded half up
  assign rounded = {1'b0, shift[11:1]} + {11'd0, shift[0]};
  assign quality = zero ? 16'hFFFF : {4'd0, rounded};

endmodule
