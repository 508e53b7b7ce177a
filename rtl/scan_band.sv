module scan_band (
  input  logic clock,
  input  logic [7:0][3:0][17:0] data_a,
  input  logic [7:0][3:0][17:0] data_b,
  input  logic [2:0] plane,
  output logic [3:0][3:0][7:0] low,
  output logic [3:0][3:0][7:0] own,
  output logic [3:0][3:0][7:0] high
);

  // Planes p - 1, p and p + 1 differ modulo 3, so each plane is gated onto the bus of its
  // residue and the three buses are then turned into place. This costs about half of
  // three separate plane multiplexers.
  logic [3:0][3:0][7:0] counts [8];
  logic [2:0][3:0][3:0][7:0] bus;
  logic [7:0] chosen;
  logic [1:0] turn;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      chosen[q] = 3'(q) == plane || (3'(q) == plane - 3'd1 && plane != 3'd0)
                  || (3'(q) == plane + 3'd1 && plane != 3'd7);
      for (int g = 0; g < 4; g++) begin
        counts[q][0][g] = data_a[q][g][7:0];
        counts[q][1][g] = data_a[q][g][16:9];
        counts[q][2][g] = data_b[q][g][7:0];
        counts[q][3][g] = data_b[q][g][16:9];
      end
    end
    bus = '0;
    for (int q = 0; q < 8; q++)
      if (chosen[q])
        bus[q % 3] = bus[q % 3] | counts[q];
    turn = 2'(plane % 3'd3);
  end

  always_ff @(posedge clock) begin
    own <= bus[turn];
    low <= bus[turn == 2'd0 ? 2'd2 : turn - 2'd1];
    high <= bus[turn == 2'd2 ? 2'd0 : turn + 2'd1];
  end

endmodule
