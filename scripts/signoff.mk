# Sign-off of every level: the flow to GDS, the sign-off command on the partition and then the top,
# and the project's own checks of the targets that the command does not measure

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 12
SIGNOFF_RECORD ?=
OWN_JOBS ?= 3
SIGNOFF_OUT := $(PROJECT_ROOT)/build/signoff
BANK_SIGNOFF := $(SIGNOFF_OUT)/ropc_bank.full
SLICE_SIGNOFF := $(SIGNOFF_OUT)/ropc_slice.full
OWN_CHECKS := $(PROJECT_ROOT)/build/ownchecks
CASES := $(PROJECT_ROOT)/tests/cases
LEVEL_MAKE = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) -f $(abspath $(firstword $(MAKEFILE_LIST)))

.PHONY: signoff signoff-bank signoff-slice own-checks own-checks-bad
.PHONY: flat-timing slice-clock floorplan-figures ir-sum xcheck-netlists
.PHONY: flat-timing-bad slice-clock-bad floorplan-figures-bad ir-sum-bad

# sign-off command, one level
signoff-bank:
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/ropc_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BANK_SIGNOFF)

signoff-slice:
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/ropc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SLICE_SIGNOFF)

# flat timing of the slice
# $(1) mode, $(2) corner, $(3) script, $(4) top, $(5) partition, $(6) netlists, $(7) top SPEF,
# $(8) partition SPEF, $(9) SDC, $(10) work folder
FLAT_STA = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(4) FLAT_PARTITION=$(5) FLAT_NETLISTS='$(6)' \
  FLAT_TOP_SPEF=$(7) FLAT_PARTITION_SPEF=$(8) FLAT_SDC=$(9) FLAT_WORK=$(10) KIT_DIR=$(KIT_DIR) \
  FLAT_MACRO_LIBS='$(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_64x256.lib' \
  sta -no_splash -exit $(PROJECT_ROOT)/scripts/$(3)
FLAT_SLICE = $(call FLAT_STA,$(1),$(2),$(3),ropc_slice,ropc_bank,$(BANK_SIGNOFF)/layout/final.v $(SLICE_SIGNOFF)/layout/final.v,$(SLICE_SIGNOFF)/parasitics/$(2).spef,$(BANK_SIGNOFF)/parasitics/$(2).spef,$(PROJECT_ROOT)/constraints/ropc_slice.$(1).sdc,$(OWN_CHECKS)/flat)

# the tool's log goes to a file; the check's own lines are shown
SHOW_CHECK = grep -E '^(FIGURE|flat_timing|slice_clock|  )' $(1)

FLAT_RUNS := func-SS func-FF shift-SS shift-FF

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(OWN_CHECKS)/flat
	@$(call FLAT_SLICE,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),flat_timing.tcl) \
	  > $(OWN_CHECKS)/flat/$*.log 2>&1; status=$$?; \
	  $(call SHOW_CHECK,$(OWN_CHECKS)/flat/$*.log); \
	  [ $$status -eq 0 ] || { echo "flat-timing-$*: FAIL (exit $$status), log in $(OWN_CHECKS)/flat/$*.log"; exit 1; }

slice-clock:
	@mkdir -p $(OWN_CHECKS)/flat
	@$(call FLAT_SLICE,func,SS,slice_clock.tcl) > $(OWN_CHECKS)/flat/clock.log 2>&1; status=$$?; \
	  $(call SHOW_CHECK,$(OWN_CHECKS)/flat/clock.log); \
	  [ $$status -eq 0 ] || { echo "slice-clock: FAIL (exit $$status), log in $(OWN_CHECKS)/flat/clock.log"; exit 1; }

# utilization of the placed and repaired partition, and the channels of the routed top
# The outline is fixed for 54% at RTL freeze and moves by a pair of rows, about 0.8 points of the
# partition's free area, so a placement within 1 point of 54% keeps the outline that the plan sets.
FLOORPLAN_LEFS = '$(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef' '$(KIT_DIR)/lef/fakeram*.lef'

floorplan-figures:
	python3 $(PROJECT_ROOT)/scripts/floorplan_figures.py --target 54 --tolerance 1 --max-channel 12 \
	  --partition-def $(BANK_RESULTS)/3_place.def --routed-def $(BANK_SIGNOFF)/layout/final.def \
	  --top-def $(SLICE_SIGNOFF)/layout/final.def --lef $(FLOORPLAN_LEFS) $(BANK_VIEWS)/ropc_bank.lef

