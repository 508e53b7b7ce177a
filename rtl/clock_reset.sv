module clock_reset #(
  parameter int SDRAM_PHASE = 0
) (
  input  logic       clk_exp,
  input  logic       clk_osc,
  input  logic       clk_rx,
  input  logic [4:0] reset_request,
  output logic       clk_ref,
  output logic       clk_sub,
  output logic       clk_core,
  output logic       eclk_link_l,
  output logic       eclk_link_r,
  output logic       sclk_link_l,
  output logic       sclk_link_r,
  output logic       clk_eth,
  output logic       clk_eth90,
  output logic       clk_sdram,
  output logic       clk_sdram_ph,
  output logic       reset_power,
  output logic       reset_core,
  output logic       reset_link_l,
  output logic       reset_link_r,
  output logic       reset_eth,
  output logic       reset_rx,
  output logic       reset_sdram,
  output logic       exp_good,
  output logic       sub_in_use,
  output logic [3:0] pll_lock,
  output logic [23:0] time_gray
);

  localparam int REQUEST_CORE = 0;
  localparam int REQUEST_LINK_L = 1;
  localparam int REQUEST_LINK_R = 2;
  localparam int REQUEST_SDRAM = 3;
  localparam int REQUEST_ETH = 4;

  logic lock_a, lock_b, lock_c, lock_d;
  logic pll_a_op, pll_c_op;
  logic [2:0] unused_b;
  logic [5:0] unused_c;
  logic [4:0] unused_a;
  logic [5:0] unused_d;

  // pll b: ethernet and sdram clocks from the oscillator
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(4 + SDRAM_PHASE / 8),
    .CLKOS3_FPHASE(SDRAM_PHASE % 8)
  ) pll_b (
    .CLKI(clk_osc), .CLKFB(clk_eth), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_eth), .CLKOS(clk_eth90), .CLKOS2(clk_sdram), .CLKOS3(clk_sdram_ph), .LOCK(lock_b),
    .INTLOCK(unused_b[0]), .REFCLK(unused_b[1]), .CLKINTFB(unused_b[2])
  );

  // pll d: substitute reference
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(8), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(15), .CLKOP_CPHASE(14), .CLKOP_FPHASE(0)
  ) pll_d (
    .CLKI(clk_osc), .CLKFB(clk_sub), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sub), .LOCK(lock_d),
    .CLKOS(unused_d[0]), .CLKOS2(unused_d[1]), .CLKOS3(unused_d[2]), .INTLOCK(unused_d[3]), .REFCLK(unused_d[4]),
    .CLKINTFB(unused_d[5])
  );

  // time base, on the oscillator side so that it keeps counting through a loss of clk_exp
  time_base microseconds (.clock(clk_sub), .time_gray(time_gray));

  // reference select
  logic select_sub;
  logic force_sub;

  reference_select select (
    .clock_exp(clk_exp), .clock_sub(clk_sub), .select_sub(select_sub), .force_sub(force_sub),
    .clock_out(clk_ref)
  );

  // pll a: left edge clock and core clock
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0)
  ) pll_a (
    .CLKI(clk_ref), .CLKFB(pll_a_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_a_op), .CLKOS(clk_core), .LOCK(lock_a),
    .CLKOS2(unused_a[0]), .CLKOS3(unused_a[1]), .INTLOCK(unused_a[2]), .REFCLK(unused_a[3]), .CLKINTFB(unused_a[4])
  );

  // pll c: right edge clock
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0)
  ) pll_c (
    .CLKI(clk_ref), .CLKFB(pll_c_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_c_op), .LOCK(lock_c),
    .CLKOS(unused_c[0]), .CLKOS2(unused_c[1]), .CLKOS3(unused_c[2]), .INTLOCK(unused_c[3]), .REFCLK(unused_c[4]),
    .CLKINTFB(unused_c[5])
  );

  // monitor on clk_eth, reset by pll b lock
  logic monitor_reset;
  logic hold;
  logic core_toggle;

  initial core_toggle = 1'b0;

  always_ff @(posedge clk_core) core_toggle <= !core_toggle;

  reset_sync monitor_reset_sync (.clock(clk_eth), .reset_async(!lock_b), .reset(monitor_reset));

  clock_monitor monitor (
    .clock(clk_eth), .reset(monitor_reset), .clock_exp(clk_exp), .core_toggle(core_toggle),
    .lock({lock_d, lock_c, lock_b, lock_a}), .select_sub(select_sub), .force_sub(force_sub),
    .hold(hold), .exp_good(exp_good), .lock_synced(pll_lock)
  );

  assign sub_in_use = select_sub;

  // The soft reset stretchers and the reset sources take the monitor's reset from a kept
  // register of their own, a cycle later, so it starts beside them (the monitor's reset
  // register reached core_source over an 8.4 ns route on seed 4 of the twentieth full run).
  // Configuration starts it asserted, like the synchronizer before it.
  logic sources_reset;

  initial sources_reset = 1'b1;

  (* keep *) always_ff @(posedge clk_eth) sources_reset <= monitor_reset;

  // soft reset pulses, stretched to 16 clk_eth cycles
  logic [4:0] soft_reset = '0;

  for (genvar i = 0; i < 5; i++) begin : stretch
    logic [3:0] count = '0;

    always_ff @(posedge clk_eth) begin
      if (sources_reset) count <= '0;
      else if (reset_request[i]) count <= 4'd15;
      else if (count != 0) count <= count - 1'b1;
    end

    always_ff @(posedge clk_eth) soft_reset[i] <= !sources_reset && (reset_request[i] || count != 0);
  end

  // reset sources, registered on clk_eth so the asynchronous inputs see no glitch
  logic core_source;
  logic side_l_source;
  logic side_r_source;
  logic sdram_source;
  logic eth_source;

  initial begin
    core_source = 1'b1;
    side_l_source = 1'b1;
    side_r_source = 1'b1;
    sdram_source = 1'b1;
    eth_source = 1'b1;
  end

  always_ff @(posedge clk_eth) begin
    core_source <= sources_reset || hold || soft_reset[REQUEST_CORE];
    side_l_source <= sources_reset || hold || soft_reset[REQUEST_LINK_L];
    side_r_source <= sources_reset || hold || soft_reset[REQUEST_LINK_R];
    sdram_source <= sources_reset || soft_reset[REQUEST_SDRAM];
    eth_source <= sources_reset || soft_reset[REQUEST_ETH];
  end

  // edge clocks and dividers
  logic stop_l, stop_r, divider_reset_l, divider_reset_r, ready_l, ready_r;

  edge_clock_start start_l (
    .clock(clk_eth), .reset(side_l_source), .stop(stop_l), .divider_reset(divider_reset_l), .ready(ready_l)
  );

  edge_clock_start start_r (
    .clock(clk_eth), .reset(side_r_source), .stop(stop_r), .divider_reset(divider_reset_r), .ready(ready_r)
  );

  ECLKSYNCB edge_sync_l (.ECLKI(pll_a_op), .STOP(stop_l), .ECLKO(eclk_link_l));
  ECLKSYNCB edge_sync_r (.ECLKI(pll_c_op), .STOP(stop_r), .ECLKO(eclk_link_r));

  CLKDIVF #(.DIV("2.0")) divider_l (.CLKI(eclk_link_l), .RST(divider_reset_l), .ALIGNWD(1'b0), .CDIVX(sclk_link_l));
  CLKDIVF #(.DIV("2.0")) divider_r (.CLKI(eclk_link_r), .RST(divider_reset_r), .ALIGNWD(1'b0), .CDIVX(sclk_link_r));

  // domain resets
  reset_sync power_sync (.clock(clk_eth), .reset_async(!lock_b), .reset(reset_power));
  reset_sync eth_sync (.clock(clk_eth), .reset_async(eth_source || !lock_b), .reset(reset_eth));
  reset_sync rx_sync (.clock(clk_rx), .reset_async(eth_source || !lock_b), .reset(reset_rx));
  reset_sync sdram_sync (.clock(clk_sdram), .reset_async(sdram_source || !lock_b), .reset(reset_sdram));
  reset_sync core_sync (.clock(clk_core), .reset_async(core_source || !lock_b), .reset(reset_core));
  reset_sync link_l_sync (.clock(sclk_link_l), .reset_async(!ready_l || !lock_b), .reset(reset_link_l));
  reset_sync link_r_sync (.clock(sclk_link_r), .reset_async(!ready_r || !lock_b), .reset(reset_link_r));

endmodule
