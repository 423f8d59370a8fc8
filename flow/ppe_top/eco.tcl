# ===========================================================================
# eco.tcl  Top level timing repair after placement
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/repair.tcl
