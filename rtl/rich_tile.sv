module rich_tile
  import tile_pkg::*;
(
  input  logic clk_exp,
  input  logic [LINKS-1:0] link_rx,
  output logic [LANES-1:0] trig_tx,

  input  logic clk_osc,

  input  logic rgmii_rxc,
  input  logic rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic rgmii_txc,
  output logic rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  output logic sdram_clk,
  output logic sdram_cke,
  output logic sdram_cs_n,
  output logic sdram_ras_n,
  output logic sdram_cas_n,
  output logic sdram_we_n,
  output logic [1:0] sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0] sdram_dqm,
  inout  wire  [15:0] sdram_dq,

  output logic phy_mdc,
  inout  wire  phy_mdio,
  output logic phy_reset_n,
  output logic [1:0] led
);

  // clocks and resets; clk_ref and clk_sub are used only inside the clock unit, and are
  // named here for their clock constraints
  /* verilator lint_off UNUSEDSIGNAL */
  logic clk_ref, clk_sub;
  /* verilator lint_on UNUSEDSIGNAL */
  logic clk_core, eclk_link_l, eclk_link_r, sclk_link_l, sclk_link_r;
  logic clk_eth, clk_eth90, clk_sdram, clk_sdram_ph;
  logic reset_power, reset_core, reset_link_l, reset_link_r, reset_eth, reset_rx, reset_sdram;
  logic exp_good, sub_in_use;
  logic [3:0] pll_lock;
  logic [4:0] reset_request;
  logic [23:0] time_gray;

  // sdram pin clock 180 degrees behind the controller clock (20 steps of 250 ps)
  clock_reset #(.SDRAM_PHASE(20)) clocks (
    .clk_exp(clk_exp),
    .clk_osc(clk_osc),
    .clk_rx(rgmii_rxc),
    .reset_request(reset_request),
    .clk_ref(clk_ref),
    .clk_sub(clk_sub),
    .clk_core(clk_core),
    .eclk_link_l(eclk_link_l),
    .eclk_link_r(eclk_link_r),
    .sclk_link_l(sclk_link_l),
    .sclk_link_r(sclk_link_r),
    .clk_eth(clk_eth),
    .clk_eth90(clk_eth90),
    .clk_sdram(clk_sdram),
    .clk_sdram_ph(clk_sdram_ph),
    .reset_power(reset_power),
    .reset_core(reset_core),
    .reset_link_l(reset_link_l),
    .reset_link_r(reset_link_r),
    .reset_eth(reset_eth),
    .reset_rx(reset_rx),
    .reset_sdram(reset_sdram),
    .exp_good(exp_good),
    .sub_in_use(sub_in_use),
    .pll_lock(pll_lock),
    .time_gray(time_gray)
  );

  // host bridge and registers
  logic run_eth;
  core_config_t configuration_eth;
  logic config_request, config_acknowledge;
  logic core_request, core_write, core_acknowledge, core_status;
  logic [13:0] core_address;
  logic [31:0] core_write_data, core_read_data;
  logic core_ready;
  logic [LINKS-1:0] link_up, link_active;
  logic [LINKS*32-1:0] link_eye;
  logic [23:0] spy_write_pointer, spy_read_pointer, spy_read_address;
  logic spy_read_request, spy_read_valid;
  logic [31:0] spy_read_data;
  logic phy_mdio_low;
  logic [11:0] link_test, link_test_start, link_test_seen;
  logic events_held;

  eth_bridge bridge (
    .clock_eth(clk_eth),
    .clock_eth90(clk_eth90),
    .clock_rx(rgmii_rxc),
    .reset_power(reset_power),
    .reset_eth(reset_eth),
    .reset_rx(reset_rx),
    .reset_core(reset_core),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txc(rgmii_txc),
    .reset_request(reset_request),
    .clock_status({pll_lock, sub_in_use, exp_good}),
    .link_up(link_up),
    .link_active(link_active),
    .core_ready(core_ready),
    .run(run_eth),
    .configuration(configuration_eth),
    .config_request(config_request),
    .config_acknowledge(config_acknowledge),
    .core_request(core_request),
    .core_write(core_write),
    .core_address(core_address),
    .core_write_data(core_write_data),
    .core_acknowledge(core_acknowledge),
    .core_read_data(core_read_data),
    .core_status(core_status),
    .spy_write_pointer(spy_write_pointer),
    .spy_read_pointer(spy_read_pointer),
    .spy_reset(reset_sdram),
    .spy_read_request(spy_read_request),
    .spy_read_address(spy_read_address),
    .spy_read_data(spy_read_data),
    .spy_read_valid(spy_read_valid),
    .link_test(link_test),
    .link_test_start(link_test_start),
    .link_test_seen(link_test_seen),
    .events_held(events_held),
    .phy_mdc(phy_mdc),
    .phy_mdio_low(phy_mdio_low),
    .phy_mdio_in(phy_mdio)
  );

  // core copy of the settings and core accesses
  core_config_t configuration;
  logic run;
  logic sweep_done;
  logic map_write;
  logic [11:0] map_address;
  logic [12:0] map_write_data, map_read_data;
  logic [PLANES-1:0] pattern_write;
  logic [PLANES*8-1:0] pattern_address;
  logic [PLANES*13-1:0] pattern_write_data;
  logic [PLANES*13-1:0] pattern_read_data;
  logic counters_ready, counter_request, counter_valid;
  logic [6:0] counter_index;
  logic [31:0] counter_data;
  logic frame_sent, late_event;
  logic [31:0] spy_gaps;
  logic test_snapshot, test_done;
  logic [2:0] test_link;
  logic [3:0] test_word;
  logic [16:0] test_data;

  core_registers registers (
    .clock(clk_core),
    .reset(reset_core),
    .reset_eth(reset_eth),
    .run_eth(run_eth),
    .configuration_eth(configuration_eth),
    .config_request(config_request),
    .config_acknowledge(config_acknowledge),
    .core_request(core_request),
    .core_write(core_write),
    .core_address(core_address),
    .core_write_data(core_write_data),
    .core_acknowledge(core_acknowledge),
    .core_read_data(core_read_data),
    .core_status(core_status),
    .configuration(configuration),
    .run(run),
    .core_ready(core_ready),
    .sweep_done(sweep_done),
    .map_write(map_write),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .map_read_data(map_read_data),
    .pattern_write(pattern_write),
    .pattern_address(pattern_address),
    .pattern_write_data(pattern_write_data),
    .pattern_read_data(pattern_read_data),
    .counters_ready(counters_ready),
    .counter_request(counter_request),
    .counter_index(counter_index),
    .counter_valid(counter_valid),
    .counter_data(counter_data),
    .link_eye(link_eye),
    .frame_sent(frame_sent),
    .late_event(late_event),
    .spy_gaps(spy_gaps),
    .test_snapshot(test_snapshot),
    .test_link(test_link),
    .test_word(test_word),
    .test_done(test_done),
    .test_data(test_data)
  );

  // trigger path
  logic spy_write;
  logic [31:0] spy_data;
  logic [9:0] spy_free;

  trigger_core trigger (
    .clock_core(clk_core),
    .reset_core(reset_core),
    .clock_link_left(sclk_link_l),
    .clock_edge_left(eclk_link_l),
    .reset_link_left(reset_link_l),
    .clock_link_right(sclk_link_r),
    .clock_edge_right(eclk_link_r),
    .reset_link_right(reset_link_r),
    .time_gray(time_gray),
    .serial_in(link_rx),
    .lane_out(trig_tx),
    .config_copy(configuration),
    .run(run && core_ready),
    .map_write(map_write),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .map_read_data(map_read_data),
    .pattern_write(pattern_write),
    .pattern_address(pattern_address),
    .pattern_write_data(pattern_write_data),
    .pattern_read_data(pattern_read_data),
    .sweep_done(sweep_done),
    .link_up(link_up),
    .link_active(link_active),
    .link_eye(link_eye),
    .counters_ready(counters_ready),
    .counter_request(counter_request),
    .counter_index(counter_index),
    .counter_valid(counter_valid),
    .counter_data(counter_data),
    .spy_gaps(spy_gaps),
    .frame_sent(frame_sent),
    .late_event(late_event),
    .spy_write(spy_write),
    .spy_data(spy_data),
    .spy_free(spy_free),
    .link_test(link_test),
    .link_test_start(link_test_start),
    .link_test_seen(link_test_seen),
    .events_held(events_held),
    .test_snapshot(test_snapshot),
    .test_link(test_link),
    .test_word(test_word),
    .test_done(test_done),
    .test_data(test_data)
  );

  // spy buffer
  logic spy_valid, spy_read, spy_held;
  logic [31:0] spy_word;
  logic [22:0] write_pointer, read_pointer, read_address;
  logic read_request, read_done, read_word_valid;
  logic [2:0] read_word_index;
  logic [31:0] read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic sdram_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  spy_fifo spy_words (
    .clock_core(clk_core),
    .reset_core(reset_core),
    .clock_sdram(clk_sdram),
    .reset_sdram(reset_sdram),
    .write(spy_write),
    .write_data(spy_data),
    .free(spy_free),
    .read_valid(spy_valid),
    .read(spy_read),
    .read_data(spy_word),
    .read_held(spy_held)
  );

  spy_crossing spy_access (
    .clock_eth(clk_eth),
    .reset_eth(reset_eth),
    .clock_sdram(clk_sdram),
    .reset_sdram(reset_sdram),
    .spy_write_pointer(spy_write_pointer),
    .spy_read_pointer(spy_read_pointer),
    .spy_read_request(spy_read_request),
    .spy_read_address(spy_read_address),
    .spy_read_data(spy_read_data),
    .spy_read_valid(spy_read_valid),
    .write_pointer(write_pointer),
    .read_pointer(read_pointer),
    .read_request(read_request),
    .read_address(read_address),
    .read_done(read_done),
    .read_word_valid(read_word_valid),
    .read_word_index(read_word_index),
    .read_data(read_data)
  );

  logic cke, cs_n, ras_n, cas_n, we_n, dq_enable;
  logic [1:0] ba, dqm;
  logic [12:0] a;
  logic [15:0] dq_out, dq_in;

  sdram_controller #(.CAPTURE_DELAY(4)) sdram (
    .clock(clk_sdram),
    .reset(reset_sdram),
    .reset_power(reset_power),
    .spy_held(spy_held),
    .spy_valid(spy_valid),
    .spy_read(spy_read),
    .spy_word(spy_word),
    .write_pointer(write_pointer),
    .read_pointer(read_pointer),
    .read_request(read_request),
    .read_address(read_address),
    .read_done(read_done),
    .read_word_valid(read_word_valid),
    .read_word_index(read_word_index),
    .read_data(read_data),
    .ready(sdram_ready),
    .sdram_cke(cke),
    .sdram_cs_n(cs_n),
    .sdram_ras_n(ras_n),
    .sdram_cas_n(cas_n),
    .sdram_we_n(we_n),
    .sdram_ba(ba),
    .sdram_a(a),
    .sdram_dqm(dqm),
    .dq_out(dq_out),
    .dq_enable(dq_enable),
    .dq_in(dq_in)
  );

  sdram_io sdram_pins (
    .clock(clk_sdram),
    .clock_pin(clk_sdram_ph),
    .cke(cke),
    .cs_n(cs_n),
    .ras_n(ras_n),
    .cas_n(cas_n),
    .we_n(we_n),
    .ba(ba),
    .a(a),
    .dqm(dqm),
    .dq_out(dq_out),
    .dq_enable(dq_enable),
    .dq_in(dq_in),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq(sdram_dq)
  );

  // mdio is pulled low or released to the board's pull-up
  assign phy_mdio = phy_mdio_low ? 1'b0 : 1'bz;
  assign phy_reset_n = !reset_power;

  // status lights
  assign led[0] = core_ready && run;
  assign led[1] = !exp_good || (link_up != {LINKS{1'b1}});

endmodule
