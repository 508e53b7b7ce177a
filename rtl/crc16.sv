module crc16 #(
  parameter int WIDTH = 8
) (
  input  logic [15:0] crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [15:0] crc_out
);

  // CRC-16/CCITT-FALSE step, most significant data bit first
  always_comb begin
    logic [15:0] crc;
    crc = crc_in;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (crc[15] ^ data[i]) crc = {crc[14:0], 1'b0} ^ 16'h1021;
      else crc = {crc[14:0], 1'b0};
    end
    crc_out = crc;
  end

endmodule
