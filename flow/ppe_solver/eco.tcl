# ===========================================================================
# eco.tcl  Solver timing repair after placement
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/repair.tcl
