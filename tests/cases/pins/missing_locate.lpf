# expect: led[1]: 0 LOCATE lines, expected 1
# remove: LOCATE led[1]
