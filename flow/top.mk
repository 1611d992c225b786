TOP_MK_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_MK_BUILD := $(TOP_MK_ROOT)/build/lim_top
TOP_MK_CONFIG := $(TOP_MK_ROOT)/flow/lim_top/config.mk

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform sets the
# list, so the addition goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_THREADS ?= 8
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_MK_CONFIG) WORK_HOME=$(TOP_MK_BUILD) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

# Stand-in tile views, until the tile's own LEF and Liberty exist
TILE_ABSTRACT_WIDTH ?= 108.0
TILE_ABSTRACT_HEIGHT ?= 118.26
TOP_TILE_ABSTRACT := $(TOP_MK_BUILD)/tile_abstract/lim_tile.lef

.PHONY: phy-views phy-check top-synth top-floorplan top-place top-picture

# PHY VIEWS
phy-views:
	cd $(TOP_MK_ROOT) && python3 flow/phy/make_phy_views.py

# The late-launch case must fail the check.
phy-check:
	cd $(TOP_MK_ROOT) && python3 flow/phy/check_phy_views.py
	cd $(TOP_MK_ROOT) && ! python3 flow/phy/check_phy_views.py \
	  --lib-ss tests/cases/phy_late_launch/serdes_rx_phy_ss.lib > /dev/null

# TOP
$(TOP_TILE_ABSTRACT): $(TOP_MK_ROOT)/rtl/lim_tile.sv $(TOP_MK_ROOT)/flow/lim_top/tile_abstract.tcl
	TILE_ABSTRACT_DIR=$(dir $@) TILE_WIDTH=$(TILE_ABSTRACT_WIDTH) TILE_HEIGHT=$(TILE_ABSTRACT_HEIGHT) \
	  tclsh $(TOP_MK_ROOT)/flow/lim_top/tile_abstract.tcl

top-synth: $(TOP_TILE_ABSTRACT)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-picture: top-floorplan
	cd $(TOP_MK_BUILD) && openroad -no_init -exit $(TOP_MK_ROOT)/flow/lim_top/picture.tcl
