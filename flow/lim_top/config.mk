# SETUP
export DESIGN_NAME     = lim_top
export DESIGN_NICKNAME = lim_top
export PLATFORM        = asap7

TOP_FLOW  := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT  := $(realpath $(TOP_FLOW)/../..)
TOP_BUILD := $(TOP_ROOT)/build/lim_top

TOP_UNITS = lim_pkg lim_top lim_xbar lim_link_rx lim_link_fifo lim_link_core lim_seq lim_probe \
            lim_reset lim_reset_stage lim_sync lim_clock_gate lim_clock_mux
export VERILOG_FILES = $(foreach unit,$(TOP_UNITS),$(TOP_ROOT)/rtl/$(unit).sv)
export SDC_FILE      = $(TOP_ROOT)/constraints/lim_top.sdc

# TILES AND PHY
# The tiles are one abstract, placed four times, written by top.mk from the
# placed tile. The flow reads its routing view, whose M5 obstructions stop
# at the bands along the tile's long edges; floorplan.tcl blocks M5 over the
# rest (tile_abstract.tcl gives the reason). Sign-off reads the full LEF.
TILE_LEF      ?= $(TOP_BUILD)/tile_abstract/lim_tile_route.lef
TILE_LIB_SLOW ?= $(TOP_BUILD)/tile_abstract/lim_tile_slow.lib
TILE_LIB_FAST ?= $(TOP_BUILD)/tile_abstract/lim_tile_fast.lib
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
# The link's frame state keeps its encoding and two registers that synthesis
# merged stay apart, so that the final netlist pairs with the RTL
# (synth_keep.tcl gives the figures).
export SYNTH_CANONICALIZE_TCL  = $(TOP_FLOW)/synth_keep.tcl

# FLOORPLAN
# Across: the PHY against the west edge with its keep-out, the west tiles,
# the channel and the east tiles. Up: the south tiles, the spine and the
# north tiles. Tiles stand on the 0.432 um grid, where the M5 tracks (0.048)
# meet the placement sites (0.054), so that their pins land on the top's
# tracks. The west column is rounded up and the east column down, so the
# channel never exceeds its 10 um.
export PHY_KEEPOUT  = 8.0
export TILE_CHANNEL = 10.0
export TILE_SPINE   = 10.0
TILE_GRID = 0.432

macro_size = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(1))
TILE_SIZE := $(call macro_size,$(TILE_LEF))
PHY_SIZE  := $(call macro_size,$(PHY_VIEWS).lef)
export TILE_WEST_X := $(shell awk 'BEGIN {g = $(TILE_GRID); x = $(word 1,$(PHY_SIZE)) + $(PHY_KEEPOUT); \
                                          printf "%.3f", g * int(x / g + 0.999999)}')
export TILE_EAST_X := $(shell awk 'BEGIN {g = $(TILE_GRID); x = $(TILE_WEST_X) + $(word 1,$(TILE_SIZE)) + $(TILE_CHANNEL); \
                                          printf "%.3f", g * int(x / g + 0.000001)}')
DIE_WIDTH  := $(shell awk 'BEGIN {printf "%.3f", $(TILE_EAST_X) + $(word 1,$(TILE_SIZE))}')
DIE_HEIGHT := $(shell awk 'BEGIN {printf "%.3f", 2 * $(word 2,$(TILE_SIZE)) + $(TILE_SPINE)}')

export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN {printf "%.3f %.3f", $(DIE_WIDTH) - 1.08, $(DIE_HEIGHT) - 1.08}')

# The west tiles are mirrored about y (MY in the north, R180 in the south),
# so that their gate vector pins face the link logic that drives them and
# their sequencer and configuration pins stand beside the channel crossing,
# next to the east tiles' (floorplan.tcl). With the broadcast registers left
# to the main placement (west_units.tcl), the global route of run 40 needed
# 1,169,960 of demand with an overflow of 928, against 1,499,111 and 5,084
# in the plan's orientation (run 41) and 1,300,456 and 2,240 in run 38, and
# every tile port group had positive setup slack at SS on its parasitics.
# TOP_WEST_MIRROR=0 places them R0 and MX, as the block plan first did.
export TOP_WEST_MIRROR ?= 1

