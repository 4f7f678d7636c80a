# Songlark-ROPC: one render output cache slice, four bank partitions and the top
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
-include tools/sim.mk
include scripts/signoff.mk
include formal/mutants.mk
include scripts/cells.mk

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
HANDOFF_WORK := $(BUILD_DIR)/handoff
SLICE_VIEWS := $(BUILD_DIR)/ropc_slice/results

# Each written view names the commit, with -dirty where tracked files differ from it.
HANDOFF_COMMIT = $(shell cd $(PROJECT_ROOT) && printf '%s%s' "$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" \
  "$$(GIT_OPTIONAL_LOCKS=0 git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo -dirty)")

.PHONY: handoff abstract-slice handoff-scan

handoff: final-bank abstract-bank final-slice eco-slice abstract-slice
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/ropc_bank $(HANDOFF)/ropc_slice
	cp $(BANK_FINAL)/6_final.gds $(HANDOFF)/ropc_bank/ropc_bank.gds
	cp $(BANK_FINAL)/6_final.v $(HANDOFF)/ropc_bank/ropc_bank.v
	cp $(BANK_FINAL)/6_final.spef $(HANDOFF)/ropc_bank/ropc_bank.spef
	cp $(BANK_VIEWS)/ropc_bank.lef $(BANK_VIEWS)/ropc_bank_slow.lib $(BANK_VIEWS)/ropc_bank_fast.lib \
	  $(BANK_VIEWS)/ropc_bank_typical.lib $(HANDOFF)/ropc_bank/
	cp $(SLICE_ECO)/6_final.gds $(HANDOFF)/ropc_slice/ropc_slice.gds
	cp $(SLICE_ECO)/6_final.v $(HANDOFF)/ropc_slice/ropc_slice.v
	cp $(SLICE_ECO)/6_final.spef $(HANDOFF)/ropc_slice/ropc_slice.spef
	cp $(SLICE_VIEWS)/ropc_slice.lef $(SLICE_VIEWS)/ropc_slice_slow.lib $(SLICE_VIEWS)/ropc_slice_fast.lib \
	  $(SLICE_VIEWS)/ropc_slice_typical.lib $(HANDOFF)/ropc_slice/
	$(MAKE) --no-print-directory handoff-constraints handoff-scan
	@echo "handoff: views in $(HANDOFF)"

# slice views from the ECO'd top, one corner a session, as the bank's
# The slice's settings name no typical libraries, so they are given here.
SLICE_VIEWS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_VIEWS) RESULTS_DIR=$(SLICE_ECO) LOG_DIR=$(SLICE_VIEWS)/logs REPORTS_DIR=$(SLICE_VIEWS)/reports \
  OBJECTS_DIR=$(SLICE_VIEWS)/objects $(ORFS_SETTINGS) SYNTH_NETLIST_FILES=$(SLICE_SYNTH)/ropc_slice.v \
  BANK_VIEWS=$(BANK_VIEWS) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(BANK_VIEWS)/ropc_bank_typical.lib'

abstract-slice: eco-slice
	rm -rf $(SLICE_VIEWS) && mkdir -p $(SLICE_VIEWS)
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_VIEWS)/ropc_slice.views.sdc
	for corner in slow fast typical; do \
	  $(SLICE_VIEWS_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(SLICE_VIEWS) \
	    ABSTRACT_SDC=$(SLICE_VIEWS)/ropc_slice.views.sdc || exit 1; \
	done

# standalone constraints of each level, mode and corner, from the routed layouts
HANDOFF_LAYOUT_ropc_bank = $(BANK_FINAL)
HANDOFF_LAYOUT_ropc_slice = $(SLICE_ECO)
HANDOFF_LEFS_ropc_bank = $(KIT_DIR)/lef/fakeram_256x64.lef
HANDOFF_LEFS_ropc_slice = $(SLICE_LEFS)
HANDOFF_LIBS_ropc_bank = $(BANK_MACRO_LIBS)
HANDOFF_LIBS_ropc_slice = $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_64x256.lib $(BANK_VIEWS)/ropc_bank_$(1).lib
HANDOFF_SDC_RUNS := $(foreach level,ropc_bank ropc_slice,$(foreach mode,func shift,$(foreach corner,SS FF,$(level).$(mode).$(corner))))

# $(1) level, $(2) mode, $(3) corner
HANDOFF_SDC = PROJECT_ROOT=$(PROJECT_ROOT) KIT_DIR=$(KIT_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_TOP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(PROJECT_ROOT)/constraints/$(1).$(2).sdc \
  HANDOFF_DEF=$(HANDOFF_LAYOUT_$(1))/6_final.def HANDOFF_SPEF=$(HANDOFF_LAYOUT_$(1))/6_final.spef \
  HANDOFF_LEFS='$(HANDOFF_LEFS_$(1))' HANDOFF_MACRO_LIBS='$(call HANDOFF_LIBS_$(1),$(if $(filter SS,$(3)),slow,fast))' \
  HANDOFF_OUT=$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
  HANDOFF_STAGE='make handoff (flow/scripts/handoff_sdc.tcl)' \
  openroad -no_splash -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/scripts/handoff_sdc.tcl \
  > $(HANDOFF_WORK)/$(1).$(2).$(3).sdc.log 2>&1

.PHONY: handoff-constraints $(addprefix handoff-sdc-,$(HANDOFF_SDC_RUNS))

handoff-constraints: $(addprefix handoff-sdc-,$(HANDOFF_SDC_RUNS))

$(addprefix handoff-sdc-,$(HANDOFF_SDC_RUNS)): handoff-sdc-%:
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF)/$(word 1,$(subst ., ,$*))
	@$(call HANDOFF_SDC,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*))) \
	  && grep '^handoff_sdc' $(HANDOFF_WORK)/$*.sdc.log || { tail -5 $(HANDOFF_WORK)/$*.sdc.log; exit 1; }