# static IR drop of both levels together
ir-sum:
	python3 $(PROJECT_ROOT)/scripts/ir_sum.py --limit 3.0 \
	  --partition $(BANK_SIGNOFF)/report.json --top $(SLICE_SIGNOFF)/report.json

# four-state reset check on the signed-off netlists, apart from the check on the RTL
xcheck-netlists:
	XCHECK_WORK=$(OWN_CHECKS)/xcheck/bank $(LEVEL_MAKE) xcheck-bank \
	  XCHECK_NETLIST_BANK='$(BANK_SIGNOFF)/layout/final.v'
	XCHECK_WORK=$(OWN_CHECKS)/xcheck/slice $(LEVEL_MAKE) xcheck-slice \
	  XCHECK_NETLIST_SLICE='$(SLICE_SIGNOFF)/layout/final.v $(BANK_SIGNOFF)/layout/final.v'

# bad cases; each check must fail on its own

SLICE_BAD := $(CASES)/slice_bad
FLAT_BAD = $(call FLAT_STA,func,SS,$(1),case_top,case_part,$(SLICE_BAD)/case_part.v $(SLICE_BAD)/case_top.v,$(SLICE_BAD)/case_top.spef,$(SLICE_BAD)/case_part.spef,$(SLICE_BAD)/case.sdc,$(OWN_CHECKS)/bad)

# u_bank1 is clocked about 440 ps late, so the path into it from u_bank0 misses hold
flat-timing-bad:
	@mkdir -p $(OWN_CHECKS)/bad
	@if $(call FLAT_BAD,flat_timing.tcl) > $(OWN_CHECKS)/bad/flat.log 2>&1; then \
	  echo "flat-timing-bad: the check passed a slice that misses hold across the partition pin"; exit 1; \
	fi
	@$(call SHOW_CHECK,$(OWN_CHECKS)/bad/flat.log)
	@grep -q '^flat_timing: FAIL, hold' $(OWN_CHECKS)/bad/flat.log || \
	  { echo "flat-timing-bad: the check stopped, but not on the hold miss"; exit 1; }
	@echo "flat-timing-bad: the check failed on the bad case, as it must"

slice-clock-bad:
	@mkdir -p $(OWN_CHECKS)/bad
	@if $(call FLAT_BAD,slice_clock.tcl) > $(OWN_CHECKS)/bad/clock.log 2>&1; then \
	  echo "slice-clock-bad: the check passed a slice with over 400 ps of skew"; exit 1; \
	fi
	@$(call SHOW_CHECK,$(OWN_CHECKS)/bad/clock.log)
	@grep -q '^slice_clock: FAIL, skew' $(OWN_CHECKS)/bad/clock.log && \
	  grep -q '^slice_clock: FAIL, u_bank1/clk is reached' $(OWN_CHECKS)/bad/clock.log || \
	  { echo "slice-clock-bad: the check stopped, but not on the skew and the pin arrival"; exit 1; }
	@echo "slice-clock-bad: the check failed on the bad case, as it must"

# a partition at 62% and a channel of 20 um
FLOORPLAN_BAD := $(CASES)/floorplan_figures_bad

floorplan-figures-bad:
	@mkdir -p $(OWN_CHECKS)/bad
	@if python3 $(PROJECT_ROOT)/scripts/floorplan_figures.py --target 54 --tolerance 1 --max-channel 12 \
	  --partition case_part --copies 2 --partition-def $(FLOORPLAN_BAD)/case_part.def \
	  --top-def $(FLOORPLAN_BAD)/case_top.def \
	  --lef $(FLOORPLAN_LEFS) $(FLOORPLAN_BAD)/case_part.lef > $(OWN_CHECKS)/bad/floorplan.log 2>&1; then \
	  echo "floorplan-figures-bad: the check passed a crowded partition and a wide channel"; exit 1; \
	fi
	@cat $(OWN_CHECKS)/bad/floorplan.log
	@grep -q 'FAIL, utilization' $(OWN_CHECKS)/bad/floorplan.log && grep -q 'FAIL, a channel' $(OWN_CHECKS)/bad/floorplan.log || \
	  { echo "floorplan-figures-bad: the check stopped, but not on both faults"; exit 1; }
	@echo "floorplan-figures-bad: the check failed on the bad case, as it must"

