module plane_lanes #(
  parameter int PLANE = 0
) (
  input  logic clock,
  input  logic reset,
  input  logic issue,
  input  logic fire,
  input  logic [3:0] entry_index,
  input  logic [5:0] hit_x,
  input  logic [5:0] hit_y,
  input  logic pattern_write,
  input  logic [7:0] pattern_address,
  input  logic [12:0] pattern_write_data,
  output logic [12:0] pattern_read_data = '0,
  output logic [15:0] vote_valid = '0,
  output logic [15:0][7:0] vote_address = '0,
  output logic [1:0] shift_x = '0,
  output logic [1:0] shift_y = '0,
  output logic busy = 1'b0
);

  import default_patterns_pkg::*;

  // The host reads back through the lane read port, so a readback is exact only while
  // no hit is being issued. Each lane takes the host's entry index into a register of its
  // own, beside its list, and the word comes back from the fetch registers below, so the
  // host address and the lane select reach the lists and the output over whole cycles:
  // pattern_read_data follows pattern_address three cycles later.
  logic [3:0] lane_select = '0, read_select = '0;

  always_ff @(posedge clock) begin
    lane_select <= pattern_address[7:4];
    read_select <= lane_select;
  end

  // lane pattern lists
  logic [15:0][12:0] entry;

  for (genvar l = 0; l < 16; l++) begin : lane
    logic [12:0] list [16];
    logic [3:0] host_index = '0, read_index;

    initial
      for (int e = 0; e < 16; e++)
        list[e] = default_pattern(256*PLANE + 16*l + e);

    // keep: the sixteen copies are identical, and merged they would be one register
    // driving all the lists of the plane again
    (* keep *) always_ff @(posedge clock)
      host_index <= pattern_address[3:0];

    assign read_index = issue ? entry_index : host_index;

    always_ff @(posedge clock)
      if (pattern_write && pattern_address[7:4] == 4'(l))
        list[pattern_address[3:0]] <= pattern_write_data;

    assign entry[l] = list[read_index];
  end

  // entry fetch
  logic fetched = 1'b0;
  logic [15:0][12:0] fetched_entry = '0;
  logic [5:0] fetched_x = '0;
  logic [5:0] fetched_y = '0;

  always_ff @(posedge clock) begin
    fetched <= reset ? 1'b0 : fire;
    fetched_entry <= entry;
    fetched_x <= hit_x;
    fetched_y <= hit_y;
  end

  always_ff @(posedge clock)
    pattern_read_data <= fetched_entry[read_select];

  // target cell and grid check
  for (genvar l = 0; l < 16; l++) begin : target
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] cell_x;
    logic [7:0] cell_y;
    /* verilator lint_on UNUSEDSIGNAL */

    assign cell_x = {2'b00, fetched_x} + {{2{fetched_entry[l][5]}}, fetched_entry[l][5:0]};
    assign cell_y = {2'b00, fetched_y} + {{2{fetched_entry[l][11]}}, fetched_entry[l][11:6]};

    always_ff @(posedge clock) begin
      vote_valid[l] <= !reset && fetched && fetched_entry[l][12]
                       && cell_x[7:6] == 2'b00 && cell_y[7:6] == 2'b00;
      vote_address[l] <= {cell_y[5:2], cell_x[5:2]};
    end
  end

  always_ff @(posedge clock) begin
    shift_x <= fetched_x[1:0];
    shift_y <= fetched_y[1:0];
    busy <= !reset && (fetched || vote_valid != '0);
  end

endmodule
