module eth_rgmii (
  input  logic       clock_rx,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic [7:0] rx_data = '0,
  output logic       rx_valid = 1'b0,
  output logic       rx_error = 1'b0,

  input  logic       clock_eth,
  input  logic       clock_eth90,
  input  logic [7:0] tx_data,
  input  logic       tx_enable,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_txc
);
  logic [3:0] rising_data, falling_data;
  logic rising_control, falling_control;

  // receive, low nibble and RX_DV on the rising edge
  for (genvar i = 0; i < 4; i++) begin : receive_data
    IDDRX1F capture (.D(rgmii_rxd[i]), .SCLK(clock_rx), .RST(1'b0), .Q0(rising_data[i]), .Q1(falling_data[i]));
  end
  IDDRX1F capture_control (.D(rgmii_rx_ctl), .SCLK(clock_rx), .RST(1'b0), .Q0(rising_control), .Q1(falling_control));

  always_ff @(posedge clock_rx) begin
    rx_data <= {falling_data, rising_data};
    rx_valid <= rising_control;
    rx_error <= rising_control ^ falling_control;
  end

  // transmit, TX_ER is never driven so both halves of TX_CTL carry TX_EN
  for (genvar i = 0; i < 4; i++) begin : transmit_data
    ODDRX1F drive (.D0(tx_data[i]), .D1(tx_data[i+4]), .SCLK(clock_eth), .RST(1'b0), .Q(rgmii_txd[i]));
  end
  ODDRX1F drive_control (.D0(tx_enable), .D1(tx_enable), .SCLK(clock_eth), .RST(1'b0), .Q(rgmii_tx_ctl));

  // TXC from the 90 degree clock puts its edges in the middle of the data eye
  ODDRX1F drive_clock (.D0(1'b1), .D1(1'b0), .SCLK(clock_eth90), .RST(1'b0), .Q(rgmii_txc));
endmodule
