`timescale 1ps/1ps

module tile_tb;
  import tile_pkg::*;

  localparam int LINK_COUNT = 8;
  localparam int LANE_COUNT = 4;

  // the experiment clock is 80 ppm slow so that the link bit time, a sixth of its period,
  // is a whole number of picoseconds and the PLL models give edge clocks without rounding
  localparam int EXP_HALF = 12501;
  localparam int BIT_TIME = 4167;
  localparam int CHAR_TIME = 10 * BIT_TIME;

  // oscillator 50 ppm fast, PHY receive clock 250 ppm fast
  localparam int OSC_HALF = 19999;
  localparam int RXC_HALF = 3999;
  localparam realtime HOST_QUARTER = 2ns;

  bit verbose = 1'b0;

  // clocks
  logic clk_exp = 1'b0;
  logic clk_osc = 1'b0;
  logic host_rxc = 1'b0;
  bit exp_stopped = 1'b0;

  // edges stay on the grid of the running clock, so the clock comes back in phase after a stop
  initial begin
    longint half = 0;
    forever begin
      #(EXP_HALF);
      half++;
      clk_exp = exp_stopped ? 1'b0 : half[0];
    end
  end

  always #(OSC_HALF) clk_osc = ~clk_osc;
  always #(RXC_HALF) host_rxc = ~host_rxc;

  // tile
  logic [LINK_COUNT-1:0] link_rx = '0;
  wire [LANE_COUNT-1:0] trig_tx;
  logic [3:0] host_rxd = 4'h0;
  logic host_rx_ctl = 1'b0;
  wire host_txc;
  wire host_tx_ctl;
  wire [3:0] host_txd;
  wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0] sdram_ba, sdram_dqm;
  wire [12:0] sdram_a;
  wire [15:0] sdram_dq;
  wire phy_mdc, phy_mdio, phy_reset_n;
  wire [1:0] led;

  // board pull-up of the management data line
  pullup (phy_mdio);

  rich_tile dut (
    .clk_exp(clk_exp), .link_rx(link_rx), .trig_tx(trig_tx), .clk_osc(clk_osc),
    .rgmii_rxc(host_rxc), .rgmii_rx_ctl(host_rx_ctl), .rgmii_rxd(host_rxd),
    .rgmii_txc(host_txc), .rgmii_tx_ctl(host_tx_ctl), .rgmii_txd(host_txd),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n), .led(led)
  );

  // the clock and command pins reach the SDRAM through the output pads and the board
  // (4.5 ns, the budget's figure), the same for all of them
  localparam int SDRAM_PAD_DELAY = 4500;
  wire board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
  wire [1:0] board_ba, board_dqm;
  wire [12:0] board_a;

  assign #(SDRAM_PAD_DELAY) {board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n,
                             board_ba, board_dqm, board_a} =
      {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_dqm, sdram_a};

  sdram_model memory (
    .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n),
    .we_n(board_we_n), .ba(board_ba), .a(board_a), .dqm(board_dqm), .dq(sdram_dq)
  );

  // PHY at address 1
  phy_model #(.ADDRESS(5'd1), .SEED(3)) phy (
`ifndef TILE_NETLIST
    .station_drive(dut.phy_mdio_low),
`else
    .station_drive(1'b0),
`endif
    .reset_n(phy_reset_n), .mdc(phy_mdc), .mdio(phy_mdio)
  );

  `include "host_model.svh"
  `include "tile_tb_code.svh"
  `include "tile_tb_case.svh"
  `include "tile_tb_links.svh"
  `include "tile_tb_lanes.svh"
  `include "tile_tb_host.svh"
  `include "tile_tb_check.svh"
  `include "tile_tb_rate.svh"
  `include "tile_tb_ring.svh"
  `include "tile_tb_mdio.svh"
  `include "tile_tb_diag.svh"
  `include "tile_tb_service.svh"
  `include "tile_tb_linktest.svh"
  `include "tile_tb_startup.svh"
`ifdef UDP_BRIDGE
  `include "udp_bridge.svh"
`endif
  `include "tile_tb_tests.svh"

endmodule
