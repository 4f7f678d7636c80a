# Implementation flow: kit, synthesis, floorplan and placement of the bank partition and the top
# A stage runs again only when the content of its inputs changes; its stamp holds their hash.

FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT := $(abspath $(dir $(FLOW_MK))/..)
include $(PROJECT_ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD_DIR := $(PROJECT_ROOT)/build/flow
KIT_DIR := $(PROJECT_ROOT)/build/kit/asap7
STAMPS := $(BUILD_DIR)/stamps
RTL := $(PROJECT_ROOT)/rtl
KIT_LIBS := $(KIT_DIR)/lib/NLDM

# content hash of files and words; a missing file fails the stage
content_hash = { cat $(1) && echo '$(2)'; } | sha256sum | cut -c1-64

# $(1) stage, $(2) input files, $(3) words, $(4) target that does the work, $(5) its main output
define staged
@want=$$($(call content_hash,$(2),$(3))) || exit 1; \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$want" ] && [ -f $(5) ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(FLOW_MK) $(4) || exit 1; \
	  mkdir -p $(STAMPS) && echo "$$want" > $(STAMPS)/$(1); \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: kit synth-bank floorplan-bank place-bank equiv-bank abstract-bank synth-slice floorplan-slice place-slice
.PHONY: cts-bank route-bank final-bank cts-slice route-slice final-slice
.PHONY: flow-bank flow-ci check-place-bad check-withdrawn check-withdrawn-bad check-floorplan-bank check-floorplan-slice check-floorplan-bad

# kit

KIT_INPUTS := $(PROJECT_ROOT)/scripts/kit_setup.sh

kit:
	$(call staged,kit,$(KIT_INPUTS),$(FLOW_HOME) $(shell cd $(FLOW_HOME)/platforms/asap7 && find . -type f | sort | xargs sha256sum | sha256sum),do-kit,$(KIT_DIR)/config.mk)

do-kit:
	FLOW_HOME=$(FLOW_HOME) $(PROJECT_ROOT)/scripts/kit_setup.sh $(KIT_DIR)

# bank synthesis
# The partition's sources: packages first, the blend and bank modules (the per-bank arbiter
# belongs to the top), the wrappers it uses and the partition itself.

BANK_RTL := $(RTL)/ropc_pkg.sv $(RTL)/ropc_blend_pkg.sv \
  $(filter-out $(RTL)/ropc_blend_pkg.sv,$(wildcard $(RTL)/ropc_blend_*.sv)) \
  $(filter-out $(RTL)/ropc_bank.sv $(RTL)/ropc_bank_arb.sv,$(wildcard $(RTL)/ropc_bank_*.sv)) \
  $(RTL)/ropc_sram_256x64.sv $(RTL)/ropc_clock_gate.sv $(RTL)/ropc_bank.sv
BANK_SDC := $(PROJECT_ROOT)/constraints/ropc_bank.func.sdc
BANK_SYNTH := $(BUILD_DIR)/ropc_bank/synth
BANK_MACRO_LIBS := $(KIT_LIBS)/fakeram_256x64.lib

synth-bank: kit
	$(call staged,synth-bank,$(BANK_RTL) $(BANK_SDC) $(TOOLS_DIR)/synth.tcl $(STAMPS)/kit,$(TOOL_VERSIONS) $(NUM_CORES) $(BANK_RTL),do-synth-bank,$(BANK_SYNTH)/ropc_bank.v)

# The sources are copied first, so that the equivalence check reads exactly what was synthesized.
BANK_RTL_COPY = $(addprefix $(BANK_SYNTH)/rtl/,$(notdir $(BANK_RTL)))

do-synth-bank:
	rm -rf $(BANK_SYNTH)
	mkdir -p $(BANK_SYNTH)/rtl
	cp $(BANK_RTL) $(BANK_SYNTH)/rtl/
	$(call synth_level,ropc_bank,$(BANK_RTL_COPY),$(BANK_SDC),$(BANK_SYNTH),,$(BANK_MACRO_LIBS),$(NUM_CORES))

# layout settings for every level
# The platform sets its bars after the design's configuration, so ours go on the command line: its
# own, DFFHQx4 (no scan twin), the RVT cells, which serve only for flops and the port driver, and
# SLVT. Synthesis places SLVT where timing needs it, and only setup repair after placement may add
# more, after which the slack left over buys it back. Repair left free everywhere took the
# partition from 20% to 47% SLVT, over the limit of 28%.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL
ORFS_SETTINGS = PLATFORM_DIR=$(KIT_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

# bank layout

BANK_CONFIG := $(PROJECT_ROOT)/flow/ropc_bank/config.mk
BANK_WORK := $(BUILD_DIR)/ropc_bank/layout
BANK_RESULTS := $(BANK_WORK)/results/asap7/ropc_bank/base
BANK_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) \
  WORK_HOME=$(BANK_WORK) $(ORFS_SETTINGS) SYNTH_NETLIST_FILES=$(BANK_SYNTH)/ropc_bank.v
FLOORPLAN_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/scripts/,dont_use.tcl macro_place.tcl scan_swap.tcl pdn_partition.tcl)
PLACE_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/scripts/,pins_partition.tcl scan_stitch.tcl repair_vt.tcl recover_vt.tcl place_checks.tcl)

