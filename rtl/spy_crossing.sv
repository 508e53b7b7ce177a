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
  output logic [31:0] spy_read_data,
  output logic spy_read_valid,

  // controller side, 32-bit word addresses
  input  logic [22:0] write_pointer,
  output logic [22:0] read_pointer,
  output logic read_request,
  output logic [22:0] read_address,
  input  logic read_done,
  input  logic [31:0] read_data
);

  logic held_eth;
  logic held_sdram;

  reset_crossing resets (
    .clock_a(clock_eth), .reset_a(reset_eth), .clock_b(clock_sdram), .reset_b(reset_sdram),
    .held_a(held_eth), .held_b(held_sdram)
  );

  // The handshake registers and the write pointer decode on clk_eth take registered copies of
  // the hold, which enter and leave it one cycle late. The hold lasts sixteen cycles at
  // least, so the other side is held long before it ends, and the decoded pointer is zero
  // for all but its first cycle. The hold itself is a LUT of the bridge's reset, whose
  // route across the device to the handshakes' set-reset inputs limited clk_eth to 109.9 MHz.
  logic hold_pointer, hold_handshake;

  initial hold_pointer = 1'b1;
  initial hold_handshake = 1'b1;
  (* keep *) always_ff @(posedge clock_eth) hold_pointer <= held_eth;
  (* keep *) always_ff @(posedge clock_eth) hold_handshake <= held_eth;

  // the requests of the register file come from the far side of the device and are registered first
  logic [22:0] read_pointer_seen, read_address_seen;
  logic read_request_seen;

  always_ff @(posedge clock_eth) begin
    read_pointer_seen <= spy_read_pointer[23:1];
    read_address_seen <= spy_read_address[23:1];
  end

  always_ff @(posedge clock_eth) read_request_seen <= !held_eth && spy_read_request;

  // write pointer: Gray code, it only counts up by one
  logic [22:0] write_gray;
  logic [22:0] write_gray_meta;
  logic [22:0] write_gray_seen;

  always_ff @(posedge clock_sdram) begin
    if (held_sdram) write_gray <= '0;
    else write_gray <= write_pointer ^ (write_pointer >> 1);
  end

  always_ff @(posedge clock_eth) begin
    if (hold_pointer) begin
      write_gray_meta <= '0;
      write_gray_seen <= '0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_seen <= write_gray_meta;
    end
  end

  // The decode takes three registered stages, because synthesis maps a parity over many bits
  // as a chain of LUTs, which reached ten levels on clk_eth. Bit i of the binary pointer is the
  // parity of the Gray bits from i upwards: first the parity inside each group of four, then
  // the parity of the groups above, then both together.
  logic [22:0] group_parity, group_parity_late;
  logic [5:0] groups_above;

  always_ff @(posedge clock_eth) begin
    if (hold_pointer) begin
      group_parity <= '0;
      group_parity_late <= '0;
      groups_above <= '0;
      spy_write_pointer <= '0;
    end else begin
      for (int i = 0; i < 23; i++) begin
        logic parity;
        parity = 1'b0;
        for (int j = i; j < 23 && j < 4 * (i / 4) + 4; j++)
          parity = parity ^ write_gray_seen[j];
        group_parity[i] <= parity;
      end
      group_parity_late <= group_parity;
      for (int k = 0; k < 6; k++) begin
        logic parity;
        parity = 1'b0;
        for (int above = k + 1; above < 6; above++)
          parity = parity ^ group_parity[4 * above];
        groups_above[k] <= parity;
      end
      for (int i = 0; i < 23; i++)
        spy_write_pointer[i + 1] <= group_parity_late[i] ^ groups_above[i / 4];
      spy_write_pointer[0] <= 1'b0;
    end
  end

  // read pointer: four-phase transfer of the host's value, which may jump
  logic pointer_request;
  logic pointer_acknowledge;
  logic [1:0] pointer_request_sync;
  logic [1:0] pointer_acknowledge_sync;
  logic [22:0] pointer_held;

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

  always_ff @(posedge clock_sdram) begin
    if (held_sdram) begin
      pointer_acknowledge <= 1'b0;
      pointer_request_sync <= '0;
      read_pointer <= '0;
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

  // host reads: four-phase, the address and data are held by their owners meanwhile
  typedef enum logic [1:0] {READ_IDLE, READ_WAIT_DONE, READ_WAIT_RELEASE, READ_WAIT_CLEAR} read_state_t;
  read_state_t read_state;
  logic read_request_eth;
  logic [1:0] read_done_sync;
  logic [1:0] read_request_sync;
  logic [22:0] read_address_held;

  always_ff @(posedge clock_eth) begin
    if (hold_handshake) begin
      read_state <= READ_IDLE;
      read_request_eth <= 1'b0;
      read_done_sync <= '0;
      spy_read_valid <= 1'b0;
    end else begin
      read_done_sync <= {read_done_sync[0], read_done};
      spy_read_valid <= 1'b0;
      case (read_state)
        READ_IDLE: if (read_request_seen) begin
          read_request_eth <= 1'b1;
          read_state <= READ_WAIT_DONE;
        end
        READ_WAIT_DONE: if (read_done_sync[1]) begin
          spy_read_valid <= read_request_seen;
          read_request_eth <= 1'b0;
          read_state <= READ_WAIT_RELEASE;
        end else if (!read_request_seen) begin
          read_request_eth <= 1'b0;
          read_state <= READ_WAIT_CLEAR;
        end
        READ_WAIT_RELEASE: if (!read_request_seen) read_state <= READ_WAIT_CLEAR;
        READ_WAIT_CLEAR: if (!read_done_sync[1]) read_state <= READ_IDLE;
        default: read_state <= READ_IDLE;
      endcase
    end
  end

  // the address and the data count only with the request and the valid
  always_ff @(posedge clock_eth) begin
    if (read_state == READ_IDLE)
      read_address_held <= read_address_seen;
    if (read_state == READ_WAIT_DONE && read_done_sync[1])
      spy_read_data <= read_data;
  end

  always_ff @(posedge clock_sdram) begin
    if (held_sdram) read_request_sync <= '0;
    else read_request_sync <= {read_request_sync[0], read_request_eth};
  end

  assign read_request = read_request_sync[1];
  assign read_address = read_address_held;

endmodule
