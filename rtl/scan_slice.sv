module scan_slice #(
  parameter int PLANE = 0
) (
  input  logic clock,
  input  logic [127:0] scan_counts,
  input  logic [7:0] threshold,
  output logic [127:0] counts = '0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] upper_counts,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] upper_wins,
  input  logic [15:0] wins_below,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] flags_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] flags_out = '0,
  input  logic [28:0] command,
  input  logic chosen,
  input  logic [383:0] window_in,
  output logic [383:0] window_out = '0
);

  // Slices 0 to 3 pass their chains up towards the centre and slices 4 to 7 down. A slice
  // is HOPS slices from the far end of its side. Its window goes on lane p mod 3 and its
  // flags in slot p mod 4 of its side.
  localparam int HOPS = PLANE < 4 ? PLANE : 7 - PLANE;
  localparam int LANE = PLANE % 3;
  localparam int SLOT = PLANE % 4;

  // scan counts, then a cycle later for the snapshot and the compares
  logic [127:0] counts_late = '0;

  always_ff @(posedge clock)
    counts <= scan_counts;

  // The link from the slice above has the same input as that slice's counts_late, so both
  // are kept apart. So are the threshold and the command, which every slice registers
  // from the same source.
  logic [127:0] upper_late;
  logic [7:0] threshold_near = '0;

  (* keep *) always_ff @(posedge clock)
    counts_late <= counts;

  // The snapshot takes a copy of its own, so that the compares can be placed apart from the
  // memories. With one register for both, its outputs were the most overused nets of the
  // full-size runs around each snapshot.
  logic [127:0] counts_memory = '0;

  (* keep *) always_ff @(posedge clock)
    counts_memory <= counts;

  if (PLANE < 7) begin : link
    initial upper_late = '0;

    (* keep *) always_ff @(posedge clock)
      upper_late <= upper_counts;
  end else begin : top
    assign upper_late = '0;
  end

  (* keep *) always_ff @(posedge clock)
    threshold_near <= threshold;

  // tile flags of the plane, completed with the pair compares made in the slice below
  logic [15:0] flags_early, wins = '0;
  logic [15:0] flags;

  scan_suppress suppress (
    .clock,
    .counts(counts_late),
    .upper_counts(upper_late),
    .threshold(threshold_near ^ 8'(PLANE)),
    .flags(flags_early),
    .upper_wins
  );

  always_ff @(posedge clock)
    wins <= wins_below;

  assign flags = flags_early & wins;

  // memory commands and the plane gate, two registers from the centre
  logic [28:0] command_near = '0, command_memory = '0;
  logic chosen_near = 1'b0, gate = 1'b0;

  (* keep *) always_ff @(posedge clock)
    command_near <= command;

  always_ff @(posedge clock) begin
    command_memory <= command_near;
    chosen_near <= chosen;
    gate <= chosen_near;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] data_a, data_b;
  /* verilator lint_on UNUSEDSIGNAL */

  scan_snapshot snapshot (.clock, .command(command_memory), .counts(counts_memory), .data_a, .data_b);

  // row r of group g at 32 r + 8 g, rows 0 and 1 from port A
  logic [127:0] gated;

  always_comb
    for (int g = 0; g < 4; g++) begin
      gated[8*g +: 8] = gate ? data_a[18*g +: 8] : 8'd0;
      gated[32 + 8*g +: 8] = gate ? data_a[18*g + 9 +: 8] : 8'd0;
      gated[64 + 8*g +: 8] = gate ? data_b[18*g +: 8] : 8'd0;
      gated[96 + 8*g +: 8] = gate ? data_b[18*g + 9 +: 8] : 8'd0;
    end

  // The chains move one slice per cycle, so the flags and the window of this slice wait
  // HOPS cycles to meet those of the slices beyond it.
  logic [15:0] flags_aligned;
  logic [127:0] window_aligned;

  if (HOPS == 0) begin : far_end
    assign flags_aligned = flags;
    assign window_aligned = gated;
  end else begin : wait_chain
    logic [15:0] flags_wait [HOPS];
    initial foreach (flags_wait[i]) flags_wait[i] = '0;
    logic [127:0] window_wait [HOPS];
    initial foreach (window_wait[i]) window_wait[i] = '0;

    always_ff @(posedge clock) begin
      flags_wait[0] <= flags;
      window_wait[0] <= gated;
      for (int h = 1; h < HOPS; h++) begin
        flags_wait[h] <= flags_wait[h - 1];
        window_wait[h] <= window_wait[h - 1];
      end
    end

    assign flags_aligned = flags_wait[HOPS - 1];
    assign window_aligned = window_wait[HOPS - 1];
  end

  // chain registers
  always_ff @(posedge clock) begin
    for (int k = 0; k < 4; k++)
      flags_out[16*k +: 16] <= k == SLOT ? flags_aligned : flags_in[16*k +: 16];
    for (int k = 0; k < 3; k++)
      window_out[128*k +: 128] <= k == LANE ? window_in[128*k +: 128] | window_aligned
                                            : window_in[128*k +: 128];
  end

endmodule
