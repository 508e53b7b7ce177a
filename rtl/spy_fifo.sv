module spy_fifo (
  input  logic clock_core,
  input  logic reset_core,
  input  logic clock_sdram,
  input  logic reset_sdram,

  input  logic write,
  input  logic [31:0] write_data,
  output logic [9:0] free,

  output logic read_valid = 1'b0,
  input  logic read,
  output logic [31:0] read_data = '0,
  output logic read_held
);

  localparam int ADDRESS_BITS = 9;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  logic held_core_any;
  logic held_core = 1'b0;
  logic held_sdram_any;
  logic held_sdram = 1'b0;

  reset_crossing resets (
    .clock_a(clock_core), .reset_a(reset_core), .clock_b(clock_sdram), .reset_b(reset_sdram),
    .held_a(held_core_any), .held_b(held_sdram_any)
  );

  // The core reset comes from the register file across the device, so the write side takes
  // its hold from a register beside the FIFO: the write pointer clears a cycle after the
  // hold begins and counts again a cycle after it ends. The read side's hold is unchanged.
  always_ff @(posedge clock_core)
    held_core <= held_core_any;

  // The read side does the same with the SDRAM reset, which comes from the register file
  // (a 4.6 ns route through two gates into the read register's reset on seed 4 of the
  // sixteenth full run): its pointers clear a cycle after its hold begins and it reads
  // again a cycle after the hold ends.
  always_ff @(posedge clock_sdram)
    held_sdram <= held_sdram_any;

  assign read_held = held_sdram;

  logic [31:0] memory [1 << ADDRESS_BITS];

  // write side; the tap writes only when free says the words fit
  logic [POINTER_BITS-1:0] write_pointer = '0;
  logic [POINTER_BITS-1:0] write_gray = '0;
  logic [POINTER_BITS-1:0] read_gray = '0;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] used;
  logic [POINTER_BITS-1:0] read_seen = '0;

  // the read pointer is decoded into a register, a cycle late, which only makes free smaller
  always_ff @(posedge clock_core) begin
    if (held_core) read_seen <= '0;
    else read_seen <= from_gray(read_gray_seen);
  end

  assign used = write_pointer - read_seen;
  assign free = held_core ? 10'd0 : 10'((1 << ADDRESS_BITS) - used);

  // full by comparing the pointers, without the subtraction that free needs
  logic full, accept;
  assign full = write_pointer == {~read_seen[ADDRESS_BITS], read_seen[ADDRESS_BITS-1:0]};

  // Records. The tap goes on copying a frame through a hold that the core reset does not
  // cause (an SDRAM reset), and the hold empties the FIFO, so the rest of that record is
  // dropped here and the stream after a hold starts on a record boundary. Every word of
  // the tap is counted, taken or not.
  logic [7:0] record_left = '0;
  logic record_kept = 1'b0;
  logic record_start;

  assign record_start = record_left == 8'd0;
  assign accept = write && !held_core && !full && (record_start || record_kept);

  always_ff @(posedge clock_core) begin
    if (reset_core) begin
      record_left <= '0;
      record_kept <= 1'b0;
    end else begin
      if (write) begin
        if (record_start)
          record_left <= write_data[31:28] == 4'hA ? write_data[7:0] : 8'd0;
        else
          record_left <= record_left - 8'd1;
      end
      if (write && record_start)
        record_kept <= !held_core && !full;
      else if (held_core)
        record_kept <= 1'b0;
    end
  end

  always_ff @(posedge clock_core) begin
    if (accept) memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
  end

  always_ff @(posedge clock_core) begin
    if (held_core) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      if (accept) write_pointer <= write_pointer + 1'b1;
      // Gray code of the registered pointer, a cycle after the word is in the block RAM
      write_gray <= to_gray(write_pointer);
    end
  end

  sync_bits #(.WIDTH(POINTER_BITS)) read_to_write (
    .clock(clock_core), .reset(held_core), .data_in(read_gray), .data_out(read_gray_seen)
  );

  // read side: one word is fetched from the block RAM ahead of the reader
  logic [POINTER_BITS-1:0] read_pointer = '0;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic fetch;
  logic fetched = 1'b0;
  logic [31:0] fetched_word = '0;

  sync_bits #(.WIDTH(POINTER_BITS)) write_to_read (
    .clock(clock_sdram), .reset(held_sdram), .data_in(write_gray), .data_out(write_gray_seen)
  );

  // the write pointer is decoded into a register, a cycle late, which only makes a word wait
  logic [POINTER_BITS-1:0] write_seen = '0;

  always_ff @(posedge clock_sdram) begin
    if (held_sdram) write_seen <= '0;
    else write_seen <= from_gray(write_gray_seen);
  end

  // A fetch in the first cycle of a hold reads the block RAM only; the hold clears fetched and
  // the pointers at the same edge, so the hold stays out of this path.
  assign fetch = !fetched && !read_valid && read_pointer != write_seen;

  always_ff @(posedge clock_sdram) begin
    if (fetch) fetched_word <= memory[read_pointer[ADDRESS_BITS-1:0]];
  end

  always_ff @(posedge clock_sdram) begin
    if (held_sdram) begin
      read_pointer <= '0;
      read_gray <= '0;
      fetched <= 1'b0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      fetched <= fetch;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      if (fetched) begin
        read_valid <= 1'b1;
        read_data <= fetched_word;
        read_gray <= to_gray(read_pointer);
      end else if (read && read_valid) begin
        read_valid <= 1'b0;
      end
    end
  end

endmodule
