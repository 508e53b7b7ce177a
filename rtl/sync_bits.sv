module sync_bits #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clock,
  input  logic reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // each bit is synchronized on its own, so a bus must change one bit at a time
  (* async_reg = "true" *) logic [WIDTH-1:0] stage_1 = RESET_VALUE;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage_2 = RESET_VALUE;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_1 <= RESET_VALUE;
      stage_2 <= RESET_VALUE;
    end else begin
      stage_1 <= data_in;
      stage_2 <= stage_1;
    end
  end

  assign data_out = stage_2;

endmodule
