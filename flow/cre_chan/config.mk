export DESIGN_NAME = cre_chan
export DESIGN_NICKNAME = cre_chan
export PLATFORM = asap7

# repository paths
CRE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CRE_SCRIPTS = $(CRE_ROOT)/flow/scripts

# sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(CRE_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(CRE_ROOT)/rtl/chan/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CRE_ROOT)/constraints/cre_chan.func.sdc
# kept for the tree and views, because the flow unsets SDC_FILE after synthesis
export CRE_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(CRE_SCRIPTS)/rc.tcl
# scan_en stays free in the flow and is held at 0 at sign-off
export CRE_FLOW = 1
# FIFO_DEPTH override for trial synthesis only
ifdef FIFO_DEPTH
export VERILOG_TOP_PARAMS = FIFO_DEPTH $(FIFO_DEPTH)
endif

# synthesis settings
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# timing repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# typical view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 6
# ports whose func budget the top sets from the partition pin, kept from shift hold repairs
export SHIFT_KEEP_PORTS = q_snap_req
export SETUP_SLACK_MARGIN = 0

# floorplan and supplies
export PRE_FLOORPLAN_TCL = $(CRE_SCRIPTS)/chan_floorplan.tcl
export POST_FLOORPLAN_TCL = $(CRE_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(CRE_SCRIPTS)/chan_pdn.tcl
# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement and scan
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CRE_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(CRE_SCRIPTS)/chan_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(CRE_SCRIPTS)/global_connect.tcl
export POST_RESIZE_TCL = $(CRE_SCRIPTS)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(CRE_SCRIPTS)/global_connect.tcl
# scan ports and chains
export SCAN_PORT_EDGE = east
export SCAN_CHAIN_CLOCKS = ech_clk ech_clk ech_clk ech_clk ech_clk ech_clk core_clk ring_clk
# density and pin layers
export PLACE_DENSITY = 0.68
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# clock tree, repaired in post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# hold repair uses HB1xp67 alone, which fills a short scan-input delay in four sites
# where BUFx2 takes five (6.85% of cell area against 7.74%, run 33)
export HOLD_CELLS = HB1xp67_ASAP7_75t_R
export POST_CTS_TCL = $(CRE_SCRIPTS)/post_cts.tcl

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(CRE_SCRIPTS)/grt_layers.tcl
