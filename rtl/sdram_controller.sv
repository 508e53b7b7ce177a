module sdram_controller #(
  parameter int INIT_CYCLES = 20000,
  parameter int REFRESH_INTERVAL = 750,
  parameter int CAS_LATENCY = 3,
  parameter int CAPTURE_DELAY = 1
) (
  input  logic clock,
  input  logic reset,
  input  logic reset_power,

  // spy words, first-word fall-through
  input  logic spy_held,
  input  logic spy_valid,
  output logic spy_read = 1'b0,
  input  logic [31:0] spy_word,

  // ring pointers in 32-bit words
  output logic [22:0] write_pointer = '0,
  input  logic [22:0] read_pointer,

  // host reads: the words from read_address to the end of its group of eight, each given
  // with its place in the group, then done
  input  logic read_request,
  input  logic [22:0] read_address,
  output logic read_done = 1'b0,
  output logic read_word_valid = 1'b0,
  output logic [2:0] read_word_index = '0,
  output logic [31:0] read_data = '0,

  output logic ready = 1'b0,

  // pins
  output logic sdram_cke,
  output logic sdram_cs_n,
  output logic sdram_ras_n,
  output logic sdram_cas_n,
  output logic sdram_we_n,
  output logic [1:0] sdram_ba = '0,
  output logic [12:0] sdram_a = '0,
  output logic [1:0] sdram_dqm = '1,
  output logic [15:0] dq_out = '0,
  output logic dq_enable = 1'b0,
  input  logic [15:0] dq_in
);

  // commands {ras_n, cas_n, we_n}
  localparam logic [2:0] COMMAND_NOP = 3'b111;
  localparam logic [2:0] COMMAND_ACTIVE = 3'b011;
  localparam logic [2:0] COMMAND_READ = 3'b101;
  localparam logic [2:0] COMMAND_WRITE = 3'b100;
  localparam logic [2:0] COMMAND_PRECHARGE = 3'b010;
  localparam logic [2:0] COMMAND_REFRESH = 3'b001;
  localparam logic [2:0] COMMAND_MODE = 3'b000;

  // burst of two, sequential, CAS latency 3
  localparam logic [12:0] MODE_WORD = 13'h0031;

  // timing in 10 ns cycles
  localparam int T_RCD = 2;
  localparam int T_RP = 2;
  localparam int T_RFC = 7;
  localparam int T_MRD = 2;
  localparam int T_ROW_CYCLE = 8;

  typedef enum logic [3:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH_1, INIT_REFRESH_2, INIT_MODE,
    IDLE, ACTIVATE, WRITE_FIRST, WRITE_SECOND, READ_COMMAND, READ_PAUSE, READ_NEXT, READ_WAIT, RECOVER
  } state_t;

  (* fsm_encoding = "auto" *) state_t state = INIT_WAIT;

  // the power-up wait is needed once; a later reset repeats only the short sequence, so
  // refresh does not stop for 200 us
  logic powered_up = 1'b0;
  logic [14:0] wait_count = '0;
  // wait_count == 0 and wait_count == T_ROW_CYCLE - T_RCD as registers, set with every load
  // and decrement of the counter, so the sequencer's decisions start at a flip-flop and not
  // at a 15-bit compare (seed 1 of the seventeenth full run missed clk_sdram on that path)
  logic wait_zero = 1'b0, wait_column = 1'b0;
  logic [9:0] refresh_count = '0;
  logic refresh_due = 1'b0;
  // deselected and idle from configuration on, before the first clock of the reset
  logic [2:0] command = COMMAND_NOP;
  logic select_n = 1'b1;
  logic writing = 1'b0;
  logic [22:0] address = '0;
  logic [31:0] write_word = '0;
  logic [2:0] reads_left = '0;
  logic read_issue = 1'b0, read_issue_last = 1'b0;
  logic read_done_next;
  logic [15:0] dq_capture = '0;

  // The ring pointers survive an SDRAM reset and are cleared by the power-up reset alone,
  // which comes from clk_eth and is synchronized here. It lasts far longer than the two
  // stages, and configuration starts them set.
  (* async_reg = "true" *) logic [1:0] power_sync = 2'b11;
  logic reset_pointers;

  always_ff @(posedge clock) power_sync <= {power_sync[0], reset_power};

  assign reset_pointers = power_sync[1];

  // Records. The write pointer is published only at the end of a whole record or gap
  // marker, so it always lies on a record boundary; write_next runs ahead of it inside a
  // record. After every hold of the spy crossing, the first word written is a gap marker
  // with frames skipped 0, placed at the published pointer, which drops a record that the
  // hold cut. The power-up reset holds the crossing too, and writes no marker.
  localparam logic [31:0] RESET_MARKER = {4'hB, 28'h0};

  logic [22:0] write_next = '0;
  logic [7:0] record_left = '0;
  logic record_end = 1'b0;
  logic marker_due = 1'b0, marker_write = 1'b0, held_before = 1'b1;

  always_ff @(posedge clock) begin
    if (reset_pointers) begin
      held_before <= 1'b1;
      marker_due <= 1'b0;
    end else begin
      held_before <= spy_held || reset;
      if (state == ACTIVATE && marker_write)
        marker_due <= 1'b0;
      if ((spy_held || reset) && !held_before)
        marker_due <= 1'b1;
    end
  end

  // ring space: one word is kept free so that full and empty differ; the compare is
  // registered, which is safe because a write is followed by at least five cycles of
  // recovery before the next decision
  logic ring_room = 1'b0;

  always_ff @(posedge clock) ring_room <= !reset && (read_pointer - write_next - 23'd1) != 23'd0;

  // address map: column 9 bits, bank 2 bits, row 13 bits of the 16-bit word address
  logic [23:0] half_address;
  assign half_address = {address, 1'b0};

  assign sdram_cke = 1'b1;
  assign sdram_cs_n = select_n;
  assign {sdram_ras_n, sdram_cas_n, sdram_we_n} = command;

  // refresh timer
  always_ff @(posedge clock) begin
    if (reset) begin
      refresh_count <= '0;
      refresh_due <= 1'b0;
    end else begin
      if (refresh_count == 10'(REFRESH_INTERVAL - 1)) begin
        refresh_count <= '0;
        refresh_due <= 1'b1;
      end else begin
        refresh_count <= refresh_count + 10'd1;
      end
      if (state == IDLE && refresh_due && wait_zero) refresh_due <= 1'b0;
    end
  end

  // command sequencer
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= INIT_WAIT;
      wait_count <= powered_up ? 15'd0 : 15'(INIT_CYCLES);
      wait_zero <= powered_up || INIT_CYCLES == 0;
      wait_column <= powered_up ? T_ROW_CYCLE - T_RCD == 0 : INIT_CYCLES == T_ROW_CYCLE - T_RCD;
      command <= COMMAND_NOP;
      select_n <= 1'b1;
      sdram_ba <= '0;
      sdram_a <= '0;
      sdram_dqm <= 2'b11;
      dq_out <= '0;
      dq_enable <= 1'b0;
      writing <= 1'b0;
      marker_write <= 1'b0;
      record_end <= 1'b0;
      address <= '0;
      write_word <= '0;
      spy_read <= 1'b0;
      ready <= 1'b0;
    end else begin
      command <= COMMAND_NOP;
      dq_enable <= 1'b0;
      spy_read <= 1'b0;
      if (!wait_zero) begin
        wait_count <= wait_count - 15'd1;
        wait_zero <= wait_count == 15'd1;
        wait_column <= wait_count == 15'(T_ROW_CYCLE - T_RCD + 1);
      end

      case (state)
        INIT_WAIT: if (wait_zero) begin
          select_n <= 1'b0;
          command <= COMMAND_PRECHARGE;
          sdram_a <= 13'h0400;
          wait_count <= 15'(T_RP);
          wait_zero <= T_RP == 0;
          wait_column <= T_RP == T_ROW_CYCLE - T_RCD;
          state <= INIT_PRECHARGE;
        end
        INIT_PRECHARGE: if (wait_zero) begin
          command <= COMMAND_REFRESH;
          wait_count <= 15'(T_RFC);
          wait_zero <= T_RFC == 0;
          wait_column <= T_RFC == T_ROW_CYCLE - T_RCD;
          state <= INIT_REFRESH_1;
        end
        INIT_REFRESH_1: if (wait_zero) begin
          command <= COMMAND_REFRESH;
          wait_count <= 15'(T_RFC);
          wait_zero <= T_RFC == 0;
          wait_column <= T_RFC == T_ROW_CYCLE - T_RCD;
          state <= INIT_REFRESH_2;
        end
        INIT_REFRESH_2: if (wait_zero) begin
          command <= COMMAND_MODE;
          sdram_ba <= 2'b00;
          sdram_a <= MODE_WORD;
          wait_count <= 15'(T_MRD);
          wait_zero <= T_MRD == 0;
          wait_column <= T_MRD == T_ROW_CYCLE - T_RCD;
          state <= INIT_MODE;
        end
        INIT_MODE: if (wait_zero) begin
          ready <= 1'b1;
          powered_up <= 1'b1;
          state <= IDLE;
        end

        IDLE: if (wait_zero) begin
          if (refresh_due) begin
            command <= COMMAND_REFRESH;
            wait_count <= 15'(T_RFC);
            wait_zero <= T_RFC == 0;
            wait_column <= T_RFC == T_ROW_CYCLE - T_RCD;
          end else if (read_request && !read_done) begin
            writing <= 1'b0;
            address <= read_address;
            reads_left <= 3'd7 - read_address[2:0];
            state <= ACTIVATE;
          end else if (marker_due) begin
            if (ring_room) begin
              writing <= 1'b1;
              marker_write <= 1'b1;
              record_end <= 1'b1;
              address <= write_pointer;
              write_word <= RESET_MARKER;
              state <= ACTIVATE;
            end
          end else if (spy_valid && ring_room) begin
            writing <= 1'b1;
            marker_write <= 1'b0;
            record_end <= record_left == 8'd0 ? spy_word[31:28] != 4'hA || spy_word[7:0] == 8'd0
                                              : record_left == 8'd1;
            address <= write_next;
            write_word <= spy_word;
            spy_read <= 1'b1;
            state <= ACTIVATE;
          end
        end

        ACTIVATE: begin
          command <= COMMAND_ACTIVE;
          sdram_ba <= half_address[10:9];
          sdram_a <= half_address[23:11];
          wait_count <= 15'(T_ROW_CYCLE - 1);
          wait_zero <= T_ROW_CYCLE - 1 == 0;
          wait_column <= T_ROW_CYCLE - 1 == T_ROW_CYCLE - T_RCD;
          if (writing)
            state <= WRITE_FIRST;
          else
            state <= READ_COMMAND;
        end

        WRITE_FIRST: if (wait_column) begin
          command <= COMMAND_WRITE;
          sdram_a <= {2'b00, 1'b1, 1'b0, half_address[8:0]};
          sdram_dqm <= 2'b00;
          dq_out <= write_word[31:16];
          dq_enable <= 1'b1;
          state <= WRITE_SECOND;
        end
        WRITE_SECOND: begin
          dq_out <= write_word[15:0];
          dq_enable <= 1'b1;
          state <= RECOVER;
        end

        // The words of a group lie in one row. Their reads follow each other every two cycles,
        // the burst length, so the data beats are back to back, and the last read closes the
        // row by auto-precharge.
        READ_COMMAND: if (wait_column) begin
          command <= COMMAND_READ;
          sdram_a <= {2'b00, reads_left == 3'd0, 1'b0, half_address[8:0]};
          sdram_dqm <= 2'b00;
          if (reads_left == 3'd0)
            state <= READ_WAIT;
          else
            state <= READ_PAUSE;
        end
        READ_PAUSE: begin
          address <= address + 23'd1;
          reads_left <= reads_left - 3'd1;
          state <= READ_NEXT;
        end
        READ_NEXT: begin
          command <= COMMAND_READ;
          sdram_a <= {2'b00, reads_left == 3'd0, 1'b0, half_address[8:0]};
          if (reads_left == 3'd0)
            state <= READ_WAIT;
          else
            state <= READ_PAUSE;
        end
        READ_WAIT: if (read_done_next) begin
          state <= RECOVER;
        end

        RECOVER: if (wait_zero) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // ring pointers and the record count; a reset cuts a write before WRITE_SECOND, so the
  // word is not counted
  always_ff @(posedge clock) begin
    if (reset_pointers) begin
      write_pointer <= '0;
      write_next <= '0;
      record_left <= '0;
    end else if (reset) begin
      write_next <= write_pointer;
      record_left <= '0;
    end else if (state == WRITE_SECOND) begin
      write_next <= address + 23'd1;
      if (record_end)
        write_pointer <= address + 23'd1;
      if (marker_write)
        record_left <= '0;
      else if (record_left == 8'd0)
        record_left <= write_word[31:28] == 4'hA ? write_word[7:0] : 8'd0;
      else
        record_left <= record_left - 8'd1;
    end
  end

  // read capture on clock: the first beat is taken CAS_LATENCY + CAPTURE_DELAY cycles after READ
  always_ff @(posedge clock) begin
    dq_capture <= dq_in;
  end

  // Each read's beats are taken CAS_LATENCY + CAPTURE_DELAY and one more cycle after its
  // command, by a delay line of the read pulses. Done rises with the write of the last word
  // into the crossing's buffer, so the buffer is stable before the far side sees done.
  localparam int CAPTURE = CAS_LATENCY + CAPTURE_DELAY;

  logic [CAPTURE:0] read_delay = '0, last_delay = '0;
  logic command_read_next, last_written = 1'b0;

  assign command_read_next = (state == READ_COMMAND && wait_column) || state == READ_NEXT;

  assign read_done_next = last_delay[CAPTURE];

  always_ff @(posedge clock) begin
    read_issue <= !reset && command_read_next;
    read_issue_last <= !reset && command_read_next && reads_left == 3'd0;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_delay <= '0;
      last_delay <= '0;
      read_done <= 1'b0;
      last_written <= 1'b0;
      read_word_valid <= 1'b0;
      read_word_index <= '0;
      read_data <= '0;
    end else begin
      read_delay <= {read_delay[CAPTURE-1:0], read_issue};
      last_delay <= {last_delay[CAPTURE-1:0], read_issue_last};
      read_word_valid <= 1'b0;
      if (!read_request) read_done <= 1'b0;
      if (state == ACTIVATE) read_word_index <= address[2:0] - 3'd1;
      if (read_delay[CAPTURE-1]) read_data[31:16] <= dq_capture;
      if (read_delay[CAPTURE]) begin
        read_data[15:0] <= dq_capture;
        read_word_valid <= 1'b1;
        read_word_index <= read_word_index + 3'd1;
      end
      last_written <= read_done_next;
      if (last_written) read_done <= 1'b1;
    end
  end

endmodule
