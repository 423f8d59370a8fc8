# ===========================================================================
# config.mk  Solver entry point for the flow engine
# ===========================================================================

include $(PROJECT_ROOT)/flow/lib/common.mk
include $(PROJECT_ROOT)/flow/ppe_solver/setup.mk
include $(PROJECT_ROOT)/flow/lib/place.mk
include $(PROJECT_ROOT)/flow/ppe_solver/floorplan.mk
