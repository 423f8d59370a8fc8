# ===========================================================================
# floorplan.mk  Solver outline and placement settings
# ===========================================================================

export DIE_AREA  = 0 0 150.012 62.1
export CORE_AREA = 1.08 1.08 148.932 61.02

export FOOTPRINT_TCL         = $(PROJECT_ROOT)/flow/ppe_solver/pins.tcl
export MACRO_PLACEMENT_TCL   = $(PROJECT_ROOT)/flow/ppe_solver/macros.tcl
export PDN_TCL               = $(PROJECT_ROOT)/flow/ppe_solver/pdn.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/ppe_solver/eco.tcl

export PLACE_DENSITY = 0.62

# Setup margins (ps) of the repair after placement and after the clock tree
export PLACE_SETUP_MARGIN = 20
export SETUP_SLACK_MARGIN = 10

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
