TILE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TILE_FLOW    := $(TILE_ROOT)/flow/lim_tile
TILE_BUILD   := $(TILE_ROOT)/build/lim_tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/lim_tile/base
TILE_PYTHON  ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME    ?= /opt/orfs/flow
TILE_LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef

# DFFHQx4 has no scan twin, so synthesis must not pick it. SDF* and ICG* stay
# usable, so that repair can size the scan flops and the RTL's clock gates.
# The platform sets DONT_USE_CELLS with '=', so only the command line
# overrides it.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_BUILD) NUM_CORES=8 \
            DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-global-route tile-route tile-final tile-gds \
        tile-views tile-timing tile-check tile-picture tile-picture-routed tile-force

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-global-route: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.odb
tile-gds: $(TILE_RESULTS)/6_final.gds

# STAGE SETTINGS
# Each stage depends on its own sections of config.mk, rewritten only when
# they change, so that an edit restarts the flow at the stage it belongs to.
TILE_SECTIONS_synth     = SETUP SYNTHESIS
TILE_SECTIONS_floorplan = FLOORPLAN
TILE_SECTIONS_place     = PLACEMENT
TILE_SECTIONS_cts       = CLOCK TREE REPAIR
TILE_SECTIONS_grt       = REPAIR GLOBAL ROUTE

$(TILE_BUILD)/settings/%.mk: $(TILE_FLOW)/config.mk
	@mkdir -p $(@D)
	@awk -v sections=" $(TILE_SECTIONS_$*) " \
	  '/^# [A-Z ]+$$/ { on = index(sections, " " substr($$0, 3) " ") > 0 } on' $< > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# STAGES
# The flow's own rules follow the RTL and the SDC into synthesis, so it is
# asked every time and starts afresh only when the settings changed.
$(TILE_RESULTS)/1_synth.odb: $(TILE_BUILD)/settings/synth.mk tile-force
	if [ $< -nt $@ ]; then $(TILE_ORFS) clean_synth; fi
	$(TILE_ORFS) synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_BUILD)/settings/floorplan.mk \
                                 $(addprefix $(TILE_FLOW)/,constants.tcl floorplan.tcl scan_swap.tcl pdn.tcl pins.tcl)
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_BUILD)/settings/place.mk \
                             $(TILE_FLOW)/scan_stitch.tcl $(TILE_FLOW)/supplies.tcl
	$(TILE_ORFS) do-place

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_BUILD)/settings/cts.mk \
                           $(TILE_FLOW)/clock_tree.tcl $(TILE_FLOW)/clock_repair.tcl
	$(TILE_ORFS) do-cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_BUILD)/settings/grt.mk \
                             $(TILE_FLOW)/spine_band.tcl $(TILE_ROOT)/flow/lim_top/tile_band.tcl
	$(TILE_ORFS) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS) do-gds

# VIEWS
# Each corner's Liberty is written in its own session, and the LEF with the
# typical one.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_CORNER_ss = slow
TILE_VIEW_CORNER_tt = typical
TILE_VIEW_CORNER_ff = fast

tile-views: $(TILE_VIEWS)/lim_tile.lef $(TILE_VIEWS)/lim_tile_ss.lib $(TILE_VIEWS)/lim_tile_ff.lib

$(TILE_VIEWS)/lim_tile_%.lib: $(TILE_RESULTS)/6_final.odb $(TILE_FLOW)/views.tcl $(TILE_ROOT)/constraints/lim_tile.sdc
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/views.tcl RUN_LOG_NAME_STEM=views_$* TILE_VIEWS=$(TILE_VIEWS) \
	  TILE_VIEW_NAME=$* TILE_VIEW_CORNER=$(TILE_VIEW_CORNER_$*)
	test -s $@

$(TILE_VIEWS)/lim_tile.lef: $(TILE_VIEWS)/lim_tile_tt.lib
	test -s $@

$(TILE_RESULTS)/%.def: $(TILE_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ openroad -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

# REPORTS
# Timing of any stage's database, one corner a session, in mode func unless
# SIGNOFF_MODE names another.
TILE_STAGE ?= 3_place
tile-timing: $(TILE_RESULTS)/$(TILE_STAGE).odb
	for corner in slow fast typical; do \
	  SIGNOFF_MODE=$${SIGNOFF_MODE:-func} $(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/timing.tcl \
	    RUN_LOG_NAME_STEM=$(TILE_STAGE)_timing_$$corner TILE_CORNER=$$corner TILE_STAGE=$(TILE_STAGE) || exit 1; \
	done

# The check runs once more on settings that route above M5, and must fail there.
tile-check: $(TILE_RESULTS)/3_place.def
	$(TILE_PYTHON) $(TILE_ROOT)/flow/check_floorplan.py --def $< --config $(TILE_FLOW)/config.mk \
	  --lef-dir $(TILE_LEF_DIR)
	! $(TILE_PYTHON) $(TILE_ROOT)/flow/check_floorplan.py --def $< \
	  --config $(TILE_ROOT)/tests/cases/lim_tile_top_layer_m7.mk --lef-dir $(TILE_LEF_DIR) > /dev/null

TILE_PICTURE_LEFS = $(addprefix $(TILE_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                      asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                      fakeregfile_64x64.lef fakeram7_128x64.lef fakeram7_256x32.lef)

tile-picture: $(TILE_RESULTS)/3_place.def
	$(TILE_PYTHON) $(TILE_FLOW)/picture.py $< $(TILE_BUILD)/lim_tile_placed.png $(TILE_PICTURE_LEFS)

tile-picture-routed: $(TILE_RESULTS)/6_final.odb
	$(TILE_PYTHON) $(TILE_FLOW)/picture.py --routed $(TILE_RESULTS)/6_final.def $(TILE_BUILD)/lim_tile_routed.png \
	  $(TILE_PICTURE_LEFS)
