`timescale 1ps/1ps
module decode_table_tb;

  logic clock = 1'b0;
  logic [9:0] code = '0;
  logic [7:0] data;
  logic k;
  logic [1:0] code_error;
  logic [1:0] disparity_error;
  logic [1:0] disparity_out;

  decode_table dut (
    .clock(clock), .code(code), .data(data), .k(k), .code_error(code_error),
    .disparity_error(disparity_error), .disparity_out(disparity_out)
  );

  initial forever #4167 clock = ~clock;

  // expected {code_error, disparity_error, disparity_out, k, data} by code, from scripts/decode_table_vectors.py
  localparam logic [15:0] MISSING = 16'h8000;
  logic [15:0] table_entry [1024];
  string directory;

  int errors = 0;
  int checked = 0;
  int checked_data = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%t FAIL %s", $time, message);
  endtask

  function automatic logic [15:0] entry_of(input logic [9:0] group);
    return table_entry[group];
  endfunction

  // code groups typed in from the IEEE 802.3 clause 36 tables, to catch a wrong expectation file
  typedef struct packed {
    logic [9:0] group;
    logic [1:0] disparity_error;
    logic [1:0] disparity_out;
    logic k;
    logic [7:0] data;
  } known_t;

  localparam int KNOWN = 12;
  known_t known [KNOWN];

  initial begin
    int file;
    int count [4];
    known[0]  = '{10'b1001110100, 2'b10, 2'b00, 1'b0, 8'h00};
    known[1]  = '{10'b0110001011, 2'b01, 2'b11, 1'b0, 8'h00};
    known[2]  = '{10'b1010101010, 2'b00, 2'b10, 1'b0, 8'hB5};
    known[3]  = '{10'b1100011110, 2'b10, 2'b11, 1'b0, 8'hE3};
    known[4]  = '{10'b1100010001, 2'b01, 2'b00, 1'b0, 8'hE3};
    known[5]  = '{10'b0011111010, 2'b10, 2'b11, 1'b1, 8'hBC};
    known[6]  = '{10'b1100000101, 2'b01, 2'b00, 1'b1, 8'hBC};
    known[7]  = '{10'b0011110100, 2'b10, 2'b00, 1'b1, 8'h1C};
    known[8]  = '{10'b1101101000, 2'b10, 2'b00, 1'b1, 8'hFB};
    known[9]  = '{10'b0010010111, 2'b01, 2'b11, 1'b1, 8'hFB};
    known[10] = '{10'b1110101000, 2'b10, 2'b00, 1'b1, 8'hF7};
    known[11] = '{10'b1000110111, 2'b10, 2'b11, 1'b0, 8'hF1};

    if (!$value$plusargs("vectors=%s", directory)) directory = "vectors";
    file = $fopen({directory, "/decode_table.hex"}, "r");
    if (file == 0) begin
      $display("FAIL decode_table_tb: %s/decode_table.hex not found", directory);
      $finish;
    end
    $fclose(file);
    foreach (table_entry[i]) table_entry[i] = MISSING;
    $readmemh({directory, "/decode_table.hex"}, table_entry);
    foreach (table_entry[i])
      if (table_entry[i] === MISSING || $isunknown(table_entry[i])) begin
        $display("FAIL decode_table_tb: no expectation for code %03h", i);
        $finish;
      end

    // expectation file against the typed-in groups
    foreach (known[i])
      if (entry_of(known[i].group) !== {2'b00, known[i].disparity_error, known[i].disparity_out,
                                         known[i].k, known[i].data})
        fail($sformatf("expectation file: code %b is %04h", known[i].group, entry_of(known[i].group)));

    // group counts of the 8b/10b code
    count = '{default: 0};
    foreach (table_entry[i]) begin
      if (table_entry[i][14:13] == 2'b00) count[0]++;
      if (table_entry[i][14:13] == 2'b00 && table_entry[i][12:11] == 2'b00) count[1]++;
      if (table_entry[i][14:13] == 2'b00 && table_entry[i][8]) count[2]++;
      if (table_entry[i][14:13] == 2'b11) count[3]++;
    end
    if (count[0] != 464 || count[1] != 72 || count[2] != 24 || count[3] != 560)
      fail($sformatf("expectation file: %0d valid, %0d in both disparities, %0d control, %0d errors",
                     count[0], count[1], count[2], count[3]));
  end

  // outputs of a cycle belong to the code of the cycle before
  logic [9:0] previous;
  bit primed = 1'b0;

  task automatic check_outputs;
    logic [15:0] expect_entry;
    expect_entry = entry_of(previous);
    if ({code_error, disparity_error, disparity_out} !== expect_entry[14:9])
      fail($sformatf("code %b: code_error %b disparity_error %b disparity_out %b, expected %b %b %b",
                     previous, code_error, disparity_error, disparity_out,
                     expect_entry[14:13], expect_entry[12:11], expect_entry[10:9]));
    if (expect_entry[14:13] == 2'b00) begin
      if ({k, data} !== expect_entry[8:0])
        fail($sformatf("code %b: k %b data %02h, expected %b %02h", previous, k, data,
                       expect_entry[8], expect_entry[7:0]));
    end
  endtask

  task automatic count_check;
    checked++;
    if (entry_of(previous)[14:13] == 2'b00) checked_data++;
  endtask

  // a new code must not reach the outputs before the next clock edge
  task automatic apply(input logic [9:0] group);
    @(negedge clock);
    if (primed) begin
      check_outputs();
      count_check();
    end
    code = group;
    #1;
    if (primed) check_outputs();
    previous = group;
    primed = 1'b1;
  endtask

  initial begin
    logic [9:0] order [1024];
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    repeat (2) @(negedge clock);

    // every code in ascending order
    for (int i = 0; i < 1024; i++) apply(10'(i));

    // every code in a shuffled order
    foreach (order[i]) order[i] = 10'(i);
    for (int i = 1023; i > 0; i--) begin
      int j;
      logic [9:0] swap;
      j = $urandom(seed + i) % (i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) apply(order[i]);

    // held code, then a code and its complement in turn
    repeat (4) apply(10'b0011111010);
    for (int i = 0; i < 1024; i++) apply(i % 2 == 0 ? 10'(i) : ~10'(i - 1));

    @(negedge clock);
    check_outputs();
    count_check();
    if (checked < 3 * 1024 + 4)
      fail($sformatf("only %0d cycles checked", checked));
    if (errors == 0) $display("PASS decode_table_tb: %0d cycles, %0d with data checked", checked, checked_data);
    else $display("FAIL decode_table_tb: %0d errors in %0d cycles", errors, checked);
    $finish;
  end

endmodule
