CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_SCRIPTS := $(CHECKS_ROOT)/flow/checks
CHECKS_CASES   := $(CHECKS_ROOT)/tests/cases
CHECKS_BUILD   := $(CHECKS_ROOT)/build/checks
CHECK_TILE_ODB ?= $(CHECKS_ROOT)/build/lim_tile/results/asap7/lim_tile/base/6_final.odb
CHECK_TOP_ODB  ?= $(CHECKS_ROOT)/build/lim_top/results/asap7/lim_top/base/6_final.odb
CHECK_TILE_GDS ?= $(CHECKS_ROOT)/build/lim_tile/results/asap7/lim_tile/base/6_final.gds
CHECK_TOP_GDS  ?= $(CHECKS_ROOT)/build/lim_top/results/asap7/lim_top/base/6_final.gds
CHECK_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_ODB_PYTHON = openroad -python -exit

OWN_CHECKS = check-tile-utilization check-tile-channels check-slvt-tile check-slvt-top check-gather check-vdda

.PHONY: own-checks own-checks-fail drc-full-cases check-drc-full-tile check-drc-full-top top-drc-map $(OWN_CHECKS)

# OWN CHECKS
check-tile-utilization:
	$(CHECK_ODB_PYTHON) $(CHECKS_SCRIPTS)/tile_utilization.py $(CHECK_TILE_ODB)

check-tile-channels:
	$(CHECK_ODB_PYTHON) $(CHECKS_SCRIPTS)/tile_channels.py $(CHECK_TOP_ODB)

check-slvt-tile:
	$(CHECK_ODB_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py --name slvt_share_tile $(CHECK_TILE_ODB)

check-slvt-top:
	$(CHECK_ODB_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py --name slvt_share_top $(CHECK_TOP_ODB)

check-gather:
	python3 $(CHECKS_SCRIPTS)/gather_round_trip.py --build $(CHECKS_BUILD)/gather

check-vdda:
	$(CHECK_ODB_PYTHON) $(CHECKS_SCRIPTS)/vdda_drop.py --platform $(CHECK_PLATFORM) $(CHECK_TOP_ODB)

# FULL-DIE DRC
# Sign-off draws its DRC windows from the die, so these run the flow's deck
# on the whole layout, with the M2 and M3 spacing that the deck leaves out.
# A rule that the flow's own gcd example breaks as well is not counted.
DRC_FULL = python3 $(CHECKS_SCRIPTS)/drc_full.py --threads 8
DRC_STOCK_HOME = $(CHECKS_ROOT)/build/drc_stock
DRC_STOCK_GDS = $(DRC_STOCK_HOME)/results/asap7/gcd/base/6_final.gds

$(DRC_STOCK_GDS):
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(DRC_STOCK_HOME) NUM_CORES=4

check-drc-full-tile: $(DRC_STOCK_GDS)
	$(DRC_FULL) --name drc_full_tile --stock $(DRC_STOCK_GDS) --out $(CHECKS_BUILD)/drc_full_tile $(CHECK_TILE_GDS)

check-drc-full-top: $(DRC_STOCK_GDS)
	$(DRC_FULL) --name drc_full_top --stock $(DRC_STOCK_GDS) --out $(CHECKS_BUILD)/drc_full_top $(CHECK_TOP_GDS)

# The counted markers over the die, after check-drc-full-top
CHECK_TOP_DEF ?= $(CHECKS_ROOT)/build/lim_top/results/asap7/lim_top/base/6_final.def
CHECK_TILE_DEF ?= $(CHECKS_ROOT)/build/lim_tile/results/asap7/lim_tile/base/6_final.def

top-drc-map:
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $(CHECK_TOP_DEF)); \
	tile=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $(CHECK_TILE_DEF)); \
	boxes=$$(awk -v size="$$tile" 'BEGIN {split(size, s, " ")} /^UNITS DISTANCE MICRONS/ {unit = $$4} \
	  / lim_tile \+ (FIXED|PLACED) / {x = $$7 / unit; y = $$8 / unit; print x, y, x + s[1], y + s[2]}' $(CHECK_TOP_DEF)); \
	[ $$(echo $$boxes | wc -w) -eq 16 ] || { echo "top-drc-map: no four tiles in $(CHECK_TOP_DEF)"; exit 1; }; \
	python3 $(CHECKS_SCRIPTS)/drc_map.py $(CHECKS_BUILD)/drc_full_top $(CHECKS_BUILD)/lim_top_drc_full.png $$die $$boxes

# Every check runs whatever the others gave. One that ends without its
# verdict line has failed.
own-checks:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	for target in $(OWN_CHECKS); do \
	  log=$(CHECKS_BUILD)/$$target.log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target > $$log 2>&1 \
	    && grep -q '^CHECK .* PASS$$' $$log; then :; else failed=$$((failed + 1)); fi; \
	  grep '^CHECK ' $$log || echo "CHECK $$target - (no verdict line, see $$log) FAIL"; \
	done; \
	echo "own-checks: $$(($(words $(OWN_CHECKS)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# BAD CASES
# Each check must fail on its own bad case with a measured figure, not on a
# missing input. Patterns match the whole verdict line.
CHECK_CASES_BUILD := $(CHECKS_BUILD)/cases

define expect_failure
	@if $(2) > $(CHECK_CASES_BUILD)/$(1).log 2>&1; then echo "FAIL $(1): the check passed"; exit 1; fi
	@grep -Eqx '$(3)' $(CHECK_CASES_BUILD)/$(1).log || { echo "FAIL $(1): no line '$(3)' in $(CHECK_CASES_BUILD)/$(1).log"; exit 1; }
	@echo "PASS $(1) fails: $$(grep '^CHECK ' $(CHECK_CASES_BUILD)/$(1).log)"
