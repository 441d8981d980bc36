# The compact part's layout: the stock flow in a flow variant of its own, with the compact part's die, memory
# arrangement and pins, and the speed grade's hooks for the memory clock gates and the spare cells.
# COMPACT_ARRANGEMENT=split and COMPACT_ROWS=441 select the other arrangement and the smaller core; a trial of
# either goes to a variant of its own (e.g. COMPACT_VARIANT=compact_split), so that it leaves the part's alone.

COMPACT_ARRANGEMENT ?= paired
COMPACT_ROWS ?= 449
COMPACT_VARIANT ?= compact
COMPACT_RESULTS = $(BUILD)/results/asap7/$(DESIGN)/$(COMPACT_VARIANT)
COMPACT_LOGS = $(BUILD)/logs/asap7/$(DESIGN)/$(COMPACT_VARIANT)
COMPACT_REPORTS = $(BUILD)/reports/asap7/$(DESIGN)/$(COMPACT_VARIANT)
COMPACT_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/compact/config.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=$(COMPACT_VARIANT) \
  COMPACT_ARRANGEMENT=$(COMPACT_ARRANGEMENT) COMPACT_ROWS=$(COMPACT_ROWS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(COMPACT_NETLIST) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
  $(LAYOUT_FLOW_TOOLS) -o $(CURDIR)/$(COMPACT_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(COMPACT_RESULTS)/1_2_yosys.sdc

$(COMPACT_RESULTS):
	mkdir -p $@

$(COMPACT_RESULTS)/1_2_yosys.v: $(COMPACT_NETLIST) | $(COMPACT_RESULTS)
	if ! cmp -s $< $@; then cp $< $@; rm -f $(COMPACT_RESULTS)/1_synth.odb; fi

$(STAMPS)/$(COMPACT_VARIANT)_flow_sdc.sum: FORCE
	$(call content_stamp,flow/flow.sdc $(COMPACT_FUNC_SDC))

$(COMPACT_RESULTS)/1_2_yosys.sdc: $(STAMPS)/$(COMPACT_VARIANT)_flow_sdc.sum | $(COMPACT_RESULTS)
	cp flow/flow.sdc $@
	rm -f $(COMPACT_RESULTS)/1_synth.odb

# the arrangement and the core's rows are settings of the make call, kept in a file so that a change of either
# restarts the variant at its floorplan
COMPACT_SETTINGS = $(STAMPS)/$(COMPACT_VARIANT)_settings.txt
$(COMPACT_SETTINGS): FORCE
	@mkdir -p $(STAMPS)
	@echo "arrangement $(COMPACT_ARRANGEMENT) rows $(COMPACT_ROWS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(STAMPS)/$(COMPACT_VARIANT)_hooks_%.sum
COMPACT_HOOKS_2_1_floorplan = compact/config.mk flow/config.mk compact/floorplan.tcl compact/footprint.tcl \
  flow/footprint.tcl compact/arrangement.tcl flow/scan_swap.tcl $(COMPACT_SETTINGS)
COMPACT_HOOKS_2_2_floorplan_macro = compact/macros.tcl compact/arrangement.tcl compact/macro_rules.tcl compact/tapcell_post.tcl
COMPACT_HOOKS_2_4_floorplan_pdn = flow/pdn.tcl compact/pdn_post.tcl
COMPACT_HOOKS_3_3_place_gp = speed/place_post.tcl flow/place_post.tcl flow/scan_stitch.tcl speed/spares.tcl
COMPACT_HOOKS_4_1_cts = speed/cts_pre.tcl speed/cts_post.tcl
COMPACT_HOOKS_5_2_route = compact/route_post.tcl
COMPACT_HOOKS_6_report = flow/final_pre.tcl
COMPACT_STAGES = $(STAGES) 5_2_route

$(STAMPS)/$(COMPACT_VARIANT)_hooks_%.sum: FORCE
	$(call content_stamp,$(COMPACT_HOOKS_$*))

$(STAMPS)/$(COMPACT_VARIANT)_hooks_2_1_floorplan.sum: $(COMPACT_SETTINGS)

$(COMPACT_RESULTS)/.hooks_%: $(STAMPS)/$(COMPACT_VARIANT)_hooks_%.sum | $(COMPACT_RESULTS)
	rm -f $(COMPACT_RESULTS)/$*.odb $(COMPACT_LOGS)/$*.log
	touch $@

COMPACT_FLOW_INPUTS = $(COMPACT_RESULTS)/1_2_yosys.v $(COMPACT_RESULTS)/1_2_yosys.sdc \
  $(foreach stage,$(COMPACT_STAGES),$(COMPACT_RESULTS)/.hooks_$(stage))

# any target of the stock flow, e.g. make compact-flow-place
.PHONY: compact-flow-%
compact-flow-%: $(COMPACT_FLOW_INPUTS)
	$(COMPACT_FLOW) $*

# settings that the scripts outside the flow read from the flow's configuration
COMPACT_SETTING = $(lastword $(shell sed -n 's/^export $(1) *?*= *//p' flow/config.mk compact/config.mk))
COMPACT_RULE_VARS = STRAP_PITCH=$(call COMPACT_SETTING,STRAP_PITCH) STRAP_OFFSET=$(call COMPACT_SETTING,STRAP_OFFSET) \
  STRAP_WIDTH=$(call COMPACT_SETTING,STRAP_WIDTH) KEEPOUT_SIZE=$(call COMPACT_SETTING,KEEPOUT_SIZE)

# Continuous integration: synthesis and the flow through placement, held to the memories' rules, the flow's
# checks after global placement, the floorplan and scan targets, and the spare cells. The layout check reads the
# legalized placement, because global placement still lets a few cells overlap the keep-out beside the memory
# next to it.
COMPACT_PLACED_DEF = $(BUILD)/$(COMPACT_VARIANT)_placed.def
.PHONY: compact-ci-flow
compact-ci-flow: $(COMPACT_FLOW_INPUTS)
	$(COMPACT_FLOW) place
	DB=$(COMPACT_RESULTS)/2_floorplan.odb $(COMPACT_RULE_VARS) $(call run_layout_script,compact/check_macros.tcl) \
	  > $(COMPACT_LOGS)/check_macros.log 2>&1; \
	  status=$$?; grep "^FAIL\|^macro rules" $(COMPACT_LOGS)/check_macros.log; [ $$status = 0 ]
	for checks in grid placement; do \
	  DB=$(COMPACT_RESULTS)/$$( [ $$checks = grid ] && echo 2_floorplan || echo 3_3_place_gp ).odb CHECKS=$$checks \
	  SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=flow/flow.sdc FUNC_SDC=$(COMPACT_FUNC_SDC) \
	    $(call run_layout_script,flow/ci_checks.tcl) > $(COMPACT_LOGS)/ci_checks_$$checks.log 2>&1; \
	  status=$$?; grep "^FAIL\|failures" $(COMPACT_LOGS)/ci_checks_$$checks.log; [ $$status = 0 ] || exit 1; \
	done
	DB=$(COMPACT_RESULTS)/3_place.odb DEF=$(COMPACT_PLACED_DEF) $(call run_layout_script,flow/write_def.tcl) \
	  > $(COMPACT_LOGS)/write_placed_def.log 2>&1
	python3 flow/check_layout.py $(COMPACT_PLACED_DEF) --netlist $(COMPACT_NETLIST) --config compact/config.mk
	python3 speed/spares.py --name spare_cells_placed --def $(COMPACT_PLACED_DEF) \
	  --table $(COMPACT_DIR)/$(COMPACT_VARIANT)_spares_placed.txt
	$(MAKE) --no-print-directory compact-test-macro-rules

# the memories' rules on the floorplan, also on a database given as MACRO_DB
MACRO_DB ?= $(COMPACT_RESULTS)/2_floorplan.odb
.PHONY: compact-check-macros
compact-check-macros:
	DB=$(MACRO_DB) $(COMPACT_RULE_VARS) $(call run_layout_script,compact/check_macros.tcl) > $(COMPACT_LOGS)/check_macros.log 2>&1; \
	  status=$$?; grep "^FAIL\|^macro rules" $(COMPACT_LOGS)/check_macros.log; [ $$status = 0 ]

# the pins of a placed arrangement against release 1.1's by edge and order, since the pins do not move after the
# floorplan; compact-check-pins compares the part's final layout
.PHONY: compact-check-pins-placed
compact-check-pins-placed: final $(BUILD)/final.def compact-flow-place
	DB=$(COMPACT_RESULTS)/3_place.odb DEF=$(COMPACT_PLACED_DEF) $(call run_layout_script,flow/write_def.tcl) \
	  > $(COMPACT_LOGS)/write_placed_def.log 2>&1
	python3 checks/pin_compare.py --name compact_pins $(BUILD)/final.def $(COMPACT_PLACED_DEF)

# the memories' rules seen to fail on copies of the floorplan with one memory moved
.PHONY: compact-test-macro-rules
compact-test-macro-rules:
	$(COMPACT_RULE_VARS) python3 tests/layout/test_macro_rules.py --floorplan $(COMPACT_RESULTS)/2_floorplan.odb \
	  --arrangement $(COMPACT_ARRANGEMENT) --layout "$(CHECK_LAYOUT)" --work $(BUILD)/tests/$(COMPACT_VARIANT)_macros

# Global route of the placed design, before the clock tree, with the platform's layer adjustment as the flow's
# own global route has it. The arrangements and core sizes are compared on it.
COMPACT_ROUTED_DB = $(COMPACT_RESULTS)/3_global_route.odb
COMPACT_ROUTE_VARS = LAYOUT_THREADS=$(LAYOUT_THREADS) ROUTING_ADJUSTMENT=0.25 \
  MIN_ROUTING_LAYER=$(call COMPACT_SETTING,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call COMPACT_SETTING,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call COMPACT_SETTING,MIN_CLK_ROUTING_LAYER)
.PHONY: compact-global-route
compact-global-route: compact-flow-place
	$(MAKE) --no-print-directory $(COMPACT_ROUTED_DB)

$(COMPACT_ROUTED_DB): $(COMPACT_RESULTS)/3_place.odb compact/global_route.tcl
	DB=$< ROUTED_DB=$@ CONGESTION_REPORT=$(COMPACT_REPORTS)/global_route_congestion.rpt $(COMPACT_ROUTE_VARS) \
	  $(call run_layout_script,compact/global_route.tcl) > $(COMPACT_LOGS)/global_route.log 2>&1 \
	  || { tail -20 $(COMPACT_LOGS)/global_route.log; exit 1; }
	grep "GRT-0018\|GRT-0096\|GRT-0101" $(COMPACT_LOGS)/global_route.log

# timing of a saved stage by class, setup at the slow corner and hold at the fast one, e.g.
# make compact-stage-report STAGE=3_global_route; from the tree on (4_1_cts, 5_1_grt) the clocks are propagated
# and the port budgets count from the registers' mean arrival
.PHONY: compact-stage-report
compact-stage-report:
	for corner in slow fast; do \
	  DB=$(COMPACT_RESULTS)/$(STAGE).odb SDC=flow/flow.sdc FUNC_SDC=$(COMPACT_FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner \
	    PERIOD_CUT_PS=76 $(if $(filter 3_global_route 5_%,$(STAGE)),ROUTED=1) \
	    $(if $(filter 4_% 5_%,$(STAGE)),CLOCK_TREE_BUILT=1) \
	    $(call run_layout_script,compact/stage_report.tcl) > $(COMPACT_LOGS)/report_$(STAGE)_$$corner.log 2>&1 \
	    || { tail -5 $(COMPACT_LOGS)/report_$(STAGE)_$$corner.log; exit 1; }; \
	  grep "setup wns\|hold wns\|^cells\|^class\|^endpoint classes\|^hold classes\|^memory paths\|^  " \
	    $(COMPACT_LOGS)/report_$(STAGE)_$$corner.log; \
	done

# runs/compact_paired.png or runs/compact_split.png, generated here from the placed DEF of the arrangement, with
# the cells that its global route left over capacity
.PHONY: compact-picture
compact-picture: flow/layout_picture.py compact-global-route
	DB=$(COMPACT_RESULTS)/3_place.odb DEF=$(COMPACT_PLACED_DEF) $(call run_layout_script,flow/write_def.tcl) \
	  > $(COMPACT_LOGS)/write_placed_def.log 2>&1
	$(PYTHON_EXE) flow/layout_picture.py $(COMPACT_PLACED_DEF) --lef $(PICTURE_LEFS) \
	  --image runs/compact_$(COMPACT_ARRANGEMENT).png --width 1000 \
	  --congestion $(COMPACT_REPORTS)/global_route_congestion.rpt > $(COMPACT_DIR)/$(COMPACT_VARIANT)_picture.log

# The part's layout to GDS. As for the other releases, the stock flow is called only when one of its inputs has
# changed, since it merges the GDS again at every call.
.PHONY: compact-final compact-views
compact-final: $(COMPACT_FLOW_INPUTS)
	$(COMPACT_FLOW) finish
	$(MAKE) --no-print-directory $(COMPACT_DEF)

COMPACT_LAYOUT_DONE = $(STAMPS)/layout_$(COMPACT_VARIANT).done
$(COMPACT_LAYOUT_DONE): $(COMPACT_FLOW_INPUTS)
	$(COMPACT_FLOW) finish
	touch $@

# the DEF keeps the routing obstructions that the final report drops
COMPACT_DEF = $(BUILD)/$(COMPACT_VARIANT)_final.def
$(COMPACT_DEF): $(COMPACT_RESULTS)/6_final.odb flow/write_def.tcl
	DB=$(COMPACT_RESULTS)/6_final.odb DEF=$@ $(call run_layout_script,flow/write_def.tcl) \
	  > $(COMPACT_LOGS)/write_def.log 2>&1

# hand-off views with the 1.1 GHz part's constraints, and the spare cells' table
COMPACT_VIEWS = $(COMPACT_DIR)/views
COMPACT_VIEWS_DONE = $(STAMPS)/views_$(COMPACT_VARIANT).done

$(STAMPS)/views_$(COMPACT_VARIANT).sum: FORCE | $(COMPACT_LAYOUT_DONE) $(COMPACT_DEF)
	$(call content_stamp,$(call view_inputs,$(COMPACT_RESULTS),$(COMPACT_DEF)) speed/spares.py)

$(COMPACT_VIEWS_DONE): $(STAMPS)/views_$(COMPACT_VARIANT).sum
	$(call write_views,$(COMPACT_RESULTS),$(COMPACT_DEF),$(COMPACT_VIEWS),$(COMPACT_DIR)/views_logs)
	python3 speed/spares.py --name spare_cells --def $(COMPACT_DEF) --table $(COMPACT_VIEWS)/$(DESIGN)_spares.txt
	touch $@

compact-views: $(COMPACT_VIEWS_DONE)

# runs/compact.png, generated here from the part's final DEF with the spare cells marked
.PHONY: compact-picture-final
compact-picture-final: flow/layout_picture.py $(COMPACT_DEF)
	$(PYTHON_EXE) flow/layout_picture.py $(COMPACT_DEF) --lef $(PICTURE_LEFS) --image runs/compact.png --width 1000 \
	  --mark 'spare_*' --mark-label "spare cells" > $(COMPACT_DIR)/picture.log

# the project's checks on the part's final layout, as on the speed grade's, with the memories counted in the
# power ratios as in releases 1.2 to 1.5
COMPACT_CHECKS_BUILD = build/checks_compact
COMPACT_CHECK_VARS = FINAL_NETLIST=$(COMPACT_RESULTS)/6_final.v FINAL_DB=$(COMPACT_RESULTS)/6_final.odb \
  FINAL_SPEF=$(COMPACT_RESULTS)/6_final.spef CHECKS_BUILD=$(COMPACT_CHECKS_BUILD) VIEWS=$(COMPACT_VIEWS) \
  SCAN_RECORD=$(COMPACT_LOGS)/3_3_place_gp.log FINAL_INPUTS=
COMPACT_POWER_FLAGS = --memories counted --period-ns $(COMPACT_PERIOD_NS) --sdc $(COMPACT_FUNC_SDC) \
  --idle-unclocked tracker.memory.memory/clk

.PHONY: compact-check-layout compact-check-equiv compact-check-scan compact-check-xprop compact-check-power \
  compact-views-power compact-check-vt compact-check-gating compact-check-spares compact-check-tracker-clear \
  compact-clock-report compact-abstract-trial compact-check-pins compact-check-macros-final

compact-check-layout:
	python3 flow/check_layout.py $(COMPACT_DEF) --netlist $(COMPACT_NETLIST) --config $(COMPACT_FLOW_CONFIG)

# equivalence with the compact RTL, guided by the stages of its synthesis
compact-check-equiv:
	$(CHECK_TOOLS) python3 checks/equivalence.py --name equivalence_compact --netlist $(COMPACT_RESULTS)/6_final.v \
	  --stages $(COMPACT_SYNTH_DIR)/stages --rtl $(COMPACT_RTL_FILES) --out $(COMPACT_CHECKS_BUILD)/equivalence_final

compact-check-scan:
	$(MAKE) --no-print-directory $(COMPACT_CHECK_VARS) check-scan-final

compact-check-xprop:
	$(MAKE) --no-print-directory $(COMPACT_CHECK_VARS) check-xprop-final

compact-check-vt:
	$(MAKE) --no-print-directory $(COMPACT_CHECK_VARS) check-vt

compact-check-power:
	$(MAKE) --no-print-directory $(COMPACT_CHECK_VARS) POWER_FLAGS="$(COMPACT_POWER_FLAGS)" check-power

compact-views-power: compact-check-power
	$(MAKE) --no-print-directory $(COMPACT_CHECK_VARS) VIEWS_POWER_FROM= views-power

compact-check-gating:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/clock_gating.py --name clock_gating_compact \
	  --netlist $(COMPACT_RESULTS)/6_final.v --memory-clocks 14

compact-check-spares:
	python3 speed/spares.py --name spare_cells --def $(COMPACT_DEF) --table $(COMPACT_CHECKS_BUILD)/spares.txt

# the clear sweep on the compact RTL and on the final netlist
compact-check-tracker-clear:
	$(MAKE) --no-print-directory CHECKS_BUILD=$(COMPACT_CHECKS_BUILD) TRACKER_CLEAR_RTL="$(COMPACT_RTL_FILES)" \
	  check-tracker-clear
	$(MAKE) --no-print-directory $(COMPACT_CHECK_VARS) check-tracker-clear-final

compact-clock-report:
	for mode in func shift; do \
	  DB=$(COMPACT_RESULTS)/6_final.odb SDC=constraints/$$mode.sdc SPEF=$(COMPACT_RESULTS)/6_final.spef MODE=$$mode \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout_script,flow/clock_report.tcl) \
	    > $(COMPACT_DIR)/clock_report_$$mode.log 2>&1 || exit 1; \
	  sed -n '/^clock report/,$$p' $(COMPACT_DIR)/clock_report_$$mode.log | grep -v '^\[\|^$$'; \
	done

compact-abstract-trial:
	$(MAKE) --no-print-directory FINAL_INPUTS= TRIAL_ABSTRACT=$(COMPACT_VIEWS)/$(DESIGN).lef \
	  TRIAL_DIR=$(COMPACT_DIR)/abstract_trial abstract-trial

# the part's pins against release 1.1's by edge and order
compact-check-pins:
	python3 checks/pin_compare.py --name compact_pins $(BUILD)/final.def $(COMPACT_DEF)

# the memories' rules on the final layout
compact-check-macros-final:
	$(MAKE) --no-print-directory MACRO_DB=$(COMPACT_RESULTS)/6_final.odb compact-check-macros

COMPACT_FINAL_CHECKS = compact-check-layout compact-check-equiv compact-check-scan compact-check-xprop \
  compact-check-power compact-views-power compact-check-vt compact-check-gating compact-check-spares \
  compact-check-tracker-clear compact-clock-report compact-abstract-trial compact-check-pins \
  check-capture-gap-compact compact-check-macros-final

# The capture gap check reads only the compact RTL, so it is left out here and CI's compact step builds no layout.
$(filter-out check-capture-gap-compact,$(COMPACT_FINAL_CHECKS)): release-build-1.6

# timing margins of the part's final layout by class, endpoint class and port group, with its clock insertion
# delay, on its own sign-off parasitics, extracted into a folder of their own; the speed grade's sessions are made
# directly, since its margins target waits for the speed grade's build
COMPACT_MARGINS = build/compact_margins
COMPACT_MARGIN_SESSIONS = $(foreach corner,SS TT FF,$(COMPACT_MARGINS)/func_$(corner).tsv)
.PHONY: compact-margins
compact-margins: release-build-1.6 $(call extract_done,$(COMPACT_NAME))
	$(MAKE) --no-print-directory $(COMPACT_MARGIN_SESSIONS) SPEED_MARGINS=$(COMPACT_MARGINS) \
	  SPEED_MARGINS_NETLIST=$(COMPACT_RESULTS)/6_final.v SPEED_MARGINS_FUNC_SDC=$(COMPACT_FUNC_SDC) \
	  $(foreach corner,SS TT FF,SPEED_MARGINS_SPEF_$(corner)=$(call extracted_spef,$(COMPACT_NAME),$(corner))) \
	  SPEED_MARGINS_EXTRACTS="$(call extract_done,$(COMPACT_NAME))"
	python3 speed/margins.py --top-rtl rtl/$(DESIGN).v --out $(COMPACT_MARGINS)/margins.rst $(COMPACT_MARGIN_SESSIONS)

# the part's margins by class beside release 1.2's (the 1.1 GHz part at the same period) and release 1.5's (the
# 1.2 GHz part at 833 ps), setup at SS and hold at FF, each layout on its own sign-off parasitics, extracted into a
# folder of its own; a record, not a release check, since it reads the extractions of three configurations
COMPACT_BESIDE = build/compact_beside
COMPACT_BESIDE_EXTRACTS = $(call extract_done,$(ECO_NAME)) $(call extract_done,$(RESET_READ_NAME)) \
  $(call extract_done,$(COMPACT_NAME))
compact_beside_sessions = $(foreach corner,SS FF,$(COMPACT_BESIDE)/$(1)/func_$(corner).tsv)
.PHONY: compact-margins-beside
compact-margins-beside: release-build-1.2 release-build-1.5 release-build-1.6 $(COMPACT_BESIDE_EXTRACTS)
	$(MAKE) --no-print-directory $(call compact_beside_sessions,release_1_6) \
	  SPEED_MARGINS=$(COMPACT_BESIDE)/release_1_6 SPEED_MARGINS_NETLIST=$(COMPACT_RESULTS)/6_final.v \
	  SPEED_MARGINS_FUNC_SDC=$(COMPACT_FUNC_SDC) \
	  $(foreach corner,SS FF,SPEED_MARGINS_SPEF_$(corner)=$(call extracted_spef,$(COMPACT_NAME),$(corner))) \
	  SPEED_MARGINS_EXTRACTS="$(call extract_done,$(COMPACT_NAME))"
	$(MAKE) --no-print-directory $(call compact_beside_sessions,release_1_2) \
	  SPEED_MARGINS=$(COMPACT_BESIDE)/release_1_2 SPEED_MARGINS_NETLIST=$(ECO_RESULTS)/6_final.v \
	  SPEED_MARGINS_FUNC_SDC=$(FUNC_SDC) \
	  $(foreach corner,SS FF,SPEED_MARGINS_SPEF_$(corner)=$(call extracted_spef,$(ECO_NAME),$(corner))) \
	  SPEED_MARGINS_EXTRACTS="$(call extract_done,$(ECO_NAME))"
	$(MAKE) --no-print-directory $(call compact_beside_sessions,release_1_5) \
	  SPEED_MARGINS=$(COMPACT_BESIDE)/release_1_5 SPEED_MARGINS_NETLIST=$(RESET_READ_RESULTS)/6_final.v \
	  SPEED_MARGINS_FUNC_SDC=$(SPEED_FUNC_SDC) \
	  $(foreach corner,SS FF,SPEED_MARGINS_SPEF_$(corner)=$(call extracted_spef,$(RESET_READ_NAME),$(corner))) \
	  SPEED_MARGINS_EXTRACTS="$(call extract_done,$(RESET_READ_NAME))"
	python3 speed/margins.py --top-rtl rtl/$(DESIGN).v --out $(COMPACT_BESIDE)/margins.rst \
	  --label "release 1.6" $(call compact_beside_sessions,release_1_6) \
	  --beside "release 1.2" $(call compact_beside_sessions,release_1_2) \
	  --beside "release 1.5" $(call compact_beside_sessions,release_1_5)

# Power of the part's final layout by unit and by clock gate, for the power check's three runs at SS and TT, from
# a session that repeats the check's own, with the rows held to the check's totals; each gate's changes by cycle
# come from a dump of its registers' outputs over the check's window. BREAKDOWN_FROM=folder reads the layout, RTL
# and power check of another build folder, laid out as build/ is, and makes and writes nothing there.
BREAKDOWN_FROM ?=
COMPACT_BREAKDOWN = $(COMPACT_DIR)/power_breakdown
breakdown_input = $(if $(BREAKDOWN_FROM),$(patsubst build/%,$(BREAKDOWN_FROM)/%,$(1)),$(1))
COMPACT_POWER_REPORT = $(COMPACT_CHECKS_BUILD)/power/typical/quarter.power

.PHONY: compact-power-breakdown compact-power-activity
compact-power-breakdown: $(if $(BREAKDOWN_FROM),,compact-power-activity)
	$(CHECK_TOOLS) CHECK_THREADS=$(NUM_CORES) python3 checks/power_breakdown.py --name power_breakdown_compact \
	  --netlist $(call breakdown_input,$(COMPACT_RESULTS)/6_final.v) \
	  --db $(call breakdown_input,$(COMPACT_RESULTS)/6_final.odb) \
	  --spef $(call breakdown_input,$(COMPACT_RESULTS)/6_final.spef) --sdc $(COMPACT_FUNC_SDC) \
	  --def $(call breakdown_input,$(COMPACT_DEF)) --lef $(PICTURE_LEFS) --rtl $(call breakdown_input,$(COMPACT_RTL)) \
	  --activity $(call breakdown_input,$(COMPACT_CHECKS_BUILD)/power) --period-ns $(COMPACT_PERIOD_NS) \
	  --threads $(NUM_CORES) --out $(COMPACT_BREAKDOWN)

# the power check's activity and reports, made by the check when they are missing or older than the layout
compact-power-activity: release-build-1.6
	$(MAKE) --no-print-directory $(COMPACT_POWER_REPORT)

$(COMPACT_POWER_REPORT): $(addprefix $(COMPACT_RESULTS)/6_final.,odb v spef)
	$(MAKE) --no-print-directory compact-check-power
