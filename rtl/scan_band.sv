module scan_band (
  input  logic clock,
  input  logic [383:0] lower_chain,
  input  logic [383:0] upper_chain,
  input  logic [1:0] turn,
  output logic [127:0] low = '0,
  output logic [127:0] own = '0,
  output logic [127:0] high = '0
);

  // Planes p - 1, p and p + 1 differ modulo 3, so the slices put each chosen plane on the
  // lane of its residue p mod 3 (turn) and the lanes are turned into place here. This
  // costs about half of three separate plane multiplexers. The two chains arrive from
  // either side and are merged in a register first.
  logic [383:0] lanes = '0;
  logic [1:0] turn_late = '0, below_late = 2'h2, above_late = '0;

  always_ff @(posedge clock) begin
    lanes <= lower_chain | upper_chain;
    turn_late <= turn;
    below_late <= turn == 2'd0 ? 2'd2 : turn - 2'd1;
    above_late <= turn == 2'd2 ? 2'd0 : turn + 2'd1;
    own <= lanes[128*turn_late +: 128];
    low <= lanes[128*below_late +: 128];
    high <= lanes[128*above_late +: 128];
  end

endmodule
