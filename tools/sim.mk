# Simulator steps: four-state reset check of each level and scan shift through every chain
# Each check reads the routed netlists where they exist. SCAN_STAGE_* (final or place) and
# XCHECK_STAGE_* (final, place or rtl) choose another stage, and SCAN_NETLIST_* and
# XCHECK_NETLIST_* name netlists outright.

SIM_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIM_ROOT := $(abspath $(SIM_TOOLS_DIR)/..)
SIM_CHECKS := $(SIM_ROOT)/build/checks
SIM_KIT ?= $(SIM_ROOT)/build/kit/asap7

# netlists by level and stage
SIM_BANK_final := $(BANK_FINAL)/6_final.v
SIM_BANK_place := $(BANK_RESULTS)/3_place.v
SIM_SLICE_final := $(SLICE_FINAL)/6_final.v
SIM_SLICE_place := $(SLICE_RESULTS)/3_place.v
sim_stage = $(if $(wildcard $(SIM_$(1)_final)),final,$(2))

SCAN_STAGE_BANK ?= $(call sim_stage,BANK,place)
SCAN_STAGE_SLICE ?= $(call sim_stage,SLICE,place)
SCAN_NETLIST_BANK ?= $(SIM_BANK_$(SCAN_STAGE_BANK))
SCAN_NETLIST_SLICE ?= $(SIM_SLICE_$(SCAN_STAGE_SLICE))

# The top is built on the routed partition's views, so its netlists always go with the routed bank.
XCHECK_STAGE_BANK ?= $(call sim_stage,BANK,rtl)
XCHECK_STAGE_SLICE ?= $(call sim_stage,SLICE,rtl)
XCHECK_NETLIST_BANK ?= $(SIM_BANK_$(XCHECK_STAGE_BANK))
XCHECK_NETLIST_SLICE ?= $(if $(SIM_SLICE_$(XCHECK_STAGE_SLICE)),$(SIM_SLICE_$(XCHECK_STAGE_SLICE)) $(SIM_BANK_final))

# A placed stage is built first; a routed one is read as it stands (make final-bank, final-slice).
sim_needs = $(if $(filter place,$(1)),$(2))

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

.PHONY: xcheck xcheck-bank xcheck-slice xcheck-bad scan-shift scan-shift-bank scan-shift-slice scan-shift-bad

# four-state reset check

xcheck: xcheck-bank xcheck-slice

xcheck-bank: $(call sim_needs,$(XCHECK_STAGE_BANK),place-bank)
	@echo "xcheck-bank: $(if $(strip $(XCHECK_NETLIST_BANK)),$(XCHECK_NETLIST_BANK),RTL)"
	XCHECK_NETLIST='$(strip $(XCHECK_NETLIST_BANK))' KIT_DIR=$(SIM_KIT) $(SIM_TOOLS_DIR)/xcheck.sh bank

xcheck-slice: $(call sim_needs,$(XCHECK_STAGE_SLICE),place-slice)
	@echo "xcheck-slice: $(if $(strip $(XCHECK_NETLIST_SLICE)),$(XCHECK_NETLIST_SLICE),RTL)"
	XCHECK_NETLIST='$(strip $(XCHECK_NETLIST_SLICE))' KIT_DIR=$(SIM_KIT) $(SIM_TOOLS_DIR)/xcheck.sh slice

# A bank whose ready flop has no reset, as RTL and as a netlist; the check must fail on both, and
# on req_ready.
XCHECK_BAD := $(SIM_ROOT)/tests/cases/xcheck_unreset

