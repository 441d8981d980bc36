# Release 1.4's metal change on release 1.3's routed layout: spare cells connected, only the changed nets routed
# with every other wire held, and the stock flow's final report and GDS steps in the flow variant block_id.

BLOCK_ID_VARIANT = block_id
BLOCK_ID_RESULTS = $(BUILD)/results/asap7/$(DESIGN)/$(BLOCK_ID_VARIANT)
BLOCK_ID_LOGS = $(BUILD)/logs/asap7/$(DESIGN)/$(BLOCK_ID_VARIANT)
BLOCK_ID_WORK = $(BLOCK_ID_DIR)/layout
BLOCK_ID_DEF = $(BUILD)/block_id_final.def

# signals stay on M2 and M3, so that the change reaches no metal above the spare cells' neighbourhood
BLOCK_ID_BOTTOM_LAYER = M2
BLOCK_ID_TOP_LAYER = M3

BLOCK_ID_LEFS = TECH_LEF SC_LEF ADDITIONAL_LEFS
BLOCK_ID_LEF_VALUES = $(shell $(SPEED_FLOW) $(addprefix print-,$(BLOCK_ID_LEFS)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1="\2"/p')
BLOCK_ID_ENV = $(BLOCK_ID_LEF_VALUES) LAYOUT_THREADS=$(LAYOUT_THREADS) ECO_BOTTOM_LAYER=$(BLOCK_ID_BOTTOM_LAYER) \
  ECO_TOP_LAYER=$(BLOCK_ID_TOP_LAYER) CHANGED_NETS=$(BLOCK_ID_WORK)/changed_nets.txt \
  EDITED_DEF=$(BLOCK_ID_WORK)/edited.def EDITED_NETLIST=$(BLOCK_ID_WORK)/edited.v \
  ROUTED_DEF=$(BLOCK_ID_WORK)/routed.def ROUTE_DRC=$(BLOCK_ID_WORK)/route_drc.rpt \
  SPLICED_DEF=$(BLOCK_ID_WORK)/spliced.def ECO_DB=$(BLOCK_ID_RESULTS)/6_1_fill.odb

BLOCK_ID_SCRIPTS = eco/block_id_edit.tcl eco/block_id_route.tcl eco/block_id_splice.py eco/block_id_load.tcl

.PHONY: block-id-final block-id-start

block-id-final: $(BLOCK_ID_DEF)

# the change is made only on the layout whose base layers were released
block-id-start: $(SPEED_VIEWS_DONE)
	$(ECO_START_CHECK)

$(STAMPS)/block_id_layout.sum: FORCE | block-id-start
	$(call content_stamp,$(SPEED_DEF) $(SPEED_RESULTS)/6_final.sdc $(BLOCK_ID_SCRIPTS) speed/config.mk flow/final_pre.tcl)

$(BLOCK_ID_RESULTS)/6_final.gds: $(STAMPS)/block_id_layout.sum
	rm -rf $(BLOCK_ID_WORK) $(BLOCK_ID_RESULTS) $(BLOCK_ID_LOGS)
	mkdir -p $(BLOCK_ID_WORK) $(BLOCK_ID_RESULTS) $(BLOCK_ID_LOGS)
	START_DEF=$(SPEED_DEF) $(BLOCK_ID_ENV) $(call run_layout_script,eco/block_id_edit.tcl) \
	  > $(BLOCK_ID_LOGS)/edit.log 2>&1 || { tail -20 $(BLOCK_ID_LOGS)/edit.log; exit 1; }
	grep "^block id: [0-9]" $(BLOCK_ID_LOGS)/edit.log
	$(BLOCK_ID_ENV) $(call run_layout_script,eco/block_id_route.tcl) \
	  > $(BLOCK_ID_LOGS)/route.log 2>&1 || { tail -20 $(BLOCK_ID_LOGS)/route.log; exit 1; }
	grep "^block id:" $(BLOCK_ID_LOGS)/route.log
	grep -q "^block id: router left 0 violations" $(BLOCK_ID_LOGS)/route.log
	python3 eco/block_id_splice.py $(BLOCK_ID_WORK)/edited.def $(BLOCK_ID_WORK)/routed.def \
	  $(BLOCK_ID_WORK)/changed_nets.txt $(BLOCK_ID_WORK)/spliced.def
	$(BLOCK_ID_ENV) $(call run_layout_script,eco/block_id_load.tcl) \
	  > $(BLOCK_ID_LOGS)/load.log 2>&1 || { tail -20 $(BLOCK_ID_LOGS)/load.log; exit 1; }
	cp $(SPEED_RESULTS)/6_final.sdc $(BLOCK_ID_RESULTS)/6_1_fill.sdc
	cp $(SPEED_RESULTS)/6_final.sdc $(BLOCK_ID_RESULTS)/6_final.sdc
	$(SPEED_FLOW) FLOW_VARIANT=$(BLOCK_ID_VARIANT) do-6_report do-gds

# the DEF keeps the routing obstructions that the final report drops
$(BLOCK_ID_DEF): $(BLOCK_ID_RESULTS)/6_final.gds flow/write_def.tcl
	DB=$(BLOCK_ID_RESULTS)/6_final.odb DEF=$@ $(call run_layout_script,flow/write_def.tcl) \
	  > $(BLOCK_ID_LOGS)/write_def.log 2>&1

# hand-off views, with the spare cells' table marking the used ones
BLOCK_ID_VIEWS = $(BLOCK_ID_DIR)/views
.PHONY: block-id-views
BLOCK_ID_VIEWS_DONE = $(STAMPS)/views_block_id.done

$(STAMPS)/views_block_id.sum: FORCE | block-id-final
	$(call content_stamp,$(call view_inputs,$(BLOCK_ID_RESULTS),$(BLOCK_ID_DEF),_1200) speed/spares.py)

$(BLOCK_ID_VIEWS_DONE): $(STAMPS)/views_block_id.sum
	$(call write_views,$(BLOCK_ID_RESULTS),$(BLOCK_ID_DEF),$(BLOCK_ID_VIEWS),$(BLOCK_ID_DIR)/views_logs,_1200)
	python3 speed/spares.py --name spare_cells --def $(BLOCK_ID_DEF) --table $(BLOCK_ID_VIEWS)/$(DESIGN)_spares.txt
	touch $@

block-id-views: $(BLOCK_ID_VIEWS_DONE)

# the project's checks on release 1.4's layout, as on release 1.3's
BLOCK_ID_CHECKS_BUILD = build/checks_block_id
BLOCK_ID_CHECK_VARS = FINAL_NETLIST=$(BLOCK_ID_RESULTS)/6_final.v FINAL_DB=$(BLOCK_ID_RESULTS)/6_final.odb \
  FINAL_SPEF=$(BLOCK_ID_RESULTS)/6_final.spef CHECKS_BUILD=$(BLOCK_ID_CHECKS_BUILD) VIEWS=$(BLOCK_ID_VIEWS) \
  SCAN_RECORD=$(SPEED_LOGS)/3_3_place_gp.log FINAL_INPUTS=

.PHONY: block-id-check-layout block-id-check-equiv block-id-check-scan block-id-check-xprop block-id-check-power \
  block-id-views-power block-id-check-vt block-id-check-gating block-id-check-spares block-id-check-tracker-clear \
  block-id-clock-report block-id-abstract-trial block-id-abstract-compare block-id-margins block-id-timing

block-id-check-layout:
	python3 flow/check_layout.py $(BLOCK_ID_DEF) --netlist $(SPEED_NETLIST) --outline-of $(BUILD)/final.def

# equivalence with the resynthesized patched RTL, guided by the stages of that synthesis
block-id-check-equiv:
	$(CHECK_TOOLS) python3 checks/equivalence.py --name equivalence_block_id --netlist $(BLOCK_ID_RESULTS)/6_final.v \
	  --stages $(BLOCK_ID_SYNTH_DIR)/stages --rtl $(BLOCK_ID_RTL_FILES) --out $(BLOCK_ID_CHECKS_BUILD)/equivalence_final

block-id-check-scan:
	$(MAKE) --no-print-directory $(BLOCK_ID_CHECK_VARS) check-scan-final

block-id-check-xprop:
	$(MAKE) --no-print-directory $(BLOCK_ID_CHECK_VARS) check-xprop-final

block-id-check-vt:
	$(MAKE) --no-print-directory $(BLOCK_ID_CHECK_VARS) check-vt

block-id-check-power:
	$(MAKE) --no-print-directory $(BLOCK_ID_CHECK_VARS) POWER_FLAGS="$(SPEED_POWER_FLAGS)" check-power

block-id-views-power: block-id-check-power
	$(MAKE) --no-print-directory $(BLOCK_ID_CHECK_VARS) VIEWS_POWER_FROM= views-power

block-id-check-gating:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/clock_gating.py --name clock_gating_block_id \
	  --netlist $(BLOCK_ID_RESULTS)/6_final.v --memory-clocks 14

block-id-check-spares:
	python3 speed/spares.py --name spare_cells --def $(BLOCK_ID_DEF) --table $(BLOCK_ID_CHECKS_BUILD)/spares.txt

block-id-check-tracker-clear:
	$(MAKE) --no-print-directory CHECKS_BUILD=$(BLOCK_ID_CHECKS_BUILD) TRACKER_CLEAR_RTL="$(BLOCK_ID_RTL_FILES)" \
	  check-tracker-clear
	$(MAKE) --no-print-directory $(BLOCK_ID_CHECK_VARS) check-tracker-clear-final

block-id-clock-report:
	for mode in func shift; do \
	  DB=$(BLOCK_ID_RESULTS)/6_final.odb SDC=constraints/$${mode}_1200.sdc SPEF=$(BLOCK_ID_RESULTS)/6_final.spef \
	    MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout_script,flow/clock_report.tcl) \
	    > $(BLOCK_ID_DIR)/clock_report_$$mode.log 2>&1 || exit 1; \
	  sed -n '/^clock report/,$$p' $(BLOCK_ID_DIR)/clock_report_$$mode.log | grep -v '^\[\|^$$'; \
	done

block-id-abstract-trial:
	$(MAKE) --no-print-directory FINAL_INPUTS= TRIAL_ABSTRACT=$(BLOCK_ID_VIEWS)/$(DESIGN).lef TRIAL_DIR=$(BLOCK_ID_DIR)/abstract_trial \
	  abstract-trial

block-id-abstract-compare:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/abstract_compare.py --name abstract_compare_block_id \
	  $(VIEWS)/$(DESIGN).lef $(BLOCK_ID_VIEWS)/$(DESIGN).lef

# margins by class beside release 1.3's, both on their own sign-off parasitics, each extracted into a folder of its own
BLOCK_ID_TIMING_EXTRACTS = $(call extract_done,$(SPEED_NAME)) $(call extract_done,$(BLOCK_ID_NAME))
block-id-margins: $(BLOCK_ID_TIMING_EXTRACTS)
	$(MAKE) --no-print-directory speed-margins SPEED_MARGINS=build/block_id_margins SPEED_MARGINS_CORNERS="SS FF" \
	  SPEED_MARGINS_NETLIST=$(BLOCK_ID_RESULTS)/6_final.v \
	  SPEED_MARGINS_SPEF_SS=$(call extracted_spef,$(BLOCK_ID_NAME),SS) \
	  SPEED_MARGINS_SPEF_FF=$(call extracted_spef,$(BLOCK_ID_NAME),FF) \
	  SPEED_MARGINS_REFERENCE_NETLIST=$(SPEED_RESULTS)/6_final.v SPEED_MARGINS_REFERENCE_SDC=$(SPEED_FUNC_SDC) \
	  SPEED_MARGINS_REFERENCE_SPEF_SS=$(call extracted_spef,$(SPEED_NAME),SS) \
	  SPEED_MARGINS_REFERENCE_SPEF_FF=$(call extracted_spef,$(SPEED_NAME),FF) \
	  SPEED_MARGINS_REFERENCE_LABEL="release 1.3" SPEED_MARGINS_EXTRACTS="$(BLOCK_ID_TIMING_EXTRACTS)"

# setup at SS and hold at FF of the select's path and of each flop that it reaches, release 1.3 beside release 1.4
block-id-timing: $(BLOCK_ID_TIMING_EXTRACTS)
	for release in speed_1200:$(SPEED_NAME) $(BLOCK_ID_VARIANT):$(BLOCK_ID_NAME); do \
	  for corner in SS FF; do \
	    variant=$${release%%:*}; name=$${release#*:}; log=$(BLOCK_ID_DIR)/timing_$${variant}_$$corner.log; \
	    CORNER=$$corner DB=$(BUILD)/results/asap7/$(DESIGN)/$$variant/6_final.odb \
	      SPEF=$(call extracted_spef,$$name,$$corner) SDC=$(SPEED_FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(call run_layout_script,eco/block_id_timing.tcl) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep "^block id timing" $$log | sed "s/^block id timing/$$variant $$corner/"; \
	  done; \
	done

BLOCK_ID_FINAL_CHECKS = block-id-check-layout block-id-check-equiv block-id-check-scan block-id-check-xprop \
  block-id-check-power block-id-views-power block-id-check-vt block-id-check-gating block-id-check-spares \
  block-id-check-tracker-clear block-id-clock-report block-id-abstract-trial block-id-abstract-compare \
  block-id-margins block-id-timing block-id-check-masks
$(BLOCK_ID_FINAL_CHECKS): release-build-1.4

# the masks that the change leaves alone are those of the configuration's [frozen] layers and every base layer
BLOCK_ID_HELD_LAYERS = M1 V7 M8 V8 M9
.PHONY: block-id-check-masks
block-id-check-masks:
	$(PYTHON_EXE) checks/mask_compare.py --name masks_block_id $(SPEED_VIEWS)/$(DESIGN).gds $(BLOCK_ID_VIEWS)/$(DESIGN).gds \
	  --expect-unchanged "$(BLOCK_ID_HELD_LAYERS)" --threads $(NUM_CORES)

# runs/block_id.png is generated here from release 1.4's DEF, with the three spare clusters that the change uses
.PHONY: block-id-picture
block-id-picture: flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $(BLOCK_ID_DEF) --lef $(PICTURE_LEFS) --image runs/block_id.png --width 1000 \
	  --mark 'spare_4[589]_*' --mark-label "spare clusters 45, 48 and 49" > $(BLOCK_ID_DIR)/picture.log
