# Release 1.7's metal change on release 1.2's routed layout: one input of acknowledge_gate's enable moved from the
# retimed core reset to a tie-low net, with release 1.5's cut, route and splice, and the stock flow's final report
# and GDS steps in the flow variant reset_read_1100.

RESET_READ_1100_VARIANT = reset_read_1100
RESET_READ_1100_RESULTS = $(BUILD)/results/asap7/$(DESIGN)/$(RESET_READ_1100_VARIANT)
RESET_READ_1100_LOGS = $(BUILD)/logs/asap7/$(DESIGN)/$(RESET_READ_1100_VARIANT)
RESET_READ_1100_WORK = $(RESET_READ_1100_DIR)/layout
RESET_READ_1100_DEF = $(BUILD)/reset_read_1100_final.def

RESET_READ_1100_LEF_VALUES = $(shell $(LAYOUT_FLOW) $(addprefix print-,$(BLOCK_ID_LEFS)) \
  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1="\2"/p')
RESET_READ_1100_ENV = $(call metal_change_env,$(RESET_READ_1100_WORK),$(RESET_READ_1100_LEF_VALUES),$(RESET_READ_1100_RESULTS))
RESET_READ_1100_EDIT = reset_read_1100/edit.tcl
RESET_READ_1100_START_DEF = $(ECO_DEF)
RESET_READ_1100_START_SDC = $(ECO_RESULTS)/6_final.sdc
RESET_READ_1100_FLOW = $(LAYOUT_FLOW)
RESET_READ_1100_SCRIPTS = $(RESET_READ_1100_EDIT) reset_read/cut.py reset_read/route.tcl reset_read/splice.py \
  eco/block_id_load.tcl

.PHONY: reset-read-1100-final reset-read-1100-start reset-read-1100-views

reset-read-1100-final: $(RESET_READ_1100_DEF)

# the change is made only on the layout released as release 1.2
RESET_READ_1100_START_CHECK = python3 checks/layout_digest.py --name reset_read_1100_start --check $(RELEASE_DIGESTS) \
  --release 1.2 --build build

reset-read-1100-start: $(ECO_VIEWS_DONE)
	$(RESET_READ_1100_START_CHECK)

$(STAMPS)/reset_read_1100_layout.sum: FORCE | reset-read-1100-start
	$(call content_stamp,$(ECO_DEF) $(ECO_RESULTS)/6_final.sdc $(RESET_READ_1100_SCRIPTS) flow/config.mk \
	  flow/final_pre.tcl)

$(RESET_READ_1100_RESULTS)/6_final.gds: $(STAMPS)/reset_read_1100_layout.sum
	$(call metal_change,RESET_READ_1100)

# the DEF keeps the routing obstructions that the final report drops
$(RESET_READ_1100_DEF): $(RESET_READ_1100_RESULTS)/6_final.gds flow/write_def.tcl
	DB=$(RESET_READ_1100_RESULTS)/6_final.odb DEF=$@ $(call run_layout_script,flow/write_def.tcl) \
	  > $(RESET_READ_1100_LOGS)/write_def.log 2>&1

# hand-off views, as release 1.2's
RESET_READ_1100_VIEWS = $(RESET_READ_1100_DIR)/views
RESET_READ_1100_VIEW_LOGS = $(RESET_READ_1100_DIR)/views_logs
RESET_READ_1100_VIEWS_DONE = $(STAMPS)/views_reset_read_1100.done

$(STAMPS)/views_reset_read_1100.sum: FORCE | reset-read-1100-final
	$(call content_stamp,$(call view_inputs,$(RESET_READ_1100_RESULTS),$(RESET_READ_1100_DEF)))

$(RESET_READ_1100_VIEWS_DONE): $(STAMPS)/views_reset_read_1100.sum
	$(call write_views,$(RESET_READ_1100_RESULTS),$(RESET_READ_1100_DEF),$(RESET_READ_1100_VIEWS),$(RESET_READ_1100_VIEW_LOGS))
	touch $@

reset-read-1100-views: $(RESET_READ_1100_VIEWS_DONE)

# the project's checks on release 1.7's layout, as on release 1.2's
RESET_READ_1100_CHECKS_BUILD = build/checks_reset_read_1100
RESET_READ_1100_CHECK_VARS = FINAL_NETLIST=$(RESET_READ_1100_RESULTS)/6_final.v \
  FINAL_DB=$(RESET_READ_1100_RESULTS)/6_final.odb FINAL_SPEF=$(RESET_READ_1100_RESULTS)/6_final.spef \
  CHECKS_BUILD=$(RESET_READ_1100_CHECKS_BUILD) VIEWS=$(RESET_READ_1100_VIEWS) FINAL_INPUTS=

.PHONY: reset-read-1100-check-layout reset-read-1100-check-equiv reset-read-1100-check-scan \
  reset-read-1100-check-xprop reset-read-1100-check-power reset-read-1100-views-power reset-read-1100-check-vt \
  reset-read-1100-check-gating reset-read-1100-clock-report reset-read-1100-abstract-trial \
  reset-read-1100-abstract-compare reset-read-1100-timing reset-read-1100-check-masks reset-read-1100-picture

# the utilization is that of release 1.1's netlist, which the placement comes from
reset-read-1100-check-layout:
	python3 flow/check_layout.py $(RESET_READ_1100_DEF) --netlist $(SYNTH_NETLIST) --outline-of $(ECO_DEF)

# equivalence with the resynthesized patched RTL, guided by the stages of that synthesis
reset-read-1100-check-equiv:
	$(CHECK_TOOLS) python3 checks/equivalence.py --name equivalence_reset_read_1100 \
	  --netlist $(RESET_READ_1100_RESULTS)/6_final.v --stages $(RESET_READ_1100_SYNTH_DIR)/stages \
	  --rtl $(RESET_READ_1100_RTL_FILES) --out $(RESET_READ_1100_CHECKS_BUILD)/equivalence_final

reset-read-1100-check-scan:
	$(MAKE) --no-print-directory $(RESET_READ_1100_CHECK_VARS) check-scan-final

reset-read-1100-check-xprop:
	$(MAKE) --no-print-directory $(RESET_READ_1100_CHECK_VARS) check-xprop-final

reset-read-1100-check-vt:
	$(MAKE) --no-print-directory $(RESET_READ_1100_CHECK_VARS) check-vt

reset-read-1100-check-power:
	$(MAKE) --no-print-directory $(RESET_READ_1100_CHECK_VARS) POWER_FLAGS="--memories counted" check-power

reset-read-1100-views-power: reset-read-1100-check-power
	$(MAKE) --no-print-directory $(RESET_READ_1100_CHECK_VARS) VIEWS_POWER_FROM= views-power

reset-read-1100-check-gating:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/clock_gating.py --name clock_gating_reset_read_1100 \
	  --netlist $(RESET_READ_1100_RESULTS)/6_final.v --memory-clocks 14

reset-read-1100-clock-report:
	for mode in func shift; do \
	  log=$(RESET_READ_1100_DIR)/clock_report_$$mode.log; \
	  DB=$(RESET_READ_1100_RESULTS)/6_final.odb SDC=constraints/$$mode.sdc SPEF=$(RESET_READ_1100_RESULTS)/6_final.spef \
	    MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout_script,flow/clock_report.tcl) > $$log 2>&1 || exit 1; \
	  sed -n '/^clock report/,$$p' $$log | grep -v '^\[\|^$$'; \
	done

reset-read-1100-abstract-trial:
	$(MAKE) --no-print-directory FINAL_INPUTS= TRIAL_ABSTRACT=$(RESET_READ_1100_VIEWS)/$(DESIGN).lef \
	  TRIAL_DIR=$(RESET_READ_1100_DIR)/abstract_trial abstract-trial

# the chip has integrated release 1.2's abstract, which release 1.7 replaces
reset-read-1100-abstract-compare:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/abstract_compare.py --name abstract_compare_reset_read_1100 \
	  $(ECO_VIEWS)/$(DESIGN).lef $(RESET_READ_1100_VIEWS)/$(DESIGN).lef

RESET_READ_1100_TIMED = $(ECO_VARIANT):$(ECO_NAME) $(RESET_READ_1100_VARIANT):$(RESET_READ_1100_NAME)
reset-read-1100-timing: $(call extract_done,$(ECO_NAME)) $(call extract_done,$(RESET_READ_1100_NAME))
	$(call reset_read_timing,$(RESET_READ_1100_TIMED),$(FUNC_SDC),$(RESET_READ_1100_DIR))

# the same masks held as in release 1.5's change
reset-read-1100-check-masks:
	$(PYTHON_EXE) checks/mask_compare.py --name masks_reset_read_1100 $(ECO_VIEWS)/$(DESIGN).gds \
	  $(RESET_READ_1100_VIEWS)/$(DESIGN).gds --expect-unchanged "$(RESET_READ_HELD_LAYERS)" --threads $(NUM_CORES)

# runs/reset_read_1100.png is generated here from release 1.7's DEF, with acknowledge_gate framed
reset-read-1100-picture: flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $(RESET_READ_1100_DEF) --lef $(PICTURE_LEFS) --image runs/reset_read_1100.png \
	  --width 1000 --mark 'registers.acknowledge_gate.gate' --mark-label "acknowledge_gate" \
	  > $(RESET_READ_1100_DIR)/picture.log

# the reset case's failure on release 1.2's RTL and the capture-gap check come from reset_read_1100/cases.mk and
# reset_read_1100/capture_gap.mk
RESET_READ_1100_FINAL_CHECKS = reset-read-1100-check-layout reset-read-1100-check-equiv reset-read-1100-check-scan \
  reset-read-1100-check-xprop reset-read-1100-check-power reset-read-1100-views-power reset-read-1100-check-vt \
  reset-read-1100-check-gating reset-read-1100-clock-report reset-read-1100-abstract-trial \
  reset-read-1100-abstract-compare reset-read-1100-timing reset-read-1100-check-masks \
  reset-read-1100-fault test-reset-read-1100-fault check-capture-gap-1100
$(filter reset-read-1100-check-% reset-read-1100-views-power reset-read-1100-clock-report \
  reset-read-1100-abstract-% reset-read-1100-timing,$(RESET_READ_1100_FINAL_CHECKS)): release-build-1.7
