# ===========================================================================
# Makefile  Implementation flow of the estimator
# ===========================================================================

PROJECT_ROOT := $(CURDIR)
FLOW_HOME    ?= /opt/orfs/flow
THREADS      ?= 4
BUILD        ?= build/flow

LEVELS     := ppe_tile ppe_solver ppe_top
PARTITIONS := ppe_tile ppe_solver
CORNERS    := WC TC BC

# Detailed routing stops after this many passes, so that a marker that no
# pass can clear does not hold the run for hours. What is left is reported.
ROUTE_ITERATIONS := 30

# The ECO extracts, times and repairs the routed database, three times: a
# pass times the nets that it routes again on estimates, and the solver's
# sign-off found 20 slew misses and a hold miss of 12.8 ps on such nets
# after a single pass (ppe_solver-route-4). The final tile's second pass
# still read setup -1.8 ps on the nets that the first had routed again
# (ppe_tile-final-eco-1).
ECO_PASSES := 1 2 3

# The top closed on its fifth pass: each pass's repair buffers change the
# long nets that the next pass reads extracted (ppe_top-eco-2). A pass that
# finds both corners met makes no edit and routes nothing.
ECO_PASSES_ppe_top := 1 2 3 4 5

eco_passes = $(or $(ECO_PASSES_$(1)),$(ECO_PASSES))

# The ECO's detailed route can stop on a pin without access point on a net
# that no edit touched (ppe_tile-eco-1). flow/lib/eco.tcl then lists that
# net, and a fresh session routes it too, up to this many sessions a pass.
ECO_ROUTE_ATTEMPTS := 3

# ---------------------------------------------------------------------------
# Revisions
# ---------------------------------------------------------------------------
# REVISION=final builds every level from a copy of the frozen sources with
# the patches of eco/final applied, into its own build folder
# (build/final/flow unless BUILD is given). The copy holds rtl/ and every
# other folder that a patch touches. It is made again when the content of
# those folders or of the patches changes, and the levels read their RTL
# and SDC from it. The base revision (REVISION=base, the default) reads
# the sources in place.
REVISION ?= base

ifneq ($(REVISION),base)
ifeq ($(origin BUILD),file)
BUILD := build/$(REVISION)/flow
endif

