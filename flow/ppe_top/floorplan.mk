# ===========================================================================
# floorplan.mk  Top level outline and placement settings
# ===========================================================================

export DIE_AREA  = 0 0 609.444 243.81
export CORE_AREA = 1.08 1.08 608.364 242.73

export FOOTPRINT_TCL         = $(PROJECT_ROOT)/flow/ppe_top/pins.tcl
export MACRO_PLACEMENT_TCL   = $(PROJECT_ROOT)/flow/ppe_top/macros.tcl
export PDN_TCL               = $(PROJECT_ROOT)/flow/ppe_top/pdn.tcl
export POST_PDN_TCL          = $(PROJECT_ROOT)/flow/ppe_top/stacks.tcl
export POST_TAPCELL_TCL      = $(PROJECT_ROOT)/flow/ppe_top/buses.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/ppe_top/eco.tcl

export PLACE_DENSITY = 0.50

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The partitions' blockage of M1 to M5 makes the congestion map overflow over
# the whole tile row, so routability mode never met its target and reverted
# to its earliest snapshot, with 8,000 cells still inside the solver.
export GPL_ROUTABILITY_DRIVEN = 0

# Repair buffers the long buses over the tiles, where there are no rows, and
# the default reach of 27 um leaves them there. The reach (um) is opened to
# the whole die so they move to a channel. Cells that stand in a tap fence
# join its group first.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2700 700}
export PRE_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/lib/fences.tcl
export PRE_RESIZE_TCL        = $(PROJECT_ROOT)/flow/ppe_top/channels.tcl

# Global routing layers, for the trial route of placement and the router
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/ppe_top/fastroute.tcl

# Repair before routing keeps 20% below the slew limit. Without a margin,
# global routing's detours over the tile row left 459 slew misses, whose
# repair took 45 minutes (ppe_top-route-1).
export SLEW_MARGIN = 20
