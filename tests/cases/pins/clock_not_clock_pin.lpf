# expect: not a true GPLL or PCLK clock input
LOCATE COMP "rgmii_rxc" SITE "B4";