floorplan-bank: synth-bank
	$(call staged,floorplan-bank,$(BANK_SYNTH)/ropc_bank.v $(BANK_SDC) $(BANK_CONFIG) $(FLOORPLAN_SCRIPTS) $(STAMPS)/kit,$(TOOL_VERSIONS) $(ORFS_SETTINGS),do-floorplan-bank,$(BANK_RESULTS)/2_floorplan.odb)

do-floorplan-bank:
	rm -rf $(BANK_WORK)
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_SYNTH)/ropc_bank.v $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_ORFS) do-1_synth do-floorplan

place-bank: floorplan-bank
	$(call staged,place-bank,$(BANK_RESULTS)/2_floorplan.odb $(BANK_SDC) $(BANK_CONFIG) $(PLACE_SCRIPTS),$(TOOL_VERSIONS) $(ORFS_SETTINGS),do-place-bank,$(BANK_RESULTS)/3_place.def)

do-place-bank:
	rm -f $(BANK_RESULTS)/3_*
	$(BANK_ORFS) do-place do-3_6_place_repair_timing
	$(BANK_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/place_checks.tcl RUN_LOG_NAME_STEM=3_7_place_checks \
	  PROJECT_SDC=$(BANK_SDC)

# bank back end: clock tree, routing, fill, final DEF and GDS
# It works on a copy of the placed database in a folder of its own, so that placement, which CI
# runs again on every landing, never removes a routed database. The stock flow's 3_place.odb is
# the database before our repair after placement, so the tree starts from that repair's output.

BANK_BACKEND := $(BUILD_DIR)/ropc_bank/backend
BANK_FINAL := $(BANK_BACKEND)/results/asap7/ropc_bank/base
BANK_BACKEND_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) \
  WORK_HOME=$(BANK_BACKEND) $(ORFS_SETTINGS) SYNTH_NETLIST_FILES=$(BANK_SYNTH)/ropc_bank.v
CTS_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/scripts/,cts_prepare.tcl cts_repair.tcl scan_reorder.tcl)
ROUTE_SCRIPTS := $(TOOLS_DIR)/global_route.tcl
PICTURE_SCRIPT := $(PROJECT_ROOT)/flow/scripts/picture.tcl

cts-bank: place-bank
	$(call staged,cts-bank,$(BANK_RESULTS)/3_6_place_repair_timing.odb $(BANK_SDC) $(BANK_CONFIG) $(CTS_SCRIPTS),$(TOOL_VERSIONS) $(ORFS_SETTINGS),do-cts-bank,$(BANK_FINAL)/4_cts.odb)

