module rich_tile #(
  parameter int SEED = 0
) (
  input  logic        clk_exp,
  input  logic [7:0]  link_rx,
  output logic [3:0]  trig_tx,
  input  logic        clk_osc,
  input  logic        rgmii_rxc, rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc, rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  output logic [1:0]  led   // status
);
endmodule
