module scan_round #(
  parameter int A_WIDTH = 11,
  parameter int B_WIDTH = 12,
  parameter int STEPS = 5
) (
  input  logic clock,
  input  logic start,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic signed [STEPS:0] offset
);

  // sign(a) floor((32 |a| + b) / (2 b)), restoring division one quotient bit per cycle;
  // the caller bounds |a| so that the quotient fits in STEPS bits
  localparam int WIDTH = (A_WIDTH + 5 > B_WIDTH + STEPS ? A_WIDTH + 5 : B_WIDTH + STEPS) + 1;

  logic [WIDTH-1:0] remainder;
  logic [WIDTH-1:0] divisor;
  logic [STEPS-1:0] quotient;
  logic negative;
  logic zero;
  logic [A_WIDTH-1:0] magnitude;
  logic [WIDTH-1:0] difference;
  logic [$clog2(STEPS+1)-1:0] left;

  assign magnitude = a < 0 ? A_WIDTH'(-a) : A_WIDTH'(a);
  assign difference = remainder - divisor;

  always_ff @(posedge clock)
    if (start) begin
      remainder <= (WIDTH'(magnitude) << 5) + WIDTH'(b);
      divisor <= WIDTH'(b) << STEPS;
      quotient <= '0;
      negative <= a < 0;
      zero <= b == '0;
      left <= ($clog2(STEPS+1))'(STEPS);
    end else if (left != '0) begin
      left <= left - 1'b1;
      if (!difference[WIDTH-1])
        remainder <= difference;
      quotient <= {quotient[STEPS-2:0], !difference[WIDTH-1]};
      divisor <= divisor >> 1;
    end

  assign offset = zero ? '0 : negative ? -(STEPS+1)'(quotient) : (STEPS+1)'(quotient);

endmodule
