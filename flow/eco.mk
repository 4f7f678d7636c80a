# Setup and hold ECO on the routed top, read after flow.mk, whose settings it shares

SLICE_ECO := $(BUILD_DIR)/ropc_slice/eco
SLICE_ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_ECO) RESULTS_DIR=$(SLICE_ECO) LOG_DIR=$(SLICE_ECO)/logs REPORTS_DIR=$(SLICE_ECO)/reports \
  OBJECTS_DIR=$(SLICE_ECO)/objects $(ORFS_SETTINGS) SYNTH_NETLIST_FILES=$(SLICE_SYNTH)/ropc_slice.v \
  BANK_VIEWS=$(BANK_VIEWS) ADDITIONAL_GDS='$(BANK_FINAL)/6_final.gds'
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 5

.PHONY: eco-slice

# It starts from a copy of the routed top and never writes into the back end's folder. It does
# not depend on final-slice, so that a stale stamp there cannot rebuild the top under it.
eco-slice:
	rm -rf $(SLICE_ECO)
	mkdir -p $(SLICE_ECO)
	cp $(SLICE_FINAL)/6_final.odb $(SLICE_ECO)/6_start.odb
	cp $(SLICE_FINAL)/6_final.sdc $(SLICE_ECO)/6_start.sdc
	cp $(SLICE_FINAL)/6_final.spef $(SLICE_ECO)/6_start.spef
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	$(SLICE_ECO_ORFS) do-gds
	$(call PICTURE,$(SLICE_ECO)/6_final.def,ropc_slice,$(SLICE_ECO)/pictures/routed.png,$(SLICE_LEFS))
