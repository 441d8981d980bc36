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
	python3 speed/design.py design.json $(SPEED_RTL) $@ --period-ns $(SPEED_PERIOD_NS) --flow-config speed/config.mk \
	  --flow-sdc $(SPEED_FUNC_SDC)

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
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SPEED_NETLIST) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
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

# the stock flow called only when an input of the speed grade's flow has changed, as for release 1.1's layout
SPEED_LAYOUT_DONE = $(STAMPS)/layout_speed_1200.done
$(SPEED_LAYOUT_DONE): $(SPEED_FLOW_INPUTS)
	$(SPEED_FLOW) finish
	touch $@

# the DEF keeps the routing obstructions that the final report drops
SPEED_DEF = $(BUILD)/speed_final.def
$(SPEED_DEF): $(SPEED_RESULTS)/6_final.odb flow/write_def.tcl
	DB=$(SPEED_RESULTS)/6_final.odb DEF=$@ $(call run_layout_script,flow/write_def.tcl) > $(SPEED_LOGS)/write_def.log 2>&1

SPEED_PLACED_DEF = $(BUILD)/speed_global_placed.def

# hand-off views, with the spare cells' table
SPEED_VIEWS = $(SPEED_DIR)/views
.PHONY: speed-views
SPEED_VIEWS_DONE = $(STAMPS)/views_speed_1200.done

$(STAMPS)/views_speed_1200.sum: FORCE | $(SPEED_LAYOUT_DONE) $(SPEED_DEF)
	$(call content_stamp,$(call view_inputs,$(SPEED_RESULTS),$(SPEED_DEF),_1200) speed/spares.py)

$(SPEED_VIEWS_DONE): $(STAMPS)/views_speed_1200.sum
	$(call write_views,$(SPEED_RESULTS),$(SPEED_DEF),$(SPEED_VIEWS),$(SPEED_DIR)/views_logs,_1200)
	python3 speed/spares.py --name spare_cells --def $(SPEED_DEF) --table $(SPEED_VIEWS)/$(DESIGN)_spares.txt
	touch $@

speed-views: $(SPEED_VIEWS_DONE)

# the project's checks on the speed grade's layout
SPEED_CHECKS_BUILD = build/checks_speed
SPEED_CHECK_VARS = FINAL_NETLIST=$(SPEED_RESULTS)/6_final.v FINAL_DB=$(SPEED_RESULTS)/6_final.odb \
  FINAL_SPEF=$(SPEED_RESULTS)/6_final.spef CHECKS_BUILD=$(SPEED_CHECKS_BUILD) VIEWS=$(SPEED_VIEWS) \
  SCAN_RECORD=$(SPEED_LOGS)/3_3_place_gp.log FINAL_INPUTS=
SPEED_POWER_FLAGS = --memories counted --period-ns $(SPEED_PERIOD_NS) --sdc $(SPEED_FUNC_SDC) \
  --idle-unclocked tracker.memory.memory/clk

.PHONY: speed-check-layout speed-check-equiv speed-check-scan speed-check-xprop speed-check-power speed-views-power \
  speed-check-vt speed-check-gating speed-clock-report speed-abstract-trial speed-abstract-compare speed-check-spares \
  speed-check-tracker-clear speed-picture

speed-check-layout:
	python3 flow/check_layout.py $(SPEED_DEF) --netlist $(SPEED_NETLIST) --outline-of $(BUILD)/final.def

# equivalence with the speed grade's RTL, guided by the stages of its synthesis
speed-check-equiv:
	$(CHECK_TOOLS) python3 checks/equivalence.py --name equivalence_1200 --netlist $(SPEED_RESULTS)/6_final.v \
	  --stages $(SPEED_SYNTH_DIR)/stages --rtl $(SPEED_RTL_FILES) --out $(SPEED_CHECKS_BUILD)/equivalence_final

speed-check-scan:
	$(MAKE) --no-print-directory $(SPEED_CHECK_VARS) check-scan-final

speed-check-xprop:
	$(MAKE) --no-print-directory $(SPEED_CHECK_VARS) check-xprop-final

speed-check-vt:
	$(MAKE) --no-print-directory $(SPEED_CHECK_VARS) check-vt

speed-check-power:
	$(MAKE) --no-print-directory $(SPEED_CHECK_VARS) POWER_FLAGS="$(SPEED_POWER_FLAGS)" check-power

speed-views-power: speed-check-power
	$(MAKE) --no-print-directory $(SPEED_CHECK_VARS) VIEWS_POWER_FROM= views-power

speed-check-gating:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/clock_gating.py --name clock_gating_1200 \
	  --netlist $(SPEED_RESULTS)/6_final.v --memory-clocks 14

speed-check-spares:
	python3 speed/spares.py --name spare_cells --def $(SPEED_DEF) --table $(SPEED_CHECKS_BUILD)/spares.txt

# the clear sweep on the speed grade's RTL and on its final netlist
speed-check-tracker-clear:
	$(MAKE) --no-print-directory CHECKS_BUILD=$(SPEED_CHECKS_BUILD) TRACKER_CLEAR_RTL="$(SPEED_RTL_FILES)" check-tracker-clear
	$(MAKE) --no-print-directory $(SPEED_CHECK_VARS) check-tracker-clear-final

