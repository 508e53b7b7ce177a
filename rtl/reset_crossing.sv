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

  logic [COUNT_BITS-1:0] count_a = 5'h10;
  logic [COUNT_BITS-1:0] count_b = 5'h10;
  logic counting_a = 1'b1;
  logic counting_b = 1'b1;
  logic stretched_a;
  logic stretched_b;
  logic from_b;
  logic from_a;

  // counting is count != 0 as a register of its own, so the held outputs that gate the
  // FIFO ports are one LUT behind registers
  always_ff @(posedge clock_a) begin
    if (reset_a) begin
      count_a <= COUNT_BITS'(STRETCH);
      counting_a <= 1'b1;
    end else if (count_a != 0) begin
      count_a <= count_a - 1'b1;
      counting_a <= count_a != 1;
    end
  end

  always_ff @(posedge clock_b) begin
    if (reset_b) begin
      count_b <= COUNT_BITS'(STRETCH);
      counting_b <= 1'b1;
    end else if (count_b != 0) begin
      count_b <= count_b - 1'b1;
      counting_b <= count_b != 1;
    end
  end

  assign stretched_a = reset_a || counting_a;
  assign stretched_b = reset_b || counting_b;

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
