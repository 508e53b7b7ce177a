# expect: cannot parse
LOCATE COMP led[0] SITE AA24;
