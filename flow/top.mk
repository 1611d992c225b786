TOP_MK_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_MK_BUILD := $(TOP_MK_ROOT)/build/lim_top
TOP_MK_CONFIG := $(TOP_MK_ROOT)/flow/lim_top/config.mk

# Yosys maps flops to DFFHQx4 and DFFLQx4, which have no scan twin. The platform sets the
# list, so the addition goes on the command line. SDF* and ICG* stay usable,
# so that repair can size the scan flops and the clock gates.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
TOP_THREADS ?= 6
TOP_GRT_THREADS ?= 8
TOP_ROUTE_THREADS ?= 10
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_MK_CONFIG) WORK_HOME=$(TOP_MK_BUILD) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_RESULTS := $(TOP_MK_BUILD)/results/asap7/lim_top/base

FORCE:

.PHONY: FORCE phy-views phy-check tile-abstract top-synth top-floorplan top-place top-cts top-global-route top-grid top-route top-final top-gds \
        top-timing top-picture top-markers top-ir-map top-bumps top-eco

# PHY VIEWS
phy-views:
	cd $(TOP_MK_ROOT) && python3 flow/phy/make_phy_views.py

# The late-launch case must fail the check.
phy-check:
	cd $(TOP_MK_ROOT) && python3 flow/phy/check_phy_views.py
	cd $(TOP_MK_ROOT) && ! python3 flow/phy/check_phy_views.py \
	  --lib-ss tests/cases/phy_late_launch/serdes_rx_phy_ss.lib > /dev/null

# TILE VIEWS
# Written from a copy of the routed tile with its parasitics, one corner a
# session. CI has only the placed tile, whose views serve synthesis and the
# early sign-off alone (TILE_VIEW_STAGE=3_place).
TILE_VIEW_STAGE ?= 6_final
TILE_RESULTS_DIR := $(TOP_MK_ROOT)/build/lim_tile/results/asap7/lim_tile/base
TILE_ABSTRACT  := $(TOP_MK_BUILD)/tile_abstract
TILE_ABSTRACT_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_MK_ROOT)/flow/lim_tile/config.mk WORK_HOME=$(TILE_ABSTRACT) NUM_CORES=$(TOP_THREADS) \
  run RUN_SCRIPT=$(TOP_MK_ROOT)/flow/lim_top/tile_abstract.tcl TILE_ABSTRACT_DIR=$(TILE_ABSTRACT) \
  TILE_ABSTRACT_ODB=$(TILE_ABSTRACT)/lim_tile.odb TILE_ABSTRACT_SDC=$(TOP_MK_ROOT)/constraints/lim_tile.sdc
TILE_ABSTRACT_INPUTS = $(TILE_ABSTRACT)/lim_tile.odb $(TOP_MK_ROOT)/flow/lim_top/tile_abstract.tcl \
  $(TOP_MK_ROOT)/constraints/lim_tile.sdc

# The copy is refreshed only when its content changes, so that a new
# checkout over an old build folder keeps its views.
$(TILE_ABSTRACT)/lim_tile.odb: $(TILE_RESULTS_DIR)/$(TILE_VIEW_STAGE).odb FORCE
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
	if [ -f $(TILE_RESULTS_DIR)/$(TILE_VIEW_STAGE).spef ]; then \
	  cmp -s $(TILE_RESULTS_DIR)/$(TILE_VIEW_STAGE).spef $(@D)/lim_tile.spef || \
	    cp $(TILE_RESULTS_DIR)/$(TILE_VIEW_STAGE).spef $(@D)/lim_tile.spef; \
	else \
	  rm -f $(@D)/lim_tile.spef; \
	fi

