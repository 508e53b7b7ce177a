yosys -import

set top rich_tile
set build build/synth
set packages {rtl/tile_pkg.sv rtl/default_patterns_pkg.sv}
set sources $packages
foreach file [lsort [glob rtl/*.sv]] {
    if {[lsearch $packages $file] < 0} { lappend sources $file }
}

read_slang --top $top $build/ecp5_blackbox.sv {*}$sources
hierarchy -check -top $top

synth_ecp5 -top $top -nowidelut -json $build/$top.json
tee -o $build/utilization.txt stat
