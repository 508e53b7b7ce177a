module mdio_master (
  input  logic        clock,
  input  logic        reset,

  // register file
  input  logic        start,
  input  logic [27:0] start_command,
  output logic [27:0] command = '0,
  output logic [31:0] status,

  // pins
  output logic        mdc = 1'b0,
  output logic        mdio_low = 1'b0,
  input  logic        mdio_in
);
  // mdc timing
  logic [5:0] phase = '0;
  logic clock_next = 1'b0, step = 1'b0, sample = 1'b0;

  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= '0;
      clock_next <= 1'b0;
      step <= 1'b0;
      sample <= 1'b0;
    end else begin
      phase <= phase + 6'd1;
      clock_next <= !phase[5];
      step <= phase == 6'd31;
      sample <= phase == 6'd63;
    end
  end

  // drive is set at the step and mdc follows clock_next, both a cycle ahead of the pins,
  // so MDIO changes at the edge at which MDC falls. The pin registers are plain copies,
  // so a long route to the pins costs no logic level.
  logic drive = 1'b0;

  always_ff @(posedge clock) begin
    if (reset) begin
      mdc <= 1'b0;
      mdio_low <= 1'b0;
    end else begin
      mdc <= clock_next;
      mdio_low <= drive;
    end
  end

  // read samples
  // The shift register takes the second synchronizer in the cycle before the last one
  // ahead of the rising edge of MDC, which is the pin's value three cycles before that
  // edge. It shifts in every MDC period, so at the end of a frame it holds the second
  // turnaround bit and the sixteen data bits.
  logic [1:0] mdio_sync = '0;
  logic [16:0] received = '0;

  always_ff @(posedge clock) begin
    mdio_sync <= {mdio_sync[0], mdio_in};
    if (sample)
      received <= {received[15:0], mdio_sync[1]};
  end

  // count is the number of bits begun, 0 again after the 64th; the bits after the preamble
  // leave from the top of a shift register, a one being a release
  logic busy = 1'b0, active = 1'b0, finish = 1'b0;
  logic [5:0] count = '0;
  logic [31:0] frame = 32'h40020000;
  logic [30:0] result = '0;

  // the frame state holds for many cycles before a step, so its load and shift are decided
  // a cycle ahead
  logic read = 1'b0, load = 1'b0, shift = 1'b0;

  always_ff @(posedge clock) begin
    load <= phase == 6'd31 && !active;
    shift <= phase == 6'd31 && active && count[5];
  end

  always_ff @(posedge clock)
    if (load)
      frame <= {2'b01, command[27:16], 1'b1, read, {16{read}} | command[15:0]};
    else if (shift)
      frame <= {frame[30:0], 1'b1};

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      active <= 1'b0;
      finish <= 1'b0;
      count <= '0;
      drive <= 1'b0;
      command <= '0;
      read <= 1'b0;
      result <= '0;
    end else begin
      finish <= 1'b0;

      if (start && !busy) begin
        busy <= 1'b1;
        command <= start_command;
        read <= start_command[27:26] == 2'b10;
      end

      if (step) begin
        drive <= active && count[5] && !frame[31];
        if (active) begin
          count <= count + 6'd1;
          if (count == 6'd0) begin
            active <= 1'b0;
            finish <= 1'b1;
          end
        end else if (busy) begin
          active <= 1'b1;
          count <= 6'd1;
        end
      end

      // the frame ends at the edge at which MDC falls after its last bit
      if (finish) begin
        busy <= 1'b0;
        result <= {read && received[16], 2'b00, command[27:16], read ? received[15:0] : command[15:0]};
      end
    end
  end

  assign status = {busy, result};
endmodule