# scan chains traced through the routed layouts, the bank's first, since the top's run through it
# $(1) level, $(2) chain lists of the partitions
HANDOFF_SCAN = PROJECT_ROOT=$(PROJECT_ROOT) KIT_DIR=$(KIT_DIR) HANDOFF_TOP=$(1) \
  HANDOFF_DEF=$(HANDOFF_LAYOUT_$(1))/6_final.def HANDOFF_LEFS='$(HANDOFF_LEFS_$(1))' HANDOFF_PARTITIONS='$(2)' \
  HANDOFF_OUT=$(HANDOFF)/$(1)/$(1).scan HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
  HANDOFF_STAGE='make handoff (flow/scripts/scan_chains.tcl)' \
  openroad -no_splash -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/scripts/scan_chains.tcl \
  > $(HANDOFF_WORK)/$(1).scan.log 2>&1 && grep '^scan_chains: wrote' $(HANDOFF_WORK)/$(1).scan.log \
  || { tail -5 $(HANDOFF_WORK)/$(1).scan.log; exit 1; }

handoff-scan:
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF)/ropc_bank $(HANDOFF)/ropc_slice
	@$(call HANDOFF_SCAN,ropc_bank,)
	@$(call HANDOFF_SCAN,ropc_slice,ropc_bank=$(HANDOFF)/ropc_bank/ropc_bank.scan)

# The hand-off read back as an integrator reads it: each level's LEF and Liberty against its netlist
# and GDS, and each standalone SDC on the netlist and SPEF against the project SDC, whose worst
# slacks it must reproduce within HANDOFF_TOLERANCE (ps).
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_TOLERANCE ?= 1.0
PYTHON_EXE ?= python3
CHECK_LEFS_ropc_bank = $(KIT_DIR)/lef/fakeram_256x64.lef
CHECK_LEFS_ropc_slice = $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef $(HANDOFF)/ropc_bank/ropc_bank.lef
CHECK_LIBS_ropc_bank = $(KIT_LIBS)/fakeram_256x64.lib
CHECK_LIBS_ropc_slice = $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_64x256.lib $(HANDOFF)/ropc_bank/ropc_bank_$(1).lib

.PHONY: handoff-check handoff-views-ropc_bank handoff-views-ropc_slice $(addprefix handoff-timing-,$(HANDOFF_SDC_RUNS))

handoff-check: handoff-views-ropc_bank handoff-views-ropc_slice $(addprefix handoff-timing-,$(HANDOFF_SDC_RUNS))

handoff-views-ropc_bank handoff-views-ropc_slice: handoff-views-%:
	@mkdir -p $(HANDOFF_CHECK)
	@$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/handoff_pins.py $(HANDOFF)/$*/$*.gds $* $(KIT_DIR)/KLayout/asap7.lyt \
	  $(HANDOFF_CHECK)/$*.pins.tsv > $(HANDOFF_CHECK)/$*.pins.log 2>&1; status=$$?; cat $(HANDOFF_CHECK)/$*.pins.log; \
	  [ $$status -eq 0 ] || exit 1
	@KIT_DIR=$(KIT_DIR) CHECK_TOP=$* CHECK_NETLIST=$(HANDOFF)/$*/$*.v CHECK_LEFS='$(CHECK_LEFS_$*)' \
	  CHECK_LEF=$(HANDOFF)/$*/$*.lef CHECK_LIBS='$(foreach corner,slow fast typical,$(HANDOFF)/$*/$*_$(corner).lib)' \
	  CHECK_PINS=$(HANDOFF_CHECK)/$*.pins.tsv \
	  openroad -no_splash -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/scripts/handoff_views.tcl \
	  > $(HANDOFF_CHECK)/$*.views.log 2>&1; status=$$?; grep '^handoff_views' $(HANDOFF_CHECK)/$*.views.log; \
	  [ $$status -eq 0 ] || { echo "handoff-views-$*: FAIL, log in $(HANDOFF_CHECK)/$*.views.log"; exit 1; }

