module link_checker (
  input  logic clock,
  input  logic symbol_valid,
  input  logic [7:0] symbol_data,
  input  logic symbol_k,
  input  logic symbol_error,
  input  logic up,
  input  logic test,
  input  logic start,
  input  logic take,
  output logic [19:0] offer = '0
);

  localparam logic [7:0] K28_5 = 8'hBC;

  // next eight bits of the sequence, first bit in bit 7
  function automatic logic [7:0] pattern_byte(input logic [6:0] state);
    logic [6:0] s;
    s = state;
    for (int i = 7; i >= 0; i--) begin
      pattern_byte[i] = s[6] ^ s[5];
      s = {s[5:0], s[6] ^ s[5]};
    end
  endfunction

  // The run of matches and the window are counted in a 7-bit LFSR, and the block position
  // in a Johnson counter, to keep carry chains out of the checker.
  function automatic logic [6:0] run_step(input logic [6:0] run);
    run_step = {run[5:0], run[6] ^ run[5]};
  endfunction

  function automatic logic [6:0] run_after(input int steps);
    run_after = 7'h7F;
    for (int i = 0; i < steps; i++) run_after = run_step(run_after);
  endfunction

  localparam logic [6:0] RUN_START = 7'h7F;
  localparam logic [6:0] RUN_15 = run_after(15);
  localparam logic [6:0] RUN_16 = run_after(16);
  localparam logic [6:0] RUN_63 = run_after(63);

  function automatic logic [3:0] ones(input logic [8:0] bits);
    ones = '0;
    for (int i = 0; i < 9; i++) ones = ones + 4'(bits[i]);
  endfunction

  // The checker and its pending counts have no reset, because a link reset takes the link
  // down, which unlocks the checker, and the counts must outlive it. The pending counts
  // hold what 54 characters can bring, the most between two takes of the store: at most
  // 23 of them mismatch while locked (two windows before a loss of lock, a relock of 17
  // characters and eight more), so at most 207 bit errors and two losses.
  /* verilator lint_off PROCASSINIT */
  logic [6:0] state = '0;
  logic [15:0] position = '0;
  logic [6:0] run = RUN_START;
  logic comma_seen = 1'b0;
  logic locked = 1'b0;
  logic [2:0] mismatches = '0;
  logic up_last = 1'b0;
  logic [5:0] character_count = '0;
  logic [7:0] error_count = '0;
  logic [1:0] loss_count = '0;
  logic drop_count = 1'b0;
  logic clear = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // character classes
  logic active, symbol, comma, data;
  logic [7:0] expected;
  logic [3:0] bit_errors;
  logic mismatch, compared, lost;

  assign active = test && up;
  assign symbol = symbol_valid && active;
  assign comma = symbol_k && symbol_data == K28_5 && !symbol_error;
  assign data = !symbol_k && !symbol_error;
  assign expected = pattern_byte(state);
  assign bit_errors = symbol_error ? 4'd8 : ones({symbol_k, symbol_data ^ expected});
  assign mismatch = bit_errors != 0;
  assign compared = symbol && locked && (position[15] || position[0]);
  assign lost = compared && mismatch && mismatches == 3'd7;

  // lock; once locked, run counts the data positions of the window
  logic run_full;

  assign run_full = run == RUN_16 || (run == RUN_15 && data && !mismatch);

  always_ff @(posedge clock) begin
    if (!active || lost) begin
      locked <= 1'b0;
      run <= RUN_START;
      comma_seen <= 1'b0;
    end else if (symbol && !locked) begin
      comma_seen <= comma_seen || comma;
      if (run_full && (comma || data && !mismatch) && (comma_seen || comma)) begin
        locked <= 1'b1;
        run <= RUN_START;
      end else if (data ? mismatch : !comma) begin
        run <= RUN_START;
      end else if (data && run != RUN_16) begin
        run <= run_step(run);
      end
    end else if (compared) begin
      run <= run == RUN_63 ? RUN_START : run_step(run);
    end
  end

  // block position and sequence
  always_ff @(posedge clock) begin
    if (symbol) begin
      position <= !locked && comma ? 16'd1 : {position[14:0], !position[15]};
      if (locked ? position[15] || position[0] : data)
        state <= locked ? expected[6:0] : symbol_data[6:0];
    end
  end

  // mismatches of the window
  always_ff @(posedge clock) begin
    if (!locked) begin
      mismatches <= '0;
    end else if (compared) begin
      if (run == RUN_63)
        mismatches <= '0;
      else if (mismatch)
        mismatches <= mismatches + 3'd1;
    end
  end

  // pending counts
  // A take hands them to the count store through offer, which is zero in every other
  // cycle, so the store can OR the offers of its links.
  logic drop;
  logic [5:0] characters;
  logic [7:0] errors;
  logic [1:0] losses;
  logic drops;

  always_ff @(posedge clock) up_last <= up;

  assign drop = up_last && !up && test;
  assign characters = character_count + 6'(compared);
  assign errors = error_count + 8'(bit_errors & {4{compared}});
  assign losses = loss_count + 2'(lost);
  assign drops = drop_count | drop;

  always_ff @(posedge clock) begin
    if (start || take) begin
      character_count <= '0;
      error_count <= '0;
      loss_count <= '0;
      drop_count <= 1'b0;
    end else begin
      character_count <= characters;
      error_count <= errors;
      loss_count <= losses;
      drop_count <= drops;
    end
    clear <= start || (clear && !take);
  end

  always_ff @(posedge clock)
    offer <= take ? {clear, test, locked, drops, losses, errors, characters} : '0;

endmodule