# each level within its own share on VSS except the partition, which the sum exposes
ir-sum-bad:
	@mkdir -p $(OWN_CHECKS)/bad
	@if python3 $(PROJECT_ROOT)/scripts/ir_sum.py --limit 3.0 --partition $(CASES)/ir_bad/partition.json \
	  --top $(CASES)/ir_bad/top.json > $(OWN_CHECKS)/bad/ir.log 2>&1; then \
	  echo "ir-sum-bad: the check passed 3.1% of drop on VSS"; exit 1; \
	fi
	@cat $(OWN_CHECKS)/bad/ir.log
	@grep -q '^ir_sum: FAIL, VSS drops' $(OWN_CHECKS)/bad/ir.log || \
	  { echo "ir-sum-bad: the check stopped, but not on the VSS sum"; exit 1; }
	@echo "ir-sum-bad: the check failed on the bad case, as it must"

own-checks-bad: flat-timing-bad slice-clock-bad floorplan-figures-bad ir-sum-bad mutant-proofs-bad bench-assertions-bad

# own checks after both sign-off runs
# Scan shift reads the signed-off netlists: the top's routed ECO adds hold buffers after the base route.
OWN_CHECK_STEPS := flat-timing slice-clock floorplan-figures ir-sum slvt-bank slvt-slice \
  scan-shift-bank scan-shift-slice xcheck-netlists bench-assertions mutant-proofs

own-checks:
	@mkdir -p $(OWN_CHECKS)/logs
	@failed=; \
	for step in $(OWN_CHECK_STEPS); do \
	  jobs=1; netlists=; \
	  case $$step in \
	    flat-timing) jobs=$(OWN_JOBS);; \
	    scan-shift-*) netlists="SCAN_NETLIST_BANK=$(BANK_SIGNOFF)/layout/final.v SCAN_NETLIST_SLICE=$(SLICE_SIGNOFF)/layout/final.v";; \
	  esac; \
	  if $(LEVEL_MAKE) -j $$jobs $$step $$netlists > $(OWN_CHECKS)/logs/$$step.log 2>&1; then \
	    echo "own check $$step: PASS"; \
	  else \
	    echo "own check $$step: FAIL, log in $(OWN_CHECKS)/logs/$$step.log"; failed="$$failed $$step"; \
	  fi; \
	  grep -E '^FIGURE' $(OWN_CHECKS)/logs/$$step.log | sed "s/^/  /"; \
	done; \
	[ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }

# The flow's stages run only where their inputs changed, so from a clean checkout every level is
# built to GDS. The top's sign-off needs the partition's run, so they go in that order.
signoff:
	@mkdir -p $(OWN_CHECKS)/logs
	@start=$$(date +%s); failed=; \
	if ! $(LEVEL_MAKE) final-bank abstract-bank final-slice eco-slice > $(OWN_CHECKS)/logs/flow.log 2>&1; then \
	  tail -20 $(OWN_CHECKS)/logs/flow.log; \
	  echo "SIGNOFF SUMMARY: FAIL, the flow stopped before GDS (log in $(OWN_CHECKS)/logs/flow.log), nothing was signed off"; \
	  exit 1; \
	fi; \
	for level in bank slice; do \
	  $(LEVEL_MAKE) signoff-$$level > $(OWN_CHECKS)/logs/signoff-$$level.log 2>&1 || failed="$$failed signoff-$$level"; \
	  grep -E '^SIGNOFF ' $(OWN_CHECKS)/logs/signoff-$$level.log || echo "signoff-$$level: no verdict, log in $(OWN_CHECKS)/logs/signoff-$$level.log"; \
	done; \
	$(LEVEL_MAKE) own-checks OWN_JOBS=$(OWN_JOBS) 2>&1 | tee $(OWN_CHECKS)/logs/own-checks.log; \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then \
	  steps=$$(sed -n 's/^own check \(.*\): FAIL.*/\1/p' $(OWN_CHECKS)/logs/own-checks.log | tr '\n' ' '); \
	  failed="$$failed $${steps:-own-checks}"; \
	fi; \
	failed=$$(echo $$failed); \
	minutes=$$(( ($$(date +%s) - start) / 60 )); \
	if [ -n "$$failed" ]; then \
	  echo "SIGNOFF SUMMARY: FAIL after $$minutes min, failed: $$failed"; exit 1; \
	fi; \
	echo "SIGNOFF SUMMARY: PASS after $$minutes min, both levels and every own check"
