module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clock,
  input  logic reset_async,
  output logic reset
);

  // asserted at configuration, so every domain starts in reset before its clock runs
  (* async_reg = "true" *) logic [STAGES-1:0] stages;

  initial stages = '1;

  // keep: two synchronizers of the same source and clock (the power reset and the clock
  // monitor's reset, both from PLL B's lock on clk_eth) stay apart, each placed by its own
  // users; merged, the monitor's reset ran 5.5 ns from the register file
  (* keep *) always_ff @(posedge clock or posedge reset_async) begin
    if (reset_async) stages <= '1;
    else stages <= {stages[STAGES-2:0], 1'b0};
  end

  assign reset = stages[STAGES-1];

endmodule
