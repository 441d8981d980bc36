# Release 1.5's metal change on release 1.4's routed layout: pins moved to spare and tie cells, the old wiring cut
# only where a pin leaves its net, new wiring only for the new connections, and the stock flow's final report and
# GDS steps in the flow variant reset_read.

RESET_READ_VARIANT = reset_read
RESET_READ_RESULTS = $(BUILD)/results/asap7/$(DESIGN)/$(RESET_READ_VARIANT)
RESET_READ_LOGS = $(BUILD)/logs/asap7/$(DESIGN)/$(RESET_READ_VARIANT)
RESET_READ_WORK = $(RESET_READ_DIR)/layout
RESET_READ_DEF = $(BUILD)/reset_read_final.def

# new wiring stays on M2 and M3, the layers that the pins' own access needs
RESET_READ_BOTTOM_LAYER = M2
RESET_READ_TOP_LAYER = M3

# the settings of a metal change's scripts: $(call metal_change_env,WORK,LEF_VALUES,RESULTS)
metal_change_env = $(2) LAYOUT_THREADS=$(LAYOUT_THREADS) ECO_BOTTOM_LAYER=$(RESET_READ_BOTTOM_LAYER) \
  ECO_TOP_LAYER=$(RESET_READ_TOP_LAYER) CHANGES=$(1)/changes.txt \
  EDITED_DEF=$(1)/edited.def EDITED_NETLIST=$(1)/edited.v \
  CUT_DEF=$(1)/cut.def ROUTED_DEF=$(1)/routed.def ROUTE_DRC=$(1)/route_drc.rpt \
  SPLICED_DEF=$(1)/spliced.def ECO_DB=$(3)/6_1_fill.odb
RESET_READ_ENV = $(call metal_change_env,$(RESET_READ_WORK),$(BLOCK_ID_LEF_VALUES),$(RESET_READ_RESULTS))

RESET_READ_SCRIPTS = reset_read/edit.tcl reset_read/cut.py reset_read/route.tcl reset_read/splice.py eco/block_id_load.tcl

.PHONY: reset-read-final reset-read-start

reset-read-final: $(RESET_READ_DEF)

# the change is made only on the layout whose metal was released as release 1.4
RESET_READ_START_CHECK = python3 checks/layout_digest.py --name reset_read_start --check $(RELEASE_DIGESTS) \
  --release 1.4 --build build

reset-read-start: $(BLOCK_ID_VIEWS_DONE)
	$(RESET_READ_START_CHECK)

$(STAMPS)/reset_read_layout.sum: FORCE | reset-read-start
	$(call content_stamp,$(BLOCK_ID_DEF) $(BLOCK_ID_RESULTS)/6_final.sdc $(RESET_READ_SCRIPTS) speed/config.mk \
	  flow/final_pre.tcl)

# The stage of a metal change, $(call metal_change,PREFIX), from the variables PREFIX_WORK, _RESULTS, _LOGS, _ENV,
# _EDIT (the edit script), _START_DEF, _START_SDC, _FLOW and _VARIANT: the edit, the cut, the route of the new
# branches, the splice, and the stock flow's final report and GDS.
define metal_change
	rm -rf $($(1)_WORK) $($(1)_RESULTS) $($(1)_LOGS)
	mkdir -p $($(1)_WORK) $($(1)_RESULTS) $($(1)_LOGS)
	START_DEF=$($(1)_START_DEF) $($(1)_ENV) $(call run_layout_script,$($(1)_EDIT)) \
	  > $($(1)_LOGS)/edit.log 2>&1 || { tail -20 $($(1)_LOGS)/edit.log; exit 1; }
	grep "^reset read:" $($(1)_LOGS)/edit.log | grep -v " -> "
	$($(1)_ENV) sh -c 'python3 reset_read/cut.py $$EDITED_DEF $$CHANGES $$CUT_DEF \
	  --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS' > $($(1)_LOGS)/cut.log || { cat $($(1)_LOGS)/cut.log; exit 1; }
	cat $($(1)_LOGS)/cut.log
	$($(1)_ENV) $(call run_layout_script,reset_read/route.tcl) \
	  > $($(1)_LOGS)/route.log 2>&1 || { tail -20 $($(1)_LOGS)/route.log; exit 1; }
	grep "^reset read:" $($(1)_LOGS)/route.log
	grep -q "^reset read: router left 0 violations" $($(1)_LOGS)/route.log
	python3 reset_read/splice.py $($(1)_WORK)/cut.def $($(1)_WORK)/routed.def $($(1)_WORK)/changes.txt \
	  $($(1)_WORK)/spliced.def > $($(1)_LOGS)/splice.log || { cat $($(1)_LOGS)/splice.log; exit 1; }
	cat $($(1)_LOGS)/splice.log
	$($(1)_ENV) $(call run_layout_script,eco/block_id_load.tcl) \
	  > $($(1)_LOGS)/load.log 2>&1 || { tail -20 $($(1)_LOGS)/load.log; exit 1; }
	cp $($(1)_START_SDC) $($(1)_RESULTS)/6_1_fill.sdc
	cp $($(1)_START_SDC) $($(1)_RESULTS)/6_final.sdc
	$($(1)_FLOW) FLOW_VARIANT=$($(1)_VARIANT) do-6_report do-gds
