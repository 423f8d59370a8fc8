# ===========================================================================
# route.tcl  Solver detailed route hook
# ===========================================================================

source $::env(PROJECT_ROOT)/flow/lib/macro_edges.tcl
macro_edges_close
