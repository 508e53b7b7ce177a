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

  // link test pattern: PRBS-7 (x^7 + x^6 + 1), eight sequence bits per data character with
  // the first in bit 7, in blocks of a K28.5 and 31 data characters
  localparam logic [7:0] PATTERN_COMMA = 8'hBC;
  localparam int PATTERN_BLOCK = 32;

  function automatic logic [7:0] prbs_byte(inout logic [6:0] state);
    logic [7:0] value;
    for (int i = 7; i >= 0; i--) begin
      value[i] = state[6] ^ state[5];
      state = {state[5:0], value[i]};
    end
    return value;
  endfunction

  function automatic int bit_count(input logic [8:0] value);
    return $countones(value);
  endfunction

  // comma sequences of seven bits (0011111, 1100000) anywhere in a string of code groups
  function automatic bit comma_at(input logic [29:0] line, input int offset);
    logic [6:0] window;
    window = line[29 - offset -: 7];
    return window == 7'b0011111 || window == 7'b1100000;
  endfunction

  // Code groups of five ones that are no character, so the running disparity stays as it
  // was on both ends; a code error is sent as the first of them that makes no comma with
  // its neighbours, because a comma off the character grid would move the alignment.
  localparam logic [9:0] ERROR_GROUPS [14] = '{
    10'b0001100111, 10'b0010100111, 10'b0011000111, 10'b0100100111, 10'b0101000111,
    10'b0110111000, 10'b0111011000, 10'b1000100111, 10'b1001000111, 10'b1010111000,
    10'b1011011000, 10'b1100111000, 10'b1101011000, 10'b1110011000};

  function automatic logic [9:0] error_group(input logic [9:0] previous, input logic [9:0] following);
    foreach (ERROR_GROUPS[i]) begin
      bit clean = 1'b1;
      for (int offset = 1; offset < 20; offset++)
        if (offset != 10 && comma_at({previous, ERROR_GROUPS[i], following}, offset)) clean = 1'b0;
      if (clean) return ERROR_GROUPS[i];
    end
    return ERROR_GROUPS[0];
  endfunction

  typedef struct packed {
    bit k;
    logic [7:0] data;
    bit code_error;
  } pattern_character_t;

  // The sender counts data characters from 0 at the first one after its start. Faults are
  // placed by that count: bits flipped in the byte, a code error, a K28.5 in place of the
  // character, or a slip, where the character is not sent at all.
  class PatternSender;
    logic [6:0] state;
    int position;
    longint data_count;
    logic [7:0] flips [longint];
    bit code_errors [longint];
    bit commas [longint];
    bit slips [longint];
    // flipped bits, code errors and commas sent, and characters slipped
    longint flipped_bits;
    int errors_sent;
    int commas_sent;
    int slips_sent;
    // line side: running disparity, the last group sent and one group of look-ahead
    bit positive;
    logic [9:0] last_group;
    pattern_character_t last_sent;
    pattern_character_t ahead[$];

    function new(input logic [6:0] start, input bit disparity = 1'b0);
      state = start;
      position = 0;
      data_count = 0;
      flipped_bits = 0;
      errors_sent = 0;
      commas_sent = 0;
      slips_sent = 0;
      positive = disparity;
      last_group = disparity ? 10'b0011111010 : 10'b1100000101;
    endfunction

    function void flip(input longint number, input logic [7:0] mask);
      flips[number] = mask;
    endfunction

    function void code_error(input longint number);
      code_errors[number] = 1'b1;
    endfunction

    function void comma(input longint number);
      commas[number] = 1'b1;
    endfunction

    function void slip(input longint number);
      slips[number] = 1'b1;
    endfunction

    function pattern_character_t generate_next();
      pattern_character_t c;
      forever begin
        longint number;
        if (position == 0) begin
          position = 1;
          c = '{k: 1'b1, data: PATTERN_COMMA, code_error: 1'b0};
          return c;
        end
        position = (position + 1) % PATTERN_BLOCK;
        number = data_count++;
        c = '{k: 1'b0, data: prbs_byte(state), code_error: 1'b0};
        if (slips.exists(number)) begin
          slips_sent++;
          continue;
        end
        if (code_errors.exists(number)) begin
          c.code_error = 1'b1;
          errors_sent++;
        end else if (commas.exists(number)) begin
          c.k = 1'b1;
          c.data = PATTERN_COMMA;
          commas_sent++;
        end else if (flips.exists(number)) begin
          c.data ^= flips[number];
          flipped_bits += $countones(flips[number]);
        end
        return c;
      end
    endfunction

    // next character as sent
    function pattern_character_t next_character();
      if (ahead.size() == 0) ahead.push_back(generate_next());
      return ahead.pop_front();
    endfunction

    // next code group, bit 9 sent first
    function logic [9:0] next_group();
      pattern_character_t c;
      logic [9:0] group;
      c = next_character();
      last_sent = c;
      if (c.code_error) begin
        bit following_positive;
        logic [9:0] following;
        ahead.push_back(generate_next());
        following_positive = positive;
        following = ahead[0].code_error ? ERROR_GROUPS[0] : encode(ahead[0].data, ahead[0].k, following_positive);
        group = error_group(last_group, following);
      end else begin
        group = encode(c.data, c.k, positive);
      end
      last_group = group;
      return group;
    endfunction
  endclass

  // The checker of the specification, on decoded characters, with 64-bit counts that the
  // comparison narrows to the registers' widths
  class PatternChecker;
    bit locked;
    int position;
    logic [6:0] state;
    int run;
    bit comma_seen;
    int window_positions;
    int window_mismatches;
    longint characters;
    longint bit_errors;
    longint losses;
    longint drops;
    longint mismatches;

    function new();
      clear();
      unlock();
      position = 0;
      state = 7'h7F;
    endfunction

    function void clear();
      characters = 0;
      bit_errors = 0;
      losses = 0;
      drops = 0;
      mismatches = 0;
    endfunction

    function void unlock();
      locked = 1'b0;
      run = 0;
      comma_seen = 1'b0;
    endfunction

    function void link_fall();
      drops++;
      unlock();
    endfunction

    // one character decoded while the test bit is set and the link is up
    function void take(input bit k, input logic [7:0] data, input bit error);
      if (!locked) begin
        if (!error && k && data == PATTERN_COMMA) begin
          position = 0;
          comma_seen = 1'b1;
        end else begin
          position = (position + 1) % PATTERN_BLOCK;
          if (error || k) begin
            run = 0;
          end else begin
            logic [7:0] expected;
            expected = prbs_byte(state);
            if (data == expected) begin
              run++;
            end else begin
              state = data[6:0];
              run = 0;
            end
          end
        end
        if (run >= 16 && comma_seen) begin
          locked = 1'b1;
          window_positions = 0;
          window_mismatches = 0;
        end
        return;
      end

      position = (position + 1) % PATTERN_BLOCK;
      if (position != 0) begin
        logic [7:0] expected;
        int errors;
        expected = prbs_byte(state);
        errors = error ? 8 : $countones({k, data} ^ {1'b0, expected});
        characters++;
        bit_errors += errors;
        if (errors != 0) begin
          mismatches++;
          window_mismatches++;
        end
        window_positions++;
        if (window_mismatches == 8) begin
          losses++;
          unlock();
        end else if (window_positions == 64) begin
          window_positions = 0;
          window_mismatches = 0;
        end
      end
    endfunction

    // the counts as the registers hold them
    function logic [39:0] characters_count();
      return 40'(characters);
    endfunction

    function logic [31:0] bit_errors_count();
      return bit_errors > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(bit_errors);
    endfunction

    function logic [15:0] losses_count();
      return losses > 65535 ? 16'hFFFF : 16'(losses);
    endfunction

    function logic [15:0] drops_count();
      return drops > 65535 ? 16'hFFFF : 16'(drops);
    endfunction
  endclass

endpackage
