module eth_protocol (
  input  logic        clock,
  input  logic        reset,
  input  logic [31:0] session_seed,

  // datagrams from eth_udp
  input  logic        payload_valid,
  input  logic [7:0]  payload_data,
  input  logic        payload_end,
  input  logic        payload_good,
  input  logic [47:0] source_mac,
  input  logic [31:0] source_ip,
  input  logic [15:0] source_port,
  output logic        request_ready = 1'b0,

  // replies to eth_udp
  output logic        send_start = 1'b0,
  output logic [47:0] send_mac,
  output logic [31:0] send_ip,
  output logic [15:0] send_port,
  output logic [10:0] send_length,
  input  logic        send_done,
  output logic        stream_valid,
  input  logic        stream_ready,
  output logic [7:0]  stream_data,
  output logic        stream_last,

  // register file
  output logic        access_request = 1'b0,
  output logic        access_write,
  output logic [31:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [2:0]  access_status,
  input  logic        access_good,
  input  logic [31:0] access_read_data,

  output logic        idle
);
  localparam int CLIENTS = 4;
  localparam logic [15:0] MAGIC = 16'h5254;
  localparam logic [7:0] VERSION = 8'd1;
  localparam logic [10:0] REQUEST_BASE = 11'd1536;
  localparam logic [10:0] CLIENT_BASE = 11'h7E0;
  localparam logic [10:0] SCRATCH_BASE = 11'd2044;
  localparam logic [17:0] REPLY_LIMIT = 18'd1472;

  localparam logic [7:0] OPEN = 8'd1;
  localparam logic [7:0] TRANSACT = 8'd2;
  localparam logic [7:0] CLOSE = 8'd3;

  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_NO_SESSION = 8'd1;
  localparam logic [7:0] STATUS_WRONG_SEQUENCE = 8'd2;
  localparam logic [7:0] STATUS_MALFORMED = 8'd3;

  localparam logic [7:0] OP_READ = 8'd1;
  localparam logic [7:0] OP_WRITE = 8'd2;
  localparam logic [7:0] OP_BLOCK = 8'd3;

  // four reply slots of 384 words, the request, the session words of each client and a scratch reply
  // Each byte lane's block RAM takes its ports from registers of its own (set at the end of
  // this module), because the four block RAMs can be placed apart and one multiplexer for all
  // four gave routes of up to 5.7 ns to the farthest.
  logic [3:0]       memory_write;
  logic [3:0][10:0] memory_write_address;
  logic [31:0]      memory_write_data;
  logic [3:0][10:0] memory_read_address;
  logic [31:0]      memory_read_data;

  // one block ram per byte lane, read through its output register two cycles after the address
  for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : reply_memory
    logic [7:0] read_lane;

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
      .CLKA(clock), .CEA(1'b1), .OCEA(1'b1), .WEA(memory_write[byte_lane]), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0),
      .ADA3(memory_write_address[byte_lane][0]), .ADA4(memory_write_address[byte_lane][1]), .ADA5(memory_write_address[byte_lane][2]),
      .ADA6(memory_write_address[byte_lane][3]), .ADA7(memory_write_address[byte_lane][4]), .ADA8(memory_write_address[byte_lane][5]),
      .ADA9(memory_write_address[byte_lane][6]), .ADA10(memory_write_address[byte_lane][7]), .ADA11(memory_write_address[byte_lane][8]),
      .ADA12(memory_write_address[byte_lane][9]), .ADA13(memory_write_address[byte_lane][10]),
      .DIA0(memory_write_data[8*byte_lane]), .DIA1(memory_write_data[8*byte_lane+1]), .DIA2(memory_write_data[8*byte_lane+2]),
      .DIA3(memory_write_data[8*byte_lane+3]), .DIA4(memory_write_data[8*byte_lane+4]), .DIA5(memory_write_data[8*byte_lane+5]),
      .DIA6(memory_write_data[8*byte_lane+6]), .DIA7(memory_write_data[8*byte_lane+7]), .DIA8(1'b0),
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
      .ADB3(memory_read_address[byte_lane][0]), .ADB4(memory_read_address[byte_lane][1]), .ADB5(memory_read_address[byte_lane][2]),
      .ADB6(memory_read_address[byte_lane][3]), .ADB7(memory_read_address[byte_lane][4]), .ADB8(memory_read_address[byte_lane][5]),
      .ADB9(memory_read_address[byte_lane][6]), .ADB10(memory_read_address[byte_lane][7]), .ADB11(memory_read_address[byte_lane][8]),
      .ADB12(memory_read_address[byte_lane][9]), .ADB13(memory_read_address[byte_lane][10]),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
      .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
      .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .DOB0(read_lane[0]), .DOB1(read_lane[1]), .DOB2(read_lane[2]), .DOB3(read_lane[3]),
      .DOB4(read_lane[4]), .DOB5(read_lane[5]), .DOB6(read_lane[6]), .DOB7(read_lane[7]),
      .DOB8(), .DOB9(), .DOB10(), .DOB11(),
      .DOB12(), .DOB13(), .DOB14(),
      .DOB15(), .DOB16(), .DOB17()
    );
    // verilator lint_on PINCONNECTEMPTY

    assign memory_read_data[8*byte_lane +: 8] = read_lane;
  end

  function automatic logic [10:0] slot_base(input logic [1:0] client);
    return {1'b0, client, 8'h00} + {2'b00, client, 7'h00};
  endfunction

  typedef enum logic [4:0] {
    IDLE, LOOKUP, CHOOSE, SELECT, FETCH, CHECK, COMPARE, RESOLVE, DECIDE, READ_TYPE, READ_WAIT, READ_ADDRESS, READ_DATA, READ_LAST,
    ACCESS, ACCESS_WAIT, FILL, WRITE_TYPE, WRITE_ADDRESS, WRITE_DATA, HEADER, STORE, SEND, SENDING
  } state_t;
  (* fsm_encoding = "auto" *) state_t state = IDLE;

  // the reset is registered again for each part, so each fan-out stays local; the parts leave
  // reset together, two cycles after the domain reset ends
  logic reset_capture, reset_engine, reset_stream;
  initial begin
    reset_capture = 1'b1;
    reset_engine = 1'b1;
    reset_stream = 1'b1;
  end
  // The register file loads the access address, direction and data in every cycle of its
  // IDLE state, so they start known; they have no reset because they hold during accesses.
  initial begin
    access_write = 1'b0;
    access_address = '0;
    access_write_data = '0;
  end

  (* keep *) always_ff @(posedge clock) reset_capture <= reset;
  (* keep *) always_ff @(posedge clock) reset_engine <= reset;
  (* keep *) always_ff @(posedge clock) reset_stream <= reset;

  // The datagram bytes come from the UDP receiver, which the placer can put far from the
  // engine (a 6.7 ns route into the byte compares on seed 1 of the fifteenth full run), so
  // they pass a register stage of their own first; every input of the datagram is delayed
  // alike, and the addresses of the sender hold long after the end.
  logic        datagram_valid = 1'b0, datagram_end = 1'b0, datagram_good = 1'b0;
  logic [7:0]  datagram_data = '0;

  always_ff @(posedge clock) begin
    if (reset_capture) begin
      datagram_valid <= 1'b0;
      datagram_end <= 1'b0;
      datagram_good <= 1'b0;
    end else begin
      datagram_valid <= payload_valid;
      datagram_end <= payload_end;
      datagram_good <= payload_good;
    end
    datagram_data <= payload_data;
  end

  // datagrams are registered on entry, the addresses of the sender hold long after the end;
  // the compares that the checks need are made on the way in and registered with the byte
  logic        in_valid = 1'b0, in_end = 1'b0, in_good = 1'b0;
  logic [7:0]  in_data = '0;
  logic        byte_zero = 1'b0, byte_one = 1'b0, byte_version = 1'b0, byte_open = 1'b0, byte_close = 1'b0, byte_above_close = 1'b0;
  logic        byte_read = 1'b0, byte_write = 1'b0, byte_block = 1'b0, byte_magic_high = 1'b0, byte_magic_low = 1'b0;

  always_ff @(posedge clock) begin
    if (reset_capture) begin
      in_valid <= 1'b0;
      in_end <= 1'b0;
      in_good <= 1'b0;
    end else begin
      in_valid <= datagram_valid;
      in_end <= datagram_end;
      in_good <= datagram_good;
    end
  end

  always_ff @(posedge clock) begin
    in_data <= datagram_data;
    byte_zero <= datagram_data == 8'd0;
    byte_one <= datagram_data == 8'd1;
    byte_version <= datagram_data == VERSION;
    byte_open <= datagram_data == OPEN;
    byte_close <= datagram_data == CLOSE;
    byte_above_close <= datagram_data > CLOSE;
    byte_read <= datagram_data == OP_READ;
    byte_write <= datagram_data == OP_WRITE;
    byte_block <= datagram_data == OP_BLOCK;
    byte_magic_high <= datagram_data == MAGIC[15:8];
    byte_magic_low <= datagram_data == MAGIC[7:0];
  end

  // request capture
  // Header bytes and operation bytes are placed by one-hot positions, and each field that the
  // checks need is compared as it passes, so the checks later read single flags.
  logic        pending = 1'b0;
  logic        receiving = 1'b0, capturing = 1'b0, operations = 1'b0, in_operations = 1'b0, take;
  // collecting drives no logic; the bridge testbench checks that the header zones imply it
  /* verilator lint_off UNUSEDSIGNAL */
  logic        collecting;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        command_at = 1'b0, session_zone = 1'b0, sequence_zone = 1'b0, count_zone = 1'b0;
  logic        take_operation = 1'b0, take_word = 1'b0;
  logic [15:0] header_at = 16'h0001;
  logic [11:0] op_at = 12'h001;
  logic [3:0]  lane = 4'h1;
  logic [23:0] shift = '0;
  logic [8:0]  word_index = '0;
  logic        words_full = 1'b0, words_last = 1'b0;
  logic        type_single = 1'b0, type_block = 1'b0;
  logic        count_high_zero = 1'b0, count_high_one = 1'b0, count_high_bit = 1'b0;
  logic        capture_single = 1'b0, capture_block = 1'b0;
  logic [10:0] capture_bytes = 11'h00c;
  logic [15:0] ops_seen = '0;
  logic        op_bad = 1'b0;
  logic [17:0] reply_bytes = '0;
  logic [31:0] crc = '1, crc_next;

  logic        magic_high_ok = 1'b0, magic_ok = 1'b0, version_ok = 1'b0, command_open = 1'b0, command_close = 1'b0, command_bad = 1'b0;
  logic [6:0]  request_command = '0;
  logic [31:0] request_session = '0, request_sequence = '0;
  logic [15:0] request_op_count = '0;
  logic [47:0] request_mac = '0;
  logic [31:0] request_ip = '0;
  logic [15:0] request_port = '0;

  logic [31:0] capture_data = '0;

  // The crc is linear in its state and its data, so the part of each byte is taken with the
  // byte and the state part alone remains in the loop.
  logic [31:0] crc_shifted, byte_part = '0, byte_part_next;

  eth_crc32 operations_crc (.crc_in(crc), .data(8'h00), .crc_out(crc_shifted));
  eth_crc32 byte_crc (.crc_in(32'h0), .data(datagram_data), .crc_out(byte_part_next));

  always_ff @(posedge clock) byte_part <= byte_part_next;
  assign crc_next = crc_shifted ^ byte_part;

  // A datagram that arrives while a request is pending is dropped and leaves it untouched.
  // Whether a byte would be taken is a register, loaded a cycle ahead from the next values
  // of receiving, capturing and pending, so take is one gate behind registers of its own
  // (pending reached the request flags through take over 4.7 ns on seed 1 of the
  // twenty-first full run). open_now is the same decision on the present values; the bridge
  // testbench checks in every cycle that the two agree.
  logic open_take, open_next;
  // read by the bridge testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  logic open_now;
  /* verilator lint_on UNUSEDSIGNAL */
  logic receiving_next, capturing_next, pending_next;
  logic request_complete;

  assign request_complete = in_end && capturing && in_good && magic_ok;

  always_comb begin
    receiving_next = receiving;
    capturing_next = capturing;
    if (in_valid) begin
      receiving_next = 1'b1;
      if (!receiving)
        capturing_next = !pending;
    end
    if (in_end || reset_capture) begin
      receiving_next = 1'b0;
      capturing_next = 1'b0;
    end
    pending_next = pending;
    if (request_complete)
      pending_next = 1'b1;
    if (state == SEND || reset_engine)
      pending_next = 1'b0;
    open_next = receiving_next ? capturing_next : !pending_next;
  end

  assign open_now = receiving ? capturing : !pending;

  initial open_take = 1'b0;

  (* keep *) always_ff @(posedge clock) open_take <= open_next;

  // the request queue starts the next datagram only while no request is held
  always_ff @(posedge clock) request_ready <= !reset_engine && !receiving_next && !pending_next;

  assign take = in_valid && open_take;

  // an operation byte in the next cycle, decided a cycle ahead; the copies are kept apart,
  // one for the crc and one for the stored words
  logic operation_next;

  assign operation_next = datagram_valid && !in_end && (in_operations || (take && header_at[15]));

  (* keep *) always_ff @(posedge clock) take_operation <= !reset_capture && operation_next;
  (* keep *) always_ff @(posedge clock) take_word <= !reset_capture && operation_next;

  // the end of a captured datagram, a cycle ahead, to take the sender's addresses
  logic sender_end = 1'b0;

  always_ff @(posedge clock) sender_end <= !reset_capture && datagram_end && capturing;

  // one pulse between the fifteenth and the sixteenth header byte
  logic ops_begin = 1'b0;

  always_ff @(posedge clock) ops_begin <= !reset_capture && take && header_at[14];

  always_ff @(posedge clock) begin
    if (reset_capture) begin
      receiving <= 1'b0;
      capturing <= 1'b0;
      operations <= 1'b0;
      in_operations <= 1'b0;
      collecting <= 1'b0;
      command_at <= 1'b0;
      session_zone <= 1'b0;
      sequence_zone <= 1'b0;
      count_zone <= 1'b0;
      header_at <= 16'h0001;
    end else begin

      if (in_valid) begin
        receiving <= 1'b1;
        if (!receiving)
          capturing <= !pending;
      end

      if (take && !receiving) begin
        collecting <= 1'b1;
        operations <= 1'b0;
      end

      if (take) begin
        header_at <= header_at << 1;
        if (header_at[15]) begin
          operations <= 1'b1;
          in_operations <= 1'b1;
        end
        // header fields of the next byte
        command_at <= header_at[2];
        if (header_at[3]) session_zone <= 1'b1;
        if (header_at[7]) begin
          session_zone <= 1'b0;
          sequence_zone <= 1'b1;
        end
        if (header_at[11]) begin
          sequence_zone <= 1'b0;
          count_zone <= 1'b1;
        end
        if (header_at[13]) count_zone <= 1'b0;
      end

      if (in_end) begin
        receiving <= 1'b0;
        capturing <= 1'b0;
        collecting <= 1'b0;
        in_operations <= 1'b0;
        command_at <= 1'b0;
        session_zone <= 1'b0;
        sequence_zone <= 1'b0;
        count_zone <= 1'b0;
        header_at <= 16'h0001;
      end
    end
  end

  // checks and counts of a request, read only after its end
  always_ff @(posedge clock) begin
    // the counts start after the fifteenth header byte; a shorter datagram fails its header check first
    if (ops_begin) begin
      op_at <= 12'h001;
      lane <= 4'h1;
      word_index <= '0;
      words_full <= 1'b0;
      ops_seen <= '0;
      op_bad <= 1'b0;
      reply_bytes <= 18'd16;
    end

    if (take) begin
      if (header_at[0]) begin
        magic_high_ok <= byte_magic_high;
        magic_ok <= 1'b0;
      end
      if (header_at[1]) magic_ok <= magic_high_ok && byte_magic_low;
      if (header_at[2]) version_ok <= byte_version;
      if (header_at[3]) begin
        command_open <= byte_open;
        command_close <= byte_close;
        command_bad <= byte_zero || byte_above_close;
      end
    end

    // operations, checked and counted as they pass
    if (take_operation) begin
      op_at <= {op_at[10:0], op_at[11]};
      lane <= {lane[2:0], lane[3]};
      if (lane[3] && !words_full) begin
        word_index <= word_index + 9'd1;
        words_full <= words_last;
      end
      if (op_at[0]) begin
        type_single <= byte_read || byte_write;
        type_block <= byte_block;
      end
      if (op_at[2]) begin
        count_high_zero <= byte_zero;
        count_high_one <= byte_one;
        count_high_bit <= in_data[0];
      end
      if (op_at[3]) begin
        capture_single <= count_high_zero && byte_one;
        capture_block <= (count_high_zero && !byte_zero) || (count_high_one && byte_zero);
        capture_bytes <= type_block ? {count_high_bit, in_data, 2'b00} + 11'd12 : 11'd12;
      end
      if (op_at[4]) begin
        reply_bytes <= reply_bytes + {7'h0, capture_bytes};
        if (type_single ? !capture_single : type_block ? !capture_block : 1'b1)
          op_bad <= 1'b1;
      end
      if (op_at[11])
        ops_seen <= ops_seen + 16'd1;
    end
  end

  // word_index changes every fourth byte at most, so its compare may lag a cycle
  always_ff @(posedge clock) words_last <= word_index == 9'h1FE;

  // request fields and stored words; a field is read only after a request has filled it
  always_ff @(posedge clock) begin
    if (take && !receiving)
      crc <= '1;
    // A header zone is set only by a taken byte after the first and cleared with collecting,
    // so it implies collecting, and the field enables leave collecting out (its route into
    // them missed clk_eth by 1.6 ns on seed 3 of the seventeenth full run). The bridge
    // testbench checks the implication in every cycle.
    if (in_valid) begin
      if (command_at) request_command <= in_data[6:0];
      if (session_zone) request_session <= {request_session[23:0], in_data};
      if (sequence_zone) request_sequence <= {request_sequence[23:0], in_data};
      if (count_zone) request_op_count <= {request_op_count[7:0], in_data};
    end
    if (take_operation)
      crc <= crc_next;
    if (take_word) begin
      shift <= {shift[15:0], in_data};
      capture_data <= {shift, in_data};
    end
    if (sender_end) begin
      request_mac <= source_mac;
      request_ip <= source_ip;
      request_port <= source_port;
    end
  end

  // request checks, free running on registers that hold while the request is pending
  logic [1:0] op_count_equal = '0;
  logic       reply_too_long = 1'b0, malformed_body = 1'b0, header_bad = 1'b0, no_operations = 1'b0, one_operation = 1'b0;
  logic [1:0] reply_above = '0;

  always_ff @(posedge clock) begin
    op_count_equal <= {ops_seen[15:8] == request_op_count[15:8], ops_seen[7:0] == request_op_count[7:0]};
    reply_above <= {reply_bytes[17:11] != 7'd0, reply_bytes[10:0] > REPLY_LIMIT[10:0]};
    reply_too_long <= |reply_above;
    malformed_body <= op_bad || !op_at[0] || op_count_equal != 2'b11 || reply_too_long;
    header_bad <= !version_ok || !operations || command_bad;
    no_operations <= request_op_count == 16'd0;
    one_operation <= request_op_count == 16'd1;
  end

  // client table
  logic [CLIENTS-1:0] entry_valid = '0;
  logic [31:0] entry_ip [CLIENTS];
  initial foreach (entry_ip[i]) entry_ip[i] = '0;
  logic [15:0] entry_port [CLIENTS];
  initial foreach (entry_port[i]) entry_port[i] = '0;
  logic [1:0] entry_age [CLIENTS];
  initial foreach (entry_age[i]) entry_age[i] = 2'(i);
  logic [31:0] session_counter = '0;

  // the address and port compares are split by byte and registered, and the choice of the entry
  // is registered too; a request waits in LOOKUP and CHOOSE for them
  logic [5:0] entry_equal [CLIENTS];
  initial foreach (entry_equal[i]) entry_equal[i] = '0;
  logic [CLIENTS-1:0] hit = '0;

  always_ff @(posedge clock)
    for (int i = 0; i < CLIENTS; i++) begin
      for (int b = 0; b < 4; b++)
        entry_equal[i][b] <= entry_ip[i][8*b +: 8] == request_ip[8*b +: 8];
      for (int b = 0; b < 2; b++)
        entry_equal[i][4 + b] <= entry_port[i][8*b +: 8] == request_port[8*b +: 8];
      hit[i] <= entry_valid[i] && &entry_equal[i];
    end

  // session words of the selected client: session, last sequence, crc of its operations, cached reply length
  logic [31:0] entry_session = '0, entry_sequence = '0, entry_crc = '0, expected_sequence = '0;
  logic entry_cached = 1'b1, entry_dirty = 1'b0;
  logic [10:0] entry_length = '0;

  // each multi-cycle step has its own one-hot phase, which runs out by itself, so a phase bit
  // alone enables the registers of that step
  logic [5:0] fetch_phase = '0;
  logic [3:0] header_phase = '0, store_phase = '0;
  logic header_commit = 1'b0;

  logic found, free_found;
  logic [1:0] found_index, free_index, oldest_index, client = '0, next_client, chosen = '0, client_age = '0;
  logic [CLIENTS-1:0] chosen_select = '0;
  logic [CLIENTS-1:0] client_select = '0;
  logic [3:0] session_equal = '0, sequence_equal = '0, expected_equal = '0, crc_equal = '0;
  logic found_r = 1'b0, same_session_r = 1'b0, replay_r = 1'b0, next_in_order_r = 1'b0, malformed_r = 1'b0, header_bad_r = 1'b0;
  logic command_open_r = 1'b0, command_close_r = 1'b0, touching = 1'b0;

  // outcome bits are high in DECIDE only
  typedef enum int {
    MALFORMED_HEADER, OPENED, NO_SESSION, CLOSED, REPLAYED, OUT_OF_ORDER, MALFORMED_BODY, EXECUTED
  } outcome_t;
  logic [7:0] outcome = '0, verdict;
  logic [CLIENTS-1:0] entry_open = '0;
  logic opening = 1'b0;

  always_comb begin
    found = 1'b0;
    found_index = '0;
    free_found = 1'b0;
    free_index = '0;
    for (int i = CLIENTS - 1; i >= 0; i--) begin
      if (hit[i]) begin
        found = 1'b1;
        found_index = 2'(i);
      end
      if (!entry_valid[i]) begin
        free_found = 1'b1;
        free_index = 2'(i);
      end
    end

    // The ages are always a permutation of 0 to 3, so exactly one entry is the oldest and its
    // index is an OR of the age compares. A search for it took seven LUT levels.
    oldest_index[0] = entry_age[1] == 2'd3 || entry_age[3] == 2'd3;
    oldest_index[1] = entry_age[2] == 2'd3 || entry_age[3] == 2'd3;
  end

  // The choice without a hit, a free entry or else the oldest, depends on the valid bits and
  // the ages alone. A request changes them in DECIDE and in its touch, several cycles before
  // the next request reaches CHOOSE, so that choice is a register loaded in every cycle and
  // only the hit is decided in the cycle itself (the ages reached the chosen entry through six
  // LUT levels and a 3.4 ns route on seed 2 of the twenty-second full run). The bridge
  // testbench checks in every CHOOSE that the register equals the choice on present values.
  logic [1:0] spare_choice = '0, spare_choice_now;

  assign spare_choice_now = free_found ? free_index : oldest_index;

  always_ff @(posedge clock) spare_choice <= spare_choice_now;

  assign next_client = found ? found_index : spare_choice;

  always_ff @(posedge clock) begin
    chosen <= next_client;
    for (int i = 0; i < CLIENTS; i++)
      chosen_select[i] <= next_client == 2'(i);
  end

  // one outcome bit is set, so the actions of DECIDE need no priority chain
  always_comb begin
    verdict = '0;
    if (header_bad_r)
      verdict[MALFORMED_HEADER] = 1'b1;
    else if (command_open_r)
      verdict[OPENED] = 1'b1;
    else if (!found_r || !same_session_r)
      verdict[NO_SESSION] = 1'b1;
    else if (command_close_r)
      verdict[CLOSED] = 1'b1;
    else if (replay_r)
      verdict[REPLAYED] = 1'b1;
    else if (!next_in_order_r)
      verdict[OUT_OF_ORDER] = 1'b1;
    else if (malformed_r)
      verdict[MALFORMED_BODY] = 1'b1;
    else
      verdict[EXECUTED] = 1'b1;
  end

  // a copy of the open outcome for the session words, apart from the fan-out of outcome
  (* keep *) always_ff @(posedge clock) opening <= state == RESOLVE && verdict[OPENED];

  // every outcome but a refused header, session or a close moves the client to the front
  always_ff @(posedge clock) begin
    outcome <= state == RESOLVE ? verdict : '0;
    for (int i = 0; i < CLIENTS; i++)
      entry_open[i] <= state == RESOLVE && verdict[OPENED] && client_select[i];
    touching <= state == RESOLVE && !header_bad_r && (command_open_r || (found_r && same_session_r && !command_close_r));
  end

  // memory writes of the engine take three registered steps: the address and a one-hot source,
  // two halves of the word, then the word, so no state decode lies in front of the data multiplexer
  localparam int FROM_ACCESS = 0;
  localparam int FROM_TYPE = 1;
  localparam int FROM_ADDRESS = 2;
  localparam int FROM_DATA = 3;
  localparam int FROM_HEADER = 4;
  localparam int FROM_STORE = 8;
  localparam int SOURCES = 12;

  logic        write_go = 1'b0, write_step = 1'b0;
  logic [10:0] write_address = '0, step_address = '0, engine_read_address;
  logic [31:0] engine_write_data = '0, write_word, write_word_low, step_word = '0, step_word_low = '0;
  logic [SOURCES-1:0] write_from = '0;
  logic [10:0] reply_pointer = '0, data_pointer = '0, header_base = 11'h704, client_slot = '0;
  logic [10:0] reply_next = '0, reply_after = '0, reply_data_start = '0;
  logic [15:0] ops_left = '0;
  logic        last_op = 1'b0;
  logic [8:0]  words_left = '0;
  logic        last_word = 1'b0;
  logic [7:0]  op_type = '0;
  logic        op_read = 1'b0, op_write = 1'b0, op_block = 1'b0;
  logic [15:0] op_count = '0;
  logic [31:0] op_address = '0, data_field = '0;
  logic [7:0]  op_status = '0;
  logic [31:0] header_session = '0, header_sequence = '0;
  logic [15:0] header_op_count = '0;
  logic [7:0]  header_status = 8'h02;
  logic        header_execute = 1'b0;
  logic [10:0] stream_base = '0, stream_length = '0;
  logic        stream_start = 1'b0;
  logic        touch = 1'b0;
  logic [CLIENTS-1:0] touch_select = '0;
  logic [1:0]  touch_age = '0;

  // The register file's done pulse is registered here first and the engine acts on the copy,
  // a cycle later. The register file holds the status and the read data from its done pulse
  // to the next request, so the copy sees them unchanged. On seed 1 of the eighteenth full
  // run the pulse reached the 32 enables of the access address over a 9.2 ns route.
  logic access_done_near = 1'b0;

  (* keep *) always_ff @(posedge clock) access_done_near <= !reset_engine && access_done;

  // a memory write in every cycle of the writing states, and for each word of a block read
  always_ff @(posedge clock)
    write_go <= !reset_engine && (state == FILL || state == WRITE_TYPE || state == WRITE_ADDRESS
                                  || state == WRITE_DATA || state == HEADER || state == STORE
                                  || (state == ACCESS_WAIT && access_done_near && op_block));

  // the address and the source of a memory write, by state; they count only with write_go
  always_ff @(posedge clock) begin
    write_from <= '0;
    write_from[FROM_ACCESS] <= state == ACCESS_WAIT && access_status == 3'd0;
    write_from[FROM_TYPE] <= state == WRITE_TYPE;
    write_from[FROM_ADDRESS] <= state == WRITE_ADDRESS;
    write_from[FROM_DATA] <= state == WRITE_DATA;
    if (state == HEADER)
      write_from[FROM_HEADER +: 4] <= header_phase;
    if (state == STORE)
      write_from[FROM_STORE +: 4] <= store_phase;

    case (state)
      ACCESS_WAIT, FILL: write_address <= data_pointer;
      WRITE_TYPE: write_address <= reply_pointer;
      WRITE_ADDRESS: write_address <= reply_next;
      WRITE_DATA: write_address <= reply_after;
      HEADER: write_address <= header_base | {9'h0, header_phase[3] || header_phase[2], header_phase[3] || header_phase[1]};
      STORE: write_address <= CLIENT_BASE | {7'h0, client, store_phase[3] || store_phase[2], store_phase[3] || store_phase[1]};
      default: ;
    endcase
  end

  always_comb begin
    write_word = '0;
    if (write_from[FROM_ACCESS]) write_word = write_word | access_read_data;
    if (write_from[FROM_TYPE]) write_word = write_word | {op_type, op_status, op_count};
    if (write_from[FROM_ADDRESS]) write_word = write_word | op_address;
    if (write_from[FROM_DATA]) write_word = write_word | data_field;
    if (write_from[FROM_HEADER]) write_word = write_word | {MAGIC, VERSION, 1'b1, request_command};
    if (write_from[FROM_HEADER + 1]) write_word = write_word | header_session;
    write_word_low = '0;
    if (write_from[FROM_HEADER + 2]) write_word_low = write_word_low | header_sequence;
    if (write_from[FROM_HEADER + 3]) write_word_low = write_word_low | {header_op_count, header_status, 8'h00};
    if (write_from[FROM_STORE]) write_word_low = write_word_low | entry_session;
    if (write_from[FROM_STORE + 1]) write_word_low = write_word_low | entry_sequence;
    if (write_from[FROM_STORE + 2]) write_word_low = write_word_low | entry_crc;
    if (write_from[FROM_STORE + 3]) write_word_low = write_word_low | {20'h0, entry_cached, entry_length};
  end

  always_ff @(posedge clock) begin
    if (reset_engine) begin
      write_step <= 1'b0;
    end else begin
      write_step <= write_go;
    end
  end

  always_ff @(posedge clock) begin
    step_address <= write_address;
    step_word <= write_word;
    step_word_low <= write_word_low;
    engine_write_data <= step_word | step_word_low;
  end

  // least recently used order
  logic [1:0] age_next [CLIENTS];

  always_comb
    for (int i = 0; i < CLIENTS; i++)
      if (touch_select[i])
        age_next[i] = 2'd0;
      else if (entry_age[i] < touch_age)
        age_next[i] = entry_age[i] + 2'd1;
      else
        age_next[i] = entry_age[i];

  always_ff @(posedge clock)
    for (int i = 0; i < CLIENTS; i++)
      if (reset_engine)
        entry_age[i] <= 2'(i);
      else if (touch)
        entry_age[i] <= age_next[i];

  // the words of an operation's reply, a few cycles after reply_pointer is set
  always_ff @(posedge clock) begin
    reply_next <= reply_pointer + 11'd1;
    reply_after <= reply_pointer + 11'd2;
    reply_data_start <= reply_pointer + 11'd3;
  end

  // the address and port of an entry count only while the entry is valid, so they have no reset
  always_ff @(posedge clock)
    for (int i = 0; i < CLIENTS; i++)
      if (entry_open[i]) begin
        entry_ip[i] <= request_ip;
        entry_port[i] <= request_port;
      end

  // session words of the selected client, loaded before they are read; the dirty flag and the
  // session counter are reset
  always_ff @(posedge clock) begin
    // words arrive three cycles after their address is registered, the first in fetch_phase[2]
    if (fetch_phase[2]) entry_session <= memory_read_data;
    if (fetch_phase[3]) entry_sequence <= memory_read_data;
    if (fetch_phase[4]) begin
      entry_crc <= memory_read_data;
      expected_sequence <= entry_sequence + 32'd1;
    end
    if (fetch_phase[5])
      {entry_cached, entry_length} <= memory_read_data[11:0];

    if (opening) begin
      entry_session <= session_counter;
      entry_sequence <= '0;
      entry_cached <= 1'b0;
    end

    if (header_commit) begin
      entry_sequence <= request_sequence;
      entry_crc <= crc;
      entry_cached <= 1'b1;
      entry_length <= reply_bytes[10:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset_engine) begin
      entry_dirty <= 1'b0;
      session_counter <= session_seed;
    end else begin
      // a new session replaces any earlier one of the same address and port
      if (opening) begin
        entry_dirty <= 1'b1;
        session_counter <= session_counter + 32'd1;
      end
      if (store_phase[3])
        entry_dirty <= 1'b0;
    end
  end

  // the last header word of an executed request also commits the session words
  always_ff @(posedge clock)
    header_commit <= !reset_engine && header_phase[2] && header_execute;

  // engine control, reset
  always_ff @(posedge clock) begin
    if (reset_engine) begin
      state <= IDLE;
      pending <= 1'b0;
      entry_valid <= '0;
      fetch_phase <= '0;
      header_phase <= '0;
      store_phase <= '0;
      stream_start <= 1'b0;
      send_start <= 1'b0;
      access_request <= 1'b0;
      touch <= 1'b0;
    end else begin
      stream_start <= 1'b0;
      send_start <= 1'b0;
      access_request <= 1'b0;
      touch <= touching;
      fetch_phase <= fetch_phase << 1;
      header_phase <= header_phase << 1;
      store_phase <= store_phase << 1;

      if (request_complete)
        pending <= 1'b1;

      case (state)
        IDLE:
          if (pending)
            state <= LOOKUP;

        LOOKUP:
          state <= CHOOSE;

        CHOOSE:
          state <= SELECT;

        SELECT: begin
          fetch_phase <= 6'h01;
          state <= FETCH;
        end

        FETCH:
          if (fetch_phase[5])
            state <= CHECK;

        CHECK:
          state <= COMPARE;

        COMPARE:
          state <= RESOLVE;

        RESOLVE:
          state <= DECIDE;

        DECIDE: begin
          header_phase <= 4'h1;
          state <= HEADER;
          if (outcome[CLOSED])
            entry_valid <= entry_valid & ~client_select;
          if (outcome[OPENED])
            entry_valid <= entry_valid | client_select;
          if (outcome[REPLAYED]) begin
            header_phase <= '0;
            state <= SEND;
          end
          if (outcome[EXECUTED] && !no_operations) begin
            header_phase <= '0;
            state <= READ_TYPE;
          end
        end

        READ_TYPE:
          state <= READ_WAIT;

        READ_WAIT:
          state <= READ_ADDRESS;

        READ_ADDRESS:
          state <= READ_DATA;

        READ_DATA:
          state <= READ_LAST;

        READ_LAST:
          state <= ACCESS;

        ACCESS: begin
          access_request <= 1'b1;
          state <= ACCESS_WAIT;
        end

        ACCESS_WAIT:
          if (access_done_near) begin
            if (last_word)
              state <= WRITE_TYPE;
            else if (access_status == 3'd0)
              state <= ACCESS;
            else
              state <= FILL;
          end

        // words after a failed block read are zero and are not read
        FILL:
          if (last_word)
            state <= WRITE_TYPE;

        WRITE_TYPE:
          state <= WRITE_ADDRESS;

        WRITE_ADDRESS:
          state <= WRITE_DATA;

        WRITE_DATA: begin
          if (last_op) begin
            header_phase <= 4'h1;
            state <= HEADER;
          end else
            state <= READ_TYPE;
        end

        HEADER: begin
          if (header_phase[3]) begin
            if (entry_dirty || header_execute) begin
              store_phase <= 4'h1;
              state <= STORE;
            end else
              state <= SEND;
          end
        end

        STORE:
          if (store_phase[3])
            state <= SEND;

        // the last memory write lands three cycles later, at another address than the first read of the stream
        SEND: begin
          send_start <= 1'b1;
          stream_start <= 1'b1;
          pending <= 1'b0;
          state <= SENDING;
        end

        SENDING:
          if (send_done)
            state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // Engine reads: the session words of the client from SELECT on, the request from DECIDE on.
  // The address counts up in every cycle of FETCH, where the words after the fourth are not used,
  // and in READ_TYPE, READ_WAIT and WRITE_DATA.
  always_ff @(posedge clock)
    if (state == SELECT)
      engine_read_address <= CLIENT_BASE | {7'h0, chosen, 2'd0};
    else if (outcome[EXECUTED])
      engine_read_address <= REQUEST_BASE;
    else if (state == FETCH || state == READ_TYPE || state == READ_WAIT || state == WRITE_DATA)
      engine_read_address <= engine_read_address + 11'd1;

  // The data field loads from registered state flags. The state decode drove its 32 inputs
  // over one long route, which limited clk_eth to 107 MHz on one seed. request_data is high
  // exactly in READ_LAST and read_waiting exactly in ACCESS_WAIT of a read operation.
  logic request_data = 1'b0, read_waiting = 1'b0;

  always_ff @(posedge clock) begin
    request_data <= !reset_engine && state == READ_DATA;
    read_waiting <= !reset_engine && ((state == ACCESS && op_read) || (read_waiting && !access_done_near));
  end

  // The word of an access is checked against its status a cycle ahead, in every cycle, so the
  // data field's load from the reply memory passes a two-way select only (the memory's output
  // reached it through the status check on seed 1 of the twenty-first full run). The register
  // file holds its read data and status from its done pulse until the next request, so
  // access_word equals the checked word when access_done_near loads it; the bridge testbench
  // checks that in every load.
  logic [31:0] access_word = '0;

  always_ff @(posedge clock)
    access_word <= access_good ? access_read_data : 32'h0;

  always_ff @(posedge clock)
    if (request_data)
      data_field <= memory_read_data;
    else if (read_waiting && access_done_near)
      data_field <= access_word;

  // engine data; every register is loaded before a decision reads it, so none has a reset
  always_ff @(posedge clock) begin
    if (touching) begin
      touch_select <= client_select;
      touch_age <= client_age;
    end

    case (state)
      SELECT: begin
        client <= chosen;
        client_select <= chosen_select;
      end

      FETCH:
        if (fetch_phase[0]) begin
          client_slot <= slot_base(client);
          client_age <= entry_age[client];
        end

      // word compares by byte, combined in COMPARE
      CHECK:
        for (int b = 0; b < 4; b++) begin
          session_equal[b] <= entry_session[8*b +: 8] == request_session[8*b +: 8];
          sequence_equal[b] <= entry_sequence[8*b +: 8] == request_sequence[8*b +: 8];
          expected_equal[b] <= expected_sequence[8*b +: 8] == request_sequence[8*b +: 8];
          crc_equal[b] <= entry_crc[8*b +: 8] == crc[8*b +: 8];
        end

      COMPARE: begin
        found_r <= |hit;
        same_session_r <= &session_equal;
        replay_r <= entry_cached && &sequence_equal && &crc_equal;
        next_in_order_r <= &expected_equal;
        malformed_r <= malformed_body;
        header_bad_r <= header_bad;
        command_open_r <= command_open;
        command_close_r <= command_close;
      end

      DECIDE: begin
        header_base <= SCRATCH_BASE;
        header_session <= request_session;
        header_sequence <= request_sequence;
        header_op_count <= '0;
        header_status <= STATUS_DONE;
        header_execute <= 1'b0;
        if (outcome[MALFORMED_HEADER] || outcome[MALFORMED_BODY])
          header_status <= STATUS_MALFORMED;
        if (outcome[NO_SESSION])
          header_status <= STATUS_NO_SESSION;
        if (outcome[OUT_OF_ORDER]) begin
          header_status <= STATUS_WRONG_SEQUENCE;
          header_sequence <= expected_sequence;
        end
        if (outcome[OPENED]) begin
          header_session <= session_counter;
          header_sequence <= '0;
        end
        if (outcome[REPLAYED]) begin
          stream_base <= client_slot;
          stream_length <= entry_length;
        end
        if (outcome[EXECUTED]) begin
          header_base <= client_slot;
          header_op_count <= request_op_count;
          header_execute <= 1'b1;
          reply_pointer <= client_slot | 11'd4;
          ops_left <= request_op_count;
          last_op <= one_operation;
        end
      end


      READ_ADDRESS: begin
        op_type <= memory_read_data[31:24];
        op_count <= memory_read_data[15:0];
      end

      READ_DATA: begin
        op_read <= op_type == OP_READ;
        op_write <= op_type == OP_WRITE;
        op_block <= op_type == OP_BLOCK;
        op_address <= memory_read_data;
        access_address <= memory_read_data;
        data_pointer <= reply_data_start;
      end

      READ_LAST: begin
        access_write_data <= memory_read_data;
        words_left <= op_block ? op_count[8:0] : 9'd1;
        last_word <= !op_block || op_count[8:0] == 9'd1;
        op_status <= STATUS_DONE;
      end

      ACCESS:
        access_write <= op_write;

      ACCESS_WAIT:
        if (access_done_near) begin
          op_status <= {5'h0, access_status};
          access_address <= access_address + 32'd1;
          words_left <= words_left - 9'd1;
          last_word <= words_left == 9'd2;
          if (op_block)
            data_pointer <= data_pointer + 11'd1;
        end

      FILL: begin
        data_pointer <= data_pointer + 11'd1;
        words_left <= words_left - 9'd1;
        last_word <= words_left == 9'd2;
      end

      WRITE_DATA: begin
        reply_pointer <= data_pointer;
        ops_left <= ops_left - 16'd1;
        last_op <= ops_left == 16'd2;
      end

      HEADER:
        if (header_phase[3]) begin
          stream_base <= header_base;
          stream_length <= header_execute ? reply_bytes[10:0] : 11'd16;
        end

      default: ;
    endcase
  end

  assign send_mac = request_mac;
  assign send_ip = request_ip;
  assign send_port = request_port;
  assign send_length = stream_length;
  assign idle = state == IDLE && !pending && !receiving;

  // reply stream, one word read ahead, bytes shifted out from the top of the current word
  logic        streaming = 1'b0, current_valid = 1'b0, next_valid = 1'b0;
  logic [1:0]  read_pending = '0;
  logic [31:0] current_word = '0, next_word = '0;
  logic [1:0]  byte_select = '0;
  logic [10:0] stream_address, bytes_left = '0;
  logic        bytes_one = 1'b0, bytes_two = 1'b0;
  logic [9:0]  stream_words = '0;
  logic        words_remain = 1'b0;
  logic        stream_read;
  logic        produce, word_finished, finishing = 1'b0;
  logic        length_one = 1'b0, length_two = 1'b0, length_zero = 1'b0;

  // the length is set at least a cycle before the stream starts
  always_ff @(posedge clock) begin
    length_one <= stream_length == 11'd1;
    length_two <= stream_length == 11'd2;
    length_zero <= stream_length == 11'd0;
  end

  // The bytes cross from the word buffer by the memory to the transmitter side through a
  // registered byte, a queue of eight and an output register. The word buffer sends a byte
  // only with a credit for a free queue entry, and the credit comes back, registered, when
  // the output register takes the entry, so every path between the two sides starts and ends
  // at a register. The credit loop is four cycles, so eight entries keep a byte per cycle.
  localparam int QUEUE = 8;
  logic       has_credit = 1'b1, credit_return = 1'b0;
  logic [3:0] credits = 4'h8, credits_next;
  logic       send_valid = 1'b0, send_last = 1'b0;
  logic [7:0] send_byte = '0;
  logic       out_valid = 1'b0, out_last = 1'b0;
  logic [7:0] out_byte = '0;

  // The read decision takes its own copy of next_valid, so the original stays with the word
  // registers that it enables and the copy with the read counters (on seed 1 of the
  // fifteenth full run next_valid reached both over routes of 3.8 and 4.8 ns).
  logic next_valid_read = 1'b0;

  // The read decision is a register, loaded with the same test on the next values of its
  // inputs, so the enables of the read counters and of the memory ports' address copies start
  // at a flip-flop (three LUTs ran between next_valid_read and those enables, with clk_eth
  // missed there on seeds 1 and 3 of the seventeenth full run). stream_read_now is the test
  // on the present values; it drives nothing, and the bridge testbench compares the two in
  // every cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  logic stream_read_now;
  /* verilator lint_on UNUSEDSIGNAL */
  logic streaming_next, words_remain_next, next_valid_read_next;
  logic [1:0] read_pending_next;

  assign stream_read_now = streaming && read_pending == 2'b00 && !next_valid_read && words_remain;

  always_comb begin
    if (reset_stream) begin
      streaming_next = 1'b0;
      read_pending_next = '0;
      words_remain_next = 1'b0;
    end else if (stream_start) begin
      streaming_next = 1'b1;
      read_pending_next = '0;
      words_remain_next = !length_zero;
    end else begin
      streaming_next = streaming && !(produce && bytes_one);
      read_pending_next = {read_pending[0], stream_read};
      words_remain_next = stream_read ? stream_words != 10'd1 : words_remain;
    end
    if (reset_stream || stream_start)
      next_valid_read_next = 1'b0;
    else if ((!current_valid || word_finished) && next_valid_read)
      next_valid_read_next = 1'b0;
    else if (read_pending[1])
      next_valid_read_next = 1'b1;
    else
      next_valid_read_next = next_valid_read;
  end

  initial stream_read = 1'b0;

  always_ff @(posedge clock)
    stream_read <= streaming_next && read_pending_next == 2'b00 && !next_valid_read_next
                   && words_remain_next;

  (* keep *) always_ff @(posedge clock)
    if (reset_stream || stream_start)
      next_valid_read <= 1'b0;
    else if ((!current_valid || word_finished) && next_valid_read)
      next_valid_read <= 1'b0;
    else if (read_pending[1])
      next_valid_read <= 1'b1;
  assign produce = streaming && current_valid && has_credit;
  assign word_finished = produce && finishing;
  assign stream_valid = out_valid;
  assign stream_data = out_byte;
  assign stream_last = out_last;

  always_ff @(posedge clock) begin
    if (reset_stream) begin
      streaming <= 1'b0;
      read_pending <= '0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      byte_select <= '0;
      finishing <= 1'b0;
      stream_address <= '0;
      bytes_left <= '0;
      bytes_one <= 1'b0;
      bytes_two <= 1'b0;
      stream_words <= '0;
      words_remain <= 1'b0;
    end else if (stream_start) begin
      streaming <= 1'b1;
      read_pending <= '0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      byte_select <= '0;
      finishing <= length_one;
      stream_address <= stream_base;
      bytes_left <= stream_length;
      bytes_one <= length_one;
      bytes_two <= length_two;
      stream_words <= {1'b0, stream_length[10:2]} + {9'h0, stream_length[1:0] != 2'd0};
      words_remain <= !length_zero;
    end else begin
      read_pending <= {read_pending[0], stream_read};
      if (stream_read) begin
        stream_address <= stream_address + 11'd1;
        stream_words <= stream_words - 10'd1;
        words_remain <= stream_words != 10'd1;
      end
      if (read_pending[1])
        next_valid <= 1'b1;

      if (produce) begin
        bytes_left <= bytes_left - 11'd1;
        bytes_one <= bytes_two;
        bytes_two <= bytes_left == 11'd3;
        byte_select <= word_finished ? 2'd0 : byte_select + 2'd1;
        finishing <= (!finishing && byte_select == 2'd2) || bytes_two;
        if (bytes_one)
          streaming <= 1'b0;
      end
      if ((!current_valid || word_finished) && next_valid) begin
        current_valid <= 1'b1;
        next_valid <= 1'b0;
      end else if (word_finished) begin
        current_valid <= 1'b0;
      end
    end
  end

  // The word register's enable and select come from registers with one gate between:
  // with the current word valid the enable is produce, and a finishing produce selects the
  // next word (when none is waiting the current word becomes invalid and its contents do not
  // matter); with no current word the enable is next_valid and the select the next word.
  // This is the same load as the current_valid update above, without produce in the select.
  // The enable is a register too, loaded with the same test on the next values of the
  // stream registers (one LUT and a 3.5 ns route to the 32 enables missed clk_eth on seed 1
  // of the seventeenth full run); word_enable_now is the test on the present values, which
  // drives nothing and which the bridge testbench compares with it in every cycle.
  logic word_enable, word_select_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic word_enable_now;
  /* verilator lint_on UNUSEDSIGNAL */
  logic current_valid_next, next_valid_next;

  assign word_enable_now = produce || (next_valid && !current_valid);
  assign word_select_next = !current_valid || finishing;

  always_comb begin
    if (reset_stream || stream_start) begin
      current_valid_next = 1'b0;
      next_valid_next = 1'b0;
    end else if ((!current_valid || word_finished) && next_valid) begin
      current_valid_next = 1'b1;
      next_valid_next = 1'b0;
    end else begin
      current_valid_next = current_valid && !word_finished;
      next_valid_next = next_valid || read_pending[1];
    end
  end

  initial word_enable = 1'b0;

  always_ff @(posedge clock)
    word_enable <= (streaming_next && current_valid_next && (reset_stream || credits_next != 4'd0))
                   || (next_valid_next && !current_valid_next);

  always_ff @(posedge clock) begin
    if (read_pending[1])
      next_word <= memory_read_data;
    if (word_enable)
      current_word <= word_select_next ? next_word : current_word << 8;
  end

  assign credits_next = credits - 4'(produce) + 4'(credit_return);

  always_ff @(posedge clock) begin
    if (reset_stream) begin
      credits <= 4'(QUEUE);
      has_credit <= 1'b1;
      send_valid <= 1'b0;
    end else begin
      credits <= credits_next;
      has_credit <= credits_next != 4'd0;
      send_valid <= produce;
    end
    send_byte <= current_word[31:24];
    send_last <= bytes_one;
  end

  // Transmitter side, with a reset register of its own. A stream ends only when its last
  // byte has left, so the queue is empty and every credit home when the next one starts.
  logic       reset_output;
  logic [8:0] queue [QUEUE];
  logic [3:0] queue_write = '0, queue_read = '0;
  logic       queue_take;

  initial reset_output = 1'b1;
  (* keep *) always_ff @(posedge clock) reset_output <= reset;

  assign queue_take = queue_write != queue_read && (stream_ready || !out_valid);

  always_ff @(posedge clock)
    if (send_valid)
      queue[queue_write[2:0]] <= {send_last, send_byte};

  always_ff @(posedge clock) begin
    if (reset_output) begin
      queue_write <= '0;
      queue_read <= '0;
      out_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (send_valid)
        queue_write <= queue_write + 4'd1;
      credit_return <= queue_take;
      if (queue_take) begin
        queue_read <= queue_read + 4'd1;
        out_valid <= 1'b1;
      end else if (stream_ready) begin
        out_valid <= 1'b0;
      end
    end
    if (queue_take)
      {out_last, out_byte} <= queue[queue_read[2:0]];
  end

  // Per-lane copies of the registers that drive the memory ports, each updated exactly as its
  // original above; keep stops synthesis from merging them back into one.
  for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : port_copy
    logic        engine_write_c = 1'b0, capture_write_c = 1'b0, streaming_c = 1'b0;
    logic [10:0] engine_write_address_c = '0, capture_address_c = 11'h600, stream_address_c = '0, engine_read_address_c = 11'h7e0;

    (* keep *) always_ff @(posedge clock) begin
      engine_write_c <= reset_engine ? 1'b0 : write_step;
      engine_write_address_c <= step_address;
      capture_write_c <= reset_capture ? 1'b0 : take_word && lane[3] && !words_full;
      if (take_word)
        capture_address_c <= REQUEST_BASE | {2'b00, word_index};
    end

    (* keep *) always_ff @(posedge clock)
      if (state == SELECT)
        engine_read_address_c <= CLIENT_BASE | {7'h0, chosen, 2'd0};
      else if (outcome[EXECUTED])
        engine_read_address_c <= REQUEST_BASE;
      else if (state == FETCH || state == READ_TYPE || state == READ_WAIT || state == WRITE_DATA)
        engine_read_address_c <= engine_read_address_c + 11'd1;

    (* keep *) always_ff @(posedge clock) begin
      if (reset_stream) begin
        streaming_c <= 1'b0;
        stream_address_c <= '0;
      end else if (stream_start) begin
        streaming_c <= 1'b1;
        stream_address_c <= stream_base;
      end else begin
        if (stream_read)
          stream_address_c <= stream_address_c + 11'd1;
        if (produce && bytes_one)
          streaming_c <= 1'b0;
      end
    end

    assign memory_write[byte_lane] = engine_write_c || capture_write_c;
    assign memory_write_address[byte_lane] = engine_write_c ? engine_write_address_c : capture_address_c;
    assign memory_write_data[8*byte_lane +: 8] = engine_write_c ? engine_write_data[8*byte_lane +: 8]
                                                                : capture_data[8*byte_lane +: 8];
    assign memory_read_address[byte_lane] = streaming_c ? stream_address_c : engine_read_address_c;
  end
endmodule