do-cts-bank:
	rm -rf $(BANK_BACKEND)
	mkdir -p $(BANK_FINAL)
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/3_place.sdc $(BANK_FINAL)/
	cp $(BANK_RESULTS)/3_6_place_repair_timing.odb $(BANK_FINAL)/3_place.odb
	$(BANK_BACKEND_ORFS) do-cts

route-bank: cts-bank
	$(call staged,route-bank,$(BANK_FINAL)/4_cts.odb $(BANK_CONFIG) $(ROUTE_SCRIPTS),$(TOOL_VERSIONS) $(ORFS_SETTINGS),do-route-bank,$(BANK_FINAL)/5_route.odb)

do-route-bank:
	rm -f $(BANK_FINAL)/5_* $(BANK_FINAL)/6_*
	$(BANK_BACKEND_ORFS) do-route

final-bank: route-bank
	$(call staged,final-bank,$(BANK_FINAL)/5_route.odb $(BANK_CONFIG) $(PICTURE_SCRIPT),$(TOOL_VERSIONS) $(ORFS_SETTINGS),do-final-bank,$(BANK_FINAL)/6_final.gds)

do-final-bank:
	rm -f $(BANK_FINAL)/6_*
	$(BANK_BACKEND_ORFS) do-finish
	$(BANK_BACKEND_ORFS) do-gds
	$(call PICTURE,$(BANK_RESULTS)/3_place.def,ropc_bank,$(BUILD_DIR)/ropc_bank/pictures/placed.png,$(KIT_DIR)/lef/fakeram_256x64.lef)
	$(call PICTURE,$(BANK_FINAL)/6_final.def,ropc_bank,$(BUILD_DIR)/ropc_bank/pictures/routed.png,$(KIT_DIR)/lef/fakeram_256x64.lef)

# layout picture of a DEF: $(1) DEF, $(2) top, $(3) PNG, $(4) macro LEFs
PICTURE = mkdir -p $(dir $(3)) && PICTURE_DEF=$(1) PICTURE_PNG=$(3) PICTURE_LEFS='$(4)' KIT_DIR=$(KIT_DIR) \
  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(PICTURE_SCRIPT) > $(3:.png=.log) 2>&1

# bank equivalence, layout netlist against the RTL

BANK_EQUIV := $(BUILD_DIR)/ropc_bank/equiv
BANK_EQUIV_LIBS := $(wildcard $(KIT_LIBS)/asap7sc7p5t_*VT_SS_nldm_2*.lib*) $(BANK_MACRO_LIBS)

equiv-bank: place-bank
	$(call staged,equiv-bank,$(BANK_RESULTS)/3_place.v $(BANK_RTL_COPY) $(TOOLS_DIR)/equiv.sh,$(TOOL_VERSIONS),do-equiv-bank,$(BANK_EQUIV)/report.json)

do-equiv-bank:
	$(call equiv_level,ropc_bank,$(BANK_RTL_COPY),$(BANK_RESULTS)/3_place.v,$(BANK_SYNTH),$(BANK_EQUIV),$(BANK_EQUIV_LIBS))

# floorplan and scan targets on the placed DEF; the bad case must fail

CHECK_FLOORPLAN = CHECK_DEF=$(1) CHECK_CONFIG=$(2) KIT_DIR=$(KIT_DIR) \
  openroad -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

check-floorplan-bank: place-bank
	$(call CHECK_FLOORPLAN,$(BANK_RESULTS)/3_place.def,$(BANK_CONFIG))

check-floorplan-bad:
	@if $(call CHECK_FLOORPLAN,$(PROJECT_ROOT)/tests/cases/floorplan_bad/ropc_bank.def,$(BANK_CONFIG)); then \
	  echo "check-floorplan-bad: the check passed a floorplan that breaks the rules"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed on the bad case, as it must"; \
	fi

