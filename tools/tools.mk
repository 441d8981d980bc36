SYNTHESIS = gatesyn
LAYOUT = /usr/local/bin/laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# the layout flow runs its OpenROAD steps in the layout tool
LAYOUT_FLOW_TOOLS = OPENROAD_EXE=$(LAYOUT)

# synthesis: netlist, stages and hints for the equivalence check, reports
$(SYNTH_NETLIST): $(STAMPS)/synth.sum | $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	  $(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# a script of OpenROAD commands, run by the layout tool
run_layout_script = $(LAYOUT) -exit -no_init $(1)
