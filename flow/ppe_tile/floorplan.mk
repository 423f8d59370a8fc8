# ===========================================================================
# floorplan.mk  Step tile outline and placement settings
# ===========================================================================

export DIE_AREA  = 0 0 143.208 175.23
export CORE_AREA = 1.08 1.08 142.128 174.15

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/ppe_tile/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ppe_tile/macros.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/ppe_tile/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/ppe_tile/rail_stubs.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/ppe_tile/eco.tcl

export PLACE_DENSITY = 0.62

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
