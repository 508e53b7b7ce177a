module stream_register #(
  parameter int WIDTH = 8
) (
  input  logic clock,
  input  logic reset,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid = 1'b0,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data = '0
);

  // two entries, so both handshake directions are registered and a continuous stream
  // passes one word per cycle
  logic spare_valid = 1'b0;
  logic [WIDTH-1:0] spare_data = '0;

  assign in_ready = !spare_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_ready || !out_valid) begin
        if (spare_valid) begin
          out_valid <= 1'b1;
          spare_valid <= 1'b0;
        end else begin
          out_valid <= in_valid;
        end
      end else if (in_valid && in_ready) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // the spare slot follows the input while it is empty, so only the output register
  // waits on out_ready
  always_ff @(posedge clock) begin
    if (out_ready || !out_valid)
      out_data <= spare_valid ? spare_data : in_data;
    if (!spare_valid)
      spare_data <= in_data;
  end

endmodule
