# bank supplies
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# experiment clock, lower-left pll input
LOCATE COMP "clk_exp" SITE "W2";
IOBUF PORT "clk_exp" IO_TYPE=LVDS DIFFRESISTOR=100;

# links 0 to 3, bank 6
LOCATE COMP "link_rx[0]" SITE "V3";
LOCATE COMP "link_rx[1]" SITE "T2";
LOCATE COMP "link_rx[2]" SITE "P2";
LOCATE COMP "link_rx[3]" SITE "R3";
IOBUF PORT "link_rx[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# links 4 to 7, bank 3
LOCATE COMP "link_rx[4]" SITE "U26";
LOCATE COMP "link_rx[5]" SITE "T25";
LOCATE COMP "link_rx[6]" SITE "R24";
LOCATE COMP "link_rx[7]" SITE "W22";
IOBUF PORT "link_rx[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# trigger output lanes, bank 3
LOCATE COMP "trig_tx[0]" SITE "V24";
LOCATE COMP "trig_tx[1]" SITE "P25";
LOCATE COMP "trig_tx[2]" SITE "T24";
LOCATE COMP "trig_tx[3]" SITE "W23";
IOBUF PORT "trig_tx[0]" IO_TYPE=LVDS;
IOBUF PORT "trig_tx[1]" IO_TYPE=LVDS;
IOBUF PORT "trig_tx[2]" IO_TYPE=LVDS;
IOBUF PORT "trig_tx[3]" IO_TYPE=LVDS;

# oscillator, upper-left pll input in bank 0
LOCATE COMP "clk_osc" SITE "A2";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33;

# rgmii receive, bank 0
LOCATE COMP "rgmii_rxc" SITE "A12";
LOCATE COMP "rgmii_rx_ctl" SITE "A11";
LOCATE COMP "rgmii_rxd[0]" SITE "A10";
LOCATE COMP "rgmii_rxd[1]" SITE "B10";
LOCATE COMP "rgmii_rxd[2]" SITE "C10";
LOCATE COMP "rgmii_rxd[3]" SITE "D10";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;

# rgmii transmit, bank 0
LOCATE COMP "rgmii_txc" SITE "E10";
LOCATE COMP "rgmii_tx_ctl" SITE "D9";
LOCATE COMP "rgmii_txd[0]" SITE "C9";
LOCATE COMP "rgmii_txd[1]" SITE "E8";
LOCATE COMP "rgmii_txd[2]" SITE "D8";
LOCATE COMP "rgmii_txd[3]" SITE "C8";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# sdram data, bank 1
LOCATE COMP "sdram_dq[0]" SITE "E13";
LOCATE COMP "sdram_dq[1]" SITE "E14";
LOCATE COMP "sdram_dq[2]" SITE "D13";
LOCATE COMP "sdram_dq[3]" SITE "D14";
LOCATE COMP "sdram_dq[4]" SITE "C13";
LOCATE COMP "sdram_dq[5]" SITE "C14";
LOCATE COMP "sdram_dq[6]" SITE "B13";
LOCATE COMP "sdram_dq[7]" SITE "B14";
LOCATE COMP "sdram_dq[8]" SITE "A14";
LOCATE COMP "sdram_dq[9]" SITE "A15";
LOCATE COMP "sdram_dq[10]" SITE "D16";
LOCATE COMP "sdram_dq[11]" SITE "E16";
LOCATE COMP "sdram_dq[12]" SITE "B16";
LOCATE COMP "sdram_dq[13]" SITE "C16";
LOCATE COMP "sdram_dq[14]" SITE "A16";
LOCATE COMP "sdram_dq[15]" SITE "A17";
LOCATE COMP "sdram_dqm[0]" SITE "B17";
LOCATE COMP "sdram_dqm[1]" SITE "C17";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# sdram clock and command, bank 1
LOCATE COMP "sdram_clk" SITE "D17";
LOCATE COMP "sdram_cke" SITE "E17";
LOCATE COMP "sdram_cs_n" SITE "C18";
LOCATE COMP "sdram_ras_n" SITE "D18";
LOCATE COMP "sdram_cas_n" SITE "E19";
LOCATE COMP "sdram_we_n" SITE "D19";
LOCATE COMP "sdram_ba[0]" SITE "C19";
LOCATE COMP "sdram_ba[1]" SITE "B19";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# sdram address, bank 1
LOCATE COMP "sdram_a[0]" SITE "A18";
LOCATE COMP "sdram_a[1]" SITE "A19";
LOCATE COMP "sdram_a[2]" SITE "A21";
LOCATE COMP "sdram_a[3]" SITE "A22";
LOCATE COMP "sdram_a[4]" SITE "B21";
LOCATE COMP "sdram_a[5]" SITE "C21";
LOCATE COMP "sdram_a[6]" SITE "D21";
LOCATE COMP "sdram_a[7]" SITE "E21";
LOCATE COMP "sdram_a[8]" SITE "C22";
LOCATE COMP "sdram_a[9]" SITE "D22";
LOCATE COMP "sdram_a[10]" SITE "A23";
LOCATE COMP "sdram_a[11]" SITE "B23";
LOCATE COMP "sdram_a[12]" SITE "A25";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# phy management and status, bank 4
LOCATE COMP "phy_mdc" SITE "AA22";
LOCATE COMP "phy_mdio" SITE "AA23";
LOCATE COMP "phy_reset_n" SITE "AB24";
LOCATE COMP "led[0]" SITE "AA24";
LOCATE COMP "led[1]" SITE "AB25";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=4;
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=4 PULLMODE=UP;
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=4;
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=8;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 SLEWRATE=SLOW DRIVE=8;
