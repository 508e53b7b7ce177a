# expect: must be placed on the true (A or C) pin
LOCATE COMP "link_rx[4]" SITE "T26";