# $(1) level, $(2) mode, $(3) corner, $(4) project or standalone, $(5) SDC
HANDOFF_TIMING = KIT_DIR=$(KIT_DIR) CHECK_TOP=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_FORM=$(4) CHECK_SDC=$(5) \
  CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF)/$(1)/$(1).spef CHECK_LEFS='$(CHECK_LEFS_$(1))' \
  CHECK_MACRO_LIBS='$(call CHECK_LIBS_$(1),$(if $(filter SS,$(3)),slow,fast))' \
  CHECK_WORK=$(HANDOFF_CHECK)/$(1).$(2).$(3).$(4) CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
  CHECK_AGAINST=$(HANDOFF_CHECK)/$(1).$(2).$(3).project/results.txt \
  openroad -no_splash -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/scripts/handoff_timing.tcl \
  > $(HANDOFF_CHECK)/$(1).$(2).$(3).$(4).log 2>&1; status=$$?; \
  grep '^handoff_timing' $(HANDOFF_CHECK)/$(1).$(2).$(3).$(4).log; \
  [ $$status -eq 0 ] || { echo "handoff-timing: FAIL, log in $(HANDOFF_CHECK)/$(1).$(2).$(3).$(4).log"; exit 1; }

$(addprefix handoff-timing-,$(HANDOFF_SDC_RUNS)): handoff-timing-%:
	@mkdir -p $(HANDOFF_CHECK)
	@$(call HANDOFF_TIMING,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*)),project,$(PROJECT_ROOT)/constraints/$(word 1,$(subst ., ,$*)).$(word 2,$(subst ., ,$*)).sdc)
	@$(call HANDOFF_TIMING,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*)),standalone,$(HANDOFF)/$(word 1,$(subst ., ,$*))/$*.sdc)

# Bad hand-off views, made at run time from the bank's: its SS functional SDC with one port renamed
# and the first input delay 50 ps later, and its LEF with one pin renamed and another moved by one
# track. Each check must fail on its own case, with its own messages.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_BAD_MAKE = $(MAKE) --no-print-directory HANDOFF=$(HANDOFF_BAD) HANDOFF_CHECK=$(HANDOFF_BAD)/check

.PHONY: handoff-check-bad

handoff-check-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/ropc_bank
	@for file in ropc_bank.v ropc_bank.spef ropc_bank.gds ropc_bank_slow.lib ropc_bank_fast.lib ropc_bank_typical.lib; do \
	  ln -s $(HANDOFF)/ropc_bank/$$file $(HANDOFF_BAD)/ropc_bank/$$file || exit 1; \
	done
	@awk '!moved && /^set_input_delay -clock clk -max / {$$5 += 50; moved = 1} {gsub(/ctl_clear/, "ctl_clean"); print}' \
	  $(HANDOFF)/ropc_bank/ropc_bank.func.SS.sdc > $(HANDOFF_BAD)/ropc_bank/ropc_bank.func.SS.sdc
	@awk '/^  PIN ctl_hit$$/ {move = 1} move && /^ *RECT / {$$3 += 0.048; $$5 += 0.048; move = 0} {print}' \
	  $(HANDOFF)/ropc_bank/ropc_bank.lef | sed -E 's/\<ctl_flush\>/ctl_flushed/' > $(HANDOFF_BAD)/ropc_bank/ropc_bank.lef
	@if $(HANDOFF_BAD_MAKE) handoff-timing-ropc_bank.func.SS > $(HANDOFF_BAD)/timing.log 2>&1; then \
	  cat $(HANDOFF_BAD)/timing.log; echo "handoff-check-bad: the timing check passed a wrong SDC"; exit 1; \
	fi
	@grep -E 'FAIL|SDC warning' $(HANDOFF_BAD)/timing.log
	@grep -q 'SDC warning .*ctl_clean' $(HANDOFF_BAD)/timing.log && \
	  grep -q 'FAIL, ropc_bank func SS standalone input_setup slack' $(HANDOFF_BAD)/timing.log || \
	  { echo "handoff-check-bad: the timing check stopped, but not on both faults"; exit 1; }
	@if $(HANDOFF_BAD_MAKE) handoff-views-ropc_bank > $(HANDOFF_BAD)/views.log 2>&1; then \
	  cat $(HANDOFF_BAD)/views.log; echo "handoff-check-bad: the view check passed a wrong LEF"; exit 1; \
	fi
	@grep -E 'not in the|no LEF shape' $(HANDOFF_BAD)/views.log
	@grep -q 'netlist ports are not in the LEF pins, such as ctl_flush' $(HANDOFF_BAD)/views.log && \
	  grep -q 'ctl_hit lies on M4 .* which no LEF shape matches' $(HANDOFF_BAD)/views.log || \
	  { echo "handoff-check-bad: the view check stopped, but not on both faults"; exit 1; }
	@echo "handoff-check-bad: each check failed on its bad case, as it must"
