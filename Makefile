# Songlark-ROPC: one render output cache slice, four bank partitions and the top
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
-include tools/sim.mk
include scripts/signoff.mk
include formal/mutants.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12
BANK_PLACED_DEF = $(BANK_RESULTS)/3_place.def

.PHONY: help ci model bench bench-bank bench-slice function-bank function-slice early-bank early-slice

help:
	@echo "make ci            checks that run on every landing (the test command)"
	@echo "make bench         both testbenches through the sign-off command"
	@echo "make place-bank    partition from RTL through global placement"
	@echo "make place-slice   top from RTL through global placement"
	@echo "make model         protocol models (outside CI)"
	@echo "make mutant-proofs formal proofs of the surviving mutants (outside CI)"

ci:
	scripts/ci.sh

model:
	$(MAKE) -C model all

# testbenches, coverage and mutants on the sources
bench: bench-bank bench-slice

bench-bank:
	$(SIGNOFF) run signoff/ropc_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ropc_bank.bench

bench-slice:
	$(SIGNOFF) run signoff/ropc_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ropc_slice.bench

function-bank:
	$(SIGNOFF) run signoff/ropc_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ropc_bank.function

function-slice:
	$(SIGNOFF) run signoff/ropc_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ropc_slice.function

# constraints and taps before routing
early-bank: place-bank
	$(SIGNOFF) run signoff/ropc_bank.toml -j $(SIGNOFF_CORES) --early $(BANK_PLACED_DEF)

early-slice: synth-slice
	$(SIGNOFF) run signoff/ropc_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE_SYNTH)/ropc_slice.v

# SLVT share at each level, and the bank at BLEND_PIXELS = 2
SLVT_SHARE = SLVT_INPUT=$(1) SLVT_TOP=$(2) SLVT_LEFS='$(3)' KIT_DIR=$(KIT_DIR) \
  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/slvt_share.tcl

.PHONY: slvt-bank slvt-slice slvt-bad blend-pixels2

slvt-bank: place-bank
	$(call SLVT_SHARE,$(BANK_RESULTS)/3_place.def,ropc_bank,)

slvt-slice: place-slice
	$(call SLVT_SHARE,$(SLICE_RESULTS)/3_place.def,ropc_slice,$(BANK_VIEWS)/ropc_bank.lef)

# five cells, three of them SLVT; the check must fail on it
slvt-bad:
	@if $(call SLVT_SHARE,$(PROJECT_ROOT)/tests/cases/slvt_bad/slvt_heavy.v,slvt_heavy,); then \
	  echo "slvt-bad: the check passed a netlist with 60% SLVT"; exit 1; \
	else \
	  echo "slvt-bad: the check failed on the bad case, as it must"; \
	fi

# outside CI; latency and rate misses are expected
blend-pixels2:
	$(PROJECT_ROOT)/scripts/blend_pixels2.sh $(PROJECT_ROOT)/build/checks/bp2

# A platform with one more file that names the withdrawn shape; the kit set-up must stop on it.
KIT_CASE := $(PROJECT_ROOT)/build/checks/kit_case

.PHONY: kit-bad
kit-bad:
	@rm -rf $(KIT_CASE) && mkdir -p $(KIT_CASE)/platforms/asap7/lef
	@echo "MACRO $$($(PROJECT_ROOT)/scripts/check_withdrawn.sh --name)" > $(KIT_CASE)/platforms/asap7/lef/sram_list.lef
	@if FLOW_HOME=$(KIT_CASE) $(PROJECT_ROOT)/scripts/kit_setup.sh $(KIT_CASE)/asap7 > $(KIT_CASE).log 2>&1; then \
	  echo "kit-bad: the kit set-up passed a platform that still names the withdrawn shape"; exit 1; \
	else \
	  echo "kit-bad: the kit set-up stopped on the bad case, as it must"; \
	fi

# hand-off views of both levels, collected from the routed layouts
HANDOFF := $(PROJECT_ROOT)/build/handoff

.PHONY: handoff
handoff: final-bank abstract-bank final-slice eco-slice
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/ropc_bank $(HANDOFF)/ropc_slice $(HANDOFF)/constraints
	cp $(BANK_FINAL)/6_final.gds $(HANDOFF)/ropc_bank/ropc_bank.gds
	cp $(BANK_FINAL)/6_final.v $(HANDOFF)/ropc_bank/ropc_bank.v
	cp $(BANK_FINAL)/6_final.spef $(HANDOFF)/ropc_bank/ropc_bank.spef
	cp $(BANK_VIEWS)/ropc_bank.lef $(BANK_VIEWS)/ropc_bank_slow.lib $(BANK_VIEWS)/ropc_bank_fast.lib \
	  $(BANK_VIEWS)/ropc_bank_typical.lib $(HANDOFF)/ropc_bank/
	cp $(SLICE_ECO)/6_final.gds $(HANDOFF)/ropc_slice/ropc_slice.gds
	cp $(SLICE_ECO)/6_final.v $(HANDOFF)/ropc_slice/ropc_slice.v
	cp $(SLICE_ECO)/6_final.spef $(HANDOFF)/ropc_slice/ropc_slice.spef
	cp $(PROJECT_ROOT)/constraints/*.sdc $(HANDOFF)/constraints/
	@echo "handoff: views in $(HANDOFF)"
