module reset_crossing #(
  parameter int STRETCH = 16
) (
  input  logic clock_a,
  input  logic reset_a,
  input  logic clock_b,
  input  logic reset_b,
  output logic held_a,
  output logic held_b
);

  // Each reset is stretched to STRETCH cycles of its own clock before it is passed to
  // the other side. Both sides are then in reset together and each side leaves it only
  // after the other has cleared its pointers, which needs STRETCH cycles of the faster
  // clock to exceed three cycles of the slower one.
  localparam int COUNT_BITS = $clog2(STRETCH + 1);

  logic [COUNT_BITS-1:0] count_a;
  logic [COUNT_BITS-1:0] count_b;
  logic stretched_a;
  logic stretched_b;
  logic from_b;
  logic from_a;

  always_ff @(posedge clock_a) begin
    if (reset_a) count_a <= COUNT_BITS'(STRETCH);
    else if (count_a != 0) count_a <= count_a - 1'b1;
  end

  always_ff @(posedge clock_b) begin
    if (reset_b) count_b <= COUNT_BITS'(STRETCH);
    else if (count_b != 0) count_b <= count_b - 1'b1;
  end

  assign stretched_a = reset_a || count_a != 0;
  assign stretched_b = reset_b || count_b != 0;

  // Each side's level is registered before it crosses, because the decode of a counting
  // register can glitch and a synchronizer must see a register output only.
  /* verilator lint_off PROCASSINIT */
  logic crossing_a = 1'b1;
  logic crossing_b = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock_a) crossing_a <= stretched_a;
  always_ff @(posedge clock_b) crossing_b <= stretched_b;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_to_a (
    .clock(clock_a), .reset(1'b0), .data_in(crossing_b), .data_out(from_b)
  );

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_to_b (
    .clock(clock_b), .reset(1'b0), .data_in(crossing_a), .data_out(from_a)
  );

  assign held_a = stretched_a || from_b;
  assign held_b = stretched_b || from_a;

endmodule