xcheck-bad:
	@for case in rtl netlist; do \
	  if [ $$case = rtl ]; then \
	    run="XCHECK_SOURCES=$(XCHECK_BAD)/ropc_bank.sv"; \
	  else \
	    run="XCHECK_NETLIST=$(XCHECK_BAD)/ropc_bank.v KIT_DIR=$(SIM_KIT)"; \
	  fi; \
	  if env $$run XCHECK_WORK=$(SIM_CHECKS)/xcheck/bad_$$case $(SIM_TOOLS_DIR)/xcheck.sh bank \
	      > $(SIM_CHECKS)/xcheck-bad-$$case.log 2>&1; then \
	    echo "xcheck-bad: the check passed the $$case bank with an unreset control flop"; exit 1; \
	  fi; \
	  if ! grep -q 'XCHECK FAIL req_ready' $(SIM_CHECKS)/xcheck-bad-$$case.log; then \
	    tail -5 $(SIM_CHECKS)/xcheck-bad-$$case.log; \
	    echo "xcheck-bad: the $$case bank failed, but not on req_ready"; exit 1; \
	  fi; \
	done
	@echo "xcheck-bad: the check failed on req_ready in both bad banks, as it must"

# scan shift on the stitched netlists

scan-shift: scan-shift-bank scan-shift-slice

scan-shift-bank: $(call sim_needs,$(SCAN_STAGE_BANK),place-bank)
	@echo "scan-shift-bank: $(SCAN_NETLIST_BANK)"
	KIT_DIR=$(SIM_KIT) $(SIM_ROOT)/scripts/scan_shift.sh $(SCAN_NETLIST_BANK) ropc_bank $(SIM_CHECKS)/scan/bank
	$(call sim_bench,$(SIM_CHECKS)/scan/bank/files.f,ropc_scan_tb,$(SIM_CHECKS)/scan/bank,-I$(SIM_CHECKS)/scan/bank)

# The bank's chains are traced through its own netlist, which also goes into the simulation.
scan-shift-slice: $(call sim_needs,$(SCAN_STAGE_SLICE),place-slice) scan-shift-bank
	@echo "scan-shift-slice: $(SCAN_NETLIST_SLICE) with $(SCAN_NETLIST_BANK)"
	KIT_DIR=$(SIM_KIT) PARTITION_LEFS=$(BANK_VIEWS)/ropc_bank.lef \
	  PARTITION_CHAINS=ropc_bank=$(SIM_CHECKS)/scan/bank/chains.txt \
	  $(SIM_ROOT)/scripts/scan_shift.sh $(SCAN_NETLIST_SLICE) ropc_slice $(SIM_CHECKS)/scan/slice \
	  $(SCAN_NETLIST_BANK)
	$(call sim_bench,$(SIM_CHECKS)/scan/slice/files.f,ropc_scan_tb,$(SIM_CHECKS)/scan/slice,-I$(SIM_CHECKS)/scan/slice)

# Bad netlists. The trace must refuse a chain cut by a gate, a scan enable tied low, and in one more
# a chain end, an inverted enable, a tied clock gate, a wide enable net and a plain flop, each with
# its own message. A flop whose clock is blocked traces cleanly and must fail in simulation.
SCAN_BAD := $(SIM_ROOT)/tests/cases/scan_broken

# $(1) case, $(2) extra settings, $(3) messages that the trace must print, one a word (+ for space)
define scan_bad_trace
	@if env KIT_DIR=$(SIM_KIT) $(2) $(SIM_ROOT)/scripts/scan_shift.sh $(SCAN_BAD)/$(1).v $(1) \
	    $(SIM_CHECKS)/scan/bad_$(1) > $(SIM_CHECKS)/scan/bad_$(1).log 2>&1; then \
	  echo "scan-shift-bad: the trace passed $(1)"; exit 1; \
	fi; \
	for message in $(3); do \
	  if ! grep -qF "$${message//+/ }" $(SIM_CHECKS)/scan/bad_$(1).log; then \
	    cat $(SIM_CHECKS)/scan/bad_$(1).log; \
	    echo "scan-shift-bad: the trace of $(1) did not report '$${message//+/ }'"; exit 1; \
	  fi; \
	done
endef

