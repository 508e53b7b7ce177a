module spy_crossing (
  input  logic clock_eth,
  input  logic reset_eth,
  input  logic clock_sdram,
  input  logic reset_sdram,

  // register file side, 16-bit word addresses, always even
  output logic [23:0] spy_write_pointer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] spy_read_pointer,
  input  logic spy_read_request,
  input  logic [23:0] spy_read_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] spy_read_data = '0,
  output logic spy_read_valid = 1'b0,

  // controller side, 32-bit word addresses
  input  logic [22:0] write_pointer,
  output logic [22:0] read_pointer,
  output logic read_request,
  output logic [22:0] read_address,
  input  logic read_done,
  input  logic read_word_valid,
  input  logic [2:0] read_word_index,
  input  logic [31:0] read_data
);

  logic held_eth;
  logic held_sdram;

  reset_crossing resets (
    .clock_a(clock_eth), .reset_a(reset_eth), .clock_b(clock_sdram), .reset_b(reset_sdram),
    .held_a(held_eth), .held_b(held_sdram)
  );

  // The handshake registers on clk_eth take a registered copy of the hold, which enters and
  // leaves it one cycle late. The hold lasts sixteen cycles at least, so the other side is
  // held long before it ends. The hold itself is a LUT of the bridge's reset, whose route
  // across the device to the handshakes' set-reset inputs limited clk_eth to 109.9 MHz.
  logic hold_handshake;

  initial hold_handshake = 1'b1;
  (* keep *) always_ff @(posedge clock_eth) hold_handshake <= held_eth;

  // the requests of the register file come from the far side of the device and are registered first
  logic [22:0] read_pointer_seen = '0, read_address_seen = '0;
  logic read_request_seen = 1'b0;

  always_ff @(posedge clock_eth) begin
    read_pointer_seen <= spy_read_pointer[23:1];
    read_address_seen <= spy_read_address[23:1];
  end

  always_ff @(posedge clock_eth) read_request_seen <= !held_eth && spy_read_request;

  // Write pointer. The controller publishes it a whole record at a time, so it can jump,
  // and it crosses as a held value with a two-phase handshake that runs continuously: the
  // clk_sdram side loads the pointer and toggles, the clk_eth side takes the value when it
  // sees the toggle and returns it. The pointer is cleared only by the power-up reset, so no
  // domain reset holds this handshake, and SPY_WRITE on clk_eth always equals a value
  // that the controller published, at most one round (about 60 ns) old.
  logic [22:0] write_held;
  logic write_toggle, write_taken;
  logic [1:0] write_taken_sync, write_toggle_sync;

  initial begin
    write_held = '0;
    write_toggle = 1'b0;
    write_taken = 1'b0;
    write_taken_sync = '0;
    write_toggle_sync = '0;
  end

  always_ff @(posedge clock_sdram) begin
    write_taken_sync <= {write_taken_sync[0], write_taken};
    if (write_taken_sync[1] == write_toggle) begin
      write_held <= write_pointer;
      write_toggle <= !write_toggle;
    end
  end

  initial spy_write_pointer = '0;

  always_ff @(posedge clock_eth) begin
    write_toggle_sync <= {write_toggle_sync[0], write_toggle};
    if (write_toggle_sync[1] != write_taken) begin
      spy_write_pointer <= {write_held, 1'b0};
      write_taken <= write_toggle_sync[1];
    end
  end

  // read pointer: four-phase transfer of the host's value, which may jump
  logic pointer_request = 1'b0;
  logic pointer_acknowledge = 1'b0;
  logic [1:0] pointer_request_sync = '0;
  logic [1:0] pointer_acknowledge_sync = '0;
  logic [22:0] pointer_held = '0;

  always_ff @(posedge clock_eth) begin
    if (hold_handshake) begin
      pointer_request <= 1'b0;
      pointer_acknowledge_sync <= '0;
    end else begin
      pointer_acknowledge_sync <= {pointer_acknowledge_sync[0], pointer_acknowledge};
      if (!pointer_request && !pointer_acknowledge_sync[1])
        pointer_request <= 1'b1;
      else if (pointer_request && pointer_acknowledge_sync[1])
        pointer_request <= 1'b0;
    end
  end

  // the held value counts only while pointer_request is high
  always_ff @(posedge clock_eth)
    if (!pointer_request && !pointer_acknowledge_sync[1])
      pointer_held <= read_pointer_seen;

  // the copy of the read pointer is kept through a hold, because the register file's pointer
  // never moves back; an old copy only makes the ring look fuller
  initial read_pointer = '0;

  always_ff @(posedge clock_sdram) begin
    if (held_sdram) begin
      pointer_acknowledge <= 1'b0;
      pointer_request_sync <= '0;
    end else begin
      pointer_request_sync <= {pointer_request_sync[0], pointer_request};
      if (pointer_request_sync[1] && !pointer_acknowledge) begin
        read_pointer <= pointer_held;
        pointer_acknowledge <= 1'b1;
      end else if (!pointer_request_sync[1]) begin
        pointer_acknowledge <= 1'b0;
      end
    end
  end

  // Host reads. The controller fills a buffer with the words from the address asked for to
  // the end of its group of eight, in one open row, and the following reads of that group
  // are answered from the buffer without a request to the controller. Only words that lay
  // between the requested address and SPY_WRITE when the fill was asked for count as
  // held, so every held word lay in the unread range, where the writer never writes. The
  // buffer is dropped when SPY_READ moves and by every hold.
  logic [31:0] buffer [8];

  always_ff @(posedge clock_sdram)
    if (read_word_valid)
      buffer[read_word_index] <= read_data;

  // The register file gives the address from the start of an access, at least four cycles
  // ahead of its request, so the compares with the buffer's group are registered in time.
  logic [19:0] buffer_group = '0;
  logic [2:0] buffer_low = '0;
  logic [3:0] buffer_high = '0, fill_high = '0, fill_high_held = '0;
  logic buffer_valid = 1'b0, fill_stale = 1'b0;
  logic group_equal = 1'b0, inside_group = 1'b0;
  logic [22:0] write_room = '0, read_pointer_last = '0;
  logic pointer_moved = 1'b0;

  always_ff @(posedge clock_eth) begin
    group_equal <= read_address_seen[22:3] == buffer_group;
    inside_group <= read_address_seen[2:0] >= buffer_low && {1'b0, read_address_seen[2:0]} < buffer_high;
    write_room <= spy_write_pointer[23:1] - {read_address_seen[22:3], 3'd0};
    fill_high <= write_room[22:3] != '0 ? 4'd8 : {1'b0, write_room[2:0]};
    read_pointer_last <= read_pointer_seen;
    pointer_moved <= read_pointer_seen != read_pointer_last;
  end

  typedef enum logic [2:0] {READ_IDLE, READ_WAIT_DONE, READ_WAIT_RELEASE, READ_WAIT_CLEAR, READ_HIT_RELEASE} read_state_t;
  (* fsm_encoding = "auto" *) read_state_t read_state = READ_IDLE;
  logic read_request_eth = 1'b0;
  logic [1:0] read_done_sync = '0;
  logic [1:0] read_request_sync = '0;
  logic [22:0] read_address_held = '0;

  always_ff @(posedge clock_eth) begin
    if (hold_handshake) begin
      read_state <= READ_IDLE;
      read_request_eth <= 1'b0;
      read_done_sync <= '0;
      spy_read_valid <= 1'b0;
      buffer_valid <= 1'b0;
      fill_stale <= 1'b0;
    end else begin
      read_done_sync <= {read_done_sync[0], read_done};
      spy_read_valid <= 1'b0;
      if (pointer_moved) begin
        buffer_valid <= 1'b0;
        fill_stale <= 1'b1;
      end
      case (read_state)
        READ_IDLE: if (read_request_seen) begin
          if (buffer_valid && group_equal && inside_group && !pointer_moved) begin
            spy_read_valid <= 1'b1;
            read_state <= READ_HIT_RELEASE;
          end else begin
            read_request_eth <= 1'b1;
            buffer_valid <= 1'b0;
            fill_stale <= 1'b0;
            fill_high_held <= fill_high;
            read_state <= READ_WAIT_DONE;
          end
        end
        READ_WAIT_DONE: if (read_done_sync[1]) begin
          spy_read_valid <= read_request_seen;
          read_request_eth <= 1'b0;
          buffer_group <= read_address_held[22:3];
          buffer_low <= read_address_held[2:0];
          buffer_high <= fill_high_held;
          buffer_valid <= !fill_stale && !pointer_moved;
          read_state <= READ_WAIT_RELEASE;
        end else if (!read_request_seen) begin
          read_request_eth <= 1'b0;
          read_state <= READ_WAIT_CLEAR;
        end
        READ_WAIT_RELEASE: if (!read_request_seen) read_state <= READ_WAIT_CLEAR;
        READ_WAIT_CLEAR: if (!read_done_sync[1]) read_state <= READ_IDLE;
        READ_HIT_RELEASE: if (!read_request_seen) read_state <= READ_IDLE;
        default: read_state <= READ_IDLE;
      endcase
    end
  end

  // the address counts only with the request, the data only with the valid
  always_ff @(posedge clock_eth) begin
    if (read_state == READ_IDLE)
      read_address_held <= read_address_seen;
    spy_read_data <= buffer[read_address_seen[2:0]];
  end

  always_ff @(posedge clock_sdram) begin
    if (held_sdram) read_request_sync <= '0;
    else read_request_sync <= {read_request_sync[0], read_request_eth};
  end

  assign read_request = read_request_sync[1];
  assign read_address = read_address_held;

endmodule
