# ===========================================================================
# floorplan.mk  Step tile outline and placement settings
# ===========================================================================

export DIE_AREA  = 0 0 138.564 168.48
export CORE_AREA = 1.08 1.08 137.484 167.4

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/ppe_tile/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ppe_tile/macros.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/ppe_tile/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/ppe_tile/rail_stubs.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/ppe_tile/eco.tcl

export PLACE_DENSITY = 0.62

# Setup margins (ps) of the repair after placement and after the clock tree.
# Routing took 17 ps from the tile's worst path (-1.0 ps placed, -18.3 ps
# routed before the ECO in ppe_tile-route-6), so placement keeps 30 ps and
# the tree 20 ps.
export PLACE_SETUP_MARGIN = 30
export SETUP_SLACK_MARGIN = 20

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
