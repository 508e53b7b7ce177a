# expect: DRIVE or SLEWRATE on an input
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33 DRIVE=8;
