# Release 1.2, memory clock gating: the RTL patch applied to a copy of rtl/ and synthesized, the ECO stage on
# release 1.1's final database, its views and its own sign-off configuration.

ECO_NAME = $(DESIGN)-memory_gating
ECO_DIR = build/eco
ECO_RTL = $(ECO_DIR)/rtl
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_DIR)/design.json

$(STAMPS)/eco_rtl.sum: FORCE
	$(call content_stamp,$(RTL_FILES) eco/memory_gating.patch eco/design.py design.json)

# the patch names its files as rtl/NAME, so it applies to the copy from the copy's parent folder
$(ECO_DIR)/design.json: $(STAMPS)/eco_rtl.sum
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL)
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < eco/memory_gating.patch
	python3 eco/design.py design.json $(ECO_RTL) $@

eco-synth: $(ECO_NETLIST) $(ECO_SYNTH_DIR)/cells.txt

$(STAMPS)/eco_synth.sum: FORCE
	$(call content_stamp,$(RTL_FILES) eco/memory_gating.patch tools/synth.tcl $(FUNC_SDC))

$(ECO_NETLIST): $(STAMPS)/eco_synth.sum $(ECO_DIR)/design.json
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

$(ECO_SYNTH_DIR)/cells.txt: $(ECO_NETLIST) flow/cell_counts.py
	python3 flow/cell_counts.py $(ECO_NETLIST) | tee $@

# the layout of release 1.2, its views and the project's checks on it; eco-final is the ECO stage
ECO_DEF = $(BUILD)/eco_final.def
ECO_VIEWS = $(ECO_DIR)/views
ECO_CHECKS_BUILD = build/checks_eco
ECO_CHECK_VARS = FINAL_NETLIST=$(ECO_RESULTS)/6_final.v FINAL_DB=$(ECO_RESULTS)/6_final.odb \
  FINAL_SPEF=$(ECO_RESULTS)/6_final.spef CHECKS_BUILD=$(ECO_CHECKS_BUILD) VIEWS=$(ECO_VIEWS) FINAL_INPUTS=

.PHONY: eco-picture eco-views eco-check-layout eco-check-equiv eco-check-scan eco-check-xprop eco-check-power eco-views-power \
  eco-check-vt eco-check-gating eco-clock-report eco-abstract-trial eco-abstract-compare

ECO_VIEWS_DONE = $(STAMPS)/views_memory_gating.done

$(STAMPS)/views_memory_gating.sum: FORCE | eco-final
	$(call content_stamp,$(call view_inputs,$(ECO_RESULTS),$(ECO_DEF)))

$(ECO_VIEWS_DONE): $(STAMPS)/views_memory_gating.sum
	$(call write_views,$(ECO_RESULTS),$(ECO_DEF),$(ECO_VIEWS),$(ECO_DIR)/views_logs)
	touch $@

eco-views: $(ECO_VIEWS_DONE)

eco-check-layout:
	python3 flow/check_layout.py $(ECO_DEF) --netlist $(ECO_NETLIST)

# equivalence with the patched RTL, guided by the stages of its synthesis
eco-check-equiv:
	$(CHECK_TOOLS) python3 checks/equivalence.py --name equivalence_memory_gating --netlist $(ECO_RESULTS)/6_final.v \
	  --stages $(ECO_SYNTH_DIR)/stages --rtl $(ECO_RTL_FILES) --out $(ECO_CHECKS_BUILD)/equivalence_final

eco-check-scan:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) check-scan-final

eco-check-xprop:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) check-xprop-final

eco-check-vt:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) check-vt

eco-check-power:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) POWER_FLAGS="--memories counted" check-power

eco-views-power: eco-check-power
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) VIEWS_POWER_FROM= views-power

eco-check-gating:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/clock_gating.py --name clock_gating_memory_gating \
	  --netlist $(ECO_RESULTS)/6_final.v --memory-clocks 14

eco-clock-report:
	for mode in func shift; do \
	  DB=$(ECO_RESULTS)/6_final.odb SDC=constraints/$$mode.sdc SPEF=$(ECO_RESULTS)/6_final.spef MODE=$$mode \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout_script,flow/clock_report.tcl) > $(ECO_DIR)/clock_report_$$mode.log 2>&1 \
	    || exit 1; \
	  sed -n '/^clock report/,$$p' $(ECO_DIR)/clock_report_$$mode.log | grep -v '^\[\|^$$'; \
	done

eco-abstract-trial:
	$(MAKE) --no-print-directory FINAL_INPUTS= TRIAL_ABSTRACT=$(ECO_VIEWS)/$(DESIGN).lef TRIAL_DIR=$(ECO_DIR)/abstract_trial abstract-trial

# the chip has integrated release 1.1's abstract, so release 1.2's must have the same pins and obstructions
eco-abstract-compare:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/abstract_compare.py --name abstract_compare \
	  $(VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef

ECO_FINAL_CHECKS = eco-check-layout eco-check-equiv eco-check-scan eco-check-xprop eco-check-power eco-views-power \
  eco-check-vt eco-check-gating eco-clock-report eco-abstract-trial eco-abstract-compare eco-margins
$(ECO_FINAL_CHECKS): release-build-1.2

# runs/memory_gating.png is generated here from the ECO's DEF, with the 14 memory clock gates framed
eco-picture: flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $(ECO_DEF) --lef $(PICTURE_LEFS) --image runs/memory_gating.png --width 1000 \
	  --mark '*.memory.*gate.gate' --mark-label "memory clock gates (14)" > $(ECO_DIR)/picture.log
