# ===========================================================================
# setup.mk  Step tile design and macro views
# ===========================================================================

export DESIGN_NAME     = ppe_tile
export DESIGN_NICKNAME = ppe_tile
export PLATFORM        = asap7

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
