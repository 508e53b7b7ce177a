module frame_fifo (
  input  logic clock_link,
  input  logic reset_link,
  input  logic clock_core,
  input  logic reset_core,
  output logic write_held,
  input  logic frame_begin,
  input  logic word_write,
  input  logic [31:0] word_data,
  input  logic stamp_write,
  input  logic [23:0] stamp_data,
  input  logic frame_commit,
  input  logic [31:0] header_data,
  input  logic frame_drop,
  output logic frame_overflow = 1'b0,
  output logic read_held,
  output logic frame_valid,
  input  logic frame_read,
  output logic [35:0] frame_word = '0
);

  localparam int ADDRESS_BITS = 9;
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
    .clock_a(clock_link), .reset_a(reset_link), .clock_b(clock_core), .reset_b(reset_core),
    .held_a(write_held), .held_b(read_held)
  );

  logic [35:0] memory [1 << ADDRESS_BITS];

  // write side: the header and stamp slots are reserved at frame start and written at
  // the end, and the read side sees a frame only when committed is moved past it
  logic [POINTER_BITS-1:0] write_pointer = '0;
  logic [POINTER_BITS-1:0] committed = '0;
  logic [POINTER_BITS-1:0] committed_gray = '0;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_gray = '0;
  logic [POINTER_BITS-1:0] read_seen;
  logic dropped = 1'b0;
  logic full;
  logic slots_fit;
  logic memory_write;
  logic [ADDRESS_BITS-1:0] memory_address;
  logic [35:0] memory_data;

  assign read_seen = from_gray(read_gray_seen);
  assign full = (write_pointer - read_seen) == FULL_DISTANCE;
  assign slots_fit = (committed - read_seen) < FULL_DISTANCE - 1'b1;

  always_comb begin
    memory_write = 1'b0;
    memory_address = write_pointer[ADDRESS_BITS-1:0];
    memory_data = {4'b0000, word_data};
    if (!write_held) begin
      if (frame_commit) begin
        memory_write = 1'b1;
        memory_address = committed[ADDRESS_BITS-1:0];
        memory_data = {2'b01, dropped, 1'b0, header_data};
      end else if (stamp_write && !frame_overflow) begin
        memory_write = 1'b1;
        memory_address = committed[ADDRESS_BITS-1:0] + 1'b1;
        memory_data = {2'b10, 10'b0, stamp_data};
      end else if (word_write && !frame_overflow && !full) begin
        memory_write = 1'b1;
      end
    end
  end

  always_ff @(posedge clock_link) begin
    if (memory_write) memory[memory_address] <= memory_data;
  end

  always_ff @(posedge clock_link) begin
    if (write_held) begin
      write_pointer <= '0;
      committed <= '0;
      committed_gray <= '0;
      dropped <= 1'b0;
      frame_overflow <= 1'b0;
    end else begin
      committed_gray <= to_gray(committed);
      if (frame_begin) begin
        write_pointer <= committed + POINTER_BITS'(2);
        frame_overflow <= !slots_fit;
      end else if (frame_drop) begin
        write_pointer <= committed;
      end else if (frame_commit) begin
        committed <= write_pointer;
      end else if (word_write) begin
        if (frame_overflow || full) frame_overflow <= 1'b1;
        else write_pointer <= write_pointer + 1'b1;
      end
      if (frame_drop) dropped <= 1'b1;
      else if (frame_commit) dropped <= 1'b0;
    end
  end

  sync_bits #(.WIDTH(POINTER_BITS)) read_to_link (
    .clock(clock_link), .reset(write_held), .data_in(read_gray), .data_out(read_gray_seen)
  );

  // read side, first-word fall-through; the read address runs one ahead on a pop so
  // that the registered RAM output always holds the word at read_pointer
  logic [POINTER_BITS-1:0] read_pointer = '0;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] write_seen;
  logic pop;
  logic [ADDRESS_BITS-1:0] read_address;

  sync_bits #(.WIDTH(POINTER_BITS)) write_to_core (
    .clock(clock_core), .reset(read_held), .data_in(committed_gray), .data_out(write_gray_seen)
  );

  assign write_seen = from_gray(write_gray_seen);
  assign frame_valid = !read_held && read_pointer != write_seen;
  assign pop = frame_valid && frame_read;
  assign read_address = pop ? read_pointer[ADDRESS_BITS-1:0] + 1'b1 : read_pointer[ADDRESS_BITS-1:0];

  always_ff @(posedge clock_core) begin
    frame_word <= memory[read_address];
  end

  always_ff @(posedge clock_core) begin
    if (read_held) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      if (pop) read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(pop ? read_pointer + 1'b1 : read_pointer);
    end
  end

endmodule
