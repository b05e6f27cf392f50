export DESIGN_NAME = cre_top
export DESIGN_NICKNAME = cre_top
export PLATFORM = asap7

# repository paths
CRE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CRE_SCRIPTS = $(CRE_ROOT)/flow/scripts
CHAN_VIEWS ?= $(CRE_ROOT)/build/flow/cre_chan/results

# sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(CRE_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(CRE_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CRE_ROOT)/constraints/cre_top.func.sdc
# kept for the tree and views, because the flow unsets SDC_FILE after synthesis
export CRE_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(CRE_SCRIPTS)/rc.tcl
# scan_en stays free in the flow and is held at 0 at sign-off
export CRE_FLOW = 1
# SRAM and partition views
RAM_VIEWS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(RAM_VIEWS) $(CHAN_VIEWS)/cre_chan.lef
export ADDITIONAL_LIBS = $(RAM_LIBS) $(CHAN_VIEWS)/cre_chan_slow.lib
export ADDITIONAL_GDS = $(CHAN_VIEWS)/6_final.gds

# synthesis settings
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# timing repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(CHAN_VIEWS)/cre_chan_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(CHAN_VIEWS)/cre_chan_fast.lib
# typical view for the hand-off
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAM_LIBS) $(CHAN_VIEWS)/cre_chan_typical.lib
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0

# floorplan and supplies
export PRE_FLOORPLAN_TCL = $(CRE_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(CRE_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CRE_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(CRE_SCRIPTS)/top_keepouts.tcl
# macro halos
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CRE_SCRIPTS)/top_pdn.tcl
# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement and scan
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CRE_SCRIPTS)/top_drain_region.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CRE_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(CRE_SCRIPTS)/top_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(CRE_SCRIPTS)/top_drain_release.tcl
export POST_RESIZE_TCL = $(CRE_SCRIPTS)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(CRE_SCRIPTS)/global_connect.tcl
# scan ports and chains
export SCAN_PORT_EDGE = west
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk
# chain order by clock gate
export SCAN_ORDER = clock_group
export SCAN_GROUP_COLUMN = 20
# density and pin layers
export PLACE_DENSITY = 0.60
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# clock tree, repaired in top_post_cts.tcl
# SLVT buffers take about a quarter off each stage, for the 350 ps insertion target
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# core_clk from the hand-built trunk by default, because the tree builder's tree
# needed 9,155 hold buffers (run 32)
export CORE_CLOCK_TREE ?= trunk
# trunk stage layers
export CLOCK_ROUTING_LAYERS ?= M6-M7
# tree hooks and offsets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CRE_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL = $(CRE_SCRIPTS)/top_post_cts.tcl
export SKEW_SCHEDULE = $(CRE_ROOT)/flow/skew_schedule.csv
export PARTITION_BALANCE = 1
export CRE_REPAIR_ARGS = -max_buffer_percent 40

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(CRE_SCRIPTS)/top_grt.tcl
# legalisation reach in um after the global-route repair, beyond a partition and its keep-outs
export GRT_DPL_DISPLACEMENT = 60 60
export POST_GLOBAL_ROUTE_TCL = $(CRE_SCRIPTS)/grt_restore.tcl

# metric reports skipped
export SKIP_REPORT_METRICS = 1