# Top cells keep two rows from a tile, whose M1 to M4 are blocked to its edge.
export TOP_TILE_HALO     = 0.54
export MACRO_ROWS_HALO_X = $(TOP_TILE_HALO)
export MACRO_ROWS_HALO_Y = $(TOP_TILE_HALO)
export MAX_ROUTING_LAYER = M7

export FOOTPRINT_TCL      = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export TAPCELL_TCL        = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(TOP_FLOW)/supply_pins.tcl

# Synchronizer flops keep their plain cells and stay out of the chains.
export TOP_SCAN_EXCLUDE = *u_sync*

# PLACEMENT
# Routability-driven placement inflates the crossbar against the 10 um spine
# and leaves its stations spread wider, so it is off. The crossbar alone is
# about 1,700 um2 against 2,215 um2 of spine rows, so its stations stay in
# the spine only at a density of 0.8 or more.
export PLACE_DENSITY          = 0.85
export GPL_ROUTABILITY_DRIVEN = 0

# The link layer, sequencer and resets are placed first, alone in the
# north-west block, and held there while the crossbar is placed. Their cells
# fill about 57% of the block. At the spine's density they were packed into
# its west half, where 10 um windows held 76 to 88 um2 of cells (run 17), so
# they get a density of their own near the block's average.
export TOP_WEST_DENSITY      = 0.62
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/west_units.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/west_units_release.tcl
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW)/analog_ports.tcl
export TOP_SCAN_CHAINS       = 16

# Timing-driven placement drops re-drive buffers on the spine wires over the
# tiles, which have no rows, up to 60 um from the nearest site. The legalizer
# may move a cell that far, so the range is given in um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1200 300}

# CLOCK TREE
# The tiles' clock pins get a trunk of their own, ahead of the stations by
# the insertion delay in the tile's Liberty. Repair after the tree runs in
# the hook, where the SDC is read again so that the port budgets count from
# the tree's mean arrival. Left to choose, the builder clustered up to 30
# sinks within 50 um, and the long leaf nets along the spine put 60 to 85 ps
# of skew between neighbouring stations, which hold repair then made up on
# every shift path between them. Leaves are kept to 16 sinks within 20 um.
export SKIP_CTS_REPAIR_TIMING  = 1
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L
export CTS_ARGS                = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
                                 -repair_clock_nets -balance_levels -buf_list $(CTS_BUF_LIST)
export PRE_CTS_TCL             = $(TOP_FLOW)/clock_tree.tcl
export POST_CTS_TCL            = $(TOP_FLOW)/clock_repair.tcl
export TOP_SDC                 = $(SDC_FILE)
export TOP_REPAIR_DISPLACEMENT = 1200 300

# REPAIR
# The stock metrics are skipped, because their report_checks from scan_en,
# which opens every clock gate, never ends once the port delays have a
# reference pin.
export HOLD_SLACK_MARGIN   = 10
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
# The route may end with overflow in the spine, which detailed routing then
# has to clear. Thirty passes took over a minute each and did not converge.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_layers.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# Repair on the congested route rerouted each net it touched and ran over 30
# minutes for 19,000 of 31,833 nets, then stalled. Timing met at the tree is
# taken to detailed routing, and the routed database is repaired by ECO.
export SKIP_INCREMENTAL_REPAIR = 1
export RECOVER_POWER           = 0
# The kit has no antenna diode, so antenna repair finds nothing to insert
# (GRT-0246), and on the congested route its reroute drops the routes: the
# next parasitics estimate stopped with EST-0005. It is skipped.
export SKIP_ANTENNA_REPAIR     = 1

# ROUTING
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis on the bump mesh. They get the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_keep.tcl

# GDS
# The tiles come as their own routed GDS. The PHY is a black box with no
# layout of its own in this project.
export ADDITIONAL_GDS  = $(TOP_ROOT)/build/lim_tile/results/asap7/lim_tile/base/6_final.gds
export GDS_ALLOW_EMPTY = serdes_rx_phy|fake.*
