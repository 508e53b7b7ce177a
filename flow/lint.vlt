`verilator_config
// the black-box stubs of the primitives have no bodies
lint_off -file "*ecp5_blackbox.sv"
// register addresses and sizes are shared with the testbenches
lint_off -rule UNUSEDPARAM -file "*tile_pkg.sv"
// power-up values of registers that a reset must not clear
lint_off -rule PROCASSINIT -file "*sdram_controller.sv"
lint_off -rule PROCASSINIT -file "*output_link.sv"
// the command codes are listed together although transact is the default branch
lint_off -rule UNUSEDPARAM -file "*eth_protocol.sv" -match "*TRANSACT*"