$(TILE_ABSTRACT)/lim_tile.lef $(TILE_ABSTRACT)/lim_tile_route.lef $(TILE_ABSTRACT)/lim_tile_slow.lib &: \
    $(TILE_ABSTRACT_INPUTS) $(TOP_MK_ROOT)/flow/lim_top/tile_band.tcl
	$(TILE_ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_slow TILE_CORNER=slow

$(TILE_ABSTRACT)/lim_tile_fast.lib: $(TILE_ABSTRACT_INPUTS)
	$(TILE_ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_fast TILE_CORNER=fast

# The tile's flow knows no typical corner, so its cell list is named here.
$(TILE_ABSTRACT)/lim_tile_typical.lib: $(TILE_ABSTRACT_INPUTS)
	$(TILE_ABSTRACT_RUN) RUN_LOG_NAME_STEM=abstract_typical TILE_CORNER=typical \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

tile-abstract: $(addprefix $(TILE_ABSTRACT)/,lim_tile.lef lim_tile_route.lef lim_tile_slow.lib lim_tile_typical.lib lim_tile_fast.lib)

# TOP
top-synth: tile-abstract
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# Sign-off's feed points, from the bump array over the floorplan's straps
top-bumps: $(TOP_RESULTS)/2_floorplan.odb $(TOP_MK_ROOT)/flow/lim_top/bumps.tcl
	TOP_BUMPS_ODB=$< TOP_BUMPS_TOML=$(TOP_MK_ROOT)/signoff/lim_top.power.toml \
	  openroad -no_init -exit $(TOP_MK_ROOT)/flow/lim_top/bumps.tcl

top-grid: top-place
	cd $(TOP_MK_BUILD) && TOP_GRID_STAGE=3_place openroad -no_init -exit $(TOP_MK_ROOT)/flow/lim_top/grid_check.tcl

# CLOCK TREE AND ROUTING
# Each stage depends on its own sections of config.mk, rewritten only when
# they change, so that an edit restarts the flow at the stage it belongs to.
TOP_SECTIONS_cts = CLOCK TREE REPAIR
TOP_SECTIONS_grt = REPAIR GLOBAL ROUTE

$(TOP_MK_BUILD)/settings/%.mk: $(TOP_MK_CONFIG)
	@mkdir -p $(@D)
	@awk -v sections=" $(TOP_SECTIONS_$*) " \
	  '/^# [A-Z ]+$$/ { on = index(sections, " " substr($$0, 3) " ") > 0 } on' $< > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# The tree and its functional repair, then repair in scan shift, in the
# functional timing again and in scan shift again, each mode in a session of
# its own (mode_repair.tcl); the last session writes 4_cts.odb.
TOP_MODE_REPAIR = $(TOP_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(TOP_MK_ROOT)/flow/lim_top/mode_repair.tcl
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_MK_BUILD)/settings/cts.mk \
                          $(addprefix $(TOP_MK_ROOT)/flow/lim_top/,clock_tree.tcl clock_leaves.tcl clock_repair.tcl mode_repair.tcl) \
                          $(TOP_MK_ROOT)/constraints/lim_top.sdc
	$(TOP_ORFS) do-cts
	TOP_REPAIR_MODE=shift TOP_REPAIR_IN=4_1_cts.odb TOP_REPAIR_OUT=4_2_shift.odb $(TOP_MODE_REPAIR) RUN_LOG_NAME_STEM=4_2_shift_repair
	TOP_REPAIR_MODE=func TOP_REPAIR_IN=4_2_shift.odb TOP_REPAIR_OUT=4_3_func.odb $(TOP_MODE_REPAIR) RUN_LOG_NAME_STEM=4_3_func_repair
	TOP_REPAIR_MODE=shift TOP_REPAIR_IN=4_3_func.odb TOP_REPAIR_OUT=4_cts.odb $(TOP_MODE_REPAIR) RUN_LOG_NAME_STEM=4_4_shift_repair

# Each stage runs on a fixed thread count, so that a rebuild repeats it: the
# placer's result moves with the count, and the global route's overflow with
# the placement (runs 28 to 31 gave 646 to 5,400 on near-equal inputs).
# TOP_GRT_REPAIR=1 follows the global route with repair on its parasitics,
# in func, in scan shift and in func again, each mode in a session of its
# own that routes again and repairs inside the router's incremental bracket
# (grt_repair.tcl); the last session writes 5_1_grt.odb. It is off: on the
# global route's estimate the tiles' clock trunk arrives 139 ps later at FF
# than on extraction, and the hold repair chases that (run 54).
TOP_GRT_REPAIR ?= 0
TOP_GRT_REPAIR_RUN = $(TOP_ORFS) NUM_CORES=$(TOP_GRT_THREADS) run RUN_SCRIPT=$(TOP_MK_ROOT)/flow/lim_top/grt_repair.tcl
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_MK_BUILD)/settings/grt.mk \
                           $(addprefix $(TOP_MK_ROOT)/flow/lim_top/,route_layers.tcl tile_band.tcl)
	$(TOP_ORFS) NUM_CORES=$(TOP_GRT_THREADS) do-5_1_grt
ifeq ($(TOP_GRT_REPAIR),1)
	mv $@ $(TOP_RESULTS)/5_1_0_grt.odb
	TOP_REPAIR_MODE=func TOP_REPAIR_DESIGN=1 TOP_REPAIR_IN=5_1_0_grt.odb TOP_REPAIR_OUT=5_1_1_func.odb $(TOP_GRT_REPAIR_RUN) RUN_LOG_NAME_STEM=5_1_1_func_repair
	TOP_REPAIR_MODE=shift TOP_REPAIR_IN=5_1_1_func.odb TOP_REPAIR_OUT=5_1_2_shift.odb $(TOP_GRT_REPAIR_RUN) RUN_LOG_NAME_STEM=5_1_2_shift_repair
	TOP_REPAIR_MODE=func TOP_REPAIR_IN=5_1_2_shift.odb TOP_REPAIR_OUT=5_1_grt.odb $(TOP_GRT_REPAIR_RUN) RUN_LOG_NAME_STEM=5_1_3_func_repair
endif

# TOP_ROUTE_PASSES, when set, caps the detailed router's passes (its
# default is 64; the router counts its passes from 0). With TOP_KEEP_UNROUTED=1 as well, the route is kept with
# the markers it has left (route_keep.tcl).
TOP_ROUTE_PASSES ?=
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) $(if $(TOP_ROUTE_PASSES),DETAILED_ROUTE_END_ITERATION=$(shell echo $$(($(TOP_ROUTE_PASSES) - 1)))) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_MK_ROOT)/flow/lim_top/final_rc.tcl
	$(TOP_ORFS) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	test -s $(TOP_MK_ROOT)/build/lim_tile/results/asap7/lim_tile/base/6_final.gds
	$(TOP_ORFS) do-gds

