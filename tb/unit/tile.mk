# ===========================================================================
# tile.mk  Build and run the step tile unit testbench
# ===========================================================================

# Usage: make -f tb/unit/tile.mk run CASE=tests/cases/tile/<case> [LANES=4]

ROOT   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANES  ?= 4
CASE   ?= $(ROOT)/tests/cases/tile/basic
BUILD  ?= $(ROOT)/build/tile/sim_lanes$(LANES)

SOURCES = $(ROOT)/rtl/ppe_tables_pkg.sv \
          $(ROOT)/rtl/tile/ppe_tile_pkg.sv \
          $(filter-out $(ROOT)/rtl/tile/ppe_tile_pkg.sv,$(wildcard $(ROOT)/rtl/tile/*.sv)) \
          $(ROOT)/rtl/ppe_clock_gate.sv \
          $(ROOT)/rtl/ppe_sram_256x64.sv \
          $(ROOT)/rtl/ppe_regfile_128x64.sv \
          $(wildcard $(ROOT)/sim/models/*.v) \
          $(ROOT)/tb/unit/ppe_tile_tb.sv

.PHONY: build run lint fourstate

build: $(BUILD)/Vppe_tile_tb

$(BUILD)/Vppe_tile_tb: $(SOURCES)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ppe_tile_tb -GLANES=$(LANES) \
	  --Mdir $(BUILD) -o Vppe_tile_tb $(SOURCES)

run: build
	$(BUILD)/Vppe_tile_tb +case=$(abspath $(CASE))

lint:
	verilator --lint-only -Wall --top-module ppe_tile \
	  $(filter-out %_tb.sv,$(SOURCES))

# Four-state run in Icarus. Icarus cannot elaborate array parameters, so the
# table package is turned into package variables with the same contents.
ICARUS  = $(ROOT)/build/tile/icarus

fourstate: $(ICARUS)/ppe_tile_tb.vvp
	cd $(ICARUS) && vvp -n ppe_tile_tb.vvp +case=$(abspath $(CASE))

$(ICARUS)/ppe_tile_tb.vvp: $(SOURCES)
	mkdir -p $(ICARUS)
	sed -e 's/localparam \(logic \[[0-9]*:0\] [A-Z_]* \[\)/\1/' $(ROOT)/rtl/ppe_tables_pkg.sv > $(ICARUS)/ppe_tables_pkg.sv
	iverilog -g2012 -s ppe_tile_tb -P ppe_tile_tb.LANES=$(LANES) -o $@ \
	  $(ICARUS)/ppe_tables_pkg.sv $(filter-out $(ROOT)/rtl/ppe_tables_pkg.sv,$(SOURCES)) 2>&1 | \
	  grep -v 'sorry: constant selects' || true
