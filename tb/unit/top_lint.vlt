`verilator_config
// ===========================================================================
// top_lint.vlt  Lint waivers of the top level
// ===========================================================================

// The behavioural clock gate model is a latch by design
lint_off -rule LATCH -file "*sim/models/ICGx1_ASAP7_75t_R.v"

// Bits [255:176] of a block buffer word are written as zero and never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ppe_replay.sv" -match "*buffer*_read_data*"

// Only the writable bits of a register data word are stored
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ppe_registers.sv" -match "*local_write_data*"

// The own scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ppe_top.sv" -match "*scan_in*"
