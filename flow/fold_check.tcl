yosys -import

set start [clock seconds]
set top rich_tile
if {[info exists ::env(FOLD_TOP)]} { set top $::env(FOLD_TOP) }
set before $::env(FOLD_BEFORE)
set after $::env(FOLD_AFTER)
set report $::env(FOLD_REPORT)
file mkdir $report

# number of objects in a selection, through a file because the commands return nothing to Tcl
proc count {args} {
    tee -q -o $::report/count.txt select -count {*}$args
    set file [open $::report/count.txt]
    set text [read $file]
    close $file
    if {![regexp {(\d+) objects} $text -> number]} { error "no count in $text" }
    return $number
}

# netlists without the cell library that synthesis writes into them
read_json $before
yosys rename $top gold
delete =A:blackbox
read_json $after
yosys rename $top gate
delete =A:blackbox
setattr -mod -unset top gold gate
set flops_before [count gold/t:TRELLIS_FF]
set flops_after [count gate/t:TRELLIS_FF]
set luts_before [count gold/t:LUT4]
set luts_after [count gate/t:LUT4]

# Cell models of the installed yosys. The logic cells are read as plain modules, because a
# whitebox module is flattened without its parameters, which would leave every LUT at
# INIT 0 on both sides. The memories, multipliers, clock and I/O cells stay black boxes.
read_verilog -DNO_INCLUDES +/ecp5/cells_sim.v
read_verilog -lib +/ecp5/cells_bb.v
blackbox TRELLIS_DPR16X4 DPR16X4C TRELLIS_RAM16X2
hierarchy -check
select -assert-none gold/t:LUT4 gold/t:CCU2C gold/t:TRELLIS_FF gate/t:LUT4 gate/t:CCU2C gate/t:TRELLIS_FF
yosys proc

# flatten, and name every flip-flop after its cell
flatten -noscopeinfo -separator ~ gold gate
delete {t:$scopeinfo}
yosys rename -wire {gold/t:$dff} {gold/t:$adff} {gate/t:$dff} {gate/t:$adff}
async2sync gold gate
dffunmap gold gate
select -assert-none {gold/t:$*ff*} {gate/t:$*ff*} %u {t:$dff} %d
select -assert-none {gold/t:$dff} {gate/t:$dff} %u {c:$*} %i

# Only the nets of the netlists themselves are matched. The nets inside the cell models
# are hidden, else the data input of a folded flip-flop would be matched with its
# unfolded data input.
yosys rename -hide gold/w:*~* gate/w:*~*

# Cells must read a net through its matched name for equiv_make to route them through the
# net's $equiv cell. Without this clean-up many read a hidden alias instead, and each
# proof then ran back to the flip-flops.
opt_clean gold gate

# Flip-flops, black boxes and tri-state buffers of the same name, type and parameters
# are merged, which leaves their inputs to prove: the next state (data, enable and
# set-reset) and the clock of every flip-flop and the inputs of every other merged cell.
equiv_make gold gate equiv
hierarchy -top equiv
set matched [count {equiv/t:$dff} equiv/*_gold equiv/*_gate %u %d]
set unmatched [count equiv/*_gold equiv/*_gate %u {equiv/t:$dff} {equiv/t:$_TBUF_} %u equiv/c:* {equiv/t:$*} %d %u %i]
set obligations [count {equiv/t:$equiv}]

# Every matched net is a cut point: its readers on both sides see one free value, so that
# each proof covers the logic back to the nearest matched nets and not to the flip-flops.
cutpoint {equiv/t:$equiv} {%x:+[Y]} {equiv/t:$equiv} %d {equiv/t:$dff} {%x:+[D,CLK]} {equiv/t:$dff} %d %d
select -assert-count $obligations {equiv/t:$equiv}

# The tri-state buffers have no SAT model, so they are left out like the black boxes, with
# a warning each. Their outputs are then free but shared, and their inputs are still proved.
equiv_simple -ignore-unknown-cells
tee -q -o $report/status.txt equiv_status
equiv_remove
set unproven [count {equiv/t:$equiv}]
set unproven_flops [count {equiv/t:$equiv} {%x:+[Y]} {%x:+[D,CLK]} {equiv/t:$dff} %i]
tee -q -o $report/unproven.txt select -list {equiv/t:$equiv} {%x:+[Y]} {%x:+[D,CLK]} {equiv/t:$dff} %i
set seconds [expr {[clock seconds] - $start}]

set summary [open $report/summary.txt w]
puts $summary "flip-flops: $flops_before before, $flops_after after folding, $matched matched by name"
puts $summary "LUT4: $luts_before before, $luts_after after folding"
puts $summary "cells without a partner: $unmatched"
puts $summary "\$equiv cells: $obligations, unproven $unproven"
puts $summary "flip-flops proved: [expr {$matched - $unproven_flops}], unproven: $unproven_flops"
puts $summary "run time: $seconds s"
close $summary

# every flip-flop matched and every $equiv cell proved
select -assert-count $flops_before {equiv/t:$dff}
select -assert-count $flops_after {equiv/t:$dff}
select -assert-none equiv/*_gold equiv/*_gate %u {equiv/t:$dff} {equiv/t:$_TBUF_} %u equiv/c:* {equiv/t:$*} %d %u %i
select -assert-none {equiv/t:$equiv}
