module reference_select (
  input  logic clock_exp,
  input  logic clock_sub,
  input  logic select_sub,
  input  logic force_sub,
  output logic clock_out
);

  // each enable changes only while its own clock is low, so the output never carries
  // a shortened pulse while both clocks run
  (* async_reg = "true" *) logic [1:0] exp_stages;
  (* async_reg = "true" *) logic [1:0] sub_stages;
  logic exp_enable;
  logic sub_enable;

  initial begin
    exp_stages = '0;
    sub_stages = '0;
  end

  // the enable flip-flops are clocked from the global network: on general routing the
  // skew between the two stages of each pair exceeded their hold margin in the routed design
  logic exp_flop_clock;
  logic sub_flop_clock;

  DCCA exp_buffer (.CLKI(clock_exp), .CE(1'b1), .CLKO(exp_flop_clock));
  DCCA sub_buffer (.CLKI(clock_sub), .CE(1'b1), .CLKO(sub_flop_clock));

  assign exp_enable = exp_stages[1];
  assign sub_enable = sub_stages[1];

  // a dead experiment clock cannot clear its own enable, so force_sub clears it directly
  always_ff @(negedge exp_flop_clock or posedge force_sub) begin
    if (force_sub) exp_stages <= '0;
    else exp_stages <= {exp_stages[0], !select_sub && !sub_enable};
  end

  always_ff @(negedge sub_flop_clock) begin
    sub_stages <= {sub_stages[0], select_sub && !exp_enable};
  end

  assign clock_out = (clock_exp && exp_enable) || (clock_sub && sub_enable);

endmodule
