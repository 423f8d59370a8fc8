# ===========================================================================
# setup.mk  Top level design, macro and partition views
# ===========================================================================

export DESIGN_NAME     = ppe_top
export DESIGN_NICKNAME = ppe_top
export PLATFORM        = asap7

# The partitions are macros here, read through their hand-off views: the
# LEF that the layout is made with, and each corner's Liberty.
VIEWS = $(VIEW_ROOT)

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                         $(VIEWS)/ppe_tile/handoff/ppe_tile.lef \
                         $(VIEWS)/ppe_solver/handoff/ppe_solver.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                         $(VIEWS)/ppe_tile/handoff/ppe_tile_$(CORNER).lib \
                         $(VIEWS)/ppe_solver/handoff/ppe_solver_$(CORNER).lib