scan-shift-bad:
	@mkdir -p $(SIM_CHECKS)/scan
	$(call scan_bad_trace,scan_broken,,chain+1+is+broken:+logic+u_cut)
	$(call scan_bad_trace,scan_enable_tied,,u_flop1/SE+is+driven+from+u_tie)
	$(call scan_bad_trace,scan_control_bad,SCAN_ENABLE_FANOUT=3,\
	  chain+0+ends+on+u_sync.stage1 u_flop3/SE+receives+scan_en+inverted u_gate/SE+is+driven+from+u_tie \
	  scan+enable+net+scan_en+carries+4+loads 1+flops+or+latches+are+not+scan+flops)
	@KIT_DIR=$(SIM_KIT) $(SIM_ROOT)/scripts/scan_shift.sh $(SCAN_BAD)/scan_clock_blocked.v scan_clock_blocked \
	  $(SIM_CHECKS)/scan/bad_clock
	@if ( $(call sim_bench,$(SIM_CHECKS)/scan/bad_clock/files.f,ropc_scan_tb,$(SIM_CHECKS)/scan/bad_clock,-I$(SIM_CHECKS)/scan/bad_clock) ); then \
	  echo "scan-shift-bad: the simulation passed a flop that cannot shift"; exit 1; \
	fi
	@echo "scan-shift-bad: the check failed on every bad case, as it must"

# Testbench runs with assertions on the RTL's internal signals: the data SRAM enable rule, one
# hitting way and drained sequencer reads in every bank (tb/ropc_bank_assertions.sv), and the rules
# of each bank's eviction port at the eviction path and the APB answer held while the pclk side can
# see the acknowledge (tb/ropc_slice_assertions.sv). The sign-off command's benches may not reach
# inside the design, so these files are bound in here, on RTL only.
ASSERT_WORK ?= $(SIM_CHECKS)/bench-assertions
assert_design = $(if $(filter bank,$(1)),designs/ropc_bank.json,design.json)

# file list; $(1) bank or slice, $(2) work folder, $(3) RTL file that replaces its namesake in rtl/
define assert_files
	mkdir -p $(2) && \
	{ jq -r '.files[]' $(call assert_design,$(1)) && \
	  printf '%s\n' tests/models/icg_cell.v sim/fakeram_256x64.v $(if $(filter slice,$(1)),sim/fakeram7_64x256.v) && \
	  jq -r '.bench.files[]' $(call assert_design,$(1)) && \
	  printf '%s\n' tb/ropc_bank_assertions.sv $(if $(filter slice,$(1)),tb/ropc_slice_assertions.sv); } \
	  $(if $(3),| sed 's#^rtl/$(notdir $(3))$$#$(3)#') > $(2)/files.f
endef

# one bench run; $(1) level, $(2) work folder, $(3) plusargs, $(4) log
assert_run = poppy sim -f $(2)/files.f --top ropc_$(1)_tb --seed 1 --threads 2 --build-threads 2 \
  --cache $(2)/cache --stop-after-errors 50 $(3) > $(4) 2>&1

.PHONY: bench-assertions bench-assertions-bank bench-assertions-slice bench-assertions-bad

bench-assertions: bench-assertions-bank bench-assertions-slice

# every run of the level's bench, each ending in BENCH PASS with no failed assertion
bench-assertions-bank bench-assertions-slice: bench-assertions-%:
	@cd $(SIM_ROOT) && $(call assert_files,$*,$(ASSERT_WORK)/$*)
	@cd $(SIM_ROOT); design=$(call assert_design,$*); work=$(ASSERT_WORK)/$*; \
	period=$$(jq -r '.clocks[0].period_ns' $$design); runs=0; failed=; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); runs=$$((runs + 1)); \
	  $(call assert_run,$*,$$work,$$args +period_ns=$$period,$$work/$$name.log); status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $$work/$$name.log | tail -1)" != "BENCH PASS" ]; then \
	    grep -m5 -E '^ERROR|BENCH FAIL' $$work/$$name.log; failed="$$failed $$name"; \
	  fi; \
	done < <(jq -r '.bench.plusargs[]' $$design); \
	[ $$runs -gt 0 ] || { echo "bench-assertions-$*: FAIL, no runs read from $$design"; exit 1; }; \
	[ -z "$$failed" ] || { echo "bench-assertions-$*: FAIL,$$failed (logs in $$work)"; exit 1; }; \
	echo "bench-assertions-$*: PASS, $$runs runs with the assertions bound in"

