# Release 1.3, the 1.2 GHz speed grade: release 1.2's RTL with the speed grade's own patch, synthesized and laid
# out anew at 833 ps in release 1.1's outline and pin map, with its views, checks and sign-off configuration.

SPEED_NAME = $(DESIGN)_1200
SPEED_PERIOD_NS = 0.833
SPEED_FUNC_SDC = constraints/func_1200.sdc
SPEED_DIR = build/speed
SPEED_RTL = $(SPEED_DIR)/rtl
SPEED_RTL_FILES = $(patsubst rtl/%,$(SPEED_RTL)/%,$(RTL_FILES))
SPEED_SYNTH_DIR = $(SPEED_DIR)/synth
SPEED_NETLIST = $(SPEED_SYNTH_DIR)/$(DESIGN).v
SPEED_PATCHES = eco/memory_gating.patch speed/speed_1200.patch

.PHONY: speed-rtl speed-synth

# both patches name their files as rtl/NAME, so they apply to the copy from the copy's parent folder
speed-rtl: $(SPEED_DIR)/design.json

$(STAMPS)/speed_rtl.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(SPEED_PATCHES) speed/design.py design.json)

$(SPEED_DIR)/design.json: $(STAMPS)/speed_rtl.sum
	rm -rf $(SPEED_RTL)
	mkdir -p $(SPEED_DIR)
	cp -r rtl $(SPEED_RTL)
	for patch in $(SPEED_PATCHES); do patch -p1 -d $(SPEED_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 speed/design.py design.json $(SPEED_RTL) $@ --period-ns $(SPEED_PERIOD_NS)

speed-synth: $(SPEED_NETLIST) $(SPEED_SYNTH_DIR)/cells.txt

$(STAMPS)/speed_synth.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(SPEED_PATCHES) tools/synth.tcl $(SPEED_FUNC_SDC))

$(SPEED_NETLIST): FUNC_SDC = $(SPEED_FUNC_SDC)
$(SPEED_NETLIST): $(STAMPS)/speed_synth.sum $(SPEED_DIR)/design.json
	mkdir -p $(SPEED_SYNTH_DIR)
	$(call synthesize,$(SPEED_SYNTH_DIR),$(SPEED_RTL_FILES))

$(SPEED_SYNTH_DIR)/cells.txt: $(SPEED_NETLIST) flow/cell_counts.py
	python3 flow/cell_counts.py $(SPEED_NETLIST) | tee $@

# the stock flow as for release 1.1, in a variant of its own with the speed grade's settings
SPEED_VARIANT = speed_1200
SPEED_RESULTS = $(BUILD)/results/asap7/$(DESIGN)/$(SPEED_VARIANT)
SPEED_LOGS = $(BUILD)/logs/asap7/$(DESIGN)/$(SPEED_VARIANT)
SPEED_REPORTS = $(BUILD)/reports/asap7/$(DESIGN)/$(SPEED_VARIANT)
SPEED_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/speed/config.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=$(SPEED_VARIANT) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SPEED_NETLIST) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  $(LAYOUT_FLOW_TOOLS) -o $(CURDIR)/$(SPEED_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(SPEED_RESULTS)/1_2_yosys.sdc

$(SPEED_RESULTS):
	mkdir -p $@

$(SPEED_RESULTS)/1_2_yosys.v: $(SPEED_NETLIST) | $(SPEED_RESULTS)
	if ! cmp -s $< $@; then cp $< $@; rm -f $(SPEED_RESULTS)/1_synth.odb; fi

$(STAMPS)/speed_flow_sdc.sum: FORCE
	$(call content_stamp,flow/flow.sdc $(SPEED_FUNC_SDC))

$(SPEED_RESULTS)/1_2_yosys.sdc: $(STAMPS)/speed_flow_sdc.sum | $(SPEED_RESULTS)
	cp flow/flow.sdc $@
	rm -f $(SPEED_RESULTS)/1_synth.odb

.PRECIOUS: $(STAMPS)/speed_hooks_%.sum
SPEED_HOOKS_2_1_floorplan = speed/config.mk flow/config.mk flow/footprint.tcl flow/scan_swap.tcl
SPEED_HOOKS_2_2_floorplan_macro = flow/macros.tcl
SPEED_HOOKS_2_4_floorplan_pdn = flow/pdn.tcl
SPEED_HOOKS_3_3_place_gp = speed/place_post.tcl flow/place_post.tcl flow/scan_stitch.tcl speed/spares.tcl
SPEED_HOOKS_4_1_cts = speed/cts_pre.tcl speed/cts_post.tcl
SPEED_HOOKS_6_report = flow/final_pre.tcl

$(STAMPS)/speed_hooks_%.sum: FORCE
	$(call content_stamp,$(SPEED_HOOKS_$*))

$(SPEED_RESULTS)/.hooks_%: $(STAMPS)/speed_hooks_%.sum | $(SPEED_RESULTS)
	rm -f $(SPEED_RESULTS)/$*.odb $(SPEED_LOGS)/$*.log
	touch $@

SPEED_FLOW_INPUTS = $(SPEED_RESULTS)/1_2_yosys.v $(SPEED_RESULTS)/1_2_yosys.sdc \
  $(foreach stage,$(STAGES),$(SPEED_RESULTS)/.hooks_$(stage))

# any target of the stock flow, e.g. make speed-flow-place or speed-flow-grt while closing
.PHONY: speed-final speed-flow-%
speed-flow-%: $(SPEED_FLOW_INPUTS)
	$(SPEED_FLOW) $*

speed-final: $(SPEED_FLOW_INPUTS)
	$(SPEED_FLOW) finish
	$(MAKE) --no-print-directory $(SPEED_DEF)

# the DEF keeps the routing obstructions that the final report drops
SPEED_DEF = $(BUILD)/speed_final.def
$(SPEED_DEF): $(SPEED_RESULTS)/6_final.odb flow/write_def.tcl
	DB=$(SPEED_RESULTS)/6_final.odb DEF=$@ $(call run_layout_script,flow/write_def.tcl) > $(SPEED_LOGS)/write_def.log 2>&1

SPEED_PLACED_DEF = $(BUILD)/speed_global_placed.def
.PHONY: speed-placed-def
speed-placed-def:
	DB=$(SPEED_RESULTS)/3_3_place_gp.odb DEF=$(SPEED_PLACED_DEF) $(call run_layout_script,flow/write_def.tcl) \
	  > $(SPEED_LOGS)/write_placed_def.log 2>&1
