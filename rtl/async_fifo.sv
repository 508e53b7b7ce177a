module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 4
) (
  input  logic clock_write,
  input  logic reset_write,
  input  logic clock_read,
  input  logic reset_read,
  output logic write_held,
  output logic read_held,
  input  logic write_valid,
  output logic write_ready,
  output logic write_empty,
  input  logic [WIDTH-1:0] write_data,
  input  logic write_commit,                 // tie high unless entries are released in groups
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] FULL_DISTANCE = POINTER_BITS'(1 << ADDRESS_BITS);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  reset_crossing resets (
    .clock_a(clock_write), .reset_a(reset_write), .clock_b(clock_read), .reset_b(reset_read),
    .held_a(write_held), .held_b(read_held)
  );

  logic [WIDTH-1:0] memory [1 << ADDRESS_BITS];

  // write side; the read side sees entries up to the last committed one
  logic [POINTER_BITS-1:0] write_pointer = '0;
  logic [POINTER_BITS-1:0] committed = '0;
  logic [POINTER_BITS-1:0] committed_gray = '0;
  logic [POINTER_BITS-1:0] read_gray = '0;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_seen;
  logic write;

  assign read_seen = from_gray(read_gray_seen);
  assign write_ready = !write_held && (write_pointer - read_seen) != FULL_DISTANCE;
  // compared in Gray code, apart from the binary conversion in front of write_ready
  assign write_empty = to_gray(write_pointer) == read_gray_seen;
  assign write = write_valid && write_ready;

  always_ff @(posedge clock_write) begin
    if (write) memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
  end

  always_ff @(posedge clock_write) begin
    if (write_held) begin
      write_pointer <= '0;
      committed <= '0;
      committed_gray <= '0;
    end else begin
      committed_gray <= to_gray(committed);
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
        if (write_commit) committed <= write_pointer + 1'b1;
      end
    end
  end

  sync_bits #(.WIDTH(POINTER_BITS)) read_to_write (
    .clock(clock_write), .reset(write_held), .data_in(read_gray), .data_out(read_gray_seen)
  );

  // read side, first-word fall-through from the asynchronous read port
  logic [POINTER_BITS-1:0] read_pointer = '0;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] write_seen;
  logic read;

  sync_bits #(.WIDTH(POINTER_BITS)) write_to_read (
    .clock(clock_read), .reset(read_held), .data_in(committed_gray), .data_out(write_gray_seen)
  );

  assign write_seen = from_gray(write_gray_seen);
  assign read_valid = !read_held && read_pointer != write_seen;
  assign read_data = memory[read_pointer[ADDRESS_BITS-1:0]];
  assign read = read_valid && read_ready;

  always_ff @(posedge clock_read) begin
    if (read_held) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      if (read) read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read ? read_pointer + 1'b1 : read_pointer);
    end
  end

endmodule
