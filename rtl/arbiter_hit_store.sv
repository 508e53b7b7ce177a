module arbiter_hit_store (
  input  logic clock,
  input  logic reset,
  input  logic hit_valid,
  output logic hit_ready,
  input  logic [13:0] hit_data,
  input  logic fetch,
  output logic beat_valid,
  output logic [13:0] beat_data
);

  logic [8:0] write_pointer = '0, read_pointer = '0;
  logic [9:0] stored = '0;
  logic [1:0] in_flight = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic write, issue, stop;

  assign hit_ready = !reset && !stored[9];
  assign write = hit_valid && hit_ready;

  // reads return two cycles after they are issued
  assign beat_valid = in_flight[1];
  assign beat_data = read_word[13:0];

  // The reads issued while the last beat of an event returns belong to the next event.
  // They are dropped rather than delivered, and the pointer goes back to the first of them.
  assign stop = in_flight[1] && read_word[13];
  assign issue = fetch && !stop && stored != {9'd0, in_flight[1]} + {9'd0, in_flight[0]};

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      in_flight <= '0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 9'd1;
      if (stop)
        read_pointer <= read_pointer - {8'd0, in_flight[0]};
      else if (issue)
        read_pointer <= read_pointer + 9'd1;
      in_flight <= {in_flight[0] && !stop, issue};
      stored <= stored + {9'd0, write} - {9'd0, in_flight[1]};
    end
  end

  arbiter_ram memory (
    .clock(clock),
    .write_enable(write),
    .write_address({1'b0, write_pointer}),
    .write_data({4'd0, hit_data}),
    .read_address({1'b0, read_pointer}),
    .read_data(read_word)
  );

endmodule
