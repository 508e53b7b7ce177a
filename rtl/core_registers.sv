module core_registers
  import tile_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         reset_eth,

  // crossing from the register file
  input  logic         run_eth,
  input  core_config_t configuration_eth,
  output logic         config_request = 1'b0,
  input  logic         config_acknowledge,
  input  logic         core_request,
  input  logic         core_write,
  input  logic [13:0]  core_address,
  input  logic [31:0]  core_write_data,
  output logic         core_acknowledge = 1'b0,
  output logic [31:0]  core_read_data = '0,
  output logic         core_status = 1'b0,

  // core units
  output core_config_t configuration = '0,
  output logic         run = 1'b0,
  output logic         core_ready = 1'b0,
  input  logic         sweep_done,
  output logic         map_write = 1'b0,
  output logic [11:0]  map_address = '0,
  output logic [12:0]  map_write_data = '0,
  input  logic [12:0]  map_read_data,
  output logic [PLANES-1:0] pattern_write = '0,
  output logic [PLANES*8-1:0] pattern_address = '0,
  output logic [PLANES*13-1:0] pattern_write_data = '0,
  input  logic [PLANES*13-1:0] pattern_read_data,
  input  logic         counters_ready,
  output logic         counter_request = 1'b0,
  output logic [6:0]   counter_index = '0,
  input  logic         counter_valid,
  input  logic [31:0]  counter_data,
  input  logic [LINKS*32-1:0] link_eye,
  input  logic         frame_sent,
  input  logic         late_event,
  input  logic [31:0]  spy_gaps,
  output logic         test_snapshot = 1'b0,
  output logic [2:0]   test_link = '0,
  output logic [3:0]   test_word = '0,
  input  logic         test_done,
  input  logic [16:0]  test_data
);
  // synchronizers
  logic [1:0] eth_reset_sync = '0, run_sync = '0, request_sync = '0, acknowledge_sync = '0;

  always_ff @(posedge clock) begin
    eth_reset_sync <= {eth_reset_sync[0], reset_eth};
    run_sync <= {run_sync[0], run_eth};
    request_sync <= {request_sync[0], core_request};
    acknowledge_sync <= {acknowledge_sync[0], config_acknowledge};
  end

  // both ends of each handshake are held in reset while either domain is
  logic handshake_reset;
  assign handshake_reset = reset | eth_reset_sync[1];

  // configuration copy, reloaded while the run is off and once after every core reset
  typedef enum logic [1:0] {LOAD_IDLE, LOAD_REQUEST, LOAD_RELEASE} load_state_t;
  (* fsm_encoding = "auto" *) load_state_t load_state = LOAD_IDLE;
  logic loaded = 1'b0, fresh = 1'b0, load_in_run = 1'b0, load_done = 1'b0;

  always_ff @(posedge clock) begin
    if (handshake_reset) begin
      load_state <= LOAD_IDLE;
      config_request <= 1'b0;
      load_in_run <= 1'b0;
      load_done <= 1'b0;
    end else begin
      load_done <= 1'b0;
      case (load_state)
        LOAD_IDLE:
          if (!loaded || !fresh || !run_sync[1]) begin
            config_request <= 1'b1;
            load_in_run <= run_sync[1];
            load_state <= LOAD_REQUEST;
          end

        LOAD_REQUEST:
          if (acknowledge_sync[1]) begin
            config_request <= 1'b0;
            load_state <= LOAD_RELEASE;
          end

        LOAD_RELEASE:
          if (!acknowledge_sync[1]) begin
            load_done <= 1'b1;
            load_state <= LOAD_IDLE;
          end

        default: load_state <= LOAD_IDLE;
      endcase
    end
  end

  // the copy changes only here, and only a core reset clears it
  always_ff @(posedge clock) begin
    if (reset) begin
      configuration <= '0;
      loaded <= 1'b0;
      fresh <= 1'b0;
      run <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      // in this branch the core reset is low, so of handshake_reset only the Ethernet reset
      // is left; leaving the core reset out keeps its long route off the copy's enable
      if (load_state == LOAD_REQUEST && acknowledge_sync[1] && !eth_reset_sync[1])
        configuration <= configuration_eth;
      if (load_done) begin
        loaded <= 1'b1;
        if (load_in_run)
          fresh <= 1'b1;
      end
      if (!run_sync[1])
        fresh <= 1'b0;
      run <= run_sync[1] && fresh;
      core_ready <= loaded && sweep_done && counters_ready;
    end
  end

  // host accesses to maps, patterns and counters
  logic [31:0] events_out = '0, late_count = '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      events_out <= '0;
      late_count <= '0;
    end else begin
      if (frame_sent)
        events_out <= events_out + 32'd1;
      if (late_event)
        late_count <= late_count + 32'd1;
    end
  end

  typedef enum logic [3:0] {
    ACCESS_IDLE, ACCESS_WAIT, ACCESS_WAIT_MORE, ACCESS_COUNT, ACCESS_SETTLE, ACCESS_TAKE,
    ACCESS_HOLD, TEST_CHECK, TEST_RELEASE, TEST_REQUEST, TEST_READ
  } access_state_t;
  (* fsm_encoding = "none" *) access_state_t access_state = ACCESS_IDLE;
  logic [1:0] region = '0;
  logic [2:0] plane = '0;
  logic [6:0] counter = '0;
  logic [1:0] settle = '0;
  logic [31:0] counter_value, counter_read = '1;

  always_comb begin
    case (counter[1:0])
      2'd0: counter_value = events_out;
      2'd1: counter_value = late_count;
      default: counter_value = spy_gaps;
    endcase
  end

  // The map and the lane lists answer from the builder and the planes, so their words are
  // registered here every cycle and taken in ACCESS_TAKE, nine cycles after the address.
  logic [12:0] map_data_near = '0, pattern_data_near = '0;

  always_ff @(posedge clock) begin
    map_data_near <= map_read_data;
    pattern_data_near <= pattern_read_data[13*plane +: 13];
  end

  // LINK_EYE sits at counter addresses 0x68 to 0x6F
  logic [31:0] eye_word = '0;
  logic eye_address;

  assign eye_address = counter[6:3] == 4'b1101;

  always_ff @(posedge clock) eye_word <= link_eye[32*counter[2:0] +: 32];

  // TEST_COUNT
  // The store of the link's side writes a snapshot of the link on request, with the low
  // and high half of word k at 2 k and 2 k + 1, and a read takes both halves from it. They
  // come back TEST_LATENCY cycles after their address, through registers of the trigger
  // core.
  localparam int TEST_LATENCY = 7;

  logic snapshot_valid = 1'b0;
  logic [2:0] snapshot_link = '0;
  logic [7:0] test_wait = '0;
  logic test_saturated = 1'b0;

  // Every read loads counter_read before it is used, so it has no reset. Saturated bit
  // errors read as all ones; the flag comes with the high half, which is read first.
  logic high_taken, low_taken;

  assign high_taken = access_state == TEST_READ && test_wait == 8'(TEST_LATENCY);
  assign low_taken = access_state == TEST_READ && test_wait == 8'(TEST_LATENCY + 1);

  always_ff @(posedge clock) begin
    if (high_taken && test_data[16])
      counter_read[31:16] <= '1;
    else if (high_taken)
      counter_read[31:16] <= test_data[15:0];
    else if (access_state == ACCESS_WAIT_MORE)
      counter_read[31:16] <= counter_value[31:16];
    else if (access_state == ACCESS_COUNT && counter_valid && (eye_address || counter[6] || !counter[5]))
      counter_read[31:16] <= eye_address ? eye_word[31:16] : counter_data[31:16];
    if (low_taken && test_saturated)
      counter_read[15:0] <= '1;
    else if (low_taken)
      counter_read[15:0] <= test_data[15:0];
    else if (access_state == ACCESS_WAIT_MORE)
      counter_read[15:0] <= counter_value[15:0];
    else if (access_state == ACCESS_COUNT && counter_valid && (eye_address || counter[6] || !counter[5]))
      counter_read[15:0] <= eye_address ? eye_word[15:0] : counter_data[15:0];
  end

  always_ff @(posedge clock) begin
    if (handshake_reset) begin
      access_state <= ACCESS_IDLE;
      core_acknowledge <= 1'b0;
      core_read_data <= '0;
      core_status <= 1'b0;
      region <= '0;
      plane <= '0;
      counter <= '0;
      settle <= '0;
      counter_request <= 1'b0;
      counter_index <= '0;
      map_write <= 1'b0;
      map_address <= '0;
      map_write_data <= '0;
      pattern_write <= '0;
      test_saturated <= 1'b0;
      test_snapshot <= 1'b0;
      test_link <= '0;
      test_word <= '0;
      test_wait <= '0;
      snapshot_valid <= 1'b0;
      snapshot_link <= '0;
    end else begin
      map_write <= 1'b0;
      pattern_write <= '0;
      counter_request <= 1'b0;
      case (access_state)
        ACCESS_IDLE:
          if (request_sync[1]) begin
            region <= core_address[13:12];
            plane <= core_address[10:8];
            counter <= core_address[6:0];
            map_address <= core_address[11:0];
            map_write_data <= core_write_data[12:0];
            core_read_data <= core_write_data;
            core_status <= 1'b0;
            if (!core_ready) begin
              core_status <= 1'b1;
              core_acknowledge <= 1'b1;
              access_state <= ACCESS_HOLD;
            end else if (core_write) begin
              map_write <= core_address[13:12] == 2'b01;
              for (int p = 0; p < PLANES; p++)
                pattern_write[p] <= core_address[13:11] == 3'b100 && core_address[10:8] == 3'(p);
              core_acknowledge <= 1'b1;
              access_state <= ACCESS_HOLD;
            end else if (core_address[13:12] == 2'b00 && core_address[8:7] == 2'b11) begin
              access_state <= TEST_CHECK;
            end else begin
              access_state <= ACCESS_WAIT;
            end
          end

        // a read of word 0, or of another link than the last snapshot, takes a new one
        TEST_CHECK: begin
          test_wait <= '0;
          if (counter[2:0] == 3'd0 || !snapshot_valid || snapshot_link != counter[5:3]) begin
            snapshot_valid <= 1'b0;
            access_state <= TEST_RELEASE;
          end else begin
            access_state <= TEST_READ;
          end
        end

        // the store must have seen the last request fall before the next rises
        TEST_RELEASE: begin
          test_wait <= test_wait + 8'd1;
          if (!test_done) begin
            test_link <= counter[5:3];
            test_snapshot <= 1'b1;
            test_wait <= '0;
            access_state <= TEST_REQUEST;
          end else if (test_wait == 8'hFF) begin
            core_status <= 1'b1;
            core_acknowledge <= 1'b1;
            access_state <= ACCESS_HOLD;
          end
        end

        TEST_REQUEST: begin
          test_wait <= test_wait + 8'd1;
          if (test_done) begin
            test_snapshot <= 1'b0;
            snapshot_valid <= 1'b1;
            snapshot_link <= test_link;
            test_wait <= '0;
            access_state <= TEST_READ;
          end else if (test_wait == 8'hFF) begin
            test_snapshot <= 1'b0;
            core_status <= 1'b1;
            core_acknowledge <= 1'b1;
            access_state <= ACCESS_HOLD;
          end
        end

        TEST_READ: begin
          test_wait <= test_wait + 8'd1;
          test_word <= {counter[2:0], test_wait == 8'd0};
          if (test_wait == 8'(TEST_LATENCY))
            test_saturated <= test_data[16];
          if (test_wait == 8'(TEST_LATENCY + 1))
            access_state <= ACCESS_TAKE;
        end

        ACCESS_WAIT: begin
          counter_request <= 1'b1;
          if (!counter[6])
            counter_index <= {2'd0, counter[4:0]};
          else if (counter[5:4] == 2'b11)
            counter_index <= 7'd72 + {3'd0, counter[3:0]};
          else
            counter_index <= 7'd32 + {1'b0, counter[5:0]};
          access_state <= ACCESS_WAIT_MORE;
        end

        ACCESS_WAIT_MORE:
          access_state <= ACCESS_COUNT;

        // every core read also reads the counter bank, which answers three cycles later;
        // LINK_COUNT and RECEIVER_COUNT are its words 4 i + k and 32 + 5 i + k, LINK_SCANS
        // and LINK_DROPS its words 72 + i and 80 + i
        ACCESS_COUNT:
          if (counter_valid) begin
            access_state <= ACCESS_SETTLE;
            settle <= 2'd2;
          end

        // three cycles, because a pattern word is in pattern_data_near eight cycles after
        // the address (the plane copies in the trigger core and the plane's own read), a cycle
        // before ACCESS_TAKE
        ACCESS_SETTLE:
          if (settle == 2'd0)
            access_state <= ACCESS_TAKE;
          else
            settle <= settle - 2'd1;

        ACCESS_TAKE: begin
          case (region)
            2'b01: core_read_data <= {19'h0, map_data_near};
            2'b10: core_read_data <= {19'h0, pattern_data_near};
            default: core_read_data <= counter_read;
          endcase
          core_acknowledge <= 1'b1;
          access_state <= ACCESS_HOLD;
        end

        ACCESS_HOLD:
          if (!request_sync[1]) begin
            core_acknowledge <= 1'b0;
            access_state <= ACCESS_IDLE;
          end

        default: access_state <= ACCESS_IDLE;
      endcase
    end
  end
  // Every plane takes the pattern address and data from a register of its own, because one
  // register driving all eight plane ports gave a single 14.8 ns route to the farthest plane.
  // The keep stops synthesis from merging the copies.
  for (genvar p = 0; p < PLANES; p++) begin : pattern_copy
    (* keep *) always_ff @(posedge clock)
      if (handshake_reset) begin
        pattern_address[8*p +: 8] <= '0;
        pattern_write_data[13*p +: 13] <= '0;
      end else if (access_state == ACCESS_IDLE && request_sync[1]) begin
        pattern_address[8*p +: 8] <= core_address[7:0];
        pattern_write_data[13*p +: 13] <= core_write_data[12:0];
      end
  end

endmodule