speed-clock-report:
	for mode in func shift; do \
	  DB=$(SPEED_RESULTS)/6_final.odb SDC=constraints/$${mode}_1200.sdc SPEF=$(SPEED_RESULTS)/6_final.spef MODE=$$mode \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout_script,flow/clock_report.tcl) > $(SPEED_DIR)/clock_report_$$mode.log 2>&1 \
	    || exit 1; \
	  sed -n '/^clock report/,$$p' $(SPEED_DIR)/clock_report_$$mode.log | grep -v '^\[\|^$$'; \
	done

speed-abstract-trial:
	$(MAKE) --no-print-directory FINAL_INPUTS= TRIAL_ABSTRACT=$(SPEED_VIEWS)/$(DESIGN).lef TRIAL_DIR=$(SPEED_DIR)/abstract_trial abstract-trial

# the chip has integrated release 1.1's abstract, and either part must fit it
speed-abstract-compare:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/abstract_compare.py --name abstract_compare_1200 \
	  $(VIEWS)/$(DESIGN).lef $(SPEED_VIEWS)/$(DESIGN).lef

SPEED_FINAL_CHECKS = speed-check-layout speed-check-equiv speed-check-scan speed-check-xprop speed-check-power \
  speed-views-power speed-check-vt speed-check-gating speed-check-spares speed-check-tracker-clear speed-clock-report \
  speed-abstract-trial speed-abstract-compare speed-margins
$(SPEED_FINAL_CHECKS): release-build-1.3

# runs/speed_1200.png is generated here from the speed grade's DEF, with the spare cells marked
speed-picture: flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $(SPEED_DEF) --lef $(PICTURE_LEFS) --image runs/speed_1200.png --width 1000 \
	  --mark 'spare_*' --mark-label "spare cells" > $(SPEED_DIR)/picture.log

# continuous integration: the speed grade through global placement, held to the floorplan and scan targets in
# release 1.1's outline
.PHONY: speed-ci-flow
speed-ci-flow: $(SPEED_FLOW_INPUTS)
	$(SPEED_FLOW) 3_3_place_gp
	for checks in grid placement; do \
	  DB=$(SPEED_RESULTS)/$$( [ $$checks = grid ] && echo 2_floorplan || echo 3_3_place_gp ).odb CHECKS=$$checks \
	  SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=flow/flow.sdc FUNC_SDC=$(SPEED_FUNC_SDC) \
	    $(call run_layout_script,flow/ci_checks.tcl) > $(SPEED_LOGS)/ci_checks_$$checks.log 2>&1; \
	  status=$$?; grep "^FAIL\|failures" $(SPEED_LOGS)/ci_checks_$$checks.log; [ $$status = 0 ] || exit 1; \
	done
	DB=$(SPEED_RESULTS)/3_3_place_gp.odb DEF=$(SPEED_PLACED_DEF) $(call run_layout_script,flow/write_def.tcl) \
	  > $(SPEED_LOGS)/write_placed_def.log 2>&1
	python3 flow/check_layout.py $(SPEED_PLACED_DEF) --netlist $(SPEED_NETLIST) --outline-of $(BUILD)/global_placed.def
	python3 speed/spares.py --name spare_cells_placed --def $(SPEED_PLACED_DEF) --table $(SPEED_DIR)/spares_placed.txt
# margins by class at 833 ps, with release 1.2's clock insertion delay beside
SPEED_MARGINS_REFERENCE_NETLIST = $(ECO_RESULTS)/6_final.v
SPEED_MARGINS_REFERENCE_SDC = $(FUNC_SDC)
SPEED_MARGINS_REFERENCE_SPEF_SS = $(call extracted_spef,$(ECO_NAME),SS)
SPEED_MARGINS_REFERENCE_SPEF_FF = $(call extracted_spef,$(ECO_NAME),FF)
SPEED_MARGINS_EXTRACTS ?= $(call extract_done,$(SPEED_NAME)) $(call extract_done,$(ECO_NAME))
SPEED_MARGINS_REFERENCE_LABEL = release 1.2
include speed/margins.mk

# timing of a saved stage by endpoint class, e.g. make speed-stage-report STAGE=3_place
STAGE ?= 3_place
.PHONY: speed-stage-report
speed-stage-report:
	DB=$(SPEED_RESULTS)/$(STAGE).odb SDC=$(SPEED_RESULTS)/$(STAGE).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(if $(filter 4_% 5_%,$(STAGE)),CLOCK_TREE_BUILT=1) $(if $(filter 5_%,$(STAGE)),ROUTED=1) \
	  $(call run_layout_script,speed/placement_report.tcl) > $(SPEED_LOGS)/report_$(STAGE).log 2>&1 \
	  || { tail -5 $(SPEED_LOGS)/report_$(STAGE).log; exit 1; }
	grep "setup wns\|^cells\|^class\|^endpoint classes" $(SPEED_LOGS)/report_$(STAGE).log
