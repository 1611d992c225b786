HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF      := $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_JOBS ?= 4
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# INPUTS
# The build folder that make signoff leaves. Sign-off runs each level into
# build/signoff/NAME, and its final extraction leaves one SPEF a corner there.
HANDOFF_TILE_RESULTS ?= $(HANDOFF_ROOT)/build/lim_tile/results/asap7/lim_tile/base
HANDOFF_TOP_RESULTS  ?= $(HANDOFF_ROOT)/build/lim_top/results/asap7/lim_top/base
HANDOFF_TILE_VIEWS   ?= $(HANDOFF_ROOT)/build/lim_top/tile_abstract
HANDOFF_SIGNOFF      ?= $(HANDOFF_ROOT)/build/signoff
HANDOFF_FLAT         ?= $(HANDOFF_ROOT)/build/flat

HANDOFF_INPUTS = \
  $(addprefix $(HANDOFF_TILE_RESULTS)/,6_final.odb 6_final.gds 6_final.v) \
  $(addprefix $(HANDOFF_TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v) \
  $(addprefix $(HANDOFF_TILE_VIEWS)/,lim_tile.lef lim_tile_slow.lib lim_tile_typical.lib lim_tile_fast.lib) \
  $(foreach level,lim_tile lim_top,$(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef)) \
  $(addprefix $(HANDOFF_ROOT)/views/serdes_rx_phy,.lef _ss.lib _tt.lib _ff.lib) \
  $(addprefix $(HANDOFF_ROOT)/tb/,serdes_rx_phy_model.sv lim_phy_pkg.sv)

HANDOFF_FLAT_SESSIONS = func_ss func_ff shift_ss shift_ff
HANDOFF_FLAT_RESULTS  = func_ss_setup func_ss_hold func_ff_hold shift_ss_setup shift_ss_hold shift_ff_hold
HANDOFF_FLAT_REPORTS  = $(foreach session,$(HANDOFF_FLAT_SESSIONS),$(addprefix $(session),.txt .log _annotation.rpt)) \
  $(foreach result,$(HANDOFF_FLAT_RESULTS),$(addprefix $(result),_paths.rpt _boundary.rpt))

# Kit corners by their names in the flow and in sign-off
HANDOFF_CORNERS = ss tt ff
HANDOFF_CORNER_ss = slow
HANDOFF_CORNER_tt = typical
HANDOFF_CORNER_ff = fast
HANDOFF_SPEF_ss = SS
HANDOFF_SPEF_tt = TT
HANDOFF_SPEF_ff = FF

# OUTPUTS
HANDOFF_LEVEL_VIEWS = $(1).gds $(1).lef $(1).v $(1).pg.v $(1)_func.sdc $(1)_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)
HANDOFF_VIEWS = \
  $(addprefix $(HANDOFF)/lim_tile/,$(call HANDOFF_LEVEL_VIEWS,lim_tile)) \
  $(addprefix $(HANDOFF)/lim_top/,$(call HANDOFF_LEVEL_VIEWS,lim_top)) \
  $(addprefix $(HANDOFF)/serdes_rx_phy/,serdes_rx_phy.lef serdes_rx_phy_ss.lib serdes_rx_phy_tt.lib \
    serdes_rx_phy_ff.lib serdes_rx_phy_model.sv lim_phy_pkg.sv) \
  $(addprefix $(HANDOFF)/flat_timing/,$(HANDOFF_FLAT_REPORTS))

# Sessions run on the flow's setup of each level, one thread each.
HANDOFF_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=1 run
HANDOFF_TILE_RUN = $(HANDOFF_RUN) DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/lim_tile/config.mk WORK_HOME=$(HANDOFF_WORK)/lim_tile
HANDOFF_TOP_RUN = $(HANDOFF_RUN) DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/lim_top/config.mk WORK_HOME=$(HANDOFF_WORK)/lim_top

.PHONY: handoff handoff-inputs handoff-views handoff-check handoff-check-damaged

# HAND-OFF
# Every view is made afresh from the build folder. No rule here names a file
# of the flow as a prerequisite, so make never starts a flow stage from here.
handoff: handoff-inputs
	rm -rf $(HANDOFF)/lim_tile $(HANDOFF)/lim_top $(HANDOFF)/serdes_rx_phy $(HANDOFF)/flat_timing \
	  $(HANDOFF)/MANIFEST $(HANDOFF_WORK)/lim_tile $(HANDOFF_WORK)/lim_top
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	python3 $(HANDOFF_ROOT)/flow/handoff/manifest.py $(HANDOFF) $(HANDOFF_VIEWS)

handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	for file in $(HANDOFF_FLAT_REPORTS); do \
	  [ -s $(HANDOFF_FLAT)/$$file ] || { echo "handoff: missing flat timing report $(HANDOFF_FLAT)/$$file"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]

handoff-views: $(HANDOFF_VIEWS)