endef

GROWN_TILE = $(CHECK_CASES_BUILD)/tile_grown.odb
WIDE_CHANNEL = $(CHECK_CASES_BUILD)/top_wide_channel.odb
SLVT_TILE = $(CHECK_CASES_BUILD)/tile_slvt.odb
MISSING_STRAP = $(CHECK_CASES_BUILD)/top_missing_strap.odb

BAD_UTILIZATION = $(CHECK_ODB_PYTHON) $(CHECKS_SCRIPTS)/tile_utilization.py $(GROWN_TILE)
BAD_CHANNELS = $(CHECK_ODB_PYTHON) $(CHECKS_SCRIPTS)/tile_channels.py $(WIDE_CHANNEL)
BAD_SLVT = $(CHECK_ODB_PYTHON) $(CHECKS_SCRIPTS)/slvt_share.py --name slvt_share_tile $(SLVT_TILE)
BAD_GATHER = python3 $(CHECKS_SCRIPTS)/gather_round_trip.py --build $(CHECK_CASES_BUILD)/gather_stations \
  -f $(CHECKS_CASES)/gather_round_trip/spine_stations.vc
BAD_VDDA_CURRENT = $(CHECK_ODB_PYTHON) $(CHECKS_SCRIPTS)/vdda_drop.py --platform $(CHECK_PLATFORM) \
  @$(CHECKS_CASES)/vdda_drop/tenfold_current.args $(CHECK_TOP_ODB)
BAD_VDDA_STRAP = $(CHECK_ODB_PYTHON) $(CHECKS_SCRIPTS)/vdda_drop.py --platform $(CHECK_PLATFORM) $(MISSING_STRAP)

own-checks-fail:
	@mkdir -p $(CHECK_CASES_BUILD)
	$(CHECK_ODB_PYTHON) $(CHECKS_CASES)/tile_utilization/grown_tile.py $(CHECK_TILE_ODB) $(GROWN_TILE) \
	  > $(CHECK_CASES_BUILD)/grown_tile.log 2>&1
	$(call expect_failure,tile_utilization,$(BAD_UTILIZATION),CHECK tile_utilization [0-9.]+ % \(limit 53 %\) FAIL)
	$(CHECK_ODB_PYTHON) $(CHECKS_CASES)/tile_channels/wide_channel.py $(CHECK_TOP_ODB) $(WIDE_CHANNEL) \
	  > $(CHECK_CASES_BUILD)/wide_channel.log 2>&1
	$(call expect_failure,tile_channels,$(BAD_CHANNELS),CHECK tile_channels [0-9.]+ um \(limit 10 um\) FAIL)
	$(CHECK_ODB_PYTHON) $(CHECKS_CASES)/slvt_share/slvt_swap.py $(CHECK_TILE_ODB) $(SLVT_TILE) \
	  > $(CHECK_CASES_BUILD)/slvt_swap.log 2>&1
	$(call expect_failure,slvt_share,$(BAD_SLVT),CHECK slvt_share_tile [0-9.]+ % \(limit 35 %\) FAIL)
	$(call expect_failure,gather_round_trip,$(BAD_GATHER),CHECK gather_round_trip [0-9]+ cycles \(limit 12 cycles\) FAIL)
	$(call expect_failure,vdda_drop_current,$(BAD_VDDA_CURRENT),CHECK vdda_drop [0-9.]+ % \(limit 1.5 %\) FAIL)
	$(CHECK_ODB_PYTHON) $(CHECKS_CASES)/vdda_drop/missing_strap.py $(CHECK_TOP_ODB) $(MISSING_STRAP) \
	  > $(CHECK_CASES_BUILD)/missing_strap.log 2>&1
	$(call expect_failure,vdda_drop_strap,$(BAD_VDDA_STRAP),CHECK vdda_drop [0-9.]+ % \(limit 1.5 %\) FAIL: no VDDA strap between .*)

# The clean layout passes, and the bad one fails on each planted fault.
DRC_CASES_BUILD := $(CHECK_CASES_BUILD)/drc_full
DRC_CASE_RULES = deck/M6.AUX.3 deck/M6.S.2 deck/M7.S.2 gaps/M2.S.2 gaps/M3.S.min gaps/M3.S.4-5

drc-full-cases:
	@mkdir -p $(DRC_CASES_BUILD)
	klayout -b -r $(CHECKS_CASES)/drc_full/make_layouts.py -rd out=$(DRC_CASES_BUILD)
	$(DRC_FULL) --name drc_case_clean --out $(DRC_CASES_BUILD)/clean $(DRC_CASES_BUILD)/clean.gds
	$(call expect_failure,drc_case_bad,$(DRC_FULL) --name drc_case_bad --out $(DRC_CASES_BUILD)/bad \
	  $(DRC_CASES_BUILD)/bad.gds,CHECK drc_case_bad [0-9]+ markers \(limit 0 markers\) FAIL: [0-9]+ rules)
	@for rule in $(DRC_CASE_RULES); do \
	  grep -q "^  $$rule [0-9]" $(CHECK_CASES_BUILD)/drc_case_bad.log || { echo "FAIL drc_case_bad: no $$rule marker"; exit 1; }; \
	done
	@echo "PASS drc_case_bad names $(words $(DRC_CASE_RULES)) planted rules"
