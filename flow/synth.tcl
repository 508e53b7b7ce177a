yosys -import

set top rich_tile
set build build/synth
if {[info exists ::env(SYNTH_DIR)]} { set build $::env(SYNTH_DIR) }
set packages {rtl/tile_pkg.sv rtl/default_patterns_pkg.sv}
set sources $packages
foreach file [lsort [glob rtl/*.sv]] {
    if {[lsearch $packages $file] < 0} { lappend sources $file }
}

read_slang --top $top $build/ecp5_blackbox.sv {*}$sources
hierarchy -check -top $top

# comparisons with a constant go to LUTs, because nextpnr adds a feed-in cell to every
# carry chain
script flow/compare_map.ys
synth_ecp5 -top $top -nowidelut -json $build/$top.mapped.json
tee -o $build/utilization.txt stat
