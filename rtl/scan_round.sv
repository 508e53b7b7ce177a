module scan_round #(
  parameter int A_WIDTH = 11,
  parameter int B_WIDTH = 12,
  parameter int STEPS = 5
) (
  input  logic clock,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic signed [STEPS:0] offset
);

  // sign(a) floor((32 |a| + b) / (2 b)), restoring division with one quotient bit per
  // register stage, so a new division starts every cycle and ends STEPS + 1 cycles later;
  // the caller bounds |a| so that the quotient fits in STEPS bits
  localparam int WIDTH = (A_WIDTH + 5 > B_WIDTH + STEPS ? A_WIDTH + 5 : B_WIDTH + STEPS) + 1;

  logic [WIDTH-1:0] remainder [STEPS + 1];
  initial foreach (remainder[i]) remainder[i] = '0;
  logic [B_WIDTH-1:0] divisor [STEPS + 1];
  initial foreach (divisor[i]) divisor[i] = '0;
  logic [STEPS-1:0] quotient [STEPS + 1];
  initial foreach (quotient[i]) quotient[i] = '0;
  logic [STEPS:0] negative = '0, zero = '0;
  logic [A_WIDTH-1:0] magnitude;

  assign magnitude = a < 0 ? A_WIDTH'(-a) : A_WIDTH'(a);

  always_ff @(posedge clock) begin
    remainder[0] <= (WIDTH'(magnitude) << 5) + WIDTH'(b);
    divisor[0] <= b;
    quotient[0] <= '0;
    negative[0] <= a < 0;
    zero[0] <= b == '0;

    for (int s = 0; s < STEPS; s++) begin
      logic [WIDTH-1:0] difference;
      difference = remainder[s] - (WIDTH'(divisor[s]) << (STEPS - s));
      remainder[s + 1] <= difference[WIDTH-1] ? remainder[s] : difference;
      divisor[s + 1] <= divisor[s];
      quotient[s + 1] <= (quotient[s] << 1) | STEPS'(!difference[WIDTH-1]);
      negative[s + 1] <= negative[s];
      zero[s + 1] <= zero[s];
    end
  end

  assign offset = zero[STEPS] ? '0 : negative[STEPS] ? -(STEPS+1)'(quotient[STEPS])
                                                     : (STEPS+1)'(quotient[STEPS]);

endmodule
