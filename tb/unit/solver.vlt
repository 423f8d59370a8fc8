`verilator_config
// Package tables and select codes are shared, so each user leaves some unused
lint_off -rule UNUSEDPARAM -file "*ppe_tables_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*ppe_solver_pkg.sv"
// Scan chains are stitched after placement, so scan_in has no load in RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/solver/ppe_solver.sv" -match "*scan_in*"
// Lane 0 keeps its reciprocal estimate to itself
lint_off -rule PINCONNECTEMPTY -file "*rtl/solver/ppe_solver.sv" -match "*estimate*"
// Behavioural clock gate model of the kit cell
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_R.v"
