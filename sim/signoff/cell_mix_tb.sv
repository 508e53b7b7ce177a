`timescale 1ps/1ps
module cell_mix_tb;

  logic clock = 1'b0;
  logic reset, clear, enable, write;
  logic [15:0] a, b;
  logic [5:0] select;
  logic [63:0] wide;
  logic [3:0] write_address, read_address;

  logic [16:0] sum [2];
  logic [15:0] difference [2];
  logic [2:0] compare [2];
  logic [7:0] constant_compare [2];
  logic [11:0] count [2];
  logic [15:0] cleared [2], falling [2], preset [2];
  logic picked [2];
  logic [7:0] table_out [2], ram_out [2], rom_out [2];

  cell_mix reference (
    .clock, .reset, .clear, .enable, .a, .b, .select, .wide, .write, .write_address, .read_address,
    .sum(sum[0]), .difference(difference[0]), .compare(compare[0]),
    .constant_compare(constant_compare[0]), .count(count[0]),
    .cleared(cleared[0]), .falling(falling[0]), .preset(preset[0]), .picked(picked[0]),
    .table_out(table_out[0]), .ram_out(ram_out[0]), .rom_out(rom_out[0])
  );

  cell_mix_netlist netlist (
    .clock, .reset, .clear, .enable, .a, .b, .select, .wide, .write, .write_address, .read_address,
    .sum(sum[1]), .difference(difference[1]), .compare(compare[1]),
    .constant_compare(constant_compare[1]), .count(count[1]),
    .cleared(cleared[1]), .falling(falling[1]), .preset(preset[1]), .picked(picked[1]),
    .table_out(table_out[1]), .ram_out(ram_out[1]), .rom_out(rom_out[1])
  );

  always #5000 clock = !clock;

  int errors = 0;
  int checks = 0;

  task automatic compare_outputs();
    checks++;
    if ({sum[0], difference[0], compare[0], constant_compare[0], count[0], cleared[0], falling[0],
         preset[0], picked[0], table_out[0], ram_out[0], rom_out[0]} !==
        {sum[1], difference[1], compare[1], constant_compare[1], count[1], cleared[1], falling[1],
         preset[1], picked[1], table_out[1], ram_out[1], rom_out[1]}) begin
      errors++;
      if (errors <= 10)
        $display("%0t mismatch: sum %h/%h difference %h/%h compare %b/%b constant compare %b/%b count %h/%h cleared %h/%h falling %h/%h preset %h/%h picked %b/%b table %h/%h ram %h/%h rom %h/%h",
                 $time, sum[0], sum[1], difference[0], difference[1], compare[0], compare[1],
                 constant_compare[0], constant_compare[1],
                 count[0], count[1], cleared[0], cleared[1], falling[0], falling[1], preset[0], preset[1],
                 picked[0], picked[1], table_out[0], table_out[1], ram_out[0], ram_out[1],
                 rom_out[0], rom_out[1]);
    end
  endtask

  // registers without a reset differ until their first clock, so only the initial RAM
  // contents and the table are compared before the first edge
  initial begin
    {reset, clear, enable, write} = 4'b1100;
    {a, b, select, wide, write_address} = '0;
    for (int i = 0; i < 16; i++) begin
      read_address = 4'(i);
      a = 16'(i);
      #200;
      checks++;
      if ({ram_out[0], table_out[0]} !== {ram_out[1], table_out[1]}) begin
        errors++;
        $display("%0t mismatch before the first edge: ram %h/%h table %h/%h", $time,
                 ram_out[0], ram_out[1], table_out[0], table_out[1]);
      end
    end
    @(negedge clock);
    @(negedge clock);
    {reset, clear} = 2'b00;
    repeat (20000) begin
      @(negedge clock);
      compare_outputs();
      a = 16'($urandom);
      b = $urandom_range(0, 3) == 0 ? a : 16'($urandom);
      select = 6'($urandom);
      wide = {$urandom, $urandom};
      write = 1'($urandom);
      enable = $urandom_range(0, 3) != 0;
      reset = $urandom_range(0, 63) == 0;
      write_address = 4'($urandom);
      read_address = 4'($urandom);
      #1000 compare_outputs();
      if ($urandom_range(0, 97) == 0) begin
        clear = 1'b1;
        #1000 compare_outputs();
        clear = 1'b0;
      end
    end
    if (errors == 0 && checks > 40000)
      $display("cell_mix_tb: PASS, %0d comparisons", checks);
    else
      $display("cell_mix_tb: FAIL, %0d of %0d comparisons differ", errors, checks);
    $finish;
  end

endmodule