REVISION_SOURCE  := $(BUILD)/source
REVISION_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/eco/$(REVISION)/*.patch))
$(if $(REVISION_PATCHES),,$(error no patch in eco/$(REVISION)))
REVISION_TOUCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(REVISION_PATCHES))
REVISION_FOLDERS := $(sort rtl $(foreach file,$(REVISION_TOUCHED),$(firstword $(subst /, ,$(file)))))
REVISION_INPUTS  := $(REVISION_PATCHES) $(shell find $(REVISION_FOLDERS) -type f | sort)

# The SystemVerilog files of one folder in the copy, those that a patch
# adds included
revised = $(addprefix $(REVISION_SOURCE)/,$(sort $(wildcard $(1)/*.sv) \
	$(foreach file,$(filter %.sv,$(REVISION_TOUCHED)),$(if $(filter $(1)/,$(dir $(file))),$(file)))))

RTL_ppe_tile   := $(call revised,rtl) $(call revised,rtl/tile)
RTL_ppe_solver := $(call revised,rtl) $(call revised,rtl/solver)
RTL_ppe_top    := $(call revised,rtl) $(call revised,rtl/top)
ifneq ($(filter constraints,$(REVISION_FOLDERS)),)
$(foreach level,$(LEVELS),$(eval SDC_$(level) := $(REVISION_SOURCE)/constraints/$(level).sdc))
endif

# The base sign-off folder is never written from another revision.
override SIGNOFF_OUT := build/$(REVISION)/signoff

$(REVISION_SOURCE)/stamps/copy.key: FORCE
	$(call write_key,$@,$(abspath $(REVISION_INPUTS)),$(REVISION_FOLDERS))

$(REVISION_SOURCE)/stamps/copy.done: $(REVISION_SOURCE)/stamps/copy.key
	rm -rf $(addprefix $(REVISION_SOURCE)/,$(REVISION_FOLDERS))
	cp -r $(REVISION_FOLDERS) $(REVISION_SOURCE)/
	$(foreach patch,$(REVISION_PATCHES),patch -p1 -s --fuzz=0 --no-backup-if-mismatch -r - \
		-d $(REVISION_SOURCE) -i $(patch) &&) true
	touch $@

$(foreach level,$(LEVELS),$(BUILD)/$(level)/stamps/synth.key): $(REVISION_SOURCE)/stamps/copy.done

# The rules above must not become the default goal.
.DEFAULT_GOAL :=
endif

# A revision other than the base can be placed from a finished base
# database of the level, named by BASE_DB_<level> (for example
# BASE_DB_ppe_tile=build/flow/ppe_tile/final.odb). Global placement is then
# replaced by flow/lib/incremental_place.tcl, which keeps the place of every
# instance that the revision shares with the base and legalizes the new
# ones around them, and the stages before and after it run as usual.
# The final revision's tile starts from the signed-off base tile by
# default (BASE_DB_ppe_tile= places it from scratch). Base results that a
# revision reads are made by a make of the base revision, which does
# nothing where they are up to date.
ifneq ($(REVISION),base)
incremental = $(BASE_DB_$(1))
ifeq ($(REVISION),final)
BASE_DB_ppe_tile ?= build/flow/ppe_tile/final.odb
endif
build/flow/%/final.odb: build/flow/%/stamps/final.done ;
build/flow/%/stamps/final.done: FORCE
	$(MAKE) --no-print-directory REVISION=base BUILD=build/flow final-$*
build/flow/%/stamps/handoff.done: FORCE
	$(MAKE) --no-print-directory REVISION=base BUILD=build/flow handoff-$*
build/flow/%/stamps/eco.done: FORCE
	$(MAKE) --no-print-directory REVISION=base BUILD=build/flow eco-$*
build/flow/%/stamps/hold.done: FORCE
	$(MAKE) --no-print-directory REVISION=base BUILD=build/flow hold-$*
endif

# The final revision changes the tiles alone: the top's netlist is the
# base's and the tile keeps its outline and pins (the [frozen] table of its
# sign-off configuration). Its top therefore starts from the base top's
# closed routed database (ECO_BASE_ppe_top) rather than from a new
# floorplan, keeps the base floorplan, bus plan, grid, placement, trees and
# routing, and re-closes on the final tile's views in the ECO stage, which
# times it afresh and repairs what they change. The top's synthesized
# netlist must equal the base's but for the source paths that synthesis
# writes into it (scripts/views/same_netlist.py), or the stage stops. ECO_BASE_ppe_top=
# builds the final top from its own floorplan instead.
# The database taken over is the base top's ECO result, before its hold
# stage: the final top runs a hold stage of its own against the final
# tile's views, so the base's hold buffers, placed for the base tile's
# views, are not carried, and the final top's ECO can run while the base
# top is in its hold stage.
ifeq ($(REVISION),final)
ECO_BASE_ppe_top ?= build/flow/ppe_top/eco.odb
endif

# The final tile's global route stage repairs without gate cloning: with it,
# the repair stopped on the engine fault DRT-9419 (an instance that it had
# just made was not found) at the same point at 5 and 8 threads, while it
# cloned drivers of a 21-load net of the row update (ppe_tile-final-route-2).
# Its global router also assigns layers by resistance on critical nets
# (ENABLE_RESISTANCE_AWARE): without it, the 21-load net of the row update
# lay on the low layers, whose resistance gave its far loads 150 ps of wire
# and the stage -292.5 ps before repair, where placement parasitics had read
# the path within 8.3 ps of met, and the repair ended at -71.0 ps
# (ppe_tile-final-route-2, ppe_tile-final-route-3).
# The switches are part of the stage's key; the base levels have none.
ifeq ($(REVISION),final)
GRT_SWITCH_ppe_tile := SKIP_GATE_CLONING=1 ENABLE_RESISTANCE_AWARE=1
endif

# The top's ECO takes its port reference register again in each pass
# (flow/lib/eco_carry.tcl, step reference), in both revisions: with the
# clock tree stage's reference kept, the ECO read hold at FF +4.1 ps where
# sign-off, which chooses the reference on the finished layout, read
# -6.4 ps on 48 scan input paths (ppe_top-route-7).
ECO_REFERENCE_LEVELS := ppe_top
eco_reference = $(or $(ECO_BASE_$(1)),$(filter $(1),$(ECO_REFERENCE_LEVELS)))

# After the ECO, the top's hold is repaired at the fast corner in a session
# of that corner alone, whose constraints choose the port reference
# register as sign-off's session of that corner does (flow/lib/eco_hold.tcl):
# sign-off chose another register at FF than the ECO's two-corner session,
# and read hold -1.1 ps on 8 tap input paths that the ECO read at +1.9 ps
# (ppe_top-eco-3). A pass that finds hold within its margin changes nothing.
HOLD_LEVELS := ppe_top
HOLD_PASSES := 1 2

# The final stage of the final top first removes the grid shapes that meet
# a partition's obstruction (flow/lib/grid_trim.tcl): the M5 landing pieces
# of the via stacks from the M8 stripe along the tiles' top edge, which
# reach 0.28 um into the tiles' outline. The final tile routes M5 up to
# 31 nm below that edge, so its abstract obstructs the pieces, and sign-off's
# routing check read 4 shorts of VDD (ppe_top-final-eco-5). The base top's
# database has no such shape (the script removes none from its hold stage's
# database of ppe_top-route-9), so the base revision does not run it.
ifeq ($(REVISION),final)
GRID_TRIM_LEVELS := ppe_top
endif
grid_trim = $(filter $(1),$(GRID_TRIM_LEVELS))
last_eco = $(if $(filter $(1),$(HOLD_LEVELS)),hold,eco)
eco_start = $(or $(ECO_BASE_$(1)),$(BUILD)/$(1)/routed.odb)
eco_after = $(if $(ECO_BASE_$(1)),$(dir $(ECO_BASE_$(1)))stamps/$(basename $(notdir $(ECO_BASE_$(1)))).done \
	$(BUILD)/$(1)/stamps/synth.done,\
	$(BUILD)/$(1)/stamps/route.done)
INCREMENTAL_INPUTS = $(if $(call incremental,$(1)),flow/lib/incremental_place.tcl \
	flow/lib/place_shift.tcl scripts/place/abacus.py $(BASE_DB_$(1)))

# ---------------------------------------------------------------------------
# Design inputs
# ---------------------------------------------------------------------------
RTL_COMMON     := $(sort $(wildcard rtl/*.sv))
RTL_ppe_tile   ?= $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
RTL_ppe_solver ?= $(RTL_COMMON) $(sort $(wildcard rtl/solver/*.sv))
RTL_ppe_top    ?= $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))

SDC_ppe_tile   ?= constraints/ppe_tile.sdc
SDC_ppe_solver ?= constraints/ppe_solver.sdc
SDC_ppe_top    ?= constraints/ppe_top.sdc

# DFFHQx4 has no scan twin, so it is kept out of synthesis. The platform
# assigns this list itself, so it must be given on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ---------------------------------------------------------------------------
# Engine call
# ---------------------------------------------------------------------------
work   = $(PROJECT_ROOT)/$(BUILD)/$(1)
result = $(BUILD)/$(1)/results/asap7/$(1)/base

define orfs
$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	WORK_HOME=$(call work,$(1)) \
	FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(abspath $(RTL_$(1)))" \
	SDC_FILE=$(abspath $(SDC_$(1))) \
	DONT_USE_CELLS="$(DONT_USE)" \
	FLOW_HOME=$(FLOW_HOME) \
	VIEW_ROOT=$(PROJECT_ROOT)/$(BUILD) \
	SOLVER_VIEW_ROOT=$(PROJECT_ROOT)/$(call part_build,ppe_solver)
endef

# Stages from the clock tree on read the level's settings through late.mk,
# which adds the second corner and the routing and finishing settings.
define orfs_late
$(call orfs,$(1)) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/lib/late.mk LEVEL=$(1)
endef

# A database carried over from another build takes this build's macro
# abstracts once, and a level of ECO_REFERENCE_LEVELS or a carried-over one
# its port reference again in each pass (flow/lib/eco_carry.tcl; level,
# step, pass)
define eco_carry
$(call orfs_late,$(1)) $(LATE_SWITCH_$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_carry.tcl \
	RUN_LOG_NAME_STEM=5_4_eco_$(2)$(3) ECO_STEP=$(2)
endef

# A carried-over database keeps the chains stitched at its own placement,
# so their report comes along for the scan flush (scripts/scan/scan.sh)
define carry_chains
mkdir -p $(BUILD)/$(1)/reports/asap7/$(1)/base && \
	cp $(dir $(ECO_BASE_$(1)))reports/asap7/$(1)/base/scan_chains.txt $(BUILD)/$(1)/reports/asap7/$(1)/base/
endef

# Detailed route of one ECO pass (level, pass)
define eco_route
for attempt in $(shell seq $(ECO_ROUTE_ATTEMPTS)); do \
	rm -f $(call result,$(1))/5_eco_route.retry; \
	$(call orfs_late,$(1)) $(LATE_SWITCH_$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_route$(2)_$$$$attempt ECO_STEP=route \
		DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS) && break; \
	test -f $(call result,$(1))/5_eco_route.retry || exit 1; \
	test $$$$attempt -lt $(ECO_ROUTE_ATTEMPTS) || { \
		echo "eco: $(1) pass $(2) still stops on pin access after $(ECO_ROUTE_ATTEMPTS) sessions"; exit 1; }; \
done
endef

# A key file holds the hash of a stage's inputs and is rewritten only when
# the hash changes, so a stage reruns on content and never on file dates.
define write_key
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's|  $(PROJECT_ROOT)/|  |'; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------
SYNTH_INPUTS = $(RTL_$(1)) $(SDC_$(1)) flow/lib/common.mk flow/$(1)/config.mk \
	flow/$(1)/setup.mk $(VIEW_FILES_$(1))
CELLS_INPUTS = $(BUILD)/$(1)/stamps/synth.key flow/lib/cell_report.tcl flow/$(1)/targets.tcl
FLOOR_INPUTS = $(BUILD)/$(1)/stamps/synth.key flow/lib/place.mk flow/lib/scan_swap.tcl \
	flow/lib/pins.tcl flow/lib/macros.tcl flow/lib/pdn.tcl flow/$(1)/floorplan.mk \
	flow/$(1)/pins.tcl flow/$(1)/macros.tcl flow/$(1)/pdn.tcl \
	$(wildcard flow/$(1)/rail_stubs.tcl flow/$(1)/plan.tcl flow/$(1)/stacks.tcl flow/$(1)/buses.tcl)
PLACE_INPUTS = $(BUILD)/$(1)/stamps/floorplan.key flow/lib/scan_stitch.tcl \
	flow/lib/repair.tcl flow/lib/fences.tcl flow/$(1)/eco.tcl \
	$(wildcard flow/$(1)/fastroute.tcl flow/$(1)/channels.tcl) \
	$(call INCREMENTAL_INPUTS,$(1))
REPORT_INPUTS = $(BUILD)/$(1)/stamps/place.key flow/lib/place_report.tcl
CTS_INPUTS   = $(BUILD)/$(1)/stamps/place.key flow/lib/late.mk flow/lib/clock.tcl \
	$(wildcard flow/$(1)/trunk.tcl flow/$(1)/clock_post.tcl flow/$(1)/fences.tcl) \
	flow/lib/clock_tree_built.tcl flow/$(1)/clock.tcl
# A level with fences of its own (flow/LEVEL/fences.tcl) legalizes through
# them from the clock tree on, and its fences build on the common script.
FENCE_FILES  = $(if $(wildcard flow/$(1)/fences.tcl),flow/lib/fences.tcl)
GRT_INPUTS   = $(BUILD)/$(1)/stamps/cts.key $(wildcard flow/$(1)/grt.tcl flow/$(1)/grt_post.tcl \
	flow/$(1)/grt_layers.tcl flow/$(1)/fences.tcl) $(call FENCE_FILES,$(1))
ROUTE_INPUTS = $(BUILD)/$(1)/stamps/grt.key $(wildcard flow/$(1)/route.tcl)
ECO_INPUTS   = $(BUILD)/$(1)/stamps/route.key $(ECO_BASE_$(1)) flow/lib/eco.tcl \
	$(wildcard flow/$(1)/eco_routed.tcl flow/$(1)/plan.tcl flow/$(1)/grt_layers.tcl flow/$(1)/fences.tcl) $(call FENCE_FILES,$(1)) \
	$(LATE_FILES_$(1)) $(if $(LATE_FILES_$(1)),scripts/views/lef_within.py) \
	$(if $(ECO_BASE_$(1)),scripts/views/same_netlist.py) \
	$(if $(call eco_reference,$(1)),flow/lib/eco_carry.tcl $(wildcard flow/$(1)/eco_carry.tcl))
HOLD_INPUTS  = $(BUILD)/$(1)/stamps/eco.key flow/lib/eco_hold.tcl flow/lib/eco.tcl \
	$(wildcard flow/$(1)/eco_carry.tcl flow/$(1)/grt_layers.tcl flow/$(1)/fences.tcl) $(call FENCE_FILES,$(1))
FINAL_INPUTS = $(BUILD)/$(1)/stamps/$(call last_eco,$(1)).key flow/lib/final.tcl $(wildcard flow/$(1)/final_fill.tcl) \
	scripts/gds/fixed_dates.py $(FINAL_GDS_$(1)) $(if $(call grid_trim,$(1)),flow/lib/grid_trim.tcl)

# A partition that a revision does not change is built and signed off once,
# in the base revision's folders, and every revision's top reads it there.
SHARED_ppe_solver := $(if $(filter base,$(REVISION)),,build/flow)
part_build = $(or $(SHARED_$(1)),$(BUILD))

# The top's GDS holds the partitions' own.
FINAL_GDS_ppe_top = $(foreach p,$(PARTITIONS),$(call part_build,$(p))/$(p)/handoff/$(p).gds)

# The top reads its partitions as macros, through views that each partition
# writes: the hand-off views of the finished partition (TOP_VIEWS=handoff,
# the default, which a release build uses), or the plan views written from
# its database after its clock tree (TOP_VIEWS=plan), so that the top can be
# laid out while the partitions route. With plan views, the top's ECO stage
# and every later one read the hand-off views: the ECO times and repairs
# the top with their Liberty, and first requires their LEF to lie within
# the plan LEF that the layout was made with (scripts/views/lef_within.py).
# The plan views' timing is that of a placed partition: in the tile's,
# clock-to-output was 45 to 132 ps later and the clock tree 47 ps longer at
# SS than in its hand-off views, which a top balanced to them turns into
# hold misses at its registers that take the tile's outputs.
# The engine's setup for the top (flow/ppe_top/setup.mk) falls back to the
# plan views only when it is called without this make, which names them.
TOP_VIEWS ?= handoff
export PARTITION_VIEWS = $(TOP_VIEWS)
part_views = $(foreach p,$(PARTITIONS),$(call part_build,$(p))/$(p)/$(1)/$(p).lef \
	$(foreach c,$(CORNERS),$(call part_build,$(p))/$(p)/$(1)/$(p)_$(c).lib))

VIEWS_ppe_top       = $(foreach p,$(PARTITIONS),$(call part_build,$(p))/$(p)/stamps/$(TOP_VIEWS).done)
VIEW_FILES_ppe_top  = $(call part_views,$(TOP_VIEWS))
ifeq ($(TOP_VIEWS),plan)
LATE_VIEWS_ppe_top  = $(foreach p,$(PARTITIONS),$(call part_build,$(p))/$(p)/stamps/handoff.done)
LATE_FILES_ppe_top  = $(call part_views,handoff)
LATE_SWITCH_ppe_top = PARTITION_VIEWS=handoff
endif


# ---------------------------------------------------------------------------
# Stage rules per level
# ---------------------------------------------------------------------------
define level_rules

$(BUILD)/$(1)/stamps/synth.key: FORCE $(VIEWS_$(1))
	$$(call write_key,$$@,$$(abspath $$(call SYNTH_INPUTS,$(1))),$(DONT_USE))

$(BUILD)/$(1)/stamps/floorplan.key: FORCE $(BUILD)/$(1)/stamps/synth.key
	$$(call write_key,$$@,$$(abspath $$(call FLOOR_INPUTS,$(1))),)

$(BUILD)/$(1)/stamps/place.key: FORCE $(BUILD)/$(1)/stamps/floorplan.key $(call incremental,$(1))
	$$(call write_key,$$@,$$(abspath $$(call PLACE_INPUTS,$(1))),)

$(BUILD)/$(1)/stamps/cts.key: FORCE $(BUILD)/$(1)/stamps/place.key
	$$(call write_key,$$@,$$(abspath $$(call CTS_INPUTS,$(1))),)

$(BUILD)/$(1)/stamps/grt.key: FORCE $(BUILD)/$(1)/stamps/cts.key
	$$(call write_key,$$@,$$(abspath $$(call GRT_INPUTS,$(1))),$(GRT_SWITCH_$(1)))

$(BUILD)/$(1)/stamps/route.key: FORCE $(BUILD)/$(1)/stamps/grt.key
	$$(call write_key,$$@,$$(abspath $$(call ROUTE_INPUTS,$(1))),$(ROUTE_ITERATIONS))

$(BUILD)/$(1)/stamps/eco.key: FORCE $(BUILD)/$(1)/stamps/route.key
	$$(call write_key,$$@,$$(abspath $$(call ECO_INPUTS,$(1))),$(ROUTE_ITERATIONS) $(call eco_passes,$(1)))

$(BUILD)/$(1)/stamps/hold.key: FORCE $(BUILD)/$(1)/stamps/eco.key
	$$(call write_key,$$@,$$(abspath $$(call HOLD_INPUTS,$(1))),$(HOLD_PASSES))

$(BUILD)/$(1)/stamps/final.key: FORCE $(BUILD)/$(1)/stamps/$(call last_eco,$(1)).key
	$$(call write_key,$$@,$$(abspath $$(call FINAL_INPUTS,$(1))),)

$(BUILD)/$(1)/stamps/cts.done: $(BUILD)/$(1)/stamps/cts.key $(BUILD)/$(1)/stamps/place.done
	rm -f $(call result,$(1))/4_* $(call result,$(1))/5_* $(call result,$(1))/6_*
	rm -f $(BUILD)/$(1)/stamps/grt.done $(BUILD)/$(1)/stamps/route.done $(BUILD)/$(1)/stamps/final.done
	$(call orfs_late,$(1)) PRE_CTS_TCL=$(PROJECT_ROOT)/flow/$(1)/clock.tcl do-cts
	cp $(call result,$(1))/4_cts.odb $(BUILD)/$(1)/cts.odb
	cp $(call result,$(1))/4_cts.sdc $(BUILD)/$(1)/cts.sdc
	touch $$@

$(BUILD)/$(1)/stamps/grt.done: $(BUILD)/$(1)/stamps/grt.key $(BUILD)/$(1)/stamps/cts.done
	rm -f $(call result,$(1))/5_* $(call result,$(1))/6_* $(BUILD)/$(1)/stamps/route.done
	$(call orfs_late,$(1)) $(GRT_SWITCH_$(1)) $(if $(wildcard flow/$(1)/grt.tcl),PRE_GLOBAL_ROUTE_TCL=$(PROJECT_ROOT)/flow/$(1)/grt.tcl) do-5_1_grt
	cp $(call result,$(1))/5_1_grt.odb $(BUILD)/$(1)/grt.odb
	cp $(call result,$(1))/5_1_grt.sdc $(BUILD)/$(1)/grt.sdc
	touch $$@

$(BUILD)/$(1)/stamps/route.done: $(BUILD)/$(1)/stamps/route.key $(BUILD)/$(1)/stamps/grt.done
	rm -f $(call result,$(1))/5_2_* $(call result,$(1))/5_3_* $(call result,$(1))/5_route* \
		$(call result,$(1))/6_* $(BUILD)/$(1)/stamps/eco.done $(BUILD)/$(1)/stamps/final.done
	$(call orfs_late,$(1)) $(if $(wildcard flow/$(1)/route.tcl),PRE_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/flow/$(1)/route.tcl) \
		DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call result,$(1))/5_route.odb $(BUILD)/$(1)/routed.odb
	cp $(call result,$(1))/5_route.sdc $(BUILD)/$(1)/routed.sdc
	touch $$@

# Timing repair on the routed database, which it leaves unchanged where
# both corners meet timing
$(BUILD)/$(1)/stamps/eco.done: $(BUILD)/$(1)/stamps/eco.key $(call eco_after,$(1)) $(LATE_VIEWS_$(1))
	rm -f $(call result,$(1))/6_* $(BUILD)/$(1)/stamps/final.done
	$(foreach p,$(if $(LATE_VIEWS_$(1)),$(PARTITIONS)),python3 scripts/views/lef_within.py \
		$(BUILD)/$(p)/plan/$(p).lef $(BUILD)/$(p)/handoff/$(p).lef &&) true
	$(if $(ECO_BASE_$(1)),python3 scripts/views/same_netlist.py $(dir $(ECO_BASE_$(1)))synth.v $(BUILD)/$(1)/synth.v)
	cp $(call eco_start,$(1)) $(call result,$(1))/5_route.odb
	cp $(basename $(call eco_start,$(1))).sdc $(call result,$(1))/5_route.sdc
	$(if $(ECO_BASE_$(1)),$(call carry_chains,$(1)))
	$(if $(ECO_BASE_$(1)),$(call eco_carry,$(1),abstract,))
	$(foreach pass,$(call eco_passes,$(1)),\
	$(call orfs_late,$(1)) $(LATE_SWITCH_$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_time$(pass) ECO_STEP=time && \
	$(if $(call eco_reference,$(1)),$(call eco_carry,$(1),reference,$(pass)) &&) \
	$(call orfs_late,$(1)) $(LATE_SWITCH_$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco$(pass) ECO_STEP=repair && \
	$(call eco_route,$(1),$(pass)) &&) true
	cp $(call result,$(1))/5_route.odb $(BUILD)/$(1)/eco.odb
	cp $(call result,$(1))/5_route.sdc $(BUILD)/$(1)/eco.sdc
	touch $$@

# Hold at the fast corner alone, from the ECO's database: each pass
# extracts it, repairs hold with that corner's port reference and routes
# the edits; a last session times both corners for the log.
$(BUILD)/$(1)/stamps/hold.done: $(BUILD)/$(1)/stamps/hold.key $(BUILD)/$(1)/stamps/eco.done
	rm -f $(call result,$(1))/6_* $(call result,$(1))/5_eco_edited.odb $(BUILD)/$(1)/stamps/final.done
	cp $(BUILD)/$(1)/eco.odb $(call result,$(1))/5_route.odb
	cp $(BUILD)/$(1)/eco.sdc $(call result,$(1))/5_route.sdc
	$(foreach pass,$(HOLD_PASSES),\
	$(call orfs_late,$(1)) $(LATE_SWITCH_$(1)) CORNERS=BC run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco.tcl \
		RUN_LOG_NAME_STEM=5_5_hold_time$(pass) ECO_STEP=time && \
	$(call orfs_late,$(1)) $(LATE_SWITCH_$(1)) CORNERS=BC run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_hold.tcl \
		RUN_LOG_NAME_STEM=5_5_hold$(pass) && \
	$(call eco_route,$(1),_hold$(pass)) &&) true
	$(call orfs_late,$(1)) $(LATE_SWITCH_$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco.tcl \
		RUN_LOG_NAME_STEM=5_5_hold_check ECO_STEP=time
	cp $(call result,$(1))/5_route.odb $(BUILD)/$(1)/hold.odb
	cp $(call result,$(1))/5_route.sdc $(BUILD)/$(1)/hold.sdc
	touch $$@

$(BUILD)/$(1)/stamps/final.done: $(BUILD)/$(1)/stamps/final.key $(BUILD)/$(1)/stamps/$(call last_eco,$(1)).done
	rm -f $(call result,$(1))/6_*
	$(if $(call grid_trim,$(1)),cp $(BUILD)/$(1)/$(call last_eco,$(1)).odb $(call result,$(1))/5_route.odb && \
		cp $(BUILD)/$(1)/$(call last_eco,$(1)).sdc $(call result,$(1))/5_route.sdc && \
		$(call orfs_late,$(1)) $(LATE_SWITCH_$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/grid_trim.tcl \
		RUN_LOG_NAME_STEM=6_0_grid_trim)
	$(call orfs_late,$(1)) $(LATE_SWITCH_$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call orfs_late,$(1)) $(LATE_SWITCH_$(1)) ADDITIONAL_GDS="$(abspath $(FINAL_GDS_$(1)))" do-gds
	cp $(call result,$(1))/6_final.odb $(BUILD)/$(1)/final.odb
	cp $(call result,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	python3 scripts/gds/fixed_dates.py $(BUILD)/$(1)/final.gds
	cp $(call result,$(1))/6_final.v $(BUILD)/$(1)/final.v
	touch $$@

$(BUILD)/$(1)/stamps/cells.key: FORCE $(BUILD)/$(1)/stamps/synth.key
	$$(call write_key,$$@,$$(abspath $$(call CELLS_INPUTS,$(1))),)

$(BUILD)/$(1)/stamps/report.key: FORCE $(BUILD)/$(1)/stamps/place.key
	$$(call write_key,$$@,$$(abspath $$(call REPORT_INPUTS,$(1))),)

$(BUILD)/$(1)/stamps/synth.done: $(BUILD)/$(1)/stamps/synth.key
	rm -rf $(call result,$(1))/1_* $(BUILD)/$(1)/stamps/*.done
	$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	cp $(call result,$(1))/1_2_yosys.v $(BUILD)/$(1)/synth.v
	touch $$@

$(BUILD)/$(1)/synth_cells.txt: $(BUILD)/$(1)/stamps/cells.key $(BUILD)/$(1)/stamps/synth.done
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/cell_report.tcl \
		RUN_LOG_NAME_STEM=1_cells ODB_FILE=$(PROJECT_ROOT)/$(call result,$(1))/1_synth.odb \
		REPORT_FILE=$(PROJECT_ROOT)/$$@

$(BUILD)/$(1)/stamps/floorplan.done: $(BUILD)/$(1)/stamps/floorplan.key $(BUILD)/$(1)/stamps/synth.done
	rm -f $(call result,$(1))/2_* $(BUILD)/$(1)/stamps/place.done
	$(call orfs,$(1)) do-floorplan
	cp $(call result,$(1))/2_floorplan.odb $(BUILD)/$(1)/floorplan.odb
	touch $$@

$(BUILD)/$(1)/stamps/place.done: $(BUILD)/$(1)/stamps/place.key $(BUILD)/$(1)/stamps/floorplan.done
	rm -f $(call result,$(1))/3_*
	$(if $(call incremental,$(1)),$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop)
	$(if $(call incremental,$(1)),$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/incremental_place.tcl \
		RUN_LOG_NAME_STEM=3_3_place_gp BASE_DB=$(abspath $(BASE_DB_$(1))))
	$(call orfs,$(1)) $(if $(call incremental,$(1)),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,do-place)
	cp $(call result,$(1))/3_place.odb $(BUILD)/$(1)/placed.odb
	cp $(call result,$(1))/3_place.sdc $(BUILD)/$(1)/placed.sdc
	cp $(BUILD)/$(1)/reports/asap7/$(1)/base/scan_chains.txt $(BUILD)/$(1)/scan_chains.txt
	$(if $(call incremental,$(1)),cp $(BUILD)/$(1)/reports/asap7/$(1)/base/incremental_place.txt $(BUILD)/$(1)/)
	touch $$@

$(BUILD)/$(1)/place_summary.txt: $(BUILD)/$(1)/stamps/report.key $(BUILD)/$(1)/stamps/place.done
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/place_report.tcl \
		RUN_LOG_NAME_STEM=3_report ODB_FILE=$(PROJECT_ROOT)/$(BUILD)/$(1)/placed.odb \
		REPORT_DIR=$(PROJECT_ROOT)/$(BUILD)/$(1)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) hold-$(1) final-$(1)
.PHONY: check-place-$(1) image-$(1) image-final-$(1) clean-$(1)
synth-$(1): $(BUILD)/$(1)/synth_cells.txt
floorplan-$(1): $(BUILD)/$(1)/stamps/floorplan.done
place-$(1): $(BUILD)/$(1)/synth_cells.txt $(BUILD)/$(1)/place_summary.txt
cts-$(1): $(BUILD)/$(1)/stamps/cts.done
grt-$(1): $(BUILD)/$(1)/stamps/grt.done
route-$(1): $(BUILD)/$(1)/stamps/route.done
eco-$(1): $(BUILD)/$(1)/stamps/eco.done
hold-$(1): $(BUILD)/$(1)/stamps/hold.done
final-$(1): $(BUILD)/$(1)/stamps/final.done

check-place-$(1): $(BUILD)/$(1)/stamps/place.done
	$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_place.tcl \
		RUN_LOG_NAME_STEM=3_check ODB_FILE=$(PROJECT_ROOT)/$(BUILD)/$(1)/placed.odb \
		CHECK_RULES=$(PROJECT_ROOT)/flow/$(1)/targets.tcl

# The picture is drawn without a display by Qt's offscreen platform.
image-$(1): $(BUILD)/$(1)/stamps/place.done
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/image.tcl \
		RUN_LOG_NAME_STEM=3_image ODB_FILE=$(PROJECT_ROOT)/$(BUILD)/$(1)/placed.odb \
		IMAGE_FILE=$(PROJECT_ROOT)/$(BUILD)/$(1)/placed.png

image-final-$(1): $(BUILD)/$(1)/stamps/final.done
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/image.tcl \
		RUN_LOG_NAME_STEM=6_image ODB_FILE=$(PROJECT_ROOT)/$(BUILD)/$(1)/final.odb \
		IMAGE_FILE=$(PROJECT_ROOT)/$(BUILD)/$(1)/final.png

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Cell moves, wire length and slack of a level's placed database against
# the base database named by BASE_DB_<level>. The placed database is read
# as it stands, so a placement from scratch can be judged the same way.
place-shift-%:
	$(if $(BASE_DB_$*),,$(error place-shift-$* needs BASE_DB_$*))
	$(call orfs,$*) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/place/shift_report.tcl \
		RUN_LOG_NAME_STEM=3_shift ODB_FILE=$(PROJECT_ROOT)/$(BUILD)/$*/placed.odb \
		BASE_DB=$(abspath $(BASE_DB_$*)) REPORT_FILE=$(PROJECT_ROOT)/$(BUILD)/$*/place_shift.txt

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Built from the finished database: GDS, LEF, Liberty for each corner (one
# session a corner, timed on the extracted SPEF), netlist, SPEF and the SDC
# of each mode. The kit's extraction rules have a single corner, so there is
# one SPEF. The top's clock tree and routing read the partitions' Liberty
# from here.
define handoff_rules
$(BUILD)/$(1)/stamps/handoff.key: FORCE $(BUILD)/$(1)/stamps/final.key
	$$(call write_key,$$@,$$(abspath $(BUILD)/$(1)/stamps/final.key flow/lib/abstract.tcl \
		$(SDC_$(1)) $(wildcard constraints/$(1)_*.sdc)),$(CORNERS))

$(BUILD)/$(1)/stamps/handoff.done: $(BUILD)/$(1)/stamps/handoff.key $(BUILD)/$(1)/stamps/final.done
	rm -rf $(BUILD)/$(1)/handoff
	mkdir -p $(BUILD)/$(1)/handoff
	$(foreach corner,$(CORNERS),$(call orfs,$(1)) $(LATE_SWITCH_$(1)) run CORNER=$(corner) \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=7_handoff_$(corner) \
		ODB_FILE=$(PROJECT_ROOT)/$(BUILD)/$(1)/final.odb \
		VIEW_SPEF=$(PROJECT_ROOT)/$(call result,$(1))/6_final.spef \
		VIEW_DIR=$(PROJECT_ROOT)/$(BUILD)/$(1)/handoff &&) true
	cp $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/handoff/$(1).gds
	cp $(BUILD)/$(1)/final.v $(BUILD)/$(1)/handoff/$(1).v
	cp $(call result,$(1))/6_final.spef $(BUILD)/$(1)/handoff/$(1).spef
	cp $(SDC_$(1)) $(wildcard constraints/$(1)_*.sdc) $(BUILD)/$(1)/handoff/
	touch $$@

.PHONY: handoff-$(1)
handoff-$(1): $(BUILD)/$(1)/stamps/handoff.done
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Plan views of a partition: LEF and each corner's Liberty, written from the
# database after its clock tree on placement parasitics, one session a
# corner. The top's layout stages read them.
define plan_rules
$(BUILD)/$(1)/stamps/plan.key: FORCE $(BUILD)/$(1)/stamps/cts.key
	$$(call write_key,$$@,$$(abspath $(BUILD)/$(1)/stamps/cts.key flow/lib/abstract.tcl \
		$(SDC_$(1))),$(CORNERS))

$(BUILD)/$(1)/stamps/plan.done: $(BUILD)/$(1)/stamps/plan.key $(BUILD)/$(1)/stamps/cts.done
	rm -rf $(BUILD)/$(1)/plan
	mkdir -p $(BUILD)/$(1)/plan
	$(foreach corner,$(CORNERS),$(call orfs,$(1)) run CORNER=$(corner) \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=4_plan_$(corner) \
		ODB_FILE=$(PROJECT_ROOT)/$(BUILD)/$(1)/cts.odb VIEW_SPEF= \
		VIEW_DIR=$(PROJECT_ROOT)/$(BUILD)/$(1)/plan &&) true
	touch $$@

.PHONY: plan-$(1)
plan-$(1): $(BUILD)/$(1)/stamps/plan.done
endef

$(foreach level,$(PARTITIONS),$(eval $(call plan_rules,$(level))))

FORCE:

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
.PHONY: synth place check-place ci-flow
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
check-place: $(addprefix check-place-,$(LEVELS))

# The tile is the main partition, so CI takes it through global placement
# and holds it to its constraints and floorplan targets. CI places without
# the timing and routability passes, which would double its time and which
# none of its checks reads.
ci-flow:
	$(MAKE) --no-print-directory floorplan-ppe_tile
	$(call orfs,ppe_tile) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call orfs,ppe_tile) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/ci_check.tcl \
		RUN_LOG_NAME_STEM=3_ci ODB_FILE=$(PROJECT_ROOT)/$(call result,ppe_tile)/3_3_place_gp.odb
	$(call orfs,ppe_tile) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_place.tcl \
		RUN_LOG_NAME_STEM=3_ci_check ODB_FILE=$(PROJECT_ROOT)/$(call result,ppe_tile)/3_3_place_gp.odb \
		CHECK_RULES=$(PROJECT_ROOT)/flow/ppe_tile/targets.tcl CHECK_STAGE=global

