# Cells by class, the stage that added them, and power on the workload, for each level's run record

CELLS_OUT := $(PROJECT_ROOT)/build/cells
# sign-off run whose power report is summed, by its folder under build/signoff
CELLS_SIGNOFF ?= full
CELL_LAYOUT_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing
CELL_BACKEND_STAGES := 3_place 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_final

# $(1) level, $(2) extra stage pairs
cell_pairs = $(foreach stage,$(CELL_LAYOUT_STAGES),$(stage)=$(BUILD_DIR)/$(1)/layout/results/asap7/$(1)/base/$(stage).odb) \
  $(foreach stage,$(CELL_BACKEND_STAGES),$(stage)=$(BUILD_DIR)/$(1)/backend/results/asap7/$(1)/base/$(stage).odb) $(2)
cell_lists = $(foreach pair,$(call cell_pairs,$(1),$(2)),$(CELLS_OUT)/$(1)/$(firstword $(subst =, ,$(pair))).tsv)

.PHONY: cell-classes cell-classes-bank cell-classes-slice

cell-classes: cell-classes-bank cell-classes-slice

cell-classes-bank:
	rm -rf $(CELLS_OUT)/ropc_bank && mkdir -p $(CELLS_OUT)/ropc_bank
	CELL_STAGES='$(call cell_pairs,ropc_bank)' CELL_LIST_DIR=$(CELLS_OUT)/ropc_bank \
	  $(PNR_EXE) -no_init -no_splash -threads 4 -exit $(PROJECT_ROOT)/scripts/cell_classes.tcl > $(CELLS_OUT)/ropc_bank.log 2>&1
	python3 $(PROJECT_ROOT)/scripts/cell_classes.py --level ropc_bank --stages $(call cell_lists,ropc_bank) \
	  --instances $(SIGNOFF_OUT)/ropc_bank.$(CELLS_SIGNOFF)/power/instances.tsv \
	  --report $(SIGNOFF_OUT)/ropc_bank.$(CELLS_SIGNOFF)/report.json --limits $(PROJECT_ROOT)/signoff/ropc_bank.limits.toml \
	  --rst $(CELLS_OUT)/ropc_bank.rst --tsv $(CELLS_OUT)/ropc_bank.tsv

ECO_STAGES = eco_6_start=$(SLICE_ECO)/6_start.odb eco_6_final=$(SLICE_ECO)/6_final.odb

cell-classes-slice:
	rm -rf $(CELLS_OUT)/ropc_slice && mkdir -p $(CELLS_OUT)/ropc_slice
	CELL_STAGES='$(call cell_pairs,ropc_slice,$(ECO_STAGES))' CELL_LIST_DIR=$(CELLS_OUT)/ropc_slice \
	  $(PNR_EXE) -no_init -no_splash -threads 4 -exit $(PROJECT_ROOT)/scripts/cell_classes.tcl > $(CELLS_OUT)/ropc_slice.log 2>&1
	python3 $(PROJECT_ROOT)/scripts/cell_classes.py --level ropc_slice --partition ropc_bank \
	  --stages $(call cell_lists,ropc_slice,$(ECO_STAGES)) \
	  --instances $(SIGNOFF_OUT)/ropc_slice.$(CELLS_SIGNOFF)/power/instances.tsv \
	  --report $(SIGNOFF_OUT)/ropc_slice.$(CELLS_SIGNOFF)/report.json --limits $(PROJECT_ROOT)/signoff/ropc_slice.limits.toml \
	  --partition-report $(SIGNOFF_OUT)/ropc_bank.$(CELLS_SIGNOFF)/report.json \
	  --rst $(CELLS_OUT)/ropc_slice.rst --tsv $(CELLS_OUT)/ropc_slice.tsv
