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

.PHONY: tile-synth tile-floorplan tile-place tile-timing tile-check tile-picture tile-force

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb

# STAGE SETTINGS
# Each stage depends on its own sections of config.mk, rewritten only when
# they change, so that an edit restarts the flow at the stage it belongs to.
TILE_SECTIONS_synth     = SETUP SYNTHESIS
TILE_SECTIONS_floorplan = FLOORPLAN
TILE_SECTIONS_place     = PLACEMENT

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
                                 $(addprefix $(TILE_FLOW)/,floorplan.tcl scan_swap.tcl pdn.tcl pins.tcl)
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_BUILD)/settings/place.mk \
                             $(TILE_FLOW)/scan_stitch.tcl $(TILE_FLOW)/supplies.tcl
	$(TILE_ORFS) do-place

$(TILE_RESULTS)/%.def: $(TILE_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ openroad -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

# REPORTS
tile-timing: $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/timing.tcl RUN_LOG_NAME_STEM=3_timing_slow TILE_CORNER=slow
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/timing.tcl RUN_LOG_NAME_STEM=3_timing_fast TILE_CORNER=fast

# The check runs once more on settings that route above M5, and must fail there.
tile-check: $(TILE_RESULTS)/3_place.def
	$(TILE_PYTHON) $(TILE_ROOT)/flow/check_floorplan.py --def $< --config $(TILE_FLOW)/config.mk \
	  --lef-dir $(TILE_LEF_DIR)
	! $(TILE_PYTHON) $(TILE_ROOT)/flow/check_floorplan.py --def $< \
	  --config $(TILE_ROOT)/tests/cases/lim_tile_top_layer_m7.mk --lef-dir $(TILE_LEF_DIR) > /dev/null

tile-picture: $(TILE_RESULTS)/3_place.def
	$(TILE_PYTHON) $(TILE_FLOW)/picture.py $< $(TILE_BUILD)/lim_tile_placed.png \
	  $(addprefix $(TILE_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	    fakeregfile_64x64.lef fakeram7_128x64.lef fakeram7_256x32.lef)
