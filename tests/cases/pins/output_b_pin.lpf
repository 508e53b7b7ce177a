# expect: true LVDS drivers are on the A pin of A/B pairs only
LOCATE COMP "trig_tx[0]" SITE "W26";
