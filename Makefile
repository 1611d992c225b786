ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export PYTHONDONTWRITEBYTECODE = 1

include flow/tile.mk
include flow/top.mk
include flow/scan.mk
include flow/checks.mk
include flow/flat.mk
include flow/handoff.mk

TILE_PLACED_NETLIST = build/lim_tile/placed.v

.PHONY: tile-scan-placed ci unit model-test vectors vectors-check function-top function-tile tile-gate early-tile early-top

ci:
	bash tests/ci.sh

# MODEL AND BENCH SCRIPTS
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

vectors:
	$(PYTHON) tests/gen_vectors.py

# The committed scripts must equal a fresh run of their generator.
vectors-check:
	rm -rf build/vectors_check
	$(PYTHON) tests/gen_vectors.py --out build/vectors_check
	diff -r -q tests/cases/vectors build/vectors_check

# FUNCTION
function-top:
	signoff run signoff/lim_top.toml --only lock,design,bench,mutants --out build/signoff/function_top

function-tile:
	signoff run signoff/lim_tile.toml --only lock,design,bench --out build/signoff/function_tile

# FLOW GATE
# The placed tile must pass, and each damaged input must fail.
GATE_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/lim_tile/config.mk \
  WORK_HOME=$(ROOT)/build/gate/work NUM_CORES=4 run RUN_SCRIPT=$(ROOT)/flow/gate.tcl

tile-gate: $(TILE_RESULTS)/3_place.odb
	mkdir -p build/gate
	$(GATE_RUN) RUN_LOG_NAME_STEM=gate GATE_ODB=$< GATE_SDC=$(ROOT)/constraints/lim_tile.sdc
	GATE_ODB=$< GATE_BAD_ODB=$(ROOT)/build/gate/tile_damaged.odb openroad -no_init -exit tests/cases/gate_damage.tcl
	! $(GATE_RUN) RUN_LOG_NAME_STEM=gate_damaged GATE_ODB=$(ROOT)/build/gate/tile_damaged.odb \
	  GATE_SDC=$(ROOT)/constraints/lim_tile.sdc > /dev/null 2>&1
	! $(GATE_RUN) RUN_LOG_NAME_STEM=gate_unmatched GATE_ODB=$< \
	  GATE_SDC="$(ROOT)/constraints/lim_tile.sdc $(ROOT)/tests/cases/gate_unmatched.sdc" > /dev/null 2>&1
	! $(GATE_RUN) RUN_LOG_NAME_STEM=gate_clock_only GATE_ODB=$< \
	  GATE_SDC=$(ROOT)/tests/cases/gate_clock_only.sdc > /dev/null 2>&1

# SCAN
# The chains are stitched at placement, so CI shifts through the placed tile.
$(TILE_PLACED_NETLIST): $(TILE_RESULTS)/3_place.odb
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -exit flow/write_netlist.tcl

tile-scan-placed: $(TILE_PLACED_NETLIST)
	$(MAKE) scan-check NETLIST=$(ROOT)/$(TILE_PLACED_NETLIST)

# SIGN-OFF
# Both levels from their sources to GDS, the sign-off command at each level
# and the project's own checks. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	bash flow/signoff.sh
