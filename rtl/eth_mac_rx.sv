module eth_mac_rx (
  input  logic       clock_rx,
  input  logic       reset_rx,
  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_error,

  input  logic       clock_eth,
  input  logic       reset_eth,
  output logic       frame_valid = 1'b0,
  output logic [7:0] frame_data = '0,
  output logic       frame_end = 1'b0,
  output logic       frame_good = 1'b0
);
  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  // both ends of the crossing are held in reset while either domain is
  logic [1:0] eth_reset_at_rx = '0, rx_reset_at_eth = '0;
  logic hold_rx, hold_eth;

  always_ff @(posedge clock_rx) eth_reset_at_rx <= {eth_reset_at_rx[0], reset_eth};
  always_ff @(posedge clock_eth) rx_reset_at_eth <= {rx_reset_at_eth[0], reset_rx};

  // The holds are registered, so the route from each reset and the fan-out of the hold get
  // a cycle each; the receive hold reached the fcs state through 7.5 ns of routing on seed
  // 1 of the twenty-eighth run.
  initial begin
    hold_rx = 1'b1;
    hold_eth = 1'b1;
  end
  (* keep *) always_ff @(posedge clock_rx) hold_rx <= reset_rx | eth_reset_at_rx[1];
  (* keep *) always_ff @(posedge clock_eth) hold_eth <= reset_eth | rx_reset_at_eth[1];

  // Each byte passes an input stage with the compare that the preamble and the start byte
  // share (they differ in bit 7 alone), so no path from the RGMII input registers has more
  // than two LUTs. The valid is held low through the receive hold.
  logic [7:0] data_in = '0;
  logic valid_in = 1'b0, error_in = 1'b0, pattern_in = 1'b0;
  logic preamble_byte, start_byte;

  always_ff @(posedge clock_rx) begin
    data_in <= rx_data;
    valid_in <= rx_valid && !hold_rx;
    error_in <= rx_error;
    pattern_in <= rx_data[6:0] == 7'h55;
  end

  assign preamble_byte = pattern_in && !data_in[7];
  assign start_byte = pattern_in && data_in[7];

  // frame fifo entries are {end, good, data}
  logic [9:0] entries [16];
  logic [4:0] write_pointer = '0, read_pointer = '0;
  logic [4:0] write_gray = '0, read_gray = '0;
  logic [4:0] read_gray_at_rx [2];
  initial foreach (read_gray_at_rx[i]) read_gray_at_rx[i] = '0;
  logic [4:0] write_gray_at_eth [2];
  initial foreach (write_gray_at_eth[i]) write_gray_at_eth[i] = '0;
  logic full = 1'b1, empty;
  logic write_enable;
  logic [9:0] write_entry;

  always_ff @(posedge clock_rx) begin
    read_gray_at_rx[0] <= read_gray;
    read_gray_at_rx[1] <= read_gray_at_rx[0];
  end

  always_ff @(posedge clock_eth) begin
    write_gray_at_eth[0] <= write_gray;
    write_gray_at_eth[1] <= write_gray_at_eth[0];
  end

  assign empty = read_gray == write_gray_at_eth[1];

  always_ff @(posedge clock_rx) begin
    if (write_enable && !full)
      entries[write_pointer[3:0]] <= write_entry;
  end

  // Full is registered and taken as full already one entry ahead, from a read pointer one cycle
  // old, so it is never late; the fifo then holds fifteen entries.
  logic [4:0] write_gray_ahead = 5'h01, full_gray;
  logic [4:0] write_pointer_ahead;

  assign full_gray = {~read_gray_at_rx[1][4:3], read_gray_at_rx[1][2:0]};
  assign write_pointer_ahead = write_pointer + 5'd2;

  always_ff @(posedge clock_rx) begin
    if (hold_rx) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_gray_ahead <= 5'b00001;
      full <= 1'b1;
    end else begin
      full <= write_gray == full_gray || write_gray_ahead == full_gray;
      if (write_enable && !full) begin
        write_pointer <= write_pointer + 5'd1;
        write_gray <= write_gray_ahead;
        write_gray_ahead <= write_pointer_ahead ^ (write_pointer_ahead >> 1);
      end
    end
  end

  always_ff @(posedge clock_eth) begin
    if (hold_eth) begin
      read_pointer <= '0;
      read_gray <= '0;
      frame_valid <= 1'b0;
      frame_end <= 1'b0;
      frame_good <= 1'b0;
      frame_data <= '0;
    end else begin
      frame_valid <= 1'b0;
      frame_end <= 1'b0;
      if (!empty) begin
        {frame_end, frame_good, frame_data} <= entries[read_pointer[3:0]];
        frame_valid <= !entries[read_pointer[3:0]][9];
        read_pointer <= read_pointer + 5'd1;
        read_gray <= (read_pointer + 5'd1) ^ ((read_pointer + 5'd1) >> 1);
      end
    end
  end

  // preamble, data and fcs on clk_rx
  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_t;
  (* fsm_encoding = "auto" *) state_t state = IDLE;
  logic [31:0] crc = '1, crc_shifted, byte_part = '0, byte_part_next;
  logic [31:0] delay = '0;
  logic [2:0] delay_count = '0;
  logic bad = 1'b0, end_pending = 1'b0, end_good = 1'b0;
  logic crc_step = 1'b0, residue_ok = 1'b0;
  logic [1:0] closing = '0;

  // The fcs is linear in its state and its data, so the part of each byte is registered with
  // the byte and the state part alone remains in the loop. The fcs is therefore final one cycle
  // after the last byte, and its check takes one more.
  eth_crc32 fcs (.crc_in(crc), .data(8'h00), .crc_out(crc_shifted));
  eth_crc32 fcs_byte (.crc_in(32'h0), .data(data_in), .crc_out(byte_part_next));

  always_ff @(posedge clock_rx) byte_part <= byte_part_next;

  always_comb begin
    write_enable = 1'b0;
    write_entry = {2'b00, delay[31:24]};
    if (end_pending) begin
      write_enable = 1'b1;
      write_entry = {1'b1, end_good, 8'h00};
    end else if (state == DATA && valid_in && delay_count[2]) begin
      write_enable = 1'b1;
    end
  end

  always_ff @(posedge clock_rx) begin
    if (hold_rx) begin
      state <= IDLE;
      crc <= '1;
      delay <= '0;
      delay_count <= '0;
      bad <= 1'b0;
      end_pending <= 1'b0;
      end_good <= 1'b0;
      crc_step <= 1'b0;
      residue_ok <= 1'b0;
      closing <= '0;
    end else begin
      if (end_pending && !full)
        end_pending <= 1'b0;

      // the fcs starts in every cycle of the preamble, so its start needs no byte compare
      crc_step <= state == DATA && valid_in;
      if (state == PREAMBLE)
        crc <= '1;
      else if (crc_step)
        crc <= crc_shifted ^ byte_part;

      closing <= {closing[0], 1'b0};
      residue_ok <= crc == RESIDUE;
      if (closing[1]) begin
        end_pending <= 1'b1;
        end_good <= !bad && residue_ok && delay_count[2];
      end

      case (state)
        IDLE:
          if (valid_in && preamble_byte)
            state <= PREAMBLE;
          else if (valid_in)
            state <= DISCARD;

        PREAMBLE:
          if (!valid_in)
            state <= IDLE;
          else if (start_byte) begin
            state <= DATA;
            delay_count <= '0;
            bad <= end_pending;
          end else if (!preamble_byte)
            state <= DISCARD;

        DATA:
          if (valid_in) begin
            delay <= {delay[23:0], data_in};
            // delay_count stops at four
            if (!delay_count[2])
              delay_count <= delay_count + 3'd1;
            else if (full || end_pending)
              bad <= 1'b1;
            if (error_in)
              bad <= 1'b1;
          end else begin
            // the last four bytes are the fcs and never leave the mac
            state <= IDLE;
            closing[0] <= 1'b1;
          end

        DISCARD:
          if (!valid_in)
            state <= IDLE;
      endcase
    end
  end
endmodule
