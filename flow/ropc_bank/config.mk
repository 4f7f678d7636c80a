# Bank partition, ropc_bank
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# design and kit
export DESIGN_NAME = ropc_bank
export DESIGN_NICKNAME = ropc_bank
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/kit/asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/flow/ropc_bank/synth/ropc_bank.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/ropc_bank.func.sdc
export SDC_SHIFT_FILE = $(PROJECT_ROOT)/constraints/ropc_bank.shift.sdc

# LVT first: taps, ties, fill and hold buffers; RVT for the flops and the port driver; SLVT where
# synthesis or repair finds a path short of time
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_SHARE_MAX = 28
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# Placement and repair of the partition left about 3,900 um2 of standard cells, so 54% of the
# free core asks for 7,220 um2 beside the SRAMs' 2,809: a core of 110.5 x 90.7 um, whose
# proportions also keep the top twice as tall as wide with four partitions stacked. The outline is
# set again from the same figure at RTL freeze. The core edges lie on multiples of 2.16 um, where
# rows (0.27) and M4 tracks (0.048) meet, so the SRAMs stand flush with the north and south edges
# with their pins on track.
export DIE_AREA = 0 0 114.804 95.04
export CORE_AREA = 2.16 2.16 112.644 92.88
export SRAM_WEST_STRIP = 24.0
export SRAM_EAST_STRIP = 18.0
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# pins and routing layers
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins_partition.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/repair_vt.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/recover_vt.tcl
export PLACE_DENSITY = 0.65
export SCAN_CHAIN_MAX = 500
export SCAN_CHAINS = clk:0-7
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# clock tree
# LVT buffers from the root down, and a bound on skew, which the tree builder otherwise spends
# on timing. Timing is repaired in the hook after the tree, once the constraints are read again
# against the tree's mean arrival.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 35 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export PROJECT_SDC ?= $(SDC_FILE)

# routing
# Clock trunks run on M5 and M6, leaves from M4 up.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/tools/global_route.tcl
export CLOCK_TRUNK_LAYERS = M5-M6
