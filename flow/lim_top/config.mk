# SETUP
export DESIGN_NAME     = lim_top
export DESIGN_NICKNAME = lim_top
export PLATFORM        = asap7

TOP_FLOW  := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT  := $(realpath $(TOP_FLOW)/../..)
TOP_BUILD := $(TOP_ROOT)/build/lim_top

TOP_UNITS = lim_pkg lim_top lim_xbar lim_link_rx lim_link_fifo lim_link_core lim_seq lim_probe \
            lim_reset lim_sync lim_clock_gate lim_clock_mux
export VERILOG_FILES = $(foreach unit,$(TOP_UNITS),$(TOP_ROOT)/rtl/$(unit).sv)
export SDC_FILE      = $(TOP_ROOT)/constraints/lim_top.sdc

# TILES AND PHY
# The tiles are one abstract, placed four times. Until the tile's own views
# exist, top.mk writes a stand-in of the same size and ports.
TILE_LEF      ?= $(TOP_BUILD)/tile_abstract/lim_tile.lef
TILE_LIB_SLOW ?= $(TOP_BUILD)/tile_abstract/lim_tile.lib
TILE_LIB_FAST ?= $(TOP_BUILD)/tile_abstract/lim_tile.lib
PHY_VIEWS      = $(TOP_ROOT)/views/serdes_rx_phy

export ADDITIONAL_LEFS = $(TILE_LEF) $(PHY_VIEWS).lef
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) $(PHY_VIEWS)_ss.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW) $(PHY_VIEWS)_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST) $(PHY_VIEWS)_ff.lib

# SYNTHESIS
# Same mapping as the tile, and the hierarchy is kept so that cells can be
# counted by unit.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 888.8

# FLOORPLAN
# Across: edge, PHY, its keep-out, two tiles with the channel between them,
# edge. Up: edge, two tiles with the spine between them, edge.
export TOP_EDGE     = 2.16
export PHY_KEEPOUT  = 8.0
export TILE_CHANNEL = 10.0
export TILE_SPINE   = 10.0

macro_size = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(1))
TILE_SIZE := $(call macro_size,$(TILE_LEF))
PHY_SIZE  := $(call macro_size,$(PHY_VIEWS).lef)
DIE_WIDTH := $(shell awk 'BEGIN {printf "%.3f", 2 * $(TOP_EDGE) + $(word 1,$(PHY_SIZE)) + $(PHY_KEEPOUT) \
                                                + 2 * $(word 1,$(TILE_SIZE)) + $(TILE_CHANNEL)}')
DIE_HEIGHT := $(shell awk 'BEGIN {printf "%.3f", 2 * $(TOP_EDGE) + 2 * $(word 2,$(TILE_SIZE)) + $(TILE_SPINE)}')

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN {printf "%.3f %.3f", $(DIE_WIDTH) - 1.08, $(DIE_HEIGHT) - 1.08}')

# Top cells may stand next to a tile, whose own core keeps 1.08 um from its edge.
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MAX_ROUTING_LAYER = M7

export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL   = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL       = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL  = $(TOP_FLOW)/supply_pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