# placement checks on damaged copies of the placed partition
# A run must fail with every fault of its list, so that a check which stopped firing is caught.
PLACE_BAD := $(BUILD_DIR)/check-place-bad
PLACE_BAD_FAULTS_DAMAGED := 'macro .* is not fixed' 'macro .* lies outside the core' 'macro .* is off the site grid' \
  'macros .* overlap' 'check_placement found faults' '[0-9]+ supply pins are on no net' 'check_power_grid VDD' 'check_power_grid VSS'
PLACE_BAD_FAULTS_NO_MACROS := 'no macro in the design'

# $(1) case, $(2) its faults
define place_bad_case
	@if $(BANK_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/place_checks.tcl RUN_LOG_NAME_STEM=place_checks \
	    RESULTS_DIR=$(PLACE_BAD)/$(1) REPORTS_DIR=$(PLACE_BAD)/$(1) LOG_DIR=$(PLACE_BAD)/$(1) PROJECT_SDC=$(BANK_SDC) \
	    > $(PLACE_BAD)/$(1).log 2>&1; then \
	  echo "check-place-bad: the placement checks passed the $(1) case"; exit 1; \
	fi; \
	missing=0; \
	for fault in $(2); do \
	  grep -E "^FAULT: $$fault" $(PLACE_BAD)/$(1).log \
	    || { echo "check-place-bad: $(1): no fault matches '$$fault'"; missing=1; }; \
	done; \
	exit $$missing
endef

check-place-bad: place-bank
	@rm -rf $(PLACE_BAD) && mkdir -p $(PLACE_BAD)
	@$(BANK_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/placement_bad/damage.tcl RUN_LOG_NAME_STEM=damage \
	  RESULTS_DIR=$(PLACE_BAD) REPORTS_DIR=$(PLACE_BAD) LOG_DIR=$(PLACE_BAD) \
	  PLACE_BAD_INPUT=$(BANK_RESULTS)/3_6_place_repair_timing.odb PLACE_BAD_DIR=$(PLACE_BAD) > /dev/null \
	  || { tail -20 $(PLACE_BAD)/damage.log; exit 1; }
	$(call place_bad_case,damaged,$(PLACE_BAD_FAULTS_DAMAGED))
	$(call place_bad_case,no_macros,$(PLACE_BAD_FAULTS_NO_MACROS))
	@echo "check-place-bad: the placement checks failed on both bad cases with every expected fault"

flow-bank: check-floorplan-bank equiv-bank

# what CI runs of the flow: the partition through placement and equivalence, and the checks with
# their bad cases
flow-ci: flow-bank check-withdrawn check-withdrawn-bad check-floorplan-bad check-place-bad

# bank views for the top, from the routed partition, one corner a session

BANK_VIEWS := $(BUILD_DIR)/ropc_bank/results

abstract-bank: final-bank
	$(call staged,abstract-bank,$(BANK_FINAL)/6_final.odb $(BANK_FINAL)/6_final.spef $(BANK_SDC) $(PROJECT_ROOT)/flow/scripts/abstract.tcl,$(TOOL_VERSIONS),do-abstract-bank,$(BANK_VIEWS)/ropc_bank_typical.lib)

# The views are written without the constraints' driving cells.
do-abstract-bank:
	rm -rf $(BANK_VIEWS) && mkdir -p $(BANK_VIEWS)
	grep -v set_driving_cell $(BANK_SDC) > $(BANK_VIEWS)/ropc_bank.views.sdc
	for corner in slow fast typical; do \
	  $(BANK_BACKEND_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(BANK_VIEWS) \
	    ABSTRACT_SDC=$(BANK_VIEWS)/ropc_bank.views.sdc || exit 1; \
	done

# top synthesis, with the partition as a black box timed by its routed view

SLICE_RTL := $(RTL)/ropc_pkg.sv $(RTL)/ropc_blend_pkg.sv \
  $(filter-out $(RTL)/ropc_pkg.sv $(RTL)/ropc_blend_pkg.sv,$(wildcard $(RTL)/*.sv))
SLICE_SDC := $(PROJECT_ROOT)/constraints/ropc_slice.func.sdc
SLICE_SYNTH := $(BUILD_DIR)/ropc_slice/synth
SLICE_MACRO_LIBS := $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_64x256.lib $(BANK_VIEWS)/ropc_bank_slow.lib
SLICE_RTL_COPY = $(addprefix $(SLICE_SYNTH)/rtl/,$(notdir $(SLICE_RTL)))

synth-slice: abstract-bank
	$(call staged,synth-slice,$(SLICE_RTL) $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl $(BANK_VIEWS)/ropc_bank_slow.lib $(STAMPS)/kit,$(TOOL_VERSIONS) $(NUM_CORES) $(SLICE_RTL),do-synth-slice,$(SLICE_SYNTH)/ropc_slice.v)

do-synth-slice:
	rm -rf $(SLICE_SYNTH)
	mkdir -p $(SLICE_SYNTH)/rtl
	cp $(SLICE_RTL) $(SLICE_SYNTH)/rtl/
	$(call synth_level,ropc_slice,$(SLICE_RTL_COPY),$(SLICE_SDC),$(SLICE_SYNTH),ropc_bank,$(SLICE_MACRO_LIBS),$(NUM_CORES))

# top layout

SLICE_CONFIG := $(PROJECT_ROOT)/flow/ropc_slice/config.mk
SLICE_WORK := $(BUILD_DIR)/ropc_slice/layout
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/ropc_slice/base
SLICE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) $(ORFS_SETTINGS) SYNTH_NETLIST_FILES=$(SLICE_SYNTH)/ropc_slice.v BANK_VIEWS=$(BANK_VIEWS)
TOP_FLOORPLAN_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/scripts/,dont_use.tcl macro_place_top.tcl scan_swap.tcl pdn_top.tcl)
TOP_PLACE_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/scripts/,pins_top.tcl scan_stitch.tcl scan_enable_top.tcl repair_vt.tcl recover_vt.tcl place_checks.tcl)

floorplan-slice: synth-slice
	$(call staged,floorplan-slice,$(SLICE_SYNTH)/ropc_slice.v $(SLICE_SDC) $(SLICE_CONFIG) $(TOP_FLOORPLAN_SCRIPTS) $(BANK_VIEWS)/ropc_bank.lef $(BANK_VIEWS)/ropc_bank_slow.lib $(BANK_VIEWS)/ropc_bank_fast.lib $(STAMPS)/kit,$(TOOL_VERSIONS) $(ORFS_SETTINGS),do-floorplan-slice,$(SLICE_RESULTS)/2_floorplan.odb)

do-floorplan-slice:
	rm -rf $(SLICE_WORK)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_SYNTH)/ropc_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth do-floorplan

place-slice: floorplan-slice
	$(call staged,place-slice,$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_SDC) $(SLICE_CONFIG) $(TOP_PLACE_SCRIPTS),$(TOOL_VERSIONS) $(ORFS_SETTINGS),do-place-slice,$(SLICE_RESULTS)/3_place.def)

do-place-slice:
	rm -f $(SLICE_RESULTS)/3_*
	$(SLICE_ORFS) do-place do-3_6_place_repair_timing
	$(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/place_checks.tcl RUN_LOG_NAME_STEM=3_7_place_checks \
	  PROJECT_SDC=$(SLICE_SDC)

# top back end, as the bank's

SLICE_BACKEND := $(BUILD_DIR)/ropc_slice/backend
SLICE_FINAL := $(SLICE_BACKEND)/results/asap7/ropc_slice/base
SLICE_BACKEND_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_BACKEND) $(ORFS_SETTINGS) SYNTH_NETLIST_FILES=$(SLICE_SYNTH)/ropc_slice.v BANK_VIEWS=$(BANK_VIEWS) \
  ADDITIONAL_GDS='$(BANK_FINAL)/6_final.gds'
SLICE_LEFS := $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef $(BANK_VIEWS)/ropc_bank.lef

cts-slice: place-slice
	$(call staged,cts-slice,$(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_SDC) $(SLICE_CONFIG) $(CTS_SCRIPTS) $(addprefix $(PROJECT_ROOT)/flow/scripts/,cts_prepare_top.tcl cts_repair_top.tcl),$(TOOL_VERSIONS) $(ORFS_SETTINGS),do-cts-slice,$(SLICE_FINAL)/4_cts.odb)

do-cts-slice:
	rm -rf $(SLICE_BACKEND)
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/3_place.sdc $(SLICE_FINAL)/
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_FINAL)/3_place.odb
	$(SLICE_BACKEND_ORFS) do-cts

route-slice: cts-slice
	$(call staged,route-slice,$(SLICE_FINAL)/4_cts.odb $(SLICE_CONFIG) $(ROUTE_SCRIPTS) $(TOOLS_DIR)/global_route_top.tcl $(PROJECT_ROOT)/flow/scripts/grt_repair_prepare.tcl,$(TOOL_VERSIONS) $(ORFS_SETTINGS),do-route-slice,$(SLICE_FINAL)/5_route.odb)

do-route-slice:
	rm -f $(SLICE_FINAL)/5_* $(SLICE_FINAL)/6_*
	$(SLICE_BACKEND_ORFS) do-route

final-slice: route-slice
	$(call staged,final-slice,$(SLICE_FINAL)/5_route.odb $(SLICE_CONFIG) $(PICTURE_SCRIPT) $(PROJECT_ROOT)/flow/scripts/final_prepare.tcl $(BANK_FINAL)/6_final.gds,$(TOOL_VERSIONS) $(ORFS_SETTINGS),do-final-slice,$(SLICE_FINAL)/6_final.gds)

do-final-slice:
	rm -f $(SLICE_FINAL)/6_*
	$(SLICE_BACKEND_ORFS) do-finish
	$(SLICE_BACKEND_ORFS) do-gds
	$(call PICTURE,$(SLICE_RESULTS)/3_place.def,ropc_slice,$(BUILD_DIR)/ropc_slice/pictures/placed.png,$(SLICE_LEFS))
	$(call PICTURE,$(SLICE_FINAL)/6_final.def,ropc_slice,$(BUILD_DIR)/ropc_slice/pictures/routed.png,$(SLICE_LEFS))

check-floorplan-slice: place-slice
	CHECK_LEFS=$(BANK_VIEWS)/ropc_bank.lef $(call CHECK_FLOORPLAN,$(SLICE_RESULTS)/3_place.def,$(SLICE_CONFIG))

# withdrawn macro

# The build folder is a link, which the search does not enter, so its netlists and DEF are named.
check-withdrawn:
	$(PROJECT_ROOT)/scripts/check_withdrawn.sh $(PROJECT_ROOT) $(wildcard $(KIT_DIR) $(BUILD_DIR)/ropc_bank $(BUILD_DIR)/ropc_slice)

# The bad case, with the name written in at run time, must make the check fail.
WITHDRAWN_CASE := $(BUILD_DIR)/withdrawn_case

check-withdrawn-bad:
	@rm -rf $(WITHDRAWN_CASE) && mkdir -p $(WITHDRAWN_CASE)
	@sed "s/WITHDRAWN /$$($(PROJECT_ROOT)/scripts/check_withdrawn.sh --name) /" \
	  $(PROJECT_ROOT)/tests/cases/withdrawn_macro/data_array.v.in > $(WITHDRAWN_CASE)/data_array.v
	@if $(PROJECT_ROOT)/scripts/check_withdrawn.sh $(WITHDRAWN_CASE); then \
	  echo "check-withdrawn-bad: the check passed a netlist that uses the withdrawn shape"; exit 1; \
	else \
	  echo "check-withdrawn-bad: the check failed on the bad case, as it must"; \
	fi
include $(PROJECT_ROOT)/flow/eco.mk
