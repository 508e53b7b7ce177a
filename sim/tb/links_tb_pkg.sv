package links_tb_pkg;

  // 8b/10b written out from the code tables, both disparity columns, kept apart from
  // the RTL so that each checks the other
  function automatic logic [5:0] six_code(input logic [4:0] x, input bit positive);
    logic [5:0] minus [32] = '{
      6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
      6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
      6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
      6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    logic [5:0] plus [32] = '{
      6'b011000, 6'b100010, 6'b010010, 6'b110001, 6'b001010, 6'b101001, 6'b011001, 6'b000111,
      6'b000110, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b101000,
      6'b100100, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b000101,
      6'b001100, 6'b100110, 6'b010110, 6'b001001, 6'b001110, 6'b010001, 6'b100001, 6'b010100};
    return positive ? plus[x] : minus[x];
  endfunction

  function automatic logic [3:0] four_code(input logic [2:0] y, input bit positive, input bit alternate);
    logic [3:0] minus [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    logic [3:0] plus [8] = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b0001};
    if (y == 7 && alternate) return positive ? 4'b1000 : 4'b0111;
    return positive ? plus[y] : minus[y];
  endfunction

  // encodes one character and advances the running disparity
  function automatic logic [9:0] encode(input logic [7:0] data, input bit k, inout bit positive);
    logic [4:0] x = data[4:0];
    logic [2:0] y = data[7:5];
    logic [9:0] code;
    bit middle;
    if (k && x == 28) begin
      logic [3:0] k28 [8] = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b1000};
      code = positive ? ~{6'b001111, k28[y]} : {6'b001111, k28[y]};
    end else begin
      bit alternate;
      code[9:4] = six_code(x, positive);
      middle = positive ^ ($countones(code[9:4]) != 3);
      alternate = k || (!middle && (x == 17 || x == 18 || x == 20)) || (middle && (x == 11 || x == 13 || x == 14));
      code[3:0] = four_code(y, middle, alternate);
    end
    if ($countones(code) != 5) positive = $countones(code) > 5;
    return code;
  endfunction

  // decodes by search over the characters the links use
  function automatic bit decode(input logic [9:0] code, inout bit positive, output logic [7:0] data, output bit k);
    for (int c = 0; c < 259; c++) begin
      bit try_positive;
      logic [7:0] value;
      bit is_k;
      try_positive = positive;
      value = c < 256 ? 8'(c) : (c == 256 ? 8'hBC : c == 257 ? 8'hFB : 8'hFD);
      is_k = c >= 256;
      if (encode(value, is_k, try_positive) == code) begin
        positive = try_positive;
        data = value;
        k = is_k;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    for (int i = 7; i >= 0; i--)
      crc = (crc[15] ^ data[i]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    return crc;
  endfunction

endpackage
