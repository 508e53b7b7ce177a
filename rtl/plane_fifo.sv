module plane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 4
) (
  input  logic clock,
  input  logic reset,
  input  logic write,
  input  logic [WIDTH-1:0] write_data,
  input  logic read,
  output logic [WIDTH-1:0] read_data,
  output logic not_empty = 1'b0,
  output logic [DEPTH_BITS:0] count_next
);

  logic [DEPTH_BITS:0] count = '0;

  logic [WIDTH-1:0] memory [2**DEPTH_BITS];
  logic [DEPTH_BITS-1:0] write_pointer = '0;
  logic [DEPTH_BITS-1:0] read_pointer = '0;

  always_ff @(posedge clock)
    if (write)
      memory[write_pointer] <= write_data;

  assign read_data = memory[read_pointer];

  assign count_next = count + (DEPTH_BITS+1)'(write) - (DEPTH_BITS+1)'(read);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (read)
        read_pointer <= read_pointer + 1'b1;
      count <= count_next;
      not_empty <= count_next != '0;
    end
  end

endmodule
