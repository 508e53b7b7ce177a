# expect: LVDS input without DIFFRESISTOR=100
IOBUF PORT "link_rx[1]" IO_TYPE=LVDS;
