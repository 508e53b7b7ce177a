module decoder_8b10b (
  input  logic [9:0] code,            // bit 9 = a, received first
  input  logic disparity_in,          // 1 = positive running disparity
  output logic [7:0] data,
  output logic k,
  output logic code_error,            // not a code group of either disparity
  output logic disparity_error,       // a code group of the other disparity
  output logic disparity_out
);

  logic [5:0] six;
  logic [3:0] four;
  logic [4:0] x;
  logic [2:0] y;
  logic k28;

  assign six = code[9:4];
  assign four = code[3:0];
  assign k28 = six == 6'b001111 || six == 6'b110000;

  // 6b to 5b
  always_comb begin
    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110, 6'b001111, 6'b110000: x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      default:              x = 5'd31;
    endcase
  end

  // 4b to 3b, the K28 sub-block after 110000 is inverted
  always_comb begin
    logic [3:0] f;
    f = (six == 6'b110000) ? ~four : four;
    case (f)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      default:          y = 3'd7;
    endcase
  end

  assign data = {y, x};
  assign k = k28 || ((four == 4'b0111 || four == 4'b1000)
                     && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));

  // The decoded character is encoded again with both disparities. A match with the
  // current one is a clean character, a match with the other one a disparity error,
  // and anything else a code error. This covers every illegal group and run.
  logic [9:0] expected_same;
  logic [9:0] expected_other;
  logic disparity_same;
  logic disparity_other;

  encoder_8b10b encode_same (
    .data(data), .k(k), .disparity_in(disparity_in),
    .code(expected_same), .disparity_out(disparity_same)
  );

  encoder_8b10b encode_other (
    .data(data), .k(k), .disparity_in(!disparity_in),
    .code(expected_other), .disparity_out(disparity_other)
  );

  always_comb begin
    code_error = 1'b0;
    disparity_error = 1'b0;
    if (code == expected_same) begin
      disparity_out = disparity_same;
    end else if (code == expected_other) begin
      disparity_error = 1'b1;
      disparity_out = disparity_other;
    end else begin
      code_error = 1'b1;
      disparity_out = ($countones(code) > 5) ? 1'b1 : ($countones(code) < 5) ? 1'b0 : disparity_in;
    end
  end

endmodule
