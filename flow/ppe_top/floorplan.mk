# ===========================================================================
# floorplan.mk  Top level outline and placement settings
# ===========================================================================

export DIE_AREA  = 0 0 628.02 250.56
export CORE_AREA = 1.08 1.08 626.94 249.48

export FOOTPRINT_TCL         = $(PROJECT_ROOT)/flow/ppe_top/pins.tcl
export MACRO_PLACEMENT_TCL   = $(PROJECT_ROOT)/flow/ppe_top/macros.tcl
export PDN_TCL               = $(PROJECT_ROOT)/flow/ppe_top/pdn.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/ppe_top/eco.tcl

export PLACE_DENSITY = 0.50

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
