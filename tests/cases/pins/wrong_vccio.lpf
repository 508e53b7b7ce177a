# expect: LVCMOS25 needs VCCIO 2.5 V, bank 1 is planned at 3.3 V
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
