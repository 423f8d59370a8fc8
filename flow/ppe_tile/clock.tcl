# ===========================================================================
# clock.tcl  Step tile clock tree hooks
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/clock.tcl
clock_prepare
