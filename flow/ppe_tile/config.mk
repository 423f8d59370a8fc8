# ===========================================================================
# config.mk  Step tile entry point for the flow engine
# ===========================================================================

include $(PROJECT_ROOT)/flow/lib/common.mk
include $(PROJECT_ROOT)/flow/ppe_tile/setup.mk
include $(PROJECT_ROOT)/flow/lib/place.mk
include $(PROJECT_ROOT)/flow/ppe_tile/floorplan.mk