# ---------------------------------------------------------------------------
# Project checks
# ---------------------------------------------------------------------------
.PHONY: ci check-fourstate check-scan check-scan-full
ci:
	.ci/checks.sh

check-fourstate:
	scripts/fourstate/fourstate.sh rtl

check-scan-%: $(BUILD)/%/stamps/place.done
	scripts/scan/scan.sh $*

check-scan: $(addprefix check-scan-,$(LEVELS))

# The top's chains flushed across the hierarchy, with every partition's
# netlist in place
check-scan-full: $(foreach level,$(LEVELS),$(BUILD)/$(level)/stamps/place.done)
	scripts/scan/scan.sh ppe_top --full

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Each level is built to its hand-off views and judged by the sign-off
# command in both modes at every corner. The top's run reads the
# partitions' runs, so they come first. A verdict other than PASS or OPEN
# is kept and reported at the end, so that every level and script runs.
# A revision other than the base is judged by its own configurations
# (signoff/LEVEL_REVISION.toml) on the levels that it changes, and its top
# reads the shared solver's base run.
SIGNOFF_OUT := build/signoff
SIGNOFF_LEVELS := $(filter-out $(if $(SHARED_ppe_solver),ppe_solver),$(LEVELS))
signoff_config = signoff/$(1)$(if $(filter base,$(REVISION)),,_$(REVISION)).toml

