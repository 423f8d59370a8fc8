# ===========================================================================
# setup.mk  Top level design, macro and partition views
# ===========================================================================

export DESIGN_NAME     = ppe_top
export DESIGN_NICKNAME = ppe_top
export PLATFORM        = asap7

# The partitions are macros here, read through their views: the LEF that
# the layout is made with, and each corner's Liberty. A release build reads
# the hand-off views of the finished partitions from synthesis on. The plan
# views, written from each partition's database after its clock tree, let
# the top be laid out while the partitions route, and the ECO stage and
# every later one then read the hand-off views, whose LEF must lie within
# the plan's. The Makefile sets PARTITION_VIEWS (TOP_VIEWS there).
VIEWS = $(VIEW_ROOT)
SOLVER_VIEWS = $(or $(SOLVER_VIEW_ROOT),$(VIEW_ROOT))
PARTITION_VIEWS ?= handoff

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                         $(VIEWS)/ppe_tile/$(PARTITION_VIEWS)/ppe_tile.lef \
                         $(SOLVER_VIEWS)/ppe_solver/$(PARTITION_VIEWS)/ppe_solver.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                         $(VIEWS)/ppe_tile/$(PARTITION_VIEWS)/ppe_tile_$(CORNER).lib \
                         $(SOLVER_VIEWS)/ppe_solver/$(PARTITION_VIEWS)/ppe_solver_$(CORNER).lib
