`verilator_config

// Package constants serve both variants, so some are unused in one of them.
lint_off -rule UNUSEDPARAM -file "*/toe_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/toe_pkg.sv"
