module decode_table (
  input  logic clock,
  input  logic [9:0] code,              // bit 9 = a, received first
  output logic [7:0] data,              // all outputs registered: they belong to the code of the previous cycle
  output logic k,
  output logic [1:0] code_error,        // index 0 for running disparity negative, 1 for positive
  output logic [1:0] disparity_error,
  output logic [1:0] disparity_out
);

  // 5b/6b and 3b/4b codes for negative disparity, abcdei and fghj, entry 0 at the right
  localparam logic [32*6-1:0] SIX_NEGATIVE = {
    6'b101011, 6'b011110, 6'b101110, 6'b001110, 6'b110110, 6'b010110, 6'b100110, 6'b110011,
    6'b111010, 6'b011010, 6'b101010, 6'b001011, 6'b110010, 6'b010011, 6'b100011, 6'b011011,
    6'b010111, 6'b011100, 6'b101100, 6'b001101, 6'b110100, 6'b010101, 6'b100101, 6'b111001,
    6'b111000, 6'b011001, 6'b101001, 6'b110101, 6'b110001, 6'b101101, 6'b011101, 6'b100111
  };
  localparam logic [8*4-1:0] FOUR_NEGATIVE = {
    4'b1110, 4'b0110, 4'b1010, 4'b1101, 4'b1100, 4'b0101, 4'b1001, 4'b1011
  };
  // K28.y fghj after 001111
  localparam logic [8*4-1:0] FOUR_K28 = {
    4'b1000, 4'b0110, 4'b1010, 4'b0010, 4'b0011, 4'b0101, 4'b1001, 4'b0100
  };

  // The functions called from the initial block use part-selects, with no case statement
  // and no loop. yosys-slang unrolls that block, up to 4000 loop passes, and takes the
  // default item of every case statement in it, which gave a wrong table.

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

    six_base = k28 ? 6'b001111 : SIX_NEGATIVE[6*x +: 6];
    six_unbalanced = $countones(six_base) != 3;
    six = (running && (six_unbalanced || six_base == 6'b111000)) ? ~six_base : six_base;
    middle = running ^ six_unbalanced;

    alternate = y == 3'd7 && (special || (!middle && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                                      || (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
    if (k28) begin
      four_base = FOUR_K28[4*y +: 4];
      four = running ? ~four_base : four_base;
    end else begin
      four_base = alternate ? 4'b0111 : FOUR_NEGATIVE[4*y +: 4];
      four = (middle && ($countones(four_base) != 2 || four_base == 4'b1100)) ? ~four_base : four_base;
    end

    return {middle ^ ($countones(four_base) != 2), six, four};
  endfunction

  // 6b to 5b, 31 where no code matches
  function automatic logic [64*5-1:0] five_table();
    logic [64*5-1:0] table_bits;
    logic [5:0] base;
    logic [5:0] inverse;
    table_bits = {64{5'd31}};
    for (int i = 0; i < 32; i++) begin
      base = SIX_NEGATIVE[6*i +: 6];
      inverse = ~base;
      table_bits[5*base +: 5] = 5'(i);
      if ($countones(base) != 3 || i == 7)
        table_bits[5*inverse +: 5] = 5'(i);
    end
    table_bits[5*6'b001111 +: 5] = 5'd28;
    table_bits[5*6'b110000 +: 5] = 5'd28;
    return table_bits;
  endfunction

  // 4b to 3b, 7 where no code matches
  function automatic logic [16*3-1:0] three_table();
    logic [16*3-1:0] table_bits;
    logic [3:0] base;
    logic [3:0] inverse;
    table_bits = {16{3'd7}};
    for (int i = 0; i < 8; i++) begin
      base = FOUR_NEGATIVE[4*i +: 4];
      inverse = ~base;
      table_bits[3*base +: 3] = 3'(i);
      if ($countones(base) != 2 || i == 3)
        table_bits[3*inverse +: 3] = 3'(i);
    end
    return table_bits;
  endfunction

  localparam logic [64*5-1:0] FIVE_OF = five_table();
  localparam logic [16*3-1:0] THREE_OF = three_table();

  // The character is decoded by sub-block and encoded again with both disparities. A
  // match with the current one is clean, a match with the other one a disparity error,
  // and anything else a code error, which covers every illegal group and run.
  // Entry bits are {disparity_out, disparity_error, code_error, k, data}.
  function automatic logic [14:0] entry(input logic [9:0] group);
    logic [5:0] six;
    logic [3:0] four;
    logic [3:0] four_k28;
    logic [4:0] x;
    logic [2:0] y;
    logic special;
    logic [10:0] negative;
    logic [10:0] positive;
    logic [1:0] code_bad;
    logic [1:0] disparity_bad;
    logic [1:0] disparity_after;
    logic ones_above_five;

    six = group[9:4];
    four = group[3:0];
    x = FIVE_OF[5*six +: 5];
    // the K28 sub-block after 110000 is inverted
    four_k28 = six == 6'b110000 ? ~four : four;
    y = THREE_OF[3*four_k28 +: 3];
    special = six == 6'b001111 || six == 6'b110000
              || ((four == 4'b0111 || four == 4'b1000) && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));

    negative = encode({y, x}, special, 1'b0);
    positive = encode({y, x}, special, 1'b1);
    code_bad = 2'b00;
    disparity_bad = 2'b00;
    ones_above_five = $countones(group) > 5;

    if (group == negative[9:0]) begin
      disparity_after[0] = negative[10];
    end else if (group == positive[9:0]) begin
      disparity_bad[0] = 1'b1;
      disparity_after[0] = positive[10];
    end else begin
      code_bad[0] = 1'b1;
      disparity_after[0] = ones_above_five;
    end

    if (group == positive[9:0]) begin
      disparity_after[1] = positive[10];
    end else if (group == negative[9:0]) begin
      disparity_bad[1] = 1'b1;
      disparity_after[1] = negative[10];
    end else begin
      code_bad[1] = 1'b1;
      disparity_after[1] = ones_above_five || $countones(group) == 5;
    end

    return {disparity_after, disparity_bad, code_bad, special, y, x};
  endfunction

  logic [14:0] rom [1024];

  initial
    for (int c = 0; c < 1024; c++)
      rom[c] = entry(10'(c));

  logic [14:0] word = '0;

  always_ff @(posedge clock)
    word <= rom[code];

  assign {disparity_out, disparity_error, code_error, k, data} = word;

endmodule
