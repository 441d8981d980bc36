SYNTHESIS = gatesyn
LAYOUT = /usr/local/bin/laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# the layout flow runs its OpenROAD steps in the layout tool
LAYOUT_FLOW_TOOLS = OPENROAD_EXE=$(LAYOUT)

# synthesis of RTL files into a folder: netlist, stages and hints for the equivalence check, reports
synthesize = DESIGN_NAME=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
  $(SYNTHESIS) tools/synth.tcl $(1) $(FUNC_SDC) $(2) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }; \
  grep -h "FLOW-040" $(1)/synth.log

$(SYNTH_NETLIST): $(STAMPS)/synth.sum | $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# a script of OpenROAD commands, run by the layout tool
run_layout_script = $(LAYOUT) -exit -no_init $(1)