# ECO
# Hold repair on the routed top, in a flow variant of its own that starts
# from a copy of the routed database and ends with its own GDS. The routed
# wires are extracted once. Each repair session then reads one mode's
# constraints on that extraction, as sign-off times it: func on both
# corners, and shift on the fast and the slow corner apart (eco.tcl says
# why). The last session routes the nets that the repair changed.
# The router's first three passes route those nets alone and keep every
# other wire, each a sweep of the whole die of about 20 minutes on four
# threads. On run 55's route the first pass left 7,896 markers, the changed
# nets against kept wires on every layer, and the passes after it 2,296,
# 2,026, 1,037, 686 and 508, against the 42 the route started with. More
# passes on the ECO's own route: TOP_ECO_IN=5_route.odb with eco_route.tcl,
# whose first three passes then sweep the die with nothing to route.
TOP_ECO_RESULTS := $(TOP_MK_BUILD)/results/asap7/lim_top/eco
TOP_ECO_ROUTE_PASSES ?= 6
TOP_ECO_THREADS ?= 4
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_THREADS)
TOP_ECO_REPAIR = $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_MK_ROOT)/flow/lim_top/eco.tcl

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_route.odb $(addprefix $(TOP_MK_ROOT)/flow/lim_top/,eco.tcl eco_extract.tcl eco_route.tcl) \
                                $(TOP_MK_ROOT)/constraints/lim_top.sdc
	mkdir -p $(@D) $(TOP_MK_BUILD)/objects/asap7/lim_top/eco
	cp $(TOP_RESULTS)/5_route.odb $(@D)/5_0_eco_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(@D)/5_route.sdc
	cp -a $(TOP_MK_BUILD)/objects/asap7/lim_top/base/. $(TOP_MK_BUILD)/objects/asap7/lim_top/eco/
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_MK_ROOT)/flow/lim_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract
	TOP_ECO_MODE=func TOP_ECO_IN=5_0_eco_start.odb TOP_ECO_OUT=5_1_eco_func.odb \
	  $(TOP_ECO_REPAIR) RUN_LOG_NAME_STEM=5_eco_1_func
	TOP_ECO_MODE=shift TOP_ECO_CORNER=fast TOP_ECO_IN=5_1_eco_func.odb TOP_ECO_OUT=5_2_eco_shift_fast.odb \
	  $(TOP_ECO_REPAIR) RUN_LOG_NAME_STEM=5_eco_2_shift_fast
	TOP_ECO_MODE=shift TOP_ECO_CORNER=slow TOP_ECO_IN=5_2_eco_shift_fast.odb TOP_ECO_OUT=5_3_eco_shift_slow.odb \
	  $(TOP_ECO_REPAIR) RUN_LOG_NAME_STEM=5_eco_3_shift_slow
	TOP_ECO_IN=5_3_eco_shift_slow.odb $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_MK_ROOT)/flow/lim_top/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_eco_4_route TOP_ECO_ROUTE_PASSES=$(TOP_ECO_ROUTE_PASSES)
	test -s $@

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/5_route.odb $(TOP_MK_ROOT)/flow/lim_top/final_rc.tcl
	$(TOP_ECO_ORFS) do-finish

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb
	test -s $(TOP_MK_ROOT)/build/lim_tile/results/asap7/lim_tile/base/6_final.gds
	$(TOP_ECO_ORFS) do-gds

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_RESULTS)/3_place.odb:
	$(TOP_ORFS) place

