export DESIGN_NAME = blenheim_dpc
export DESIGN_NICKNAME = blenheim_dpc
export PLATFORM = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/$(DESIGN_NAME).v
export SDC_FILE = $(FLOW_DIR)flow.sdc
export FLOW_SDC = $(FLOW_DIR)flow.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc

# libraries: LVT first, so taps, ties and fill are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(MACRO_LIB_DIR)/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_MARGIN = 1.08
export KEEPOUT_SIZE = 14
export SWAP_CHANNEL = 17.55
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)pdn.tcl
# M9 straps of one net every 7.02 um, the first one 3.223 um into the core; the macros' pin edges are placed
# midway between two straps, where no via stack stands. The via stacks down to the rails and the memories
# take the strap's width on M7, whose widest wire is 0.64 um (M7.W.2), so the straps are 0.544 um wide, a
# width of M7's width table.
export STRAP_PITCH = 7.02
export STRAP_OFFSET = 3.223
export STRAP_WIDTH = 0.544

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)place_post.tcl
export SCAN_CHAINS = 16

# clock tree and repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder spends skew on slow paths unless bounded, and it delayed the clock of the port registers
# with the tightest input budgets by up to 94 ps, past the 45 ps that port registers may lie off their mean.
# A bound of 40 ps holds every register, the routing reserve included. The tree is built of LVT buffers of
# x4 and up: the ungated branches are delayed to meet the gated ones, and a BUFx2 in such a delay chain
# drove 19 fF once routed and arrived 93 ps late at a port register.
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -buf_list {$(CLOCK_BUFFERS)} \
  -root_buf BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_post.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# finishing
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_pre.tcl
