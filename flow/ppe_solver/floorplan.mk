# ===========================================================================
# floorplan.mk  Solver outline and placement settings
# ===========================================================================

export DIE_AREA  = 0 0 164.592 62.1
export CORE_AREA = 1.08 1.08 163.512 61.02

export FOOTPRINT_TCL         = $(PROJECT_ROOT)/flow/ppe_solver/pins.tcl
export MACRO_PLACEMENT_TCL   = $(PROJECT_ROOT)/flow/ppe_solver/macros.tcl
export PDN_TCL               = $(PROJECT_ROOT)/flow/ppe_solver/pdn.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/ppe_solver/eco.tcl

export PLACE_DENSITY = 0.62

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
