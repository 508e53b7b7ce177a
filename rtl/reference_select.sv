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

  assign exp_enable = exp_stages[1];
  assign sub_enable = sub_stages[1];

  // a dead experiment clock cannot clear its own enable, so force_sub clears it directly
  always_ff @(negedge clock_exp or posedge force_sub) begin
    if (force_sub) exp_stages <= '0;
    else exp_stages <= {exp_stages[0], !select_sub && !sub_enable};
  end

  always_ff @(negedge clock_sub) begin
    sub_stages <= {sub_stages[0], select_sub && !exp_enable};
  end

  assign clock_out = (clock_exp && exp_enable) || (clock_sub && sub_enable);

endmodule
