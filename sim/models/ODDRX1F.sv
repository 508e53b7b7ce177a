// D0 drives the pin while SCLK is high, D1 while it is low
module ODDRX1F (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);
  logic first, second;

  always_ff @(posedge SCLK) begin
    if (RST) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;
endmodule