endef

RESET_READ_EDIT = reset_read/edit.tcl
RESET_READ_START_DEF = $(BLOCK_ID_DEF)
RESET_READ_START_SDC = $(BLOCK_ID_RESULTS)/6_final.sdc
RESET_READ_FLOW = $(SPEED_FLOW)

$(RESET_READ_RESULTS)/6_final.gds: $(STAMPS)/reset_read_layout.sum
	$(call metal_change,RESET_READ)

# the DEF keeps the routing obstructions that the final report drops
$(RESET_READ_DEF): $(RESET_READ_RESULTS)/6_final.gds flow/write_def.tcl
	DB=$(RESET_READ_RESULTS)/6_final.odb DEF=$@ $(call run_layout_script,flow/write_def.tcl) \
	  > $(RESET_READ_LOGS)/write_def.log 2>&1

# hand-off views, with the spare cells' table marking the used ones
RESET_READ_VIEWS = $(RESET_READ_DIR)/views
.PHONY: reset-read-views
RESET_READ_VIEWS_DONE = $(STAMPS)/views_reset_read.done

$(STAMPS)/views_reset_read.sum: FORCE | reset-read-final
	$(call content_stamp,$(call view_inputs,$(RESET_READ_RESULTS),$(RESET_READ_DEF),_1200) speed/spares.py)

$(RESET_READ_VIEWS_DONE): $(STAMPS)/views_reset_read.sum
	$(call write_views,$(RESET_READ_RESULTS),$(RESET_READ_DEF),$(RESET_READ_VIEWS),$(RESET_READ_DIR)/views_logs,_1200)
	python3 speed/spares.py --name spare_cells --def $(RESET_READ_DEF) --table $(RESET_READ_VIEWS)/$(DESIGN)_spares.txt
	touch $@

reset-read-views: $(RESET_READ_VIEWS_DONE)

# the project's checks on release 1.5's layout, as on release 1.4's
RESET_READ_CHECKS_BUILD = build/checks_reset_read
RESET_READ_CHECK_VARS = FINAL_NETLIST=$(RESET_READ_RESULTS)/6_final.v FINAL_DB=$(RESET_READ_RESULTS)/6_final.odb \
  FINAL_SPEF=$(RESET_READ_RESULTS)/6_final.spef CHECKS_BUILD=$(RESET_READ_CHECKS_BUILD) VIEWS=$(RESET_READ_VIEWS) \
  SCAN_RECORD=$(SPEED_LOGS)/3_3_place_gp.log FINAL_INPUTS=

.PHONY: reset-read-check-layout reset-read-check-equiv reset-read-check-scan reset-read-check-xprop \
  reset-read-check-power reset-read-views-power reset-read-check-vt reset-read-check-gating reset-read-check-spares \
  reset-read-check-tracker-clear reset-read-clock-report reset-read-abstract-trial reset-read-abstract-compare \
  reset-read-timing reset-read-check-masks reset-read-picture

