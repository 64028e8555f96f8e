# Lane partition settings
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(abspath $(LEVEL_DIR)/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane
export PLATFORM = asap7

# Sources
LANE_VERILOG ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))
export VERILOG_FILES = $(LANE_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export LEVEL_SDC = $(LEVEL_DIR)/func.sdc

# Leave scan_en free in the flow's timing, so that shift paths get hold repair too
export SCAN_EN_FREE = 1

# Window banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries: LVT first, so that flops and clock buffers are LVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# Flat synthesis: on the lane it gave 10% fewer cells and 6% less area than hierarchical
# synthesis (43,681 against 48,453 cells), and the lane is at its cell budget
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Outline, fixed for the top's floorplan. The width is a multiple of 0.432 um (sites and M5
# tracks) and the height of 0.54 um (row pairs), so that mirrored copies stay on grid.
# The first synthesis (flat, 5,460 um2 of cells, 290 um2 of scan growth) sized it for 52% at the
# planned aspect ratio, and the timing stages added after it (6,084 um2 of cells) widened it.
export DIE_AREA = 0 0 149.04 111.78
export CORE_AREA = 0.864 1.08 148.176 110.7
export UTILIZATION_TARGET = 52
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# Macros, taps and grid
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60

# Scan chains: one clock domain, four chains of at most 1,500 flops
export SCAN_CHAINS = clk_core {0 1 2 3}
export SCAN_CHAIN_MAX = 1500
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Clock tree, then the SDC again with the tree's arrivals and repair
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export CTS_DETACH_MASTERS = fakeregfile_128x64
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl

# Keep 10 ps of hold margin, since hold inside a block reads a few ps worse in flat timing
export HOLD_SLACK_MARGIN = 10

# Repair the worst fifth of the failing endpoints in each round. Repairing all of them after global
# routing took half an hour on the lane and gained under a picosecond a minute at the end.
export TNS_END_PERCENT = 20
