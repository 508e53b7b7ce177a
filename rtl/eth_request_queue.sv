module eth_request_queue (
  input  logic        clock,
  input  logic        reset,
  input  logic        hold,

  // datagrams from eth_udp
  input  logic        payload_valid,
  input  logic [7:0]  payload_data,
  input  logic        payload_end,
  input  logic        payload_good,
  input  logic [47:0] source_mac,
  input  logic [31:0] source_ip,
  input  logic [15:0] source_port,

  // datagrams to eth_protocol, replayed one at a time
  input  logic        request_ready,
  output logic        request_valid = 1'b0,
  output logic [7:0]  request_data = '0,
  output logic        request_end = 1'b0,
  output logic        request_good,
  output logic [47:0] request_mac,
  output logic [31:0] request_ip,
  output logic [15:0] request_port,

  output logic        drop_full = 1'b0
);
  localparam int TRAILER = 12;
  localparam logic [11:0] LAST_ROOM = 12'd2045;

  // one block ram of 2048 x 9, bit 8 marks the sender's trailer bytes
  logic        memory_write = 1'b0;
  logic [10:0] memory_write_address = '0;
  logic [8:0]  memory_write_data = '0;
  logic [10:0] memory_read_address;
  logic [8:0]  read_byte;

  // verilator lint_off PINCONNECTEMPTY
  DP16KD #(
    .DATA_WIDTH_A(9),
    .DATA_WIDTH_B(9),
    .REGMODE_A("NOREG"),
    .REGMODE_B("OUTREG"),
    .WRITEMODE_A("NORMAL"),
    .WRITEMODE_B("NORMAL"),
    .CSDECODE_A("0b000"),
    .CSDECODE_B("0b000"),
    .GSR("DISABLED")
  ) memory (
    .CLKA(clock), .CEA(1'b1), .OCEA(1'b1), .WEA(memory_write), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0),
    .ADA3(memory_write_address[0]), .ADA4(memory_write_address[1]), .ADA5(memory_write_address[2]),
    .ADA6(memory_write_address[3]), .ADA7(memory_write_address[4]), .ADA8(memory_write_address[5]),
    .ADA9(memory_write_address[6]), .ADA10(memory_write_address[7]), .ADA11(memory_write_address[8]),
    .ADA12(memory_write_address[9]), .ADA13(memory_write_address[10]),
    .DIA0(memory_write_data[0]), .DIA1(memory_write_data[1]), .DIA2(memory_write_data[2]),
    .DIA3(memory_write_data[3]), .DIA4(memory_write_data[4]), .DIA5(memory_write_data[5]),
    .DIA6(memory_write_data[6]), .DIA7(memory_write_data[7]), .DIA8(memory_write_data[8]),
    .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0),
    .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
    .DOA0(), .DOA1(), .DOA2(), .DOA3(),
    .DOA4(), .DOA5(), .DOA6(), .DOA7(),
    .DOA8(), .DOA9(), .DOA10(), .DOA11(),
    .DOA12(), .DOA13(), .DOA14(),
    .DOA15(), .DOA16(), .DOA17(),
    .CLKB(clock), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0),
    .ADB3(memory_read_address[0]), .ADB4(memory_read_address[1]), .ADB5(memory_read_address[2]),
    .ADB6(memory_read_address[3]), .ADB7(memory_read_address[4]), .ADB8(memory_read_address[5]),
    .ADB9(memory_read_address[6]), .ADB10(memory_read_address[7]), .ADB11(memory_read_address[8]),
    .ADB12(memory_read_address[9]), .ADB13(memory_read_address[10]),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
    .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
    .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .DOB0(read_byte[0]), .DOB1(read_byte[1]), .DOB2(read_byte[2]),
    .DOB3(read_byte[3]), .DOB4(read_byte[4]), .DOB5(read_byte[5]),
    .DOB6(read_byte[6]), .DOB7(read_byte[7]), .DOB8(read_byte[8]),
    .DOB9(), .DOB10(), .DOB11(),
    .DOB12(), .DOB13(), .DOB14(),
    .DOB15(), .DOB16(), .DOB17()
  );
  // verilator lint_on PINCONNECTEMPTY

  // pointers carry a wrap bit; free is the first byte not yet replayed
  logic [11:0] write_at = '0, commit_at = '0, free_at = '0, used = '0;
  logic        room = 1'b1;

  // The fill lags two cycles, and the writer adds at most one byte per cycle, so a fill of
  // 2,045 or less leaves room for the byte of this cycle. Both registers take the reset, so
  // the lag never carries a fill from before it.
  always_ff @(posedge clock) begin
    if (reset) begin
      used <= '0;
      room <= 1'b1;
    end else begin
      used <= write_at - free_at;
      room <= used <= LAST_ROOM;
    end
  end

  // writer
  logic        writing = 1'b0, overflow = 1'b0, trailer_busy = 1'b0;
  logic [TRAILER-1:0] trailer_at = '0;
  logic [95:0] trailer = '0;
  logic        write_byte, write_trailer;
  logic        commit_next = 1'b0;
  logic [11:0] commit_after = '0;

  assign write_byte = payload_valid && !overflow && room;
  assign write_trailer = trailer_busy && room;

  always_ff @(posedge clock) begin
    memory_write <= write_byte || write_trailer;
    memory_write_address <= write_at[10:0];
    memory_write_data <= trailer_busy ? {1'b1, trailer[95:88]} : {1'b0, payload_data};
  end

  // The next frame's payload starts at least 59 cycles after an end (FCS, gap, preamble and
  // headers), so the 12 trailer writes never meet a payload byte.
  always_ff @(posedge clock) begin
    if (reset) begin
      write_at <= '0;
      commit_at <= '0;
      writing <= 1'b0;
      overflow <= 1'b0;
      trailer_at <= '0;
      trailer_busy <= 1'b0;
      commit_next <= 1'b0;
    end else begin
      if (payload_valid) begin
        writing <= 1'b1;
        if (write_byte)
          write_at <= write_at + 12'd1;
        else
          overflow <= 1'b1;
      end

      if (payload_end) begin
        writing <= 1'b0;
        overflow <= 1'b0;
        if (writing && payload_good && !overflow) begin
          trailer_at <= TRAILER'(1);
          trailer_busy <= 1'b1;
        end else
          write_at <= commit_at;
      end

      if (trailer_busy) begin
        trailer_at <= trailer_at << 1;
        trailer_busy <= !trailer_at[TRAILER-1];
        if (!room) begin
          trailer_at <= '0;
          trailer_busy <= 1'b0;
          write_at <= commit_at;
        end else begin
          write_at <= write_at + 12'd1;
        end
      end

      // the last trailer byte reaches the block ram a cycle after its address, so its
      // commit waits a cycle more to keep the reader from reading it in that edge
      commit_next <= trailer_busy && trailer_at[TRAILER-1] && room;
      commit_after <= write_at + 12'd1;
      if (commit_next)
        commit_at <= commit_after;
    end
  end

  // full drops, a datagram that was good apart from its room
  always_ff @(posedge clock)
    drop_full <= !reset && ((payload_end && writing && payload_good && overflow) || (trailer_busy && !room));

  always_ff @(posedge clock) begin
    if (payload_end)
      trailer <= {source_mac, source_ip, source_port};
    else
      trailer <= trailer << 8;
  end

  // reader, three cycles from address to byte, the last in a register of the fabric
  logic        reading = 1'b0, issue, queued = 1'b0;
  logic [11:0] read_at = '0;
  logic [2:0]  in_flight = '0;
  logic [2:0][11:0] flight_address = '0;
  logic [8:0]  held_byte = '0;
  logic [3:0]  trailer_count = '0;
  logic [2:0]  settle = '0;
  logic        last_trailer;
  logic [95:0] sender = '0;

  // A replay reads on up to its last trailer byte, which lies before commit_at, and the
  // reads issued past it are dropped, so the issue needs no compare with commit_at.
  assign issue = reading;
  assign memory_read_address = read_at[10:0];
  assign last_trailer = in_flight[2] && held_byte[8] && trailer_count == 4'(TRAILER - 1);

  // After an end the engine needs three cycles to show that it holds the request, so a
  // new replay waits for settle to run out before it reads request_ready.
  always_ff @(posedge clock) begin
    if (reset) begin
      reading <= 1'b0;
      read_at <= '0;
      free_at <= '0;
      in_flight <= '0;
      trailer_count <= '0;
      settle <= '0;
      request_valid <= 1'b0;
      request_end <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      request_end <= 1'b0;
      in_flight <= {in_flight[1:0], issue};
      if (settle != '0)
        settle <= settle - 3'd1;

      if (!reading && settle == '0 && request_ready && !hold && queued)
        reading <= 1'b1;
      if (issue)
        read_at <= read_at + 12'd1;

      // Each byte frees its place once it is in held_byte. The reads in flight that are
      // kept lie between free_at and commit_at, where the writer never writes.
      if (in_flight[2]) begin
        free_at <= flight_address[2] + 12'd1;
        request_valid <= !held_byte[8];
        if (held_byte[8])
          trailer_count <= trailer_count + 4'd1;
      end

      // the reads issued after the last trailer byte are dropped and read again later
      if (last_trailer) begin
        reading <= 1'b0;
        in_flight <= '0;
        trailer_count <= '0;
        settle <= 3'd4;
        request_end <= 1'b1;
        read_at <= flight_address[2] + 12'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    flight_address <= {flight_address[1:0], read_at};
    held_byte <= read_byte;
    queued <= !reset && read_at != commit_at;
    request_data <= held_byte[7:0];
    if (in_flight[2] && held_byte[8])
      sender <= {sender[87:0], held_byte[7:0]};
  end

  assign request_good = 1'b1;
  assign request_mac = sender[95:48];
  assign request_ip = sender[47:16];
  assign request_port = sender[15:0];
endmodule
