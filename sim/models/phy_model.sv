`timescale 1ps/1ps

// Clause 22 management interface of an Ethernet PHY (IEEE 802.3 clause 22, section
// "Management frame structure"), with 32 registers and the checks of every frame.
module phy_model #(
  parameter logic [4:0] ADDRESS = 5'd1,
  parameter int SEED = 1
) (
  input  wire reset_n,
  input  wire mdc,
  inout  wire mdio,
  // output enable of the station where the testbench can reach it, else 0; a two-state
  // simulator shows no contention on the pin itself
  input  wire station_drive
);

  // limits of the standard, ps
  localparam longint MDC_HIGH_MIN = 160_000;
  localparam longint MDC_LOW_MIN = 160_000;
  localparam longint MDC_PERIOD_MIN = 400_000;
  localparam longint SETUP_MIN = 10_000;
  localparam longint HOLD_MIN = 10_000;
  localparam int PREAMBLE_MIN = 32;

  // settings that a testbench may change
  logic [4:0] address = ADDRESS;
  bit present = 1'b1;
  bit verbose = 1'b0;
  longint delay_min = 0;
  longint delay_max = 300_000;

  logic [15:0] registers [32];
  int errors = 0;
  string last_error = "";
  string error_log [$];
  int frames = 0;

  // frames seen, oldest first, for the testbench
  logic [1:0] log_operation [$];
  logic [4:0] log_phy [$];
  logic [4:0] log_register [$];
  logic [15:0] log_data [$];
  bit log_answered [$];
  int log_preamble [$];
  longint log_start [$];
  longint log_end [$];

  // drive
  logic drive_enable = 1'b0;
  logic drive_value = 1'b1;
  assign mdio = drive_enable ? drive_value : 1'bz;

  function automatic logic [15:0] reset_value(input int index);
    case (index)
      0: return 16'h1140;
      1: return 16'h796D;
      2: return 16'h5A3C;
      3: return 16'hC3E1;
      default: return 16'h8000 ^ 16'(index * 16'h0F1D);
    endcase
  endfunction

  string name;
  initial name = $sformatf("%m");

  task automatic fail(input string message);
    errors++;
    last_error = message;
    error_log.push_back(message);
    $display("%0t %s: error: %s", $time, name, message);
  endtask

  // frame state: position -1 between frames, else the bit index in the frame (32 is the
  // first start bit)
  int ones = 0;
  int position = -1;
  logic [1:0] operation;
  logic [4:0] phy;
  logic [4:0] register_address;
  logic [15:0] data;
  logic [15:0] read_data;
  bit addressed = 1'b0;
  longint frame_start = 0;
  int seed = SEED;

  // timing
  longint last_rise = -1;
  longint last_fall = -1;
  longint last_change = -1;
  longint own_change = -1;

  // delayed drive after a rising edge
  event schedule;
  longint pending_delay = 0;
  logic pending_enable = 1'b0;
  logic pending_value = 1'b1;

  function automatic longint output_delay();
    int draw;
    draw = $random(seed) & 32'h7FFF_FFFF;
    // both ends of the range an eighth of the time each
    case (draw % 8)
      0: return delay_min;
      1: return delay_max;
      default: return delay_min + (draw / 8) % (delay_max - delay_min + 1);
    endcase
  endfunction

  always begin
    @(schedule);
    // a zero delay is skipped, because after it Verilator shows the net change to event
    // controls only at the next event
    if (pending_delay > 0)
      #(pending_delay);
    own_change = $time;
    drive_enable = pending_enable;
    drive_value = pending_value;
  end

  task automatic drive_next(input logic enable, input logic value);
    pending_delay = output_delay();
    pending_enable = enable;
    pending_value = value;
    -> schedule;
  endtask

  // reset
  initial
    for (int r = 0; r < 32; r++) registers[r] = reset_value(r);

  always @(reset_n)
    if (reset_n !== 1'b1) begin
      for (int r = 0; r < 32; r++) registers[r] = reset_value(r);
      ones = 0;
      position = -1;
      addressed = 1'b0;
      drive_enable = 1'b0;
    end

  // contention with the station
  always @(station_drive, drive_enable)
    if (station_drive === 1'b1 && drive_enable)
      fail("station drives MDIO while the PHY drives it");

  // MDC
  always @(mdc)
    if (reset_n === 1'b1 && mdc !== 1'b0 && mdc !== 1'b1)
      fail("MDC unknown");

  always @(negedge mdc)
    if (reset_n === 1'b1) begin
      if (last_rise >= 0 && $time - last_rise < MDC_HIGH_MIN)
        fail($sformatf("MDC high for %0d ps", $time - last_rise));
      last_fall = $time;
    end

  // changes that the PHY did not make must keep clear of the rising edge
  always @(mdio)
    if (reset_n === 1'b1 && $time != own_change) begin
      if (mdio !== 1'b0 && mdio !== 1'b1)
        fail($sformatf("MDIO unknown (%b)", mdio));
      if (last_rise >= 0 && $time - last_rise < HOLD_MIN)
        fail($sformatf("MDIO changed %0d ps after the rising edge of MDC", $time - last_rise));
      last_change = $time;
    end

  always @(posedge mdc)
    if (reset_n === 1'b1) begin
      logic value;
      value = mdio;
      if (last_fall >= 0 && $time - last_fall < MDC_LOW_MIN)
        fail($sformatf("MDC low for %0d ps", $time - last_fall));
      if (last_rise >= 0 && $time - last_rise < MDC_PERIOD_MIN)
        fail($sformatf("MDC period of %0d ps", $time - last_rise));
      if (!drive_enable && last_change >= 0 && $time - last_change < SETUP_MIN)
        fail($sformatf("MDIO changed %0d ps before the rising edge of MDC", $time - last_change));
      last_rise = $time;
      if (value !== 1'b0 && value !== 1'b1)
        fail($sformatf("MDIO sampled as %b", value));
      else
        take_bit(value);
    end

  task automatic take_bit(input logic value);
    if (position < 0) begin
      if (value) begin
        if (ones < 255) ones++;
        return;
      end
      if (ones < PREAMBLE_MIN)
        fail($sformatf("preamble of %0d ones", ones));
      position = 32;
      frame_start = $time;
      return;
    end

    position++;
    case (position)
      33:
        if (!value) begin
          fail("start bits 00");
          position = -1;
          ones = 0;
        end
      34, 35: operation = {operation[0], value};
      36, 37, 38, 39, 40: phy = {phy[3:0], value};
      41, 42, 43, 44, 45: begin
        register_address = {register_address[3:0], value};
        if (position == 45) begin
          if (operation != 2'b01 && operation != 2'b10)
            fail($sformatf("operation %b", operation));
          addressed = present && phy == address && (operation == 2'b01 || operation == 2'b10);
          read_data = registers[register_address];
        end
      end
      46: begin
        if (!value)
          fail("first turnaround bit driven low");
        if (operation == 2'b10 && station_drive === 1'b1)
          fail("station still drives MDIO in the first turnaround bit of a read");
        if (operation == 2'b10 && addressed)
          drive_next(1'b1, 1'b0);
      end
      47: begin
        if (operation == 2'b10) begin
          if (value != !addressed)
            fail($sformatf("second turnaround bit of a read is %b", value));
          if (addressed)
            drive_next(1'b1, read_data[15]);
        end else if (value) begin
          fail("second turnaround bit of a write is 1");
        end
      end
      default: begin
        data = {data[14:0], value};
        if (operation == 2'b10) begin
          if (value != (addressed ? read_data[63 - position] : 1'b1))
            fail($sformatf("read data bit %0d is %b", 63 - position, value));
          if (station_drive === 1'b1)
            fail("station drives MDIO in the data of a read");
          if (addressed)
            drive_next(position != 63, position != 63 ? read_data[62 - position] : 1'b1);
        end
        if (position == 63)
          end_frame();
      end
    endcase
  endtask

  task automatic end_frame();
    if (addressed && operation == 2'b01)
      registers[register_address] = data;
    if (verbose)
      $display("%0t %s: %s phy %0d register %0d data %04h%s, preamble %0d", $time, name,
               operation == 2'b10 ? "read" : "write", phy, register_address, operation == 2'b10 ? read_data : data,
               addressed ? "" : " (not answered)", ones);
    log_operation.push_back(operation);
    log_phy.push_back(phy);
    log_register.push_back(register_address);
    log_data.push_back(operation == 2'b10 && addressed ? read_data : data);
    log_answered.push_back(addressed);
    log_preamble.push_back(ones);
    log_start.push_back(frame_start);
    log_end.push_back($time);
    frames++;
    position = -1;
    ones = 0;
    addressed = 1'b0;
  endtask

endmodule
