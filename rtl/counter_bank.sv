module counter_bank #(
  parameter int COUNTERS = 72
) (
  input  logic clock,
  input  logic reset,
  input  logic [COUNTERS-1:0] increment,
  output logic ready = 1'b0,
  input  logic read,
  input  logic [6:0] read_index,
  output logic read_valid = 1'b0,
  output logic [31:0] read_data = '0
);

  // A round shorter than four slots would read a word before its last write lands.
  localparam int ROUND = COUNTERS < 4 ? 4 : COUNTERS;
  localparam int GROUPS = (ROUND + 7) / 8;
  localparam int PENDING_BITS = 5;

  // round position
  logic [6:0] slot = '0;
  logic clearing = 1'b1;

  always_ff @(posedge clock) begin
    if (reset) begin
      slot <= '0;
      clearing <= 1'b1;
    end else if (slot == 7'(ROUND - 1)) begin
      slot <= '0;
      clearing <= 1'b0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // The pulses come from both sides of the device, so they are registered on arrival.
  logic [COUNTERS-1:0] arrived = '0;

  always_ff @(posedge clock) arrived <= reset ? '0 : increment;

  // pending pulses, taken and restarted when the round visits the counter
  logic [PENDING_BITS-1:0] pending [COUNTERS];
  initial foreach (pending[i]) pending[i] = '0;
  logic [7:0] member_select;
  logic [GROUPS-1:0] group_select;

  always_comb begin
    for (int m = 0; m < 8; m++) member_select[m] = slot[2:0] == 3'(m);
    for (int g = 0; g < GROUPS; g++) group_select[g] = slot[6:3] == 4'(g);
  end

  for (genvar j = 0; j < COUNTERS; j++) begin : counters
    logic visit;
    assign visit = member_select[j % 8] && group_select[j / 8];

    always_ff @(posedge clock) begin
      if (reset)
        pending[j] <= '0;
      else if (visit)
        pending[j] <= PENDING_BITS'(arrived[j]);
      else if (arrived[j] && pending[j] != '1)
        pending[j] <= pending[j] + 1'b1;
    end
  end

  // take the pending count of the visited counter, in two mux steps
  logic [PENDING_BITS-1:0] group_pending [GROUPS];
  initial foreach (group_pending[i]) group_pending[i] = '0;
  logic [6:0] take_address = '0;
  logic take_valid = 1'b0, take_clearing = 1'b0;

  always_ff @(posedge clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      int member;
      member = 8 * g + int'(slot[2:0]);
      group_pending[g] <= member < COUNTERS ? pending[member] : '0;
    end
    take_address <= slot;
    take_valid <= !reset;
    take_clearing <= clearing;
  end

  // read the stored count; no_rw_check keeps yosys from adding collision logic, because
  // the round never reads a word in the cycle it is written and the host read bypasses
  // such a write
  (* no_rw_check *) logic [31:0] count_memory [ROUND];
  logic [31:0] stored = '0;
  logic [PENDING_BITS-1:0] amount = '0;
  logic [6:0] add_address = '0;
  logic add_valid = 1'b0, add_clearing = 1'b0;

  always_ff @(posedge clock) begin
    stored <= count_memory[take_address];
    amount <= group_pending[take_address[6:3]];
    add_address <= take_address;
    add_valid <= !reset && take_valid;
    add_clearing <= take_clearing;
  end

  // add; the clearing round writes the pending count alone
  logic [31:0] sum = '0;
  logic [6:0] write_address = '0;
  logic write = 1'b0;

  always_ff @(posedge clock) begin
    sum <= (add_clearing ? 32'd0 : stored) + 32'(amount);
    write_address <= add_address;
    write <= !reset && add_valid;
  end

  // write both copies; the host copy gives the read port to the host alone
  (* no_rw_check *) logic [31:0] host_memory [ROUND];

  always_ff @(posedge clock) begin
    if (write) begin
      count_memory[write_address] <= sum;
      host_memory[write_address] <= sum;
    end
  end

  // The last word of the clearing round is written as ready rises.
  always_ff @(posedge clock)
    ready <= !reset && !clearing && !take_clearing && !add_clearing;

  // host read
  logic request_address = 1'b0, request_data = 1'b0;
  logic [6:0] index = '0;
  logic [31:0] host_word = '0, bypass_word = '0;
  logic collide = 1'b0, in_range = 1'b0;

  always_ff @(posedge clock) begin
    request_address <= read;
    index <= read_index;
  end

  // A write to the word being read leaves the memory output undefined, so the word
  // is taken from the write stage instead.
  always_ff @(posedge clock) begin
    request_data <= request_address;
    host_word <= host_memory[index];
    bypass_word <= sum;
    collide <= write && write_address == index;
    in_range <= 32'(index) < COUNTERS;
  end

  always_ff @(posedge clock) begin
    read_valid <= request_data;
    if (!in_range)
      read_data <= '0;
    else if (collide)
      read_data <= bypass_word;
    else
      read_data <= host_word;
  end

endmodule
