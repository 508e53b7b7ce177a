read_slang --top radius_plane -G PLANE=6 --blackboxed-module DP16KD sim/models/DP16KD.sv rtl/default_patterns_pkg.sv rtl/plane_fifo.sv rtl/plane_lanes.sv rtl/plane_dispatch.sv rtl/accumulator_bank.sv rtl/radius_plane.sv
synth_ecp5 -nowidelut -top radius_plane -json build/plane/radius_plane.json
tee -o build/plane/radius_plane.stat stat
