module encoder_8b10b (
  input  logic [7:0] data,
  input  logic k,
  input  logic disparity_in,          // 1 = positive running disparity
  output logic [9:0] code,            // bit 9 = a, sent first
  output logic disparity_out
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

  logic [4:0] x;
  logic [2:0] y;
  logic k28;
  logic [5:0] six_base;
  logic six_unbalanced;
  logic [5:0] six;
  logic middle;
  logic alternate;
  logic [3:0] four_base;
  logic four_unbalanced;
  logic [3:0] four;

  assign x = data[4:0];
  assign y = data[7:5];
  assign k28 = k && x == 5'd28;

  // 6b sub-block
  assign six_base = k28 ? 6'b001111 : six_negative(x);
  assign six_unbalanced = $countones(six_base) != 3;
  assign six = (disparity_in && (six_unbalanced || six_base == 6'b111000)) ? ~six_base : six_base;
  assign middle = disparity_in ^ six_unbalanced;

  // 4b sub-block
  assign alternate = y == 3'd7 && (k || (!middle && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                                     || (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14)));

  always_comb begin
    if (k28) begin
      four_base = four_k28(y);
      four = disparity_in ? ~four_base : four_base;
    end else begin
      four_base = alternate ? 4'b0111 : four_negative(y);
      four = (middle && ($countones(four_base) != 2 || four_base == 4'b1100)) ? ~four_base : four_base;
    end
  end

  assign four_unbalanced = $countones(four_base) != 2;
  assign disparity_out = middle ^ four_unbalanced;
  assign code = {six, four};

endmodule