.PHONY: signoff check-scan-final
signoff-ppe_top: $(addprefix signoff-,$(filter-out ppe_top,$(SIGNOFF_LEVELS)))

signoff-%: $(BUILD)/%/stamps/handoff.done
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(call signoff_config,$*) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; \
		echo $$? > $(SIGNOFF_OUT)/$*.status
	tail -1 $(SIGNOFF_OUT)/$*.log

# The finished levels' chains, flushed across the hierarchy; a revision
# other than the base reads the shared solver from the base's folder
check-scan-final: $(foreach level,$(LEVELS),$(call part_build,$(level))/$(level)/stamps/final.done)
	scripts/scan/scan.sh ppe_top --full --stage final --flow $(BUILD) \
		$(if $(SHARED_ppe_solver),--solver-flow $(SHARED_ppe_solver) --out build/$(REVISION)/checks/scan/ppe_top_final_full)

# Flat timing across the hierarchy on the sign-off runs' netlists and SPEF,
# and the targets that the sign-off command does not measure
.PHONY: check-flat check-targets check-selftest
check-flat: $(addprefix signoff-,$(SIGNOFF_LEVELS))
	scripts/flat/flat_timing.sh $(if $(SHARED_ppe_solver),--out build/$(REVISION)/checks/flat \
		$(SIGNOFF_OUT)/ppe_tile build/signoff/ppe_solver $(SIGNOFF_OUT)/ppe_top)

