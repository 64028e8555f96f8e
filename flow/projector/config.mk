# Projector top-level settings
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(abspath $(LEVEL_DIR)/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = projector
export DESIGN_NICKNAME = projector
export PLATFORM = asap7

# Sources. The lane is a hardened block and enters as its LEF and Liberty views only.
PROJECTOR_VERILOG ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export VERILOG_FILES = $(PROJECTOR_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export LEVEL_SDC = $(LEVEL_DIR)/func.sdc
export SCAN_EN_FREE = 1

# Lane views, as the lane flow writes them
LANE_VIEWS ?= $(PROJECT_DIR)/build/lane/views
export LANE_LEF = $(LANE_VIEWS)/lane.lef

# Slab macros and lanes
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LANE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LANE_VIEWS)/lane_slow.lib
# The layout takes each lane's GDS from its views. The slab macro has an abstract only, so its
# cell stays empty in the GDS, as the lane's register-file macro does.
export ADDITIONAL_GDS = $(LANE_VIEWS)/lane.gds
export GDS_ALLOW_EMPTY = fake.*

# Libraries: LVT first, so that flops and clock buffers are LVT. The slab macro has one typical
# view, which both corners read.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LANE_VIEWS)/lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LANE_VIEWS)/lane_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LANE_VIEWS)/lane_typical.lib

# Synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
# The core reset's copies and the clk_noc synchronizers' last stages stay apart
# (rtl/top/reset_copy.sv, rtl/top/reset_stage.sv). The slang front end names each instance's module
# after its path.
export SYNTH_KEEP_MODULES = $(foreach copy,engine west east,reset_copy$$projector.u_core_reset_$(copy)) \
  $(foreach copy,noc_reset_west noc_reset_east core_reset_noc_west core_reset_noc_east,reset_stage$$projector.u_$(copy))
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Outline, 1.94 to 1, which the lane grid, the slab array and the keep-out set. The width is a
# multiple of 0.432 um and the height of 0.54 um, as in the lane, so that lanes and slab macros
# sit on the same sites, rows and tracks in every orientation.
export DIE_AREA = 0 0 469.584 238.68
export CORE_AREA = 0.864 1.08 468.72 237.6
export UTILIZATION_TARGET = 52
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/post_floorplan.tcl

# Macros, taps and grid
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Routing layers: signals up to M7, and M8 and M9 for the supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement. The channel caps (floorplan.tcl) keep the top's logic out of the bus channel and the
# lane column gap. With them, global placement diverges once its overflow falls to about 0.2 and
# goes back to its best round (0.247), and without them it converges to 0.1 but global routing then
# overflows on 7,632 edges (runs/projector_census_1.rst). It therefore stops at 0.3, and legalization
# places the rest. The timing- and routability-driven modes are off: the flow's run with both
# diverged on this netlist, and routability-driven placement without the caps overflowed on 6,354.
export PLACE_DENSITY = 0.60
# Cells that global placement leaves on a macro can lie beyond the legalizer's default search of 500
# sites and 100 rows (DPL-0036)
export DETAIL_PLACEMENT_ARGS = -max_displacement {5000 1000}
export GLOBAL_PLACEMENT_ARGS = -overflow 0.3
# Density cap at the slab gap's west end during global placement (pre_global_place.tcl)
export PLACE_STREAM_END_WIDTH = 40
export PLACE_STREAM_END_DENSITY = 60
# Density of the held register-file column's own layout, and the cap on the column's total density
# during global placement, in percent (pre_global_place.tcl)
export PLACE_COLUMN_DENSITY = 35
export PLACE_COLUMN_CAP = 45
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export SCAN_CHAINS = clk_noc {0 1} clk_core {2 3 4 5 6 7}
export SCAN_ASYNC_INPUTS = core_rst_n noc_rst_n
export SCAN_CHAIN_MAX = 1500
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl

# Clock tree: a trunk up the lane column gap with a tap for each register region, the slab macros
# and each lane (pre_cts.tcl), a tree below each tap, then the taps and leaves balanced by delay
# buffers and the scan chains ordered along the tree (post_cts.tcl). On the committed placement it
# met hold after global route with 4,291 hold buffers, where the stock tree left -35.1 ps with
# 8,929 (runs/projector_clock_2.rst). TOP_CLOCK_TREE=stock selects the stock tree, with the slab
# macros detached and hung on the register tree after it is built.
TOP_CLOCK_TREE ?= trunk
ifeq ($(TOP_CLOCK_TREE),trunk)
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export CTS_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_TRUNK_PITCH = 40
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_PAD_BUFFER = BUFx2_ASAP7_75t_L
export CTS_PAD_STEP = 15
export CTS_PAD_PERCENTILE = 90
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
else
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export CTS_DETACH_MASTERS = fakeram_256x64
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
endif
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Repair the worst fifth of the failing endpoints in each round. Repairing all of them after global
# routing took half an hour on the lane and gained under a picosecond a minute at the end.
export TNS_END_PERCENT = 20
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/pre_final_report.tcl

# Global routing, with the layer margins of fastroute.tcl. The bus channel is the top's only
# horizontal way across the lanes. Detailed routing starts only from a global route without
# overflow, so global routing stops on any that is left.
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 0
# Antenna repair after global routing: the kit has no antenna diode (GRT-0246), so it can change
# nothing, and with overflow left it discards the global route (EST-0005 follows). For the same
# reason repair after detailed routing is skipped too; the flow's antenna check after detailed
# routing still reports, and so does sign-off.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
