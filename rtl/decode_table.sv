module decode_table (
  input  logic clock,
  input  logic [9:0] code,              // bit 9 = a, received first
  output logic [7:0] data,              // all outputs registered: they belong to the code of the previous cycle
  output logic k,
  output logic [1:0] code_error,        // index 0 for running disparity negative, 1 for positive
  output logic [1:0] disparity_error,
  output logic [1:0] disparity_out
);

  // 5b/6b and 3b/4b codes for negative disparity, abcdei and fghj
  function automatic logic [5:0] six_negative(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_negative(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  // K28.y fghj after 001111
  function automatic logic [3:0] four_k28(input logic [2:0] y);
    case (y)
      3'd0: return 4'b0100;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b0011;
      3'd4: return 4'b0010;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1000;
    endcase
  endfunction

  // encode, result is {disparity after, code group}
  function automatic logic [10:0] encode(input logic [7:0] value, input logic special, input logic running);
    logic [4:0] x;
    logic [2:0] y;
    logic k28;
    logic [5:0] six_base;
    logic six_unbalanced;
    logic [5:0] six;
    logic middle;
    logic alternate;
    logic [3:0] four_base;
    logic [3:0] four;

    x = value[4:0];
    y = value[7:5];
    k28 = special && x == 5'd28;

    six_base = k28 ? 6'b001111 : six_negative(x);
    six_unbalanced = $countones(six_base) != 3;
    six = (running && (six_unbalanced || six_base == 6'b111000)) ? ~six_base : six_base;
    middle = running ^ six_unbalanced;

    alternate = y == 3'd7 && (special || (!middle && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                                      || (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
    if (k28) begin
      four_base = four_k28(y);
      four = running ? ~four_base : four_base;
    end else begin
      four_base = alternate ? 4'b0111 : four_negative(y);
      four = (middle && ($countones(four_base) != 2 || four_base == 4'b1100)) ? ~four_base : four_base;
    end

    return {middle ^ ($countones(four_base) != 2), six, four};
  endfunction

  // 6b to 5b
  function automatic logic [4:0] five_of(input logic [5:0] six);
    case (six)
      6'b100111, 6'b011000: return 5'd0;
      6'b011101, 6'b100010: return 5'd1;
      6'b101101, 6'b010010: return 5'd2;
      6'b110001:            return 5'd3;
      6'b110101, 6'b001010: return 5'd4;
      6'b101001:            return 5'd5;
      6'b011001:            return 5'd6;
      6'b111000, 6'b000111: return 5'd7;
      6'b111001, 6'b000110: return 5'd8;
      6'b100101:            return 5'd9;
      6'b010101:            return 5'd10;
      6'b110100:            return 5'd11;
      6'b001101:            return 5'd12;
      6'b101100:            return 5'd13;
      6'b011100:            return 5'd14;
      6'b010111, 6'b101000: return 5'd15;
      6'b011011, 6'b100100: return 5'd16;
      6'b100011:            return 5'd17;
      6'b010011:            return 5'd18;
      6'b110010:            return 5'd19;
      6'b001011:            return 5'd20;
      6'b101010:            return 5'd21;
      6'b011010:            return 5'd22;
      6'b111010, 6'b000101: return 5'd23;
      6'b110011, 6'b001100: return 5'd24;
      6'b100110:            return 5'd25;
      6'b010110:            return 5'd26;
      6'b110110, 6'b001001: return 5'd27;
      6'b001110, 6'b001111, 6'b110000: return 5'd28;
      6'b101110, 6'b010001: return 5'd29;
      6'b011110, 6'b100001: return 5'd30;
      default:              return 5'd31;
    endcase
  endfunction

  // 4b to 3b
  function automatic logic [2:0] three_of(input logic [3:0] four);
    case (four)
      4'b1011, 4'b0100: return 3'd0;
      4'b1001:          return 3'd1;
      4'b0101:          return 3'd2;
      4'b1100, 4'b0011: return 3'd3;
      4'b1101, 4'b0010: return 3'd4;
      4'b1010:          return 3'd5;
      4'b0110:          return 3'd6;
      default:          return 3'd7;
    endcase
  endfunction

  // The character is decoded by sub-block and encoded again with both disparities. A
  // match with the current one is clean, a match with the other one a disparity error,
  // and anything else a code error, which covers every illegal group and run.
  // Entry bits are {disparity_out, disparity_error, code_error, k, data}.
  function automatic logic [14:0] entry(input logic [9:0] group);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic [2:0] y;
    logic special;
    logic [10:0] expected [2];
    logic [1:0] code_bad;
    logic [1:0] disparity_bad;
    logic [1:0] disparity_after;

    six = group[9:4];
    four = group[3:0];
    x = five_of(six);
    // the K28 sub-block after 110000 is inverted
    y = three_of(six == 6'b110000 ? ~four : four);
    special = six == 6'b001111 || six == 6'b110000
              || ((four == 4'b0111 || four == 4'b1000) && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));

    expected[0] = encode({y, x}, special, 1'b0);
    expected[1] = encode({y, x}, special, 1'b1);

    for (int d = 0; d < 2; d++) begin
      code_bad[d] = 1'b0;
      disparity_bad[d] = 1'b0;
      if (group == expected[d][9:0]) begin
        disparity_after[d] = expected[d][10];
      end else if (group == expected[1 - d][9:0]) begin
        disparity_bad[d] = 1'b1;
        disparity_after[d] = expected[1 - d][10];
      end else begin
        code_bad[d] = 1'b1;
        disparity_after[d] = ($countones(group) > 5) ? 1'b1 : ($countones(group) < 5) ? 1'b0 : d[0];
      end
    end

    return {disparity_after, disparity_bad, code_bad, special, y, x};
  endfunction

  logic [14:0] rom [1024];

  initial
    for (int c = 0; c < 1024; c++)
      rom[c] = entry(10'(c));

  logic [14:0] word;

  always_ff @(posedge clock)
    word <= rom[code];

  assign {disparity_out, disparity_error, code_error, k, data} = word;

endmodule
