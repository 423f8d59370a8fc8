# ===========================================================================
# clock_post.tcl  Top level: trunk, then repair once the clock tree stands
# ===========================================================================

trunk_build
clock_repair