check-targets-%: $(BUILD)/%/stamps/final.done
	scripts/targets/targets.sh $* --odb $(BUILD)/$*/final.odb --revision $(REVISION) \
		$(if $(SHARED_ppe_solver),--out build/$(REVISION)/checks/targets/$*)

check-targets: $(addprefix check-targets-,$(SIGNOFF_LEVELS))

check-selftest:
	scripts/targets/selftest.sh

# The partitions of this revision's top stand where the base top's do, in
# the same orientation (the sign-off's frozen check compares the outline,
# ports, pins and pin order, not the partitions inside)
PLACES_OUT = build/$(REVISION)/checks/places
.PHONY: check-places
check-places: build/flow/ppe_top/stamps/final.done $(BUILD)/ppe_top/stamps/final.done
	mkdir -p $(PLACES_OUT)
	ODB_FILE=build/flow/ppe_top/final.odb PLACES_FILE=$(PLACES_OUT)/base.txt \
		openroad -exit -no_splash scripts/views/partition_places.tcl > $(PLACES_OUT)/base.log 2>&1 \
		|| { cat $(PLACES_OUT)/base.log; exit 1; }
	ODB_FILE=$(BUILD)/ppe_top/final.odb PLACES_FILE=$(PLACES_OUT)/$(REVISION).txt \
		openroad -exit -no_splash scripts/views/partition_places.tcl > $(PLACES_OUT)/$(REVISION).log 2>&1 \
		|| { cat $(PLACES_OUT)/$(REVISION).log; exit 1; }
	python3 scripts/views/same_places.py $(PLACES_OUT)/base.txt $(PLACES_OUT)/$(REVISION).txt

