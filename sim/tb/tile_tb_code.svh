// 8b/10b code tables and crc, written from the code tables independently of the rtl

localparam logic [7:0] CODE_K28_5 = 8'hBC;
localparam logic [7:0] CODE_K27_7 = 8'hFB;
localparam logic [7:0] CODE_K29_7 = 8'hFD;

// decoded character
typedef struct packed {
  bit valid;
  bit positive;
  bit k;
  logic [7:0] data;
  bit code_error;
  bit disparity_error;
} character_t;

// class methods are not expanded at every call, which keeps the generated model small
class Code;

  static function logic [5:0] code_six(input logic [4:0] x, input bit positive);
    logic [5:0] negative_column [32] = '{
      6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
      6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
      6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
      6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    logic [5:0] code;
    code = negative_column[x];
    // unbalanced blocks and D.07 are complemented in the positive column
    if (positive && ($countones(code) != 3 || x == 5'd7))
      code = ~code;
    return code;
  endfunction

  static function logic [3:0] code_four(input logic [2:0] y, input bit positive, input bit alternate, input bit k);
    logic [3:0] negative_data [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    logic [3:0] negative_k28 [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
    logic [3:0] code;
    code = k ? negative_k28[y] : negative_data[y];
    if (y == 3'd7 && alternate)
      code = 4'b0111;
    // every K28 block and the unbalanced or D.x.3 data blocks flip with the disparity
    if (positive && (k || $countones(code) != 2 || y == 3'd3))
      code = ~code;
    return code;
  endfunction

  // encodes one character from running disparity `positive`, and updates it
  static function logic [9:0] code_encode(input logic [7:0] data, input bit k, inout bit positive);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    bit middle;
    bit alternate;
    x = data[4:0];
    y = data[7:5];
    if (k && x == 5'd28)
      six = positive ? 6'b110000 : 6'b001111;
    else
      six = code_six(x, positive);
    middle = ($countones(six) == 3) ? positive : ($countones(six) > 3);
    alternate = (k && x != 5'd28) || (!middle && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                || (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    four = code_four(y, middle, alternate, k && x == 5'd28);
    positive = ($countones(four) == 2) ? middle : ($countones(four) > 2);
    return {six, four};
  endfunction

  // reverse table, key {disparity in, code}, value {valid, disparity out, k, data}
  static bit [10:0] code_table [bit [10:0]];

  static function void code_build();
    logic [7:0] specials [5] = '{8'hBC, 8'hFB, 8'hFD, 8'hF7, 8'hFE};
    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 256 + 5; value++) begin
        bit positive;
        bit k;
        logic [7:0] data;
        logic [9:0] code;
        k = value >= 256;
        data = k ? specials[value - 256] : 8'(value);
        positive = rd[0];
        code = code_encode(data, k, positive);
        code_table[{rd[0], code}] = {positive, k, data};
      end
    end
  endfunction

  // result.positive is the running disparity after the code group
  static function character_t code_decode(input logic [9:0] code, input bit positive);
    character_t result;
    result = '0;
    result.valid = 1'b1;
    if (code_table.exists({positive, code})) begin
      {result.positive, result.k, result.data} = code_table[{positive, code}];
    end else if (code_table.exists({!positive, code})) begin
      result.disparity_error = 1'b1;
      {result.positive, result.k, result.data} = code_table[{!positive, code}];
    end else begin
      result.code_error = 1'b1;
      result.positive = ($countones(code) == 5) ? positive : ($countones(code) > 5);
    end
    return result;
  endfunction

  static function bit code_is(input character_t c, input logic [7:0] k_data);
    return c.valid && !c.code_error && c.k && c.data == k_data;
  endfunction

  static function logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    for (int i = 7; i >= 0; i--)
      crc = (crc[15] ^ data[i]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    return crc;
  endfunction

  static function logic [15:0] crc16_words(input logic [63:0] words[$], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int w = 0; w < count; w++)
      for (int b = 7; b >= 0; b--)
        crc = crc16_byte(crc, words[w][8*b +: 8]);
    return crc;
  endfunction

endclass