# Session outputs are kept for the logs' sake.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/lim_top/lim_top_$(corner).raw.lib) \
  $(foreach level,lim_tile lim_top,$(HANDOFF_WORK)/$(level)/$(level)_func.sdc $(HANDOFF_WORK)/$(level)/$(level)_shift.sdc \
    $(HANDOFF_WORK)/$(level)/$(level).pg.v) $(HANDOFF_WORK)/lim_top/lim_top.lef

# LAYOUT AND NETLISTS
$(HANDOFF)/lim_tile/lim_tile.gds:
	mkdir -p $(@D)
	cp $(HANDOFF_TILE_RESULTS)/6_final.gds $@

$(HANDOFF)/lim_top/lim_top.gds:
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $@

$(HANDOFF)/lim_tile/lim_tile.v:
	mkdir -p $(@D)
	cp $(HANDOFF_TILE_RESULTS)/6_final.v $@

$(HANDOFF)/lim_top/lim_top.v:
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $@

# PARASITICS
$(HANDOFF)/lim_tile/lim_tile_%.spef:
	mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/lim_tile/parasitics/$(HANDOFF_SPEF_$*).spef $@

$(HANDOFF)/lim_top/lim_top_%.spef:
	mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/lim_top/parasitics/$(HANDOFF_SPEF_$*).spef $@

# CONSTRAINTS
# One session a mode on the routed layout at the slow corner. The func
# session also writes the netlist with supply pins.
$(HANDOFF_WORK)/lim_tile/lim_tile_%.sdc:
	$(HANDOFF_TILE_RUN) RUN_SCRIPT=$(HANDOFF_ROOT)/flow/handoff/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
	  HANDOFF_MODE=$* HANDOFF_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/lim_tile/parasitics/SS.spef HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/lim_tile.sdc \
	  HANDOFF_OUT=$@ $(if $(filter func,$*),HANDOFF_PG_NETLIST=$(@D)/lim_tile.pg.v)
	test -s $@

$(HANDOFF_WORK)/lim_top/lim_top_%.sdc:
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(HANDOFF_ROOT)/flow/handoff/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
	  HANDOFF_MODE=$* HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/lim_top/parasitics/SS.spef HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/lim_top.sdc \
	  HANDOFF_OUT=$@ $(if $(filter func,$*),HANDOFF_PG_NETLIST=$(@D)/lim_top.pg.v)
	test -s $@

$(HANDOFF_WORK)/lim_tile/lim_tile.pg.v: $(HANDOFF_WORK)/lim_tile/lim_tile_func.sdc
	test -s $@

$(HANDOFF_WORK)/lim_top/lim_top.pg.v: $(HANDOFF_WORK)/lim_top/lim_top_func.sdc
	test -s $@

$(HANDOFF)/lim_tile/lim_tile_%.sdc: $(HANDOFF_WORK)/lim_tile/lim_tile_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lim_top/lim_top_%.sdc: $(HANDOFF_WORK)/lim_top/lim_top_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lim_tile/lim_tile.pg.v: $(HANDOFF_WORK)/lim_tile/lim_tile.pg.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lim_top/lim_top.pg.v: $(HANDOFF_WORK)/lim_top/lim_top.pg.v
	mkdir -p $(@D)
	cp $< $@

# TIMING VIEWS
# The tile's come from the abstract that the top was built with. Both get
# operating conditions and supply pins here, which write_timing_model leaves
# out.
$(HANDOFF)/lim_tile/lim_tile_%.lib:
	python3 $(HANDOFF_ROOT)/flow/handoff/liberty.py $(HANDOFF_TILE_VIEWS)/lim_tile_$(HANDOFF_CORNER_$*).lib $@ \
	  --corner $* --library lim_tile_$*

# The top's are written one corner a session, and its LEF with the slow one.
$(HANDOFF_WORK)/lim_top/lim_top_%.raw.lib:
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=$(HANDOFF_ROOT)/flow/handoff/top_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  HANDOFF_CORNER=$(HANDOFF_CORNER_$*) HANDOFF_NAME=$* HANDOFF_OUT=$(@D) \
	  HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/lim_top/parasitics/$(HANDOFF_SPEF_$*).spef \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/lim_top.sdc \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(HANDOFF_TILE_VIEWS)/lim_tile_typical.lib $(HANDOFF_ROOT)/views/serdes_rx_phy_tt.lib'
	test -s $@

$(HANDOFF)/lim_top/lim_top_%.lib: $(HANDOFF_WORK)/lim_top/lim_top_%.raw.lib
	python3 $(HANDOFF_ROOT)/flow/handoff/liberty.py $< $@ --corner $* --library lim_top_$*

$(HANDOFF_WORK)/lim_top/lim_top.lef: $(HANDOFF_WORK)/lim_top/lim_top_ss.raw.lib
	test -s $@

# ABSTRACTS
# The tile's is the full view that sign-off reads, not the routing view with
# the M5 obstructions cut back to its edge bands.
$(HANDOFF)/lim_tile/lim_tile.lef:
	mkdir -p $(@D)
	cp $(HANDOFF_TILE_VIEWS)/lim_tile.lef $@

$(HANDOFF)/lim_top/lim_top.lef: $(HANDOFF_WORK)/lim_top/lim_top.lef
	$(HANDOFF_KLAYOUT_PYTHON) $(HANDOFF_ROOT)/flow/handoff/lef_obstructions.py $< $@ --macro lim_top