reset-read-check-layout:
	python3 flow/check_layout.py $(RESET_READ_DEF) --netlist $(SPEED_NETLIST) --outline-of $(BUILD)/final.def

# equivalence with the resynthesized patched RTL, guided by the stages of that synthesis
reset-read-check-equiv:
	$(CHECK_TOOLS) python3 checks/equivalence.py --name equivalence_reset_read --netlist $(RESET_READ_RESULTS)/6_final.v \
	  --stages $(RESET_READ_SYNTH_DIR)/stages --rtl $(RESET_READ_RTL_FILES) --out $(RESET_READ_CHECKS_BUILD)/equivalence_final

reset-read-check-scan:
	$(MAKE) --no-print-directory $(RESET_READ_CHECK_VARS) check-scan-final

reset-read-check-xprop:
	$(MAKE) --no-print-directory $(RESET_READ_CHECK_VARS) check-xprop-final

reset-read-check-vt:
	$(MAKE) --no-print-directory $(RESET_READ_CHECK_VARS) check-vt

reset-read-check-power:
	$(MAKE) --no-print-directory $(RESET_READ_CHECK_VARS) POWER_FLAGS="$(SPEED_POWER_FLAGS)" check-power

reset-read-views-power: reset-read-check-power
	$(MAKE) --no-print-directory $(RESET_READ_CHECK_VARS) VIEWS_POWER_FROM= views-power

reset-read-check-gating:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/clock_gating.py --name clock_gating_reset_read \
	  --netlist $(RESET_READ_RESULTS)/6_final.v --memory-clocks 14

reset-read-check-spares:
	python3 speed/spares.py --name spare_cells --def $(RESET_READ_DEF) --table $(RESET_READ_CHECKS_BUILD)/spares.txt

reset-read-check-tracker-clear:
	$(MAKE) --no-print-directory CHECKS_BUILD=$(RESET_READ_CHECKS_BUILD) TRACKER_CLEAR_RTL="$(RESET_READ_RTL_FILES)" \
	  check-tracker-clear
	$(MAKE) --no-print-directory $(RESET_READ_CHECK_VARS) check-tracker-clear-final

reset-read-clock-report:
	for mode in func shift; do \
	  DB=$(RESET_READ_RESULTS)/6_final.odb SDC=constraints/$${mode}_1200.sdc SPEF=$(RESET_READ_RESULTS)/6_final.spef \
	    MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout_script,flow/clock_report.tcl) \
	    > $(RESET_READ_DIR)/clock_report_$$mode.log 2>&1 || exit 1; \
	  sed -n '/^clock report/,$$p' $(RESET_READ_DIR)/clock_report_$$mode.log | grep -v '^\[\|^$$'; \
	done

reset-read-abstract-trial:
	$(MAKE) --no-print-directory FINAL_INPUTS= TRIAL_ABSTRACT=$(RESET_READ_VIEWS)/$(DESIGN).lef \
	  TRIAL_DIR=$(RESET_READ_DIR)/abstract_trial abstract-trial

reset-read-abstract-compare:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/abstract_compare.py --name abstract_compare_reset_read \
	  $(VIEWS)/$(DESIGN).lef $(RESET_READ_VIEWS)/$(DESIGN).lef

