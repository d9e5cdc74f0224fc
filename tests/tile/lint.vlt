`verilator_config
// the package serves the whole design, the tile uses part of it
lint_off -rule UNUSEDPARAM -file "*fec_pkg.sv"
