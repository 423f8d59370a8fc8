# ===========================================================================
# place.mk  Floorplan and placement settings shared by every level
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Keep-out ring around every macro, also given to the macro placer, which
# only confirms the fixed placement of the level's own script.
export MACRO_ROWS_HALO_X  = 1.5
export MACRO_ROWS_HALO_Y  = 1.5
export MACRO_PLACE_HALO   = 1.5 1.5
export TIE_SEPARATION     = 5

# The engine drops each stage's variables in the next stage, and without
# FOOTPRINT_TCL its pin placer would move every pin of the level's own plan.
export KEEP_VARS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/lib/scan_swap.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/lib/scan_stitch.tcl

# Setup margin of the repair after placement (ps)
export PLACE_SETUP_MARGIN    ?= 10
