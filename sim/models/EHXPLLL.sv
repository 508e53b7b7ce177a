`timescale 1ps/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output reg  INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // The outputs are derived from the measured reference period. They stop when the
  // reference stops, and LOCK follows a steady reference after a lock delay that a
  // testbench sets with +pll_lock_ns=N (default 20000 ns).
  localparam integer STEADY_EDGES = 4;

  integer feedback_div = CLKOP_DIV;

  realtime lock_delay = 20000.0 * 1000.0;
  realtime last_edge = 0.0;
  realtime reference_period = 0.0;
  realtime vco_period = 0.0;
  realtime acquired_at = 0.0;
  integer steady = 0;
  integer epoch = 0;
  reg running = 1'b0;
  reg seen_edge = 1'b0;

  initial begin
    integer lock_ns;
    if ($value$plusargs("pll_lock_ns=%d", lock_ns)) lock_delay = lock_ns * 1000.0;
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") feedback_div = CLKOS_DIV;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") feedback_div = CLKOS2_DIV;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") feedback_div = CLKOS3_DIV;
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    INTLOCK = 1'b0;
  end

  // reference measurement
  always @(posedge CLKI) begin
    realtime period;
    period = $realtime - last_edge;
    if (seen_edge && reference_period > 0.0 && period > 0.99 * reference_period && period < 1.01 * reference_period)
      steady = steady + 1;
    else
      steady = 0;
    if (seen_edge) reference_period = period;
    last_edge = $realtime;
    seen_edge = 1'b1;
    if (!running && steady >= STEADY_EDGES && !RST && !STDBY) begin
      vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * feedback_div);
      running = 1'b1;
      epoch = epoch + 1;
      acquired_at = $realtime;
    end else if (running && steady == 0) begin
      LOCK = 1'b0;
      INTLOCK = 1'b0;
      vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * feedback_div);
      epoch = epoch + 1;
      acquired_at = $realtime;
    end
  end

  // loss of reference, reset and lock
  always begin
    #(1000.0);
    if (running && (RST || STDBY || $realtime - last_edge > 2.5 * reference_period)) begin
      running = 1'b0;
      steady = 0;
      LOCK = 1'b0;
      INTLOCK = 1'b0;
      epoch = epoch + 1;
    end else if (running && !LOCK && $realtime - acquired_at >= lock_delay) begin
      LOCK = 1'b1;
      INTLOCK = 1'b1;
    end
  end

  // outputs
  task automatic drive(input integer which, input integer divider, input integer cphase, input integer fphase);
    integer started;
    realtime offset, half;
    forever begin
      wait (running);
      started = epoch;
      half = divider * vco_period / 2.0;
      offset = (cphase - (divider - 1)) * vco_period + fphase * vco_period / 8.0;
      while (offset < 0.0) offset = offset + 2.0 * half;
      #(offset);
      while (running && epoch == started) begin
        set_output(which, 1'b1);
        #(half);
        set_output(which, 1'b0);
        #(half);
      end
    end
  endtask

  task automatic set_output(input integer which, input reg value);
    case (which)
      0: CLKOP = value;
      1: CLKOS = value;
      2: CLKOS2 = value;
      default: CLKOS3 = value;
    endcase
  endtask

  initial if (CLKOP_ENABLE == "ENABLED") drive(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
  initial if (CLKOS_ENABLE == "ENABLED") drive(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
  initial if (CLKOS2_ENABLE == "ENABLED") drive(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
  initial if (CLKOS3_ENABLE == "ENABLED") drive(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  wire unused = &{1'b0, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, PLLWAKESYNC,
                  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule
