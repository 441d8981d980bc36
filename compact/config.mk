# The compact part: release 1.1's flow settings in a smaller die of its own, with the speed grade's hooks for the
# memory clock gates and the spare cells.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../flow/config.mk
COMPACT_FLOW_DIR := $(PROJECT_DIR)/compact/

# paired (each line buffer beside its context memory, the part's arrangement) or split (line buffers on the
# south edge, kept for comparison)
export COMPACT_ARRANGEMENT ?= paired

# The die is fixed here, since release 1.1's floorplan script rounds the margin below the core up by as many as
# seven rows and widens the die with it. The margins are release 1.1's: 41 sites (2.214 um) at the sides and
# seven rows (1.89 um) above and below. A core of 449 rows puts its top at 123.12 um, 57 steps of the memories'
# 2.16 um pin grid, and 3,390 sites (183.06 um) give the die 1.4998:1. The 441-row step keeps the rules, with
# its top at 120.96 um (56 steps) and 3,330 sites.
export COMPACT_ROWS ?= 449
ifeq ($(COMPACT_ROWS),449)
export DIE_AREA = 0 0 187.488 125.010
export CORE_AREA = 2.214 1.890 185.274 123.120
else ifeq ($(COMPACT_ROWS),441)
export DIE_AREA = 0 0 184.248 122.850
export CORE_AREA = 2.214 1.890 182.034 120.960
else
$(error COMPACT_ROWS is $(COMPACT_ROWS), and only 449 and 441 rows are derived)
endif

# floorplan: the utilization that the layout check holds the fixed die to, and the part's own hooks
export FLOORPLAN_UTILIZATION = 0.65
export PRE_FLOORPLAN_TCL = $(COMPACT_FLOW_DIR)floorplan.tcl
export FOOTPRINT_TCL = $(COMPACT_FLOW_DIR)footprint.tcl
export MACRO_PLACEMENT_TCL = $(COMPACT_FLOW_DIR)macros.tcl
# between a line buffer and its context memory in paired columns
export LINE_BUFFER_CHANNEL = 7.02

# rows too short for the supply grid
export POST_TAPCELL_TCL = $(COMPACT_FLOW_DIR)tapcell_post.tcl

# Supply grid: release 1.1's, whose rails, straps and via stacks count from the core's lower left corner as the
# memories' pin edges do. Its M8 straps keep their 44-row pitch on the rails of their own net, and the straps
# that reach the keep-out stop at its edge.
export POST_PDN_TCL = $(COMPACT_FLOW_DIR)pdn_post.tcl

# placement: spare cells after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/speed/place_post.tcl

# routing: the blockages over the line buffers' pin edges go once the layout is routed
export POST_DETAIL_ROUTE_TCL = $(COMPACT_FLOW_DIR)route_post.tcl

# the memory clock gates stand where release 1.1 had the memories' leaf buffers
export PRE_CTS_TCL = $(PROJECT_DIR)/speed/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/speed/cts_post.tcl
