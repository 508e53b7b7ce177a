module plane_dispatch (
  input  logic clock,
  input  logic reset,
  input  logic [15:0] lane_valid,
  input  logic [15:0][7:0] lane_address,
  input  logic [1:0] shift_x,
  input  logic [1:0] shift_y,
  output logic [15:0] bank_valid = '0,
  output logic [15:0][7:0] bank_address = '0,
  output logic busy = 1'b0
);

  // Each rotation is two levels of 2:1 multiplexers, by one and by two places, which
  // takes fewer LUT4 than a 4:1 multiplexer per output.
  logic [15:0][8:0] lane_beat;
  logic [15:0][8:0] half_x;
  logic [15:0][8:0] full_x;
  logic [15:0][8:0] row_beat = '0;
  logic [15:0][8:0] half_y;
  logic [15:0][8:0] full_y;
  logic [1:0] row_shift_y = '0;

  for (genvar l = 0; l < 16; l++) begin : beat
    assign lane_beat[l] = {lane_valid[l], lane_address[l]};
  end

  // rotate each row by hit x
  for (genvar b = 0; b < 4; b++) begin : row
    for (genvar j = 0; j < 4; j++) begin : column
      assign half_x[4*b + j] = shift_x[0] ? lane_beat[4*b + (j + 3) % 4] : lane_beat[4*b + j];
      assign full_x[4*b + j] = shift_x[1] ? half_x[4*b + (j + 2) % 4] : half_x[4*b + j];
    end
  end

  for (genvar l = 0; l < 16; l++) begin : row_stage
    always_ff @(posedge clock)
      row_beat[l] <= {!reset && full_x[l][8], full_x[l][7:0]};
  end

  always_ff @(posedge clock)
    row_shift_y <= shift_y;

  // rotate the rows by hit y
  for (genvar i = 0; i < 4; i++) begin : line
    for (genvar j = 0; j < 4; j++) begin : column
      assign half_y[4*i + j] = row_shift_y[0] ? row_beat[4*((i + 3) % 4) + j] : row_beat[4*i + j];
      assign full_y[4*i + j] = row_shift_y[1] ? half_y[4*((i + 2) % 4) + j] : half_y[4*i + j];
    end
  end

  for (genvar l = 0; l < 16; l++) begin : bank_stage
    always_ff @(posedge clock) begin
      bank_valid[l] <= !reset && full_y[l][8];
      bank_address[l] <= full_y[l][7:0];
    end
  end

  logic [15:0] row_valid;

  for (genvar l = 0; l < 16; l++) begin : occupied
    assign row_valid[l] = row_beat[l][8];
  end

  always_ff @(posedge clock)
    busy <= !reset && (row_valid != '0 || bank_valid != '0);

endmodule
