# ===========================================================================
# late.mk  Settings from the clock tree to the GDS
# ===========================================================================

include $(PROJECT_ROOT)/flow/$(LEVEL)/config.mk

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# From the clock tree on, timing is repaired at the slow and the fast corner
# together. The SRAM views are typical only and serve both. At the top, each
# partition is timed by its own view of the corner.
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst _WC.lib,_BC.lib,$(ADDITIONAL_LIBS))

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Hold inside a partition reads a few ps worse in flat timing than alone, so
# the partitions keep a margin of 15 ps.
export SETUP_SLACK_MARGIN ?= 0
export HOLD_SLACK_MARGIN   = 15
export TNS_END_PERCENT     = 100
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------
# The register files' layout views hold no shapes.
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/lib/final.tcl