# PHY
$(HANDOFF)/serdes_rx_phy/%: $(HANDOFF_ROOT)/views/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/serdes_rx_phy/%.sv: $(HANDOFF_ROOT)/tb/%.sv
	mkdir -p $(@D)
	cp $< $@

# FLAT TIMING
$(HANDOFF)/flat_timing/%:
	mkdir -p $(@D)
	cp $(HANDOFF_FLAT)/$* $@

# READ-BACK CHECK
# Each view is read once by a tool that uses it. A view that is missing,
# unreadable or out of step with another fails the check.
handoff-check:
	$(HANDOFF_ROOT)/flow/handoff/check.sh

# DAMAGED VIEWS
# Each case links every view but one into a folder of its own, damages that
# one and must fail the parts that read it, on a line that names the damage.
HANDOFF_DAMAGED := $(HANDOFF)/damaged
HANDOFF_COMMA := ,

define handoff_damaged
	rm -rf $(HANDOFF_DAMAGED)/$(1)
	mkdir -p $(HANDOFF_DAMAGED)/$(1)
	cp -rs $(HANDOFF)/lim_tile $(HANDOFF)/lim_top $(HANDOFF)/serdes_rx_phy $(HANDOFF_DAMAGED)/$(1)/
	python3 $(HANDOFF_ROOT)/tests/cases/handoff_damage.py $(1) $(HANDOFF)/$(2) $(HANDOFF_DAMAGED)/$(1)/$(2)
	! HANDOFF_DIR=$(HANDOFF_DAMAGED)/$(1) HANDOFF_CHECKS="$(3)" $(HANDOFF_ROOT)/flow/handoff/check.sh \
	  > $(HANDOFF_DAMAGED)/$(1).log 2>&1
	grep -E '$(4)' $(HANDOFF_DAMAGED)/$(1).log
endef

handoff-check-damaged:
	$(call handoff_damaged,truncated_liberty,lim_tile/lim_tile_ss.lib,views,^CHECK handoff_views FAIL: .*lim_tile_ss.lib does not read)
	$(call handoff_damaged,missing_pin,lim_tile/lim_tile.lef,views gds,^CHECK handoff_views FAIL: .*lim_tile_ss.lib has 1 pins that .*lim_tile.lef lacks)
	grep -E '^CHECK handoff_gds FAIL: .*lim_tile.gds has 1 labels that .*lim_tile.lef has no pin for' $(HANDOFF_DAMAGED)/missing_pin.log
	$(call handoff_damaged,dropped_net,lim_tile/lim_tile_ss.spef,tile_func,^CHECK handoff_tile_func FAIL: ss: 1 loaded nets without parasitics)
	$(call handoff_damaged,unmatched_sdc,lim_tile/lim_tile_shift.sdc,tile_shift,^CHECK handoff_tile_shift FAIL: [0-9]+ unmatched objects$(HANDOFF_COMMA) first: .*u_no_such_cell/D)

# TILE BUDGETS
# doc/tile_budgets.rst is written from flat timing reports with the port
# group figures. TILE_BUDGET_SOURCE names the run that gave them. A reference
# folder of an earlier flat timing run of the same databases is checked
# against them, tile by tile.
TILE_BUDGET_FLAT ?= $(HANDOFF_FLAT)
TILE_BUDGET_SOURCE ?=
TILE_BUDGET_REFERENCE ?=
TILE_BUDGET_REFERENCE_SOURCE ?=

.PHONY: tile-budgets tile-budget-timing

tile-budgets:
	test -n "$(TILE_BUDGET_SOURCE)" || { echo "tile-budgets: TILE_BUDGET_SOURCE must name the run"; exit 1; }
	python3 $(HANDOFF_ROOT)/flow/handoff/tile_budgets.py --sdc $(HANDOFF_ROOT)/constraints/lim_tile.sdc \
	  --config $(HANDOFF_ROOT)/signoff/lim_tile.toml --flat $(TILE_BUDGET_FLAT) --source "$(TILE_BUDGET_SOURCE)" \
	  $(if $(TILE_BUDGET_REFERENCE),--reference $(TILE_BUDGET_REFERENCE) --reference-source "$(TILE_BUDGET_REFERENCE_SOURCE)") \
	  --out $(HANDOFF_ROOT)/doc/tile_budgets.rst

# Flat timing again on the build folder's databases, into a folder of its
# own. The run fails where the budgets are missed, so its verdict is left to
# its log, and only its reports are required.
tile-budget-timing:
	mkdir -p $(HANDOFF)/budgets
	-FLAT_OUT=$(HANDOFF)/budgets/flat $(HANDOFF_ROOT)/flow/flat_timing.sh > $(HANDOFF)/budgets/flat_timing.log 2>&1
	for result in $(HANDOFF_FLAT_RESULTS); do \
	  test -s $(HANDOFF)/budgets/flat/$${result}_groups.txt || { echo "tile-budget-timing: no $${result}_groups.txt"; exit 1; }; \
	done
