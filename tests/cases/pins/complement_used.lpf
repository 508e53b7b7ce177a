# expect: ball W3 is already used by clk_exp
LOCATE COMP "led[1]" SITE "W3";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25;