top-cts: $(TOP_RESULTS)/4_cts.odb
top-global-route: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

# REPORTS
# Timing of any stage's database, one corner a session: setup at the slow
# corner, hold at the fast one.
TOP_STAGE ?= 3_place
top-timing: $(TOP_RESULTS)/$(TOP_STAGE).odb
	for corner in slow fast; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_ROOT)/flow/lim_top/timing.tcl \
	    RUN_LOG_NAME_STEM=$(TOP_STAGE)_timing_$$corner TOP_CORNER=$$corner TOP_TIMING_STAGE=$(TOP_STAGE) || exit 1; \
	done

top-picture: $(TOP_RESULTS)/$(TOP_STAGE).odb
	cd $(TOP_MK_BUILD) && TOP_PICTURE_STAGE=$(TOP_STAGE) openroad -no_init -exit $(TOP_MK_ROOT)/flow/lim_top/picture.tcl

# The detailed router's markers over the die and the tiles, coloured by layer
top-markers: $(TOP_RESULTS)/5_route.odb
	cd $(TOP_MK_BUILD) && TOP_PICTURE_STAGE=5_route openroad -no_init -exit $(TOP_MK_ROOT)/flow/lim_top/marker_map.tcl

# Drop maps of VDD and VSS from sign-off's IR analysis of the final top
TOP_IR_DIR ?= $(TOP_MK_ROOT)/build/signoff/lim_top/ir
top-ir-map: $(TOP_RESULTS)/6_final.def
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $<); \
	for net in VDD VSS; do \
	  python3 $(TOP_MK_ROOT)/flow/lim_top/ir_map.py $(TOP_IR_DIR)/$$net.voltage.csv \
	    $(TOP_MK_BUILD)/lim_top_ir_$$net.png $$net 0.7 $$die || exit 1; \
	done
