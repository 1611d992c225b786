SCAN_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_BUILD := $(SCAN_ROOT)/build/scan
NETLIST    ?= $(SCAN_ROOT)/build/lim_tile/results/asap7/lim_tile/base/6_final.v
SCAN_KINDS  = skip cut enable

.PHONY: scan-check scan-damaged

# NETLIST may list block netlists after the top's.
scan-check:
	SCAN_BUILD_DIR=$(SCAN_BUILD)/check sh $(SCAN_ROOT)/tests/scan/run.sh $(NETLIST)

# Each damaged copy of the netlist must fail.
scan-damaged:
	mkdir -p $(SCAN_BUILD)/damaged
	for kind in $(SCAN_KINDS); do \
	  python3 $(SCAN_ROOT)/tests/scan/damage.py --kind $$kind $(firstword $(NETLIST)) \
	    $(SCAN_BUILD)/damaged/$$kind.v || exit 1; \
	  if SCAN_BUILD_DIR=$(SCAN_BUILD)/damaged/$$kind sh $(SCAN_ROOT)/tests/scan/run.sh \
	      $(SCAN_BUILD)/damaged/$$kind.v $(wordlist 2,$(words $(NETLIST)),$(NETLIST)); then \
	    echo "FAIL scan-damaged: $$kind passed"; exit 1; \
	  fi; \
	done
