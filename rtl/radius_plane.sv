module radius_plane #(
  parameter int PLANE = 0
) (
  input  logic clock,
  input  logic reset,
  input  logic hit_valid,
  output logic hit_ready,
  input  logic [13:0] hit_data,
  input  logic [4:0] vote_cycles,
  input  logic [7:0] stall_test,
  input  logic pattern_write,
  input  logic [7:0] pattern_address,
  input  logic [12:0] pattern_write_data,
  output logic [12:0] pattern_read_data,
  output logic sweep_done = 1'b0,
  output logic vote_done = 1'b0,
  input  logic scan_own,
  input  logic scan_read,
  input  logic [7:0] scan_address,
  output logic [127:0] scan_counts
);

  // hit fifo
  logic hit_accept;
  logic hit_space = 1'b0;
  logic take;
  logic hit_pending;
  logic [13:0] hit_head;
  logic [6:0] hit_count_next;

  assign hit_ready = hit_space && !reset;
  assign hit_accept = hit_valid && hit_ready;

  plane_fifo #(.WIDTH(14), .DEPTH_BITS(6)) hits (
    .clock(clock),
    .reset(reset),
    .write(hit_accept),
    .write_data(hit_data),
    .read(take),
    .read_data(hit_head),
    .not_empty(hit_pending),
    .count_next(hit_count_next)
  );

  always_ff @(posedge clock)
    hit_space <= reset || hit_count_next != 7'd64;

  // clear sweep
  logic sweeping = 1'b1;
  logic [7:0] sweep_address = '0;

  (* keep *) always_ff @(posedge clock)
    if (reset) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 8'd255)
        sweeping <= 1'b0;
    end

  // vote control
  typedef enum logic [2:0] {SWEEP, VOTE, DRAIN, DONE, SCAN} state_t;
  (* fsm_encoding = "auto" *) state_t state = SWEEP;
  logic last_taken = 1'b0;
  logic [1:0] settle = '0;
  logic plane_busy = 1'b0;

  logic issue = 1'b0;
  logic fire;
  logic hold = 1'b0;
  logic [3:0] entry_index = '0;
  logic [3:0] last_index = '1;
  logic last_entry = 1'b0;
  logic cycles_zero = 1'b0;
  logic [5:0] hit_x = '0;
  logic [5:0] hit_y = '0;

  always_ff @(posedge clock) begin
    cycles_zero <= vote_cycles == 5'd0;
    last_index <= vote_cycles > 5'd16 ? 4'd15 : 4'(vote_cycles - 5'd1);
  end

  assign fire = issue && !hold;
  assign take = state == VOTE && !last_taken && hit_pending && (!issue || (fire && last_entry));

  // An empty-event beat, or a plane set to zero vote cycles, consumes its hit
  // without issuing any entry.
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= SWEEP;
      issue <= 1'b0;
      last_taken <= 1'b0;
      settle <= '0;
      vote_done <= 1'b0;
    end else begin
      if (take) begin
        issue <= !hit_head[12] && !cycles_zero;
        entry_index <= '0;
        last_entry <= last_index == 4'd0;
        hit_x <= hit_head[5:0];
        hit_y <= hit_head[11:6];
        last_taken <= hit_head[13];
      end else if (fire) begin
        if (last_entry)
          issue <= 1'b0;
        entry_index <= entry_index + 1'b1;
        last_entry <= entry_index + 4'd1 == last_index;
      end

      case (state)
        SWEEP:
          if (!sweeping)
            state <= VOTE;
        VOTE:
          if (last_taken && !issue) begin
            state <= DRAIN;
            settle <= '0;
          end
        DRAIN: begin
          if (settle != 2'd3)
            settle <= settle + 1'b1;
          else if (!plane_busy) begin
            state <= DONE;
            vote_done <= 1'b1;
          end
        end
        DONE:
          if (scan_own) begin
            state <= SCAN;
            vote_done <= 1'b0;
          end
        SCAN:
          if (!scan_own) begin
            state <= VOTE;
            last_taken <= 1'b0;
          end
        default:
          state <= SWEEP;
      endcase
    end
  end

  // pattern lanes
  logic [15:0] lane_valid;
  logic [15:0][7:0] lane_address;
  logic [1:0] shift_x;
  logic [1:0] shift_y;
  logic lanes_busy;

  // host access registered at the plane, so the route from the core registers does not
  // reach into the lane read port that the vote shares
  logic host_write = 1'b0;
  logic [7:0] host_address = '0;
  logic [12:0] host_write_data = '0;

  // keep: the eight planes' copies are identical, and merged they would form one
  // chip-wide register again
  (* keep *) always_ff @(posedge clock) begin
    host_write <= pattern_write && !reset;
    host_address <= pattern_address;
    host_write_data <= pattern_write_data;
  end

  plane_lanes #(.PLANE(PLANE)) lanes (
    .clock(clock),
    .reset(reset),
    .issue(issue),
    .fire(fire),
    .entry_index(entry_index),
    .hit_x(hit_x),
    .hit_y(hit_y),
    .pattern_write(host_write),
    .pattern_address(host_address),
    .pattern_write_data(host_write_data),
    .pattern_read_data(pattern_read_data),
    .vote_valid(lane_valid),
    .vote_address(lane_address),
    .shift_x(shift_x),
    .shift_y(shift_y),
    .busy(lanes_busy)
  );

  // rotation
  logic [15:0] bank_valid;
  logic [15:0][7:0] bank_address;
  logic dispatch_busy;

  plane_dispatch dispatch (
    .clock(clock),
    .reset(reset),
    .lane_valid(lane_valid),
    .lane_address(lane_address),
    .shift_x(shift_x),
    .shift_y(shift_y),
    .bank_valid(bank_valid),
    .bank_address(bank_address),
    .busy(dispatch_busy)
  );

  // The scan address reaches every plane from the peak finder, so it is registered here
  // and the counts leave three cycles after scan_read. Each group of four banks has its own
  // copy, because one register for all sixteen block RAMs of the plane reached the farthest
  // over a 10.2 ns route on seed 4 of the thirteenth full run.
  logic [3:0] scan_read_near = '0;
  logic [3:0][7:0] scan_address_near = '0;

  // Each group's copy is an always_ff of its own: written as one loop over the groups,
  // synthesis merged the four one-bit scan_read copies into one register (netlist of commit
  // 5862bde), which reached the address select of bank 8 of plane 0 over a 9.3 ns route on
  // seed 1 of the eighteenth full run, while the eight-bit address copies stayed apart.
  for (genvar g = 0; g < 4; g++) begin : scan_copy
    (* keep *) always_ff @(posedge clock) begin
      scan_read_near[g] <= scan_read && !reset;
      scan_address_near[g] <= scan_address;
    end
  end

  // Bank stall test. One sequence per plane is compared with the setting, and bank b
  // takes the outcome b cycles later, so every bank stalls with the set probability
  // from a single comparator.
  logic [7:0] stall_near = '0;
  logic [15:0] stall_lfsr = 16'hACE1 ^ 16'(40503 * (PLANE + 1));
  logic [15:0] stall_line = '0;

  always_ff @(posedge clock) begin
    stall_near <= stall_test;
    if (reset) begin
      stall_lfsr <= 16'hACE1 ^ 16'(40503 * (PLANE + 1));
      stall_line <= '0;
    end else begin
      stall_lfsr <= stall_lfsr[0] ? (stall_lfsr >> 1) ^ 16'hB400 : stall_lfsr >> 1;
      stall_line <= {stall_line[14:0], stall_lfsr[7:0] < stall_near};
    end
  end

  // accumulator banks
  logic [15:0] bank_room;
  logic [15:0] bank_busy;

  for (genvar b = 0; b < 16; b++) begin : bank
    accumulator_bank unit (
      .clock(clock),
      .reset(reset),
      .vote_valid(bank_valid[b]),
      .vote_address(bank_address[b]),
      .room(bank_room[b]),
      .busy(bank_busy[b]),
      .sweep(sweeping),
      .sweep_address(sweep_address),
      .stall(stall_line[b]),
      .scan_read(scan_read_near[b / 4]),
      .scan_address(scan_address_near[b / 4]),
      .scan_count(scan_counts[8*b +: 8])
    );
  end

  // The busy flags of the lanes, the rotation and the banks are all registered on the
  // same edge, so their OR is a true snapshot of the plane and the drain cannot miss a
  // vote moving between two stages.
  always_ff @(posedge clock) begin
    hold <= !reset && bank_room != '1;
    plane_busy <= !reset && (lanes_busy || dispatch_busy || bank_busy != '0);
    sweep_done <= !reset && !sweeping;
  end

endmodule
