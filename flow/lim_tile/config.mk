# SETUP
export DESIGN_NAME     = lim_tile
export DESIGN_NICKNAME = lim_tile
export PLATFORM        = asap7

TILE_FLOW := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(realpath $(TILE_FLOW)/../..)

TILE_UNITS = lim_tile lim_lane lim_mult lim_bank lim_sched lim_tile_cfg lim_gate \
             lim_ram_64x64_1r1w lim_ram_128x64 lim_ram_256x32 lim_clock_gate
export VERILOG_FILES = $(foreach unit,$(TILE_UNITS),$(TILE_ROOT)/rtl/$(unit).sv)
export SDC_FILE      = $(TILE_ROOT)/constraints/lim_tile.sdc

TILE_MEMORIES = fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach memory,$(TILE_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(TILE_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export GDS_ALLOW_EMPTY = fake.*

# Every repair step sees both corners, each with the memories' typical views.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock full-adder map (FAx1, HAxp5) is slow on this kit, so adders go
# to ABC, which maps them for delay.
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
export DIE_AREA          = 0 0 119.772 117.99
export CORE_AREA         = 1.08 1.08 118.692 116.91
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export TILE_UTILIZATION  = 53

export PRE_FLOORPLAN_TCL   = $(TILE_FLOW)/constants.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(TILE_FLOW)/scan_swap.tcl
export PDN_TCL             = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TILE_FLOW)/pins.tcl

# Memories are found by macro and by the instances that hold them: bank
# number and kind for the banks, half for the others. Synchronizer flops
# would stay out of the scan chains, though the tile has none today.
export TILE_BANK_PATTERN = g_bank[^0-9]*([0-3])[^a-z]*u_(node|branch)
export TILE_HALF_PATTERN = g_(?:sched|coef)[^0-9]*([0-1])
export TILE_SCAN_EXCLUDE = *u_sync*

# Channel between a bank column and the schedule memory beside it, and the
# gap between the two coefficient memories at the centre line.
export TILE_BANK_CHANNEL  = 10.8
export TILE_CENTRE_GAP    = 10.8

# PLACEMENT
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/supplies.tcl
export TILE_SCAN_CHAINS      = 8

# CLOCK TREE
# Repair after the tree runs in the hook, where the SDC is read again so that
# the port budgets count from the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(TILE_FLOW)/clock_tree.tcl
export POST_CTS_TCL           = $(TILE_FLOW)/clock_repair.tcl
export TILE_SDC               = $(TILE_ROOT)/constraints/lim_tile.sdc

# REPAIR
# Hold inside the tile reads 4 to 6 ps worse in flat timing with the top,
# and extraction after routing took another 5.5 ps from the memory inputs,
# so hold is repaired with a margin of both. The stock metrics are skipped,
# because their report_checks from scan_en, which opens every clock gate,
# never ends once the port delays have a reference pin.
export HOLD_SLACK_MARGIN   = 14
export SKIP_REPORT_METRICS = 1

# Extraction after routing put 21 pins of a wide gate-vector net up to 10 ps
# over the 320 ps slew limit that repair had just met, so repair aims lower.
export SLEW_MARGIN = 15

# GLOBAL ROUTE
# The tile leaves M5 along its spine edge to the top (spine_band.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/spine_band.tcl

# REPORTS
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
