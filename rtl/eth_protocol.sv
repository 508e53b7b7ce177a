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

  // replies to eth_udp
  output logic        send_start,
  output logic [47:0] send_mac,
  output logic [31:0] send_ip,
  output logic [15:0] send_port,
  output logic [10:0] send_length,
  input  logic        send_done,
  output logic        stream_valid,
  input  logic        stream_ready,
  output logic [7:0]  stream_data,

  // register file
  output logic        access_request,
  output logic        access_write,
  output logic [31:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [2:0]  access_status,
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
  logic        memory_write;
  logic [10:0] memory_write_address;
  logic [31:0] memory_write_data;
  logic [10:0] memory_read_address;
  logic [31:0] memory_read_data;

  // one block ram per byte lane, read through its output register two cycles after the address
  for (genvar lane = 0; lane < 4; lane++) begin : reply_memory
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
      .CLKA(clock), .CEA(1'b1), .OCEA(1'b1), .WEA(memory_write), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0),
      .ADA3(memory_write_address[0]), .ADA4(memory_write_address[1]), .ADA5(memory_write_address[2]),
      .ADA6(memory_write_address[3]), .ADA7(memory_write_address[4]), .ADA8(memory_write_address[5]),
      .ADA9(memory_write_address[6]), .ADA10(memory_write_address[7]), .ADA11(memory_write_address[8]),
      .ADA12(memory_write_address[9]), .ADA13(memory_write_address[10]),
      .DIA0(memory_write_data[8*lane]), .DIA1(memory_write_data[8*lane+1]), .DIA2(memory_write_data[8*lane+2]),
      .DIA3(memory_write_data[8*lane+3]), .DIA4(memory_write_data[8*lane+4]), .DIA5(memory_write_data[8*lane+5]),
      .DIA6(memory_write_data[8*lane+6]), .DIA7(memory_write_data[8*lane+7]), .DIA8(1'b0),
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
      .DOB0(read_lane[0]), .DOB1(read_lane[1]), .DOB2(read_lane[2]), .DOB3(read_lane[3]),
      .DOB4(read_lane[4]), .DOB5(read_lane[5]), .DOB6(read_lane[6]), .DOB7(read_lane[7]),
      .DOB8(), .DOB9(), .DOB10(), .DOB11(),
      .DOB12(), .DOB13(), .DOB14(),
      .DOB15(), .DOB16(), .DOB17()
    );
    // verilator lint_on PINCONNECTEMPTY

    assign memory_read_data[8*lane +: 8] = read_lane;
  end

  function automatic logic [10:0] slot_base(input logic [1:0] client);
    return {1'b0, client, 8'h00} + {2'b00, client, 7'h00};
  endfunction

  typedef enum logic [4:0] {
    IDLE, SELECT, FETCH, CHECK, RESOLVE, DECIDE, READ_TYPE, READ_WAIT, READ_ADDRESS, READ_DATA, READ_LAST, ACCESS, ACCESS_WAIT,
    FILL, WRITE_TYPE, WRITE_ADDRESS, WRITE_DATA, HEADER, STORE, SEND, SENDING
  } state_t;
  state_t state;

  // request capture
  logic        pending;
  logic        receiving, capturing, operations;
  logic [10:0] byte_count;
  logic [3:0]  op_byte;
  logic [23:0] shift;
  logic [8:0]  word_index;
  logic [7:0]  capture_type;
  logic        capture_single, capture_block;
  logic [10:0] capture_bytes;
  logic [15:0] ops_seen;
  logic        op_bad;
  logic [17:0] reply_bytes;
  logic [31:0] crc, crc_next;

  logic [15:0] request_magic;
  logic [7:0]  request_version, request_command;
  logic [31:0] request_session, request_sequence;
  logic [15:0] request_op_count;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic [15:0] request_port;

  logic        capture_write;
  logic [10:0] capture_address;
  logic [31:0] capture_data;

  eth_crc32 operations_crc (.crc_in(crc), .data(payload_data), .crc_out(crc_next));

  always_ff @(posedge clock) begin
    if (reset) begin
      receiving <= 1'b0;
      capturing <= 1'b0;
      operations <= 1'b0;
      byte_count <= '0;
      op_byte <= '0;
      shift <= '0;
      word_index <= '0;
      capture_type <= '0;
      capture_single <= 1'b0;
      capture_block <= 1'b0;
      capture_bytes <= '0;
      ops_seen <= '0;
      op_bad <= 1'b0;
      reply_bytes <= '0;
      crc <= '1;
      request_magic <= '0;
      request_version <= '0;
      request_command <= '0;
      request_session <= '0;
      request_sequence <= '0;
      request_op_count <= '0;
      request_mac <= '0;
      request_ip <= '0;
      request_port <= '0;
      capture_write <= 1'b0;
      capture_address <= '0;
      capture_data <= '0;
    end else begin
      capture_write <= 1'b0;

      if (payload_valid) begin
        receiving <= 1'b1;
        // a datagram that arrives while a request is pending is dropped and leaves it untouched
        if (!receiving) begin
          capturing <= !pending;
          if (!pending) begin
            operations <= 1'b0;
            byte_count <= 11'd1;
            op_byte <= '0;
            word_index <= '0;
            ops_seen <= '0;
            op_bad <= 1'b0;
            reply_bytes <= 18'd16;
            crc <= '1;
          end
        end else if (capturing) begin
          if (byte_count != 11'h7FF)
            byte_count <= byte_count + 11'd1;
          if (byte_count == 11'd15)
            operations <= 1'b1;
        end
      end

      if (payload_valid && (capturing || (!receiving && !pending))) begin
        // header fields
        if (!receiving || !operations)
          case (receiving ? byte_count[3:0] : 4'd0)
            4'd0: request_magic[15:8] <= payload_data;
            4'd1: request_magic[7:0] <= payload_data;
            4'd2: request_version <= payload_data;
            4'd3: request_command <= payload_data;
            4'd4, 4'd5, 4'd6, 4'd7: request_session <= {request_session[23:0], payload_data};
            4'd8, 4'd9, 4'd10, 4'd11: request_sequence <= {request_sequence[23:0], payload_data};
            4'd12, 4'd13: request_op_count <= {request_op_count[7:0], payload_data};
            default: ;
          endcase

        // operations, stored as words, checked and summed as they pass
        if (receiving && operations) begin
          crc <= crc_next;
          shift <= {shift[15:0], payload_data};
          op_byte <= op_byte == 4'd11 ? 4'd0 : op_byte + 4'd1;
          if (op_byte[1:0] == 2'd3 && word_index != 9'h1FF) begin
            capture_write <= 1'b1;
            capture_address <= REQUEST_BASE | {2'b00, word_index};
            capture_data <= {shift, payload_data};
            word_index <= word_index + 9'd1;
          end
          if (op_byte == 4'd0)
            capture_type <= payload_data;
          if (op_byte == 4'd3) begin
            capture_single <= {shift[7:0], payload_data} == 16'd1;
            capture_block <= {shift[7:0], payload_data} != 16'd0 && {shift[7:0], payload_data} <= 16'd256;
            capture_bytes <= capture_type == OP_BLOCK ? {shift[0], payload_data, 2'b00} + 11'd12 : 11'd12;
          end
          if (op_byte == 4'd4) begin
            reply_bytes <= reply_bytes + {7'h0, capture_bytes};
            case (capture_type)
              OP_READ, OP_WRITE: if (!capture_single) op_bad <= 1'b1;
              OP_BLOCK: if (!capture_block) op_bad <= 1'b1;
              default: op_bad <= 1'b1;
            endcase
          end
          if (op_byte == 4'd11)
            ops_seen <= ops_seen + 16'd1;
        end
      end

      if (payload_end) begin
        receiving <= 1'b0;
        capturing <= 1'b0;
        if (capturing) begin
          request_mac <= source_mac;
          request_ip <= source_ip;
          request_port <= source_port;
        end
      end
    end
  end

  // client table
  logic [CLIENTS-1:0] entry_valid;
  logic [31:0] entry_ip [CLIENTS];
  logic [15:0] entry_port [CLIENTS];
  logic [1:0] entry_age [CLIENTS];
  logic [31:0] session_counter;

  // session words of the selected client: session, last sequence, crc of its operations, cached reply length
  logic [31:0] entry_session, entry_sequence, entry_crc, expected_sequence;
  logic entry_cached, entry_dirty;
  logic [10:0] entry_length;
  logic [2:0] step;

  logic [CLIENTS-1:0] hit;
  logic found, free_found;
  logic [1:0] found_index, free_index, oldest_index, client, next_client;
  logic found_r, same_session_r, replay_r, next_in_order_r, malformed_r, header_bad_r;
  logic command_open_r, command_close_r, no_operations;

  typedef enum int {
    MALFORMED_HEADER, OPENED, NO_SESSION, CLOSED, REPLAYED, OUT_OF_ORDER, MALFORMED_BODY, EXECUTED
  } outcome_t;
  logic [7:0] outcome;

  always_comb begin
    found = 1'b0;
    found_index = '0;
    free_found = 1'b0;
    free_index = '0;
    oldest_index = '0;
    for (int i = CLIENTS - 1; i >= 0; i--) begin
      if (hit[i]) begin
        found = 1'b1;
        found_index = 2'(i);
      end
      if (!entry_valid[i]) begin
        free_found = 1'b1;
        free_index = 2'(i);
      end
      if (entry_age[i] == 2'd3)
        oldest_index = 2'(i);
    end
  end

  assign next_client = found ? found_index : free_found ? free_index : oldest_index;

  // execution, every memory access is registered
  logic        engine_write;
  logic [10:0] engine_write_address, engine_read_address;
  logic [31:0] engine_write_data;
  logic [10:0] reply_pointer, data_pointer, header_base, client_slot;
  logic [15:0] ops_left;
  logic [8:0]  words_left;
  logic [7:0]  op_type;
  logic        op_read, op_write, op_block;
  logic [15:0] op_count;
  logic [31:0] op_address, data_field;
  logic [7:0]  op_status;
  logic [31:0] header_session, header_sequence;
  logic [15:0] header_op_count;
  logic [7:0]  header_status;
  logic        header_execute;
  logic [10:0] stream_base, stream_length;
  logic        stream_start;
  logic        touch;
  logic [1:0]  touch_index;

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      pending <= 1'b0;
      entry_valid <= '0;
      for (int i = 0; i < CLIENTS; i++) begin
        entry_ip[i] <= '0;
        entry_port[i] <= '0;
        entry_age[i] <= 2'(i);
      end
      session_counter <= session_seed;
      entry_session <= '0;
      entry_sequence <= '0;
      entry_crc <= '0;
      expected_sequence <= '0;
      entry_cached <= 1'b0;
      entry_length <= '0;
      entry_dirty <= 1'b0;
      step <= '0;
      hit <= '0;
      client <= '0;
      found_r <= 1'b0;
      same_session_r <= 1'b0;
      replay_r <= 1'b0;
      next_in_order_r <= 1'b0;
      malformed_r <= 1'b0;
      header_bad_r <= 1'b0;
      command_open_r <= 1'b0;
      command_close_r <= 1'b0;
      no_operations <= 1'b0;
      outcome <= '0;
      engine_write <= 1'b0;
      engine_write_address <= '0;
      engine_write_data <= '0;
      engine_read_address <= '0;
      reply_pointer <= '0;
      data_pointer <= '0;
      header_base <= '0;
      client_slot <= '0;
      ops_left <= '0;
      words_left <= '0;
      op_type <= '0;
      op_read <= 1'b0;
      op_write <= 1'b0;
      op_block <= 1'b0;
      op_count <= '0;
      op_address <= '0;
      data_field <= '0;
      op_status <= '0;
      header_session <= '0;
      header_sequence <= '0;
      header_op_count <= '0;
      header_status <= '0;
      header_execute <= 1'b0;
      stream_base <= '0;
      stream_length <= '0;
      stream_start <= 1'b0;
      send_start <= 1'b0;
      access_request <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
      touch <= 1'b0;
      touch_index <= '0;
    end else begin
      stream_start <= 1'b0;
      send_start <= 1'b0;
      access_request <= 1'b0;
      engine_write <= 1'b0;
      touch <= 1'b0;

      if (payload_end && capturing && payload_good && request_magic == MAGIC)
        pending <= 1'b1;

      // least recently used order
      if (touch)
        for (int i = 0; i < CLIENTS; i++)
          if (i == int'(touch_index))
            entry_age[i] <= 2'd0;
          else if (entry_age[i] < entry_age[touch_index])
            entry_age[i] <= entry_age[i] + 2'd1;

      case (state)
        IDLE:
          if (pending) begin
            state <= SELECT;
            for (int i = 0; i < CLIENTS; i++)
              hit[i] <= entry_valid[i] && entry_ip[i] == request_ip && entry_port[i] == request_port;
          end

        SELECT: begin
          client <= next_client;
          client_slot <= slot_base(next_client);
          engine_read_address <= CLIENT_BASE | {7'h0, next_client, 2'd0};
          step <= '0;
          state <= FETCH;
        end

        // session words arrive three cycles after their address is registered
        FETCH: begin
          step <= step + 3'd1;
          engine_read_address <= CLIENT_BASE | {7'h0, client, step[1:0] + 2'd1};
          case (step)
            3'd2: entry_session <= memory_read_data;
            3'd3: entry_sequence <= memory_read_data;
            3'd4: begin
              entry_crc <= memory_read_data;
              expected_sequence <= entry_sequence + 32'd1;
            end
            3'd5: begin
              {entry_cached, entry_length} <= memory_read_data[11:0];
              state <= CHECK;
            end
            default: ;
          endcase
        end

        CHECK: begin
          found_r <= found;
          same_session_r <= entry_session == request_session;
          replay_r <= entry_cached && request_sequence == entry_sequence && crc == entry_crc;
          next_in_order_r <= request_sequence == expected_sequence;
          malformed_r <= op_bad || op_byte != 4'd0 || ops_seen != request_op_count || reply_bytes > REPLY_LIMIT;
          header_bad_r <= request_version != VERSION || !operations || request_command == 8'd0
                          || request_command > CLOSE;
          command_open_r <= request_command == OPEN;
          command_close_r <= request_command == CLOSE;
          no_operations <= request_op_count == 16'd0;
          state <= RESOLVE;
        end

        // one outcome bit is set, so the actions below need no priority chain
        RESOLVE: begin
          outcome <= '0;
          if (header_bad_r)
            outcome[MALFORMED_HEADER] <= 1'b1;
          else if (command_open_r)
            outcome[OPENED] <= 1'b1;
          else if (!found_r || !same_session_r)
            outcome[NO_SESSION] <= 1'b1;
          else if (command_close_r)
            outcome[CLOSED] <= 1'b1;
          else if (replay_r)
            outcome[REPLAYED] <= 1'b1;
          else if (!next_in_order_r)
            outcome[OUT_OF_ORDER] <= 1'b1;
          else if (malformed_r)
            outcome[MALFORMED_BODY] <= 1'b1;
          else
            outcome[EXECUTED] <= 1'b1;
          state <= DECIDE;
        end

        DECIDE: begin
          header_base <= SCRATCH_BASE;
          step <= '0;
          header_session <= request_session;
          header_sequence <= request_sequence;
          header_op_count <= '0;
          header_status <= STATUS_DONE;
          header_execute <= 1'b0;
          state <= HEADER;
          if (outcome[MALFORMED_HEADER] || outcome[MALFORMED_BODY])
            header_status <= STATUS_MALFORMED;
          if (outcome[NO_SESSION])
            header_status <= STATUS_NO_SESSION;
          if (outcome[OUT_OF_ORDER]) begin
            header_status <= STATUS_WRONG_SEQUENCE;
            header_sequence <= expected_sequence;
          end
          if (outcome[CLOSED])
            entry_valid[client] <= 1'b0;
          if (outcome[REPLAYED] || outcome[OUT_OF_ORDER] || outcome[MALFORMED_BODY] || outcome[EXECUTED]
              || outcome[OPENED]) begin
            touch <= 1'b1;
            touch_index <= client;
          end

          // a new session replaces any earlier one of the same address and port
          if (outcome[OPENED]) begin
            entry_valid[client] <= 1'b1;
            entry_ip[client] <= request_ip;
            entry_port[client] <= request_port;
            entry_session <= session_counter;
            entry_sequence <= '0;
            entry_cached <= 1'b0;
            entry_dirty <= 1'b1;
            session_counter <= session_counter + 32'd1;
            header_session <= session_counter;
            header_sequence <= '0;
          end

          if (outcome[REPLAYED]) begin
            stream_base <= client_slot;
            stream_length <= entry_length;
            state <= SEND;
          end

          if (outcome[EXECUTED]) begin
            header_base <= client_slot;
            header_op_count <= request_op_count;
            header_execute <= 1'b1;
            engine_read_address <= REQUEST_BASE;
            reply_pointer <= client_slot | 11'd4;
            ops_left <= request_op_count;
            state <= no_operations ? HEADER : READ_TYPE;
          end
        end

        READ_TYPE: begin
          engine_read_address <= engine_read_address + 11'd1;
          state <= READ_WAIT;
        end

        READ_WAIT: begin
          engine_read_address <= engine_read_address + 11'd1;
          state <= READ_ADDRESS;
        end

        READ_ADDRESS: begin
          op_type <= memory_read_data[31:24];
          op_read <= memory_read_data[31:24] == OP_READ;
          op_write <= memory_read_data[31:24] == OP_WRITE;
          op_block <= memory_read_data[31:24] == OP_BLOCK;
          op_count <= memory_read_data[15:0];
          state <= READ_DATA;
        end

        READ_DATA: begin
          op_address <= memory_read_data;
          access_address <= memory_read_data;
          data_pointer <= reply_pointer + 11'd3;
          state <= READ_LAST;
        end

        READ_LAST: begin
          access_write_data <= memory_read_data;
          data_field <= memory_read_data;
          words_left <= op_block ? op_count[8:0] : 9'd1;
          op_status <= STATUS_DONE;
          state <= ACCESS;
        end

        ACCESS: begin
          access_request <= 1'b1;
          access_write <= op_write;
          state <= ACCESS_WAIT;
        end

        ACCESS_WAIT:
          if (access_done) begin
            op_status <= {5'h0, access_status};
            access_address <= access_address + 32'd1;
            words_left <= words_left - 9'd1;
            if (op_read)
              data_field <= access_status == 3'd0 ? access_read_data : 32'h0;
            if (op_block) begin
              engine_write <= 1'b1;
              engine_write_address <= data_pointer;
              engine_write_data <= access_status == 3'd0 ? access_read_data : 32'h0;
              data_pointer <= data_pointer + 11'd1;
            end
            if (words_left == 9'd1)
              state <= WRITE_TYPE;
            else
              state <= access_status == 3'd0 ? ACCESS : FILL;
          end

        // words after a failed block read are zero and are not read
        FILL: begin
          engine_write <= 1'b1;
          engine_write_address <= data_pointer;
          engine_write_data <= '0;
          data_pointer <= data_pointer + 11'd1;
          words_left <= words_left - 9'd1;
          if (words_left == 9'd1)
            state <= WRITE_TYPE;
        end

        WRITE_TYPE: begin
          engine_write <= 1'b1;
          engine_write_address <= reply_pointer;
          engine_write_data <= {op_type, op_status, op_count};
          state <= WRITE_ADDRESS;
        end

        WRITE_ADDRESS: begin
          engine_write <= 1'b1;
          engine_write_address <= reply_pointer + 11'd1;
          engine_write_data <= op_address;
          state <= WRITE_DATA;
        end

        WRITE_DATA: begin
          engine_write <= 1'b1;
          engine_write_address <= reply_pointer + 11'd2;
          engine_write_data <= data_field;
          reply_pointer <= data_pointer;
          engine_read_address <= engine_read_address + 11'd1;
          ops_left <= ops_left - 16'd1;
          state <= ops_left == 16'd1 ? HEADER : READ_TYPE;
        end

        HEADER: begin
          engine_write <= 1'b1;
          engine_write_address <= header_base | {9'h0, step[1:0]};
          case (step[1:0])
            2'd0: engine_write_data <= {MAGIC, VERSION, 1'b1, request_command[6:0]};
            2'd1: engine_write_data <= header_session;
            2'd2: engine_write_data <= header_sequence;
            default: engine_write_data <= {header_op_count, header_status, 8'h00};
          endcase
          step <= step + 3'd1;
          if (step[1:0] == 2'd3) begin
            stream_base <= header_base;
            stream_length <= header_execute ? reply_bytes[10:0] : 11'd16;
            step <= '0;
            state <= entry_dirty || header_execute ? STORE : SEND;
            if (header_execute) begin
              entry_sequence <= request_sequence;
              entry_crc <= crc;
              entry_cached <= 1'b1;
              entry_length <= reply_bytes[10:0];
            end
          end
        end

        STORE: begin
          engine_write <= 1'b1;
          engine_write_address <= CLIENT_BASE | {7'h0, client, step[1:0]};
          case (step[1:0])
            2'd0: engine_write_data <= entry_session;
            2'd1: engine_write_data <= entry_sequence;
            2'd2: engine_write_data <= entry_crc;
            default: engine_write_data <= {20'h0, entry_cached, entry_length};
          endcase
          step <= step + 3'd1;
          if (step[1:0] == 2'd3) begin
            entry_dirty <= 1'b0;
            state <= SEND;
          end
        end

        // the last register write lands in this cycle, before the stream reads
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

  assign send_mac = request_mac;
  assign send_ip = request_ip;
  assign send_port = request_port;
  assign send_length = stream_length;
  assign idle = state == IDLE && !pending && !receiving;

  // reply stream, one word read ahead
  logic        streaming, current_valid, next_valid;
  logic [1:0]  read_pending;
  logic [31:0] current_word, next_word;
  logic [1:0]  byte_select;
  logic [10:0] stream_address, bytes_left;
  logic [9:0]  stream_words;
  logic        stream_read;
  logic        consume, word_finished, finishing;

  assign stream_read = streaming && read_pending == 2'b00 && !next_valid && stream_words != 10'd0;
  assign stream_valid = streaming && current_valid;
  assign stream_data = current_word[31 - 8*byte_select -: 8];
  assign consume = stream_valid && stream_ready;
  assign word_finished = consume && finishing;

  always_ff @(posedge clock) begin
    if (reset) begin
      streaming <= 1'b0;
      read_pending <= '0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      current_word <= '0;
      next_word <= '0;
      byte_select <= '0;
      finishing <= 1'b0;
      stream_address <= '0;
      bytes_left <= '0;
      stream_words <= '0;
    end else if (stream_start) begin
      streaming <= 1'b1;
      read_pending <= '0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      byte_select <= '0;
      finishing <= stream_length == 11'd1;
      stream_address <= stream_base;
      bytes_left <= stream_length;
      stream_words <= {1'b0, stream_length[10:2]} + {9'h0, stream_length[1:0] != 2'd0};
    end else begin
      read_pending <= {read_pending[0], stream_read};
      if (stream_read) begin
        stream_address <= stream_address + 11'd1;
        stream_words <= stream_words - 10'd1;
      end
      if (read_pending[1]) begin
        next_word <= memory_read_data;
        next_valid <= 1'b1;
      end

      if (consume) begin
        bytes_left <= bytes_left - 11'd1;
        byte_select <= word_finished ? 2'd0 : byte_select + 2'd1;
        finishing <= (!finishing && byte_select == 2'd2) || bytes_left == 11'd2;
        if (bytes_left == 11'd1)
          streaming <= 1'b0;
      end
      if ((!current_valid || word_finished) && next_valid) begin
        current_word <= next_word;
        current_valid <= 1'b1;
        next_valid <= 1'b0;
      end else if (word_finished) begin
        current_valid <= 1'b0;
      end
    end
  end

  assign memory_write = engine_write || capture_write;
  assign memory_write_address = engine_write ? engine_write_address : capture_address;
  assign memory_write_data = engine_write ? engine_write_data : capture_data;
  assign memory_read_address = streaming ? stream_address : engine_read_address;
endmodule
