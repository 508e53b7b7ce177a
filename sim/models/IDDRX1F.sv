// D is sampled on both edges of SCLK; both samples leave together on the next rising edge
module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  logic rising, falling;

  always_ff @(posedge SCLK) rising <= D;
  always_ff @(negedge SCLK) falling <= D;

  always_ff @(posedge SCLK) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rising;
      Q1 <= falling;
    end
  end
endmodule
