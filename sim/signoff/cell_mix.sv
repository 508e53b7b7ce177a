module cell_mix (
  input  logic clock,
  input  logic reset,
  input  logic clear,
  input  logic enable,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [5:0] select,
  input  logic [63:0] wide,
  input  logic write,
  input  logic [3:0] write_address,
  input  logic [3:0] read_address,
  output logic [16:0] sum,
  output logic [15:0] difference,
  output logic [2:0] compare,
  output logic [7:0] constant_compare,
  output logic [11:0] count,
  output logic [15:0] cleared,
  output logic [15:0] falling,
  output logic [15:0] preset,
  output logic picked,
  output logic [7:0] table_out,
  output logic [7:0] ram_out,
  output logic [7:0] rom_out
);

  // adders, subtractor and comparators on the carry chain
  always_ff @(posedge clock) begin
    sum <= a + b;
    difference <= a - b;
    compare <= {$signed(a) < $signed(b), a < b, a == b};
  end

  // comparisons with a constant on either side, on narrow fields so that equal values are
  // frequent
  always_ff @(posedge clock)
    constant_compare <= {4'd9 < a[3:0], 4'd9 <= a[3:0], 4'd6 > a[7:4], 4'd6 >= a[7:4],
                         b[3:0] < 4'd11, b[3:0] <= 4'd11, 8'd77 > b[15:8], 8'd77 <= b[15:8]};

  // counter with synchronous reset and enable
  always_ff @(posedge clock)
    if (reset) count <= 12'd5;
    else if (enable) count <= count + 12'd3;

  // asynchronous clear, set value and falling edge
  always_ff @(posedge clock or posedge clear)
    if (clear) cleared <= 16'h0000;
    else if (!enable) cleared <= a ^ b;

  always_ff @(posedge clock or posedge clear)
    if (clear) preset <= 16'hA5C3;
    else preset <= {preset[14:0], preset[15] ^ a[0]};

  always_ff @(negedge clock)
    falling <= a & ~b;

  // wide multiplexer
  always_ff @(posedge clock)
    picked <= wide[select];

  // constant table
  always_comb
    case (a[3:0])
      4'd0: table_out = 8'h3C;
      4'd1: table_out = 8'h81;
      4'd2: table_out = 8'h00;
      4'd3: table_out = 8'hFF;
      4'd4: table_out = 8'h5A;
      4'd5: table_out = 8'h12;
      4'd6: table_out = 8'hE7;
      4'd7: table_out = 8'h99;
      4'd8: table_out = 8'h42;
      4'd9: table_out = 8'h24;
      4'd10: table_out = 8'hC0;
      4'd11: table_out = 8'h0F;
      4'd12: table_out = 8'h70;
      4'd13: table_out = 8'hAB;
      4'd14: table_out = 8'hCD;
      default: table_out = 8'hEF;
    endcase

  // distributed RAM with initial contents, written and read every cycle
  logic [7:0] ram [0:15];

  initial
    for (int i = 0; i < 16; i++)
      ram[i] = 8'(17 * i + 3);

  always_ff @(posedge clock)
    if (write) ram[write_address] <= a[7:0];

  assign ram_out = ram[read_address];

  // read-only table in distributed RAM
  logic [7:0] rom [0:15];

  initial
    for (int i = 0; i < 16; i++)
      rom[i] = 8'(i * i + 7 * i + 1);

  always_ff @(posedge clock)
    rom_out <= rom[read_address ^ b[3:0]];

endmodule