# setup at SS and hold at FF of the gate's enable and of bits 0 and 1, the release before the change beside the
# release after it, each on its own sign-off parasitics, extracted into a folder of its own:
# $(call reset_read_timing,VARIANT:CONFIG VARIANT:CONFIG,SDC,FOLDER)
define reset_read_timing
	for release in $(1); do \
	  for corner in SS FF; do \
	    variant=$${release%%:*}; name=$${release#*:}; log=$(3)/timing_$${variant}_$$corner.log; \
	    CORNER=$$corner DB=$(BUILD)/results/asap7/$(DESIGN)/$$variant/6_final.odb \
	      SPEF=$(call extracted_spef,$$name,$$corner) SDC=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(call run_layout_script,reset_read/timing.tcl) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep "^reset read timing" $$log | sed "s/^reset read timing/$$variant $$corner/"; \
	  done; \
	done
endef

RESET_READ_TIMED = $(BLOCK_ID_VARIANT):$(BLOCK_ID_NAME) $(RESET_READ_VARIANT):$(RESET_READ_NAME)
reset-read-timing: $(call extract_done,$(BLOCK_ID_NAME)) $(call extract_done,$(RESET_READ_NAME))
	$(call reset_read_timing,$(RESET_READ_TIMED),$(SPEED_FUNC_SDC),$(RESET_READ_DIR))

# the masks that the change leaves alone are those of the configuration's [frozen] layers, M1 and every base layer
RESET_READ_HELD_LAYERS = M1 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
reset-read-check-masks:
	$(PYTHON_EXE) checks/mask_compare.py --name masks_reset_read $(BLOCK_ID_VIEWS)/$(DESIGN).gds \
	  $(RESET_READ_VIEWS)/$(DESIGN).gds --expect-unchanged "$(RESET_READ_HELD_LAYERS)" --threads $(NUM_CORES)

# runs/reset_read.png is generated here from release 1.5's DEF, with the spare cluster that the change uses
reset-read-picture: flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $(RESET_READ_DEF) --lef $(PICTURE_LEFS) --image runs/reset_read.png \
	  --width 1000 --mark 'spare_48_*' --mark-label "spare cluster 48" > $(RESET_READ_DIR)/picture.log

RESET_READ_FINAL_CHECKS = reset-read-check-layout reset-read-check-equiv reset-read-check-scan reset-read-check-xprop \
  reset-read-check-power reset-read-views-power reset-read-check-vt reset-read-check-gating reset-read-check-spares \
  reset-read-check-tracker-clear reset-read-clock-report reset-read-abstract-trial reset-read-abstract-compare \
  reset-read-timing reset-read-check-masks test-reset-read-start check-capture-gap check-capture-gap-block-id \
  reset-read-fault test-reset-read-fault
$(filter reset-read-check-% reset-read-views-power reset-read-clock-report reset-read-abstract-% reset-read-timing \
  test-reset-read-start,$(RESET_READ_FINAL_CHECKS)): release-build-1.5

# the start check is seen to fail on release 1.4's final DEF with one spare cell moved by a site
RESET_READ_START_TEST = $(RESET_READ_DIR)/start_test
.PHONY: test-reset-read-start
test-reset-read-start:
	rm -rf $(RESET_READ_START_TEST)
	mkdir -p $(RESET_READ_START_TEST)/flow/results/asap7/$(DESIGN)/$(BLOCK_ID_VARIANT) $(RESET_READ_START_TEST)/block_id/views
	ln -s $(CURDIR)/$(BLOCK_ID_VIEWS)/$(DESIGN).gds $(RESET_READ_START_TEST)/block_id/views/$(DESIGN).gds
	for file in 6_final.gds 6_final.odb; do \
	  ln -s $(CURDIR)/$(BLOCK_ID_RESULTS)/$$file $(RESET_READ_START_TEST)/flow/results/asap7/$(DESIGN)/$(BLOCK_ID_VARIANT)/$$file; \
	done
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(- spare_50_tie \S+ \+ PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, 1); \
	  open(sys.argv[2], "w").write(moved)' $(BLOCK_ID_DEF) $(RESET_READ_START_TEST)/flow/block_id_final.def
	! cmp -s $(BLOCK_ID_DEF) $(RESET_READ_START_TEST)/flow/block_id_final.def
	if python3 checks/layout_digest.py --name reset_read_start --check $(RELEASE_DIGESTS) --release 1.4 \
	    --build $(RESET_READ_START_TEST) > $(RESET_READ_START_TEST)/check.log 2>&1; then \
	  echo "FAIL test_reset_read_start: the start check passed a moved spare cell"; exit 1; \
	fi
	grep "^FAIL" $(RESET_READ_START_TEST)/check.log
	echo "PASS test_reset_read_start: the start check fails on release 1.4's DEF with spare_50_tie moved"
