# Simulator steps: four-state reset check of each level and scan shift through every chain
# XCHECK_NETLIST_BANK and XCHECK_NETLIST_SLICE switch the reset check from the RTL to netlists.

SIM_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIM_ROOT := $(abspath $(SIM_TOOLS_DIR)/..)
SIM_CHECKS := $(SIM_ROOT)/build/checks
SIM_KIT ?= $(SIM_ROOT)/build/kit/asap7
XCHECK_NETLIST_BANK ?=
XCHECK_NETLIST_SLICE ?=

# one testbench run in four states; the last line must be BENCH PASS
# $(1) file list, $(2) top, $(3) work folder, $(4) more options
define sim_bench
	poppy sim -f $(1) --top $(2) --seed 1 --threads 2 --build-threads 2 --cache $(3)/cache $(4) \
	  > $(3)/sim.log 2>&1; status=$$?; \
	grep -E '^chain|^FIGURE' $(3)/sim.log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $(3)/sim.log | tail -1)" != "BENCH PASS" ]; then \
	  tail -5 $(3)/sim.log; echo "$(2): FAIL (exit $$status), log in $(3)/sim.log"; exit 1; \
	fi
endef

.PHONY: xcheck xcheck-bank xcheck-slice xcheck-bad scan-shift-bank scan-shift-slice scan-shift-bad

# four-state reset check

xcheck: xcheck-bank xcheck-slice

xcheck-bank:
	XCHECK_NETLIST='$(XCHECK_NETLIST_BANK)' KIT_DIR=$(SIM_KIT) $(SIM_TOOLS_DIR)/xcheck.sh bank

xcheck-slice:
	XCHECK_NETLIST='$(XCHECK_NETLIST_SLICE)' KIT_DIR=$(SIM_KIT) $(SIM_TOOLS_DIR)/xcheck.sh slice

# a bank whose ready flop has no reset; the check must fail on it
xcheck-bad:
	@if XCHECK_SOURCES=$(SIM_ROOT)/tests/cases/xcheck_unreset/ropc_bank.sv \
	  XCHECK_WORK=$(SIM_CHECKS)/xcheck/bad $(SIM_TOOLS_DIR)/xcheck.sh bank; then \
	  echo "xcheck-bad: the check passed a bank with an unreset control flop"; exit 1; \
	else \
	  echo "xcheck-bad: the check failed on the bad case, as it must"; \
	fi

# scan shift on the stitched netlists

scan-shift-bank: place-bank
	KIT_DIR=$(SIM_KIT) $(SIM_ROOT)/scripts/scan_shift.sh $(BANK_RESULTS)/3_place.v ropc_bank $(SIM_CHECKS)/scan/bank
	$(call sim_bench,$(SIM_CHECKS)/scan/bank/files.f,ropc_scan_tb,$(SIM_CHECKS)/scan/bank,-I$(SIM_CHECKS)/scan/bank)

scan-shift-slice: place-slice scan-shift-bank
	KIT_DIR=$(SIM_KIT) PARTITION_LEFS=$(BANK_VIEWS)/ropc_bank.lef \
	  PARTITION_CHAINS=ropc_bank=$(SIM_CHECKS)/scan/bank/chains.txt \
	  $(SIM_ROOT)/scripts/scan_shift.sh $(SLICE_RESULTS)/3_place.v ropc_slice $(SIM_CHECKS)/scan/slice \
	  $(BANK_RESULTS)/3_place.v
	$(call sim_bench,$(SIM_CHECKS)/scan/slice/files.f,ropc_scan_tb,$(SIM_CHECKS)/scan/slice,-I$(SIM_CHECKS)/scan/slice)

# Two bad netlists: a chain cut by a gate, which the trace must refuse, and a flop whose scan
# enable is tied low, which traces cleanly and must fail in simulation.
SCAN_BAD := $(SIM_ROOT)/tests/cases/scan_broken

scan-shift-bad:
	@if KIT_DIR=$(SIM_KIT) $(SIM_ROOT)/scripts/scan_shift.sh $(SCAN_BAD)/scan_broken.v scan_broken \
	  $(SIM_CHECKS)/scan/bad_cut; then \
	  echo "scan-shift-bad: the trace passed a chain cut by a gate"; exit 1; \
	fi
	@KIT_DIR=$(SIM_KIT) $(SIM_ROOT)/scripts/scan_shift.sh $(SCAN_BAD)/scan_enable_tied.v scan_enable_tied \
	  $(SIM_CHECKS)/scan/bad_enable
	@if ( $(call sim_bench,$(SIM_CHECKS)/scan/bad_enable/files.f,ropc_scan_tb,$(SIM_CHECKS)/scan/bad_enable,-I$(SIM_CHECKS)/scan/bad_enable) ); then \
	  echo "scan-shift-bad: the simulation passed a flop that cannot shift"; exit 1; \
	fi
	@echo "scan-shift-bad: the check failed on both bad cases, as it must"
