`verilator_config
// the black-box stubs of the primitives have no bodies
lint_off -file "*ecp5_blackbox.sv"
// register addresses and sizes are shared with the testbenches
lint_off -rule UNUSEDPARAM -file "*tile_pkg.sv"
// every register carries its configuration value, reset or not
lint_off -rule PROCASSINIT
// the command codes are listed together although transact is the default branch
lint_off -rule UNUSEDPARAM -file "*eth_protocol.sv" -match "*TRANSACT*"
