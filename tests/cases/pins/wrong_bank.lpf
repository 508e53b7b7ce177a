# expect: the bank plan puts it in bank 6
LOCATE COMP "link_rx[0]" SITE "C4";
