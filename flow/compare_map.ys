# Comparisons with a constant are mapped to LUTs here, after the steps that synth_ecp5
# runs ahead of its own comparison map, and not by synth_ecp5 -cmp2softlogic. That map
# takes a constant on the left for one on the right with the equal case flipped, so
# "5 < x" comes out as "x >= 5". Such comparisons are turned round first.
proc
flatten
tribuf -logic
deminout
opt_expr
opt_clean
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
share
techmap -map flow/compare_order.v
techmap -map +/cmp2softlogic.v
opt_expr
opt_clean
