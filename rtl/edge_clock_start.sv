module edge_clock_start (
  input  logic clock,
  input  logic reset,
  output logic stop,
  output logic divider_reset,
  output logic ready
);

  // the divider leaves reset while the edge clock is stopped, so every IDDRX2F and
  // ODDRX2F of the side starts on the same edge clock phase
  logic [4:0] count;

  initial count = '0;

  always_ff @(posedge clock) begin
    if (reset) count <= '0;
    else if (count != 5'd31) count <= count + 1'b1;
  end

  logic stop_register;
  logic divider_register;
  logic ready_register;

  initial begin
    stop_register = 1'b1;
    divider_register = 1'b1;
    ready_register = 1'b0;
  end

  always_ff @(posedge clock) begin
    stop_register <= reset || count < 5'd16;
    divider_register <= reset || count < 5'd8;
    ready_register <= !reset && count == 5'd31;
  end

  assign stop = stop_register;
  assign divider_reset = divider_register;
  assign ready = ready_register;

endmodule
