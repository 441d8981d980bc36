# The 1.2 GHz speed grade: release 1.1's flow settings, with the speed grade's constraints, release 1.1's
# outline, and its own hooks for the memory clock gates and the spare cells.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../flow/config.mk
SPEED_DIR := $(PROJECT_DIR)/speed/

export FUNC_SDC = $(PROJECT_DIR)/constraints/func_1200.sdc

# release 1.1's die and core, so that the pins, pin order and abstract stay as the chip has them
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 203.634 135.810
export CORE_AREA = 2.214 1.890 201.420 133.920

# placement
export POST_GLOBAL_PLACE_TCL = $(SPEED_DIR)place_post.tcl

# the memory clock gates stand where release 1.1 had the memories' leaf buffers
export PRE_CTS_TCL = $(SPEED_DIR)cts_pre.tcl
export POST_CTS_TCL = $(SPEED_DIR)cts_post.tcl
