# Slice top, ropc_slice, with four copies of the hardened bank partition
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
BANK_VIEWS ?= $(PROJECT_ROOT)/build/flow/ropc_bank/results

# design and kit
export DESIGN_NAME = ropc_slice
export DESIGN_NICKNAME = ropc_slice
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/kit/asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/flow/ropc_slice/synth/ropc_slice.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/ropc_slice.func.sdc
export SDC_SHIFT_FILE = $(PROJECT_ROOT)/constraints/ropc_slice.shift.sdc

# LVT first: taps, ties, fill and hold buffers; RVT for the flops and the port driver; SLVT where
# synthesis or repair finds a path short of time
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_SHARE_MAX = 28
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(BANK_VIEWS)/ropc_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_VIEWS)/ropc_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_VIEWS)/ropc_bank_fast.lib

# floorplan
# Twice as tall as wide. The middle column holds the four partitions (113.3 x 95.0 um) with
# channels of 6.5 um for power and clock; the west strip holds the blend ports and ordering table,
# the east strip the eviction and fill path with its SRAM column, the south strip the APB side.
# Rows stop 3.24 um short of every macro above and below, so the channels get no cells.
export DIE_AREA = 0 0 216.0 432.0
export CORE_AREA = 2.16 2.16 213.84 429.84
export WEST_STRIP = 30.0
export SOUTH_STRIP = 21.6
export BANK_CHANNEL = 6.48
# The SRAM column stands 27 um east of the partitions. At 14 um the eviction assembly and the
# SRAM pins shared too narrow a lane, and global routing overflowed at the eviction buffer's
# pins (142% of the tracks).
export EAST_SRAM_OFFSET = 27.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 3.24
export MACRO_PLACE_HALO = 2 3.24
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place_top.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# pins and routing layers
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins_top.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/repair_vt.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/recover_vt.tcl
export PLACE_DENSITY = 0.65
export SCAN_CHAIN_MAX = 500
export SCAN_CHAINS = clk:32-55 pclk:56
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_enable_top.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# clock tree
# LVT buffers from the root down, and a bound on skew. The tree builder builds the tree of the
# top's own registers from clk in the southwest corner. The partition clock pins are held off it
# and get a trunk of their own (cts_repair_top.tcl): a spine up the west side of the partition
# column, 3 um west of the pins, to a split midway between the middle partitions, and from there
# a branch of the same number of buffers to each pin. Buffers at the root would delay the trunk
# until the pins are reached at the top registers' mean arrival less the partition's insertion
# delay at SS (196 ps in R10), so that the registers on both sides of a partition pin are clocked
# together. The trunk is still later than that aim, so its spine takes two buffers (a 100 um step),
# and its nets get double width and spacing on M5 to M7 against the coupling of the wires beside
# them (R25).
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare_top.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair_top.tcl
export TRUNK_CELL = BUFx16f_ASAP7_75t_L
export TRUNK_BRANCH_CELL = BUFx12f_ASAP7_75t_L
export TRUNK_PAD_CELL = BUFx6f_ASAP7_75t_L
export TRUNK_STEP = 100
export TRUNK_BRANCH_STAGES = 2
export TRUNK_PIN_GAP = 3.0
export TRUNK_ROOT_RISE = 15
export TRUNK_PAD_STEP = 20
export TRUNK_PADS_MAX = 12
export TRUNK_CORNER = slow
export PARTITION_CLOCK_INSERTION = 196
# The scan chains are reordered by clock gate before the tree, and hold is repaired at global
# routing, not here: this stage's estimates put the input ports' hold misses 5 ps further from
# sign-off's than those of global routing (R22).
export SCAN_REORDER_BY_GATE = 1
export CTS_HOLD_REPAIR = 0
export PROJECT_SDC ?= $(SDC_FILE)

# routing
# Clock trunks run on M5 to M7, leaves from M4 up.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/tools/global_route_top.tcl
export GRT_REPAIR_PREPARE_TCL = $(FLOW_SCRIPTS)/grt_repair_prepare.tcl
export CLOCK_TRUNK_LAYERS = M5-M7

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_prepare.tcl
