FLAT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_BUILD := $(FLAT_ROOT)/build/flat
FLAT_DAMAGED_SOURCE ?= $(FLAT_ROOT)/build/lim_tile/results/asap7/lim_tile/base/6_final.spef

.PHONY: flat-timing flat-timing-development flat-timing-damaged flat-timing-damaged-parasitics flat-timing-damaged-hold

# FLAT TIMING
# Both levels' final netlists and SPEF, one session a mode and corner: setup
# and hold at SS, hold at FF. Inputs are overridden by the variables that
# flat_timing.sh reads.
flat-timing:
	$(FLAT_ROOT)/flow/flat_timing.sh

# DEVELOPMENT RUN
# Before the top is routed, its netlist is written from a copy of the clock
# tree stage and timed without top parasitics. The copy is kept, because a
# new top run replaces the stage's database from the floorplan on.
FLAT_DEVELOPMENT_ODB ?= $(FLAT_ROOT)/build/lim_top/results/asap7/lim_top/base/4_cts.odb
FLAT_DEVELOPMENT_DIR := $(FLAT_BUILD)/development

$(FLAT_DEVELOPMENT_DIR)/lim_top.odb:
	mkdir -p $(@D)
	cp $(FLAT_DEVELOPMENT_ODB) $@

$(FLAT_DEVELOPMENT_DIR)/lim_top.v: $(FLAT_DEVELOPMENT_DIR)/lim_top.odb
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -exit $(FLAT_ROOT)/flow/write_netlist.tcl

flat-timing-development: $(FLAT_DEVELOPMENT_DIR)/lim_top.v
	FLAT_DEVELOPMENT=1 TOP_NETLIST=$< $(FLAT_ROOT)/flow/flat_timing.sh

# DAMAGED INPUTS
# Every 50th net of the tile's SPEF is cut out, and the annotation check must
# stop the run on the tiles. A hold uncertainty of 1 ns must fail hold at SS
# at the ports of all four tiles by 100 ps or more, so that a hold miss of the
# undamaged layout cannot stand in for it. FLAT_DEVELOPMENT=1 on the command
# line runs both on the development netlist before the top is routed.
FLAT_DAMAGED_TOP = $(if $(filter 1,$(FLAT_DEVELOPMENT)),$(FLAT_DEVELOPMENT_DIR)/lim_top.v)
FLAT_DAMAGED_RUN = FLAT_MODES=func FLAT_CORNERS=ss $(if $(FLAT_DAMAGED_TOP),TOP_NETLIST=$(FLAT_DAMAGED_TOP)) \
  $(FLAT_ROOT)/flow/flat_timing.sh
FLAT_DAMAGED_HOLD_LINE = ^flat_timing: FAIL func_ss hold: u_tile_[a-z]+ port budget -[0-9]{3,}\.[0-9] ps

flat-timing-damaged: flat-timing-damaged-parasitics flat-timing-damaged-hold

flat-timing-damaged-parasitics: $(FLAT_DAMAGED_TOP)
	mkdir -p $(FLAT_BUILD)/damaged
	awk -f $(FLAT_ROOT)/tests/cases/flat_timing/drop_nets.awk $(FLAT_DAMAGED_SOURCE) > $(FLAT_BUILD)/damaged/lim_tile.spef
	! FLAT_OUT=$(FLAT_BUILD)/damaged TILE_SPEF_SS=$(FLAT_BUILD)/damaged/lim_tile.spef $(FLAT_DAMAGED_RUN) \
	  > $(FLAT_BUILD)/damaged/run.log 2>&1
	grep -E "u_tile_[a-z]+: [0-9]+ drivers without complete parasitics" $(FLAT_BUILD)/damaged/run.log

flat-timing-damaged-hold: $(FLAT_DAMAGED_TOP)
	mkdir -p $(FLAT_BUILD)/damaged_hold
	! FLAT_OUT=$(FLAT_BUILD)/damaged_hold FLAT_SDC_EXTRA=$(FLAT_ROOT)/tests/cases/flat_timing/hold_uncertainty.sdc \
	  $(FLAT_DAMAGED_RUN) > $(FLAT_BUILD)/damaged_hold/run.log 2>&1
	grep -E "$(FLAT_DAMAGED_HOLD_LINE)" $(FLAT_BUILD)/damaged_hold/run.log
	test $$(grep -cE "$(FLAT_DAMAGED_HOLD_LINE)" $(FLAT_BUILD)/damaged_hold/run.log) -eq 4
