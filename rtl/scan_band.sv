module scan_band (
  input  logic clock,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [575:0] data_a,
  input  logic [575:0] data_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] chosen,
  input  logic [31:0] skipped,
  input  logic [1:0] turn,
  output logic [127:0] low,
  output logic [127:0] own,
  output logic [127:0] high
);

  // Planes p - 1, p and p + 1 differ modulo 3, so each chosen plane is gated onto the bus
  // of its residue p mod 3 (turn) and the three buses are then turned into place. This
  // costs about half of three separate plane multiplexers. Count (row r, group g) of a
  // plane sits at 32 r + 8 g. The rows of port A are gated by chosen, those of port B by
  // skipped, its inverse in a register of its own, to halve the fanout of each, and
  // group g takes gate 8 g + q of plane q.
  logic [1023:0] counts;
  logic [383:0] bus;
  logic [1:0] below, above;

  for (genvar q = 0; q < 8; q++) begin : plane_counts
    for (genvar g = 0; g < 4; g++) begin : group
      assign counts[128*q + 8*g +: 8] = data_a[72*q + 18*g +: 8];
      assign counts[128*q + 32 + 8*g +: 8] = data_a[72*q + 18*g + 9 +: 8];
      assign counts[128*q + 64 + 8*g +: 8] = data_b[72*q + 18*g +: 8];
      assign counts[128*q + 96 + 8*g +: 8] = data_b[72*q + 18*g + 9 +: 8];
    end
  end

  always_comb begin
    bus = '0;
    for (int q = 0; q < 8; q++)
      for (int r = 0; r < 4; r++)
        for (int g = 0; g < 4; g++) begin
          if (r < 2 ? chosen[8*g + q] : !skipped[8*g + q])
            bus[128*(q % 3) + 32*r + 8*g +: 8] = bus[128*(q % 3) + 32*r + 8*g +: 8]
                                                 | counts[128*q + 32*r + 8*g +: 8];
        end
    below = turn == 2'd0 ? 2'd2 : turn - 2'd1;
    above = turn == 2'd2 ? 2'd0 : turn + 2'd1;
  end

  // The planes' memories lie apart, so the gated buses are registered before they are
  // turned, and the three outputs follow a cycle later.
  logic [383:0] bus_late;
  logic [1:0] below_late, above_late, turn_late;

  always_ff @(posedge clock) begin
    bus_late <= bus;
    turn_late <= turn;
    below_late <= below;
    above_late <= above;
    own <= bus_late[128*turn_late +: 128];
    low <= bus_late[128*below_late +: 128];
    high <= bus_late[128*above_late +: 128];
  end

endmodule