# ---------------------------------------------------------------------------
# Hand-off package
# ---------------------------------------------------------------------------
# Every level's GDS, synthesized and final netlists, SPEF, LEF and Liberty
# per corner (the top's abstract as well as the partitions'), the
# constraints that its sign-off applied in each mode and corner, written
# out by the sign-off command with every port budget resolved, and the
# sign-off reports, whose frozen check is the comparison of outlines and
# pins against the base. make handoff signs off first; handoff-collect
# packages the reports on record. The summary is kept in runs/.
HANDOFF_OUT := build/$(REVISION)/handoff
SIGNOFF_CORNERS := SS FF TT
signoff_dir = $(if $(SHARED_$(1)),build/signoff,$(SIGNOFF_OUT))/$(1)
handoff_items = $(foreach l,$(LEVELS),\
	$(call part_build,$(l))/$(l)/final.gds=$(l)/$(l).gds \
	$(call part_build,$(l))/$(l)/synth.v=$(l)/$(l)_synth.v \
	$(call part_build,$(l))/$(l)/final.v=$(l)/$(l).v \
	$(call part_build,$(l))/$(l)/handoff/$(l).spef=$(l)/$(l).spef \
	$(foreach m,func shift,$(foreach c,$(SIGNOFF_CORNERS),\
		$(call signoff_dir,$(l))/timing/$(m)/$(c)/effective.sdc=$(l)/constraints/$(l)_$(m)_$(c).sdc)) \
	$(call part_build,$(l))/$(l)/handoff/$(l).lef=$(l)/$(l).lef \
	$(foreach c,$(CORNERS),$(call part_build,$(l))/$(l)/handoff/$(l)_$(c).lib=$(l)/$(l)_$(c).lib))
handoff_reports = $(foreach l,$(LEVELS),--report $(l)=$(call signoff_dir,$(l))/report.json)

.PHONY: handoff handoff-collect
handoff: signoff
	$(MAKE) --no-print-directory REVISION=$(REVISION) handoff-collect

handoff-collect: $(foreach l,$(LEVELS),$(call part_build,$(l))/$(l)/stamps/handoff.done)
	python3 scripts/handoff/collect.py --revision $(REVISION) --out $(HANDOFF_OUT) \
		--summary runs/handoff-$(REVISION).txt $(handoff_reports) $(handoff_items)

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS)) check-fourstate check-scan-final check-flat check-targets
	@failed=0; for level in $(SIGNOFF_LEVELS); do \
		verdict=$$(tail -1 $(SIGNOFF_OUT)/$$level.log); echo "$$level: $$verdict"; \
		[ "$$(cat $(SIGNOFF_OUT)/$$level.status)" = 0 ] || failed=1; \
	done; exit $$failed
