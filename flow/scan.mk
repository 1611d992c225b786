SCAN_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_BUILD := $(SCAN_ROOT)/build/scan
NETLIST    ?= $(SCAN_ROOT)/build/lim_tile/results/asap7/lim_tile/base/6_final.v
SCAN_KINDS  = skip cut enable

.PHONY: scan-check scan-damaged scan-check-top scan-damaged-top

# NETLIST may list block netlists after the top's.
scan-check:
	SCAN_MACRO_LIBS="$(SCAN_MACRO_LIBS)" SCAN_BUILD_DIR=$(SCAN_BUILD)/check \
	  sh $(SCAN_ROOT)/tests/scan/run.sh $(NETLIST)

# Each damaged copy of the netlist must fail.
scan-damaged:
	mkdir -p $(SCAN_BUILD)/damaged
	for kind in $(SCAN_KINDS); do \
	  python3 $(SCAN_ROOT)/tests/scan/damage.py --kind $$kind $(firstword $(NETLIST)) \
	    $(SCAN_BUILD)/damaged/$$kind.v || exit 1; \
	  if SCAN_MACRO_LIBS="$(SCAN_MACRO_LIBS)" SCAN_BUILD_DIR=$(SCAN_BUILD)/damaged/$$kind \
	      sh $(SCAN_ROOT)/tests/scan/run.sh \
	      $(SCAN_BUILD)/damaged/$$kind.v $(wordlist 2,$(words $(NETLIST)),$(NETLIST)); then \
	    echo "FAIL scan-damaged: $$kind passed"; exit 1; \
	  fi; \
	done

# TOP
# Each top chain runs through two chains of a tile, so the tile's netlist
# goes along. The PHY is simulated from its Liberty as a black box. Damage
# goes into the top's netlist only, and the mode case ties scan_mode low at
# the link clock mux.
SCAN_TOP_NETLIST  ?= $(SCAN_ROOT)/build/lim_top/results/asap7/lim_top/base/6_final.v
SCAN_TILE_NETLIST ?= $(SCAN_ROOT)/build/lim_tile/results/asap7/lim_tile/base/6_final.v
SCAN_TOP = NETLIST="$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)" SCAN_BUILD=$(SCAN_ROOT)/build/scan_top \
  SCAN_MACRO_LIBS=$(SCAN_ROOT)/views/serdes_rx_phy_tt.lib

scan-check-top:
	$(MAKE) --no-print-directory -f $(SCAN_ROOT)/flow/scan.mk scan-check $(SCAN_TOP)

scan-damaged-top:
	$(MAKE) --no-print-directory -f $(SCAN_ROOT)/flow/scan.mk scan-damaged $(SCAN_TOP) \
	  SCAN_KINDS="$(SCAN_KINDS) mode"