# Bad copies of one RTL file each in tests/cases. Every run must fail and print its messages.
# $(1) case, $(2) file, $(3) level, $(4) plusargs, $(5) messages, one a word (+ for space)
define assert_bad
	@cd $(SIM_ROOT) && $(call assert_files,$(3),$(ASSERT_WORK)/bad/$(1)-$(3),tests/cases/$(1)/$(2))
	@cd $(SIM_ROOT); work=$(ASSERT_WORK)/bad/$(1)-$(3); \
	grep -qx 'tests/cases/$(1)/$(2)' $$work/files.f || { echo "bench-assertions-bad: $(1) replaces no file"; exit 1; }; \
	if $(call assert_run,$(3),$$work,$(4),$$work/sim.log) && \
	    [ "$$(grep -v '^\s*$$' $$work/sim.log | tail -1)" = "BENCH PASS" ]; then \
	  echo "bench-assertions-bad: the $(3) bench passed $(1)"; exit 1; \
	fi; \
	for message in $(5); do \
	  if ! grep -qF "$${message//+/ }" $$work/sim.log; then \
	    grep -m5 -E '^ERROR' $$work/sim.log; \
	    echo "bench-assertions-bad: the $(3) bench failed on $(1) but did not print '$${message//+/ }'"; exit 1; \
	  fi; \
	done; \
	grep -m1 -F "$$(echo '$(firstword $(5))' | tr '+' ' ')" $$work/sim.log | sed 's/^/  /'; \
	echo "bench-assertions-bad: $(1) fails the $(3) bench on its assertion"
endef

bench-assertions-bad:
	$(call assert_bad,sram_enable_stuck,ropc_bank_array.sv,bank,+test=workload,\
	  half+1+low+SRAM+read+with+no+reader+taking+its+data)
	$(call assert_bad,sram_enable_stuck,ropc_bank_array.sv,slice,+test=workload,\
	  half+1+low+SRAM+read+with+no+reader+taking+its+data)
	$(call assert_bad,sram_enable_lost,ropc_bank_array.sv,bank,+test=workload,\
	  read+data+of+half+1+taken+without+a+read+of+both+its+SRAMs)
	$(call assert_bad,duplicate_tag,ropc_bank_state.sv,bank,+test=workload,\
	  both+hold+tag hit+at+once)
	$(call assert_bad,drain_skipped,ropc_bank_sequencer.sv,bank,+test=miss_evict,\
	  the+sequencer+reads+the+array+while+W+holds+a+write retired+during+a+write-back)
	$(call assert_bad,evict_mode_free,ropc_bank_sequencer.sv,bank,+test=miss_evict,\
	  eviction+port:+mode+changed)
	$(call assert_bad,evict_mode_free,ropc_bank_sequencer.sv,slice,+test=writeback_remiss,\
	  evict_mode_with_quad_0:)
	$(call assert_bad,evict_quad_skew,ropc_bank_sequencer.sv,bank,+test=miss_evict,\
	  sent+before+any+quad-0+word+since+reset)
	$(call assert_bad,evict_quad_skew,ropc_bank_sequencer.sv,slice,+test=workload,\
	  evict_quad_0_first:)
	$(call assert_bad,answer_reset,ropc_reg_access.sv,slice,+test=reset_corners,\
	  answer_data_held:)
	$(call assert_bad,answer_error_cleared,ropc_reg_access.sv,slice,+test=reset_corners,\
	  answer_error_held:)
	@echo "bench-assertions-bad: every bad copy failed on its own assertion, as it must"
