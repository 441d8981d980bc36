# Block flow of blenheim_dpc: synthesis, layout through the stock flow with the project's own hooks,
# hand-off views and sign-off. The tools behind each step are named in tools/.

DESIGN = blenheim_dpc
NUM_CORES ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc

BUILD = build/flow
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
RESULTS = $(BUILD)/results/asap7/$(DESIGN)/base
LOGS = $(BUILD)/logs/asap7/$(DESIGN)/base
REPORTS = $(BUILD)/reports/asap7/$(DESIGN)/base
VIEWS = $(BUILD)/views
PYTHON_EXE ?= python3

# A stamp holds the checksums of its inputs and is rewritten only when they change, so that a step is redone
# for new content and never for a newer date alone. Its new copy has a name of its own in each make process, since
# the release run makes several releases at once.
STAMPS = $(BUILD)/stamps
define content_stamp
	@mkdir -p $(STAMPS)
	@new=$@.$$$$.new; sha256sum $(1) > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

include tools/tools.mk

.SECONDEXPANSION:

# cells that synthesis and repair leave alone: no scan twin (DFFHQx4), asynchronous or latch flops,
# flops outside LVT, and the platform's own list
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# The layout stages run on the releases' 8 threads whatever NUM_CORES is, since placement and routing can give
# another layout on another thread count, and every released database must rebuild to its committed digest.
LAYOUT_THREADS = 8

# What the checks of a final layout read is made by their prerequisite: release 1.1's build when they run on its
# layout. Another release's checks call them with FINAL_INPUTS= and have that release's build as a prerequisite of
# their own.
FINAL_INPUTS ?= release-build-1.1

# the stock flow, with the synthesized netlist taken as made so that no stage is redone for it
LAYOUT_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(DONT_USE)" \
  $(LAYOUT_FLOW_TOOLS) -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route final views views-power signoff ci-flow early check-placement clean-flow \
  clock-report check-layout-final picture

$(SYNTH_DIR) $(RESULTS):
	mkdir -p $@

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/cells.txt: $(SYNTH_NETLIST) flow/cell_counts.py
	python3 flow/cell_counts.py $(SYNTH_NETLIST) | tee $@

# The stock flow is told not to remake its netlist and constraints, so it does not see them change.
# A new input, or a new hook of a stage, removes that stage's database, and the flow restarts there.
$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) | $(RESULTS)
	if ! cmp -s $< $@; then cp $< $@; rm -f $(RESULTS)/1_synth.odb; fi

$(RESULTS)/1_2_yosys.sdc: $(STAMPS)/flow_sdc.sum | $(RESULTS)
	cp flow/flow.sdc $@
	rm -f $(RESULTS)/1_synth.odb

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/hooks_%.sum
$(STAMPS)/synth.sum: FORCE
	$(call content_stamp,tools/synth.tcl $(RTL_FILES) $(FUNC_SDC))

$(STAMPS)/flow_sdc.sum: FORCE
	$(call content_stamp,flow/flow.sdc $(FUNC_SDC))

$(STAMPS)/hooks_%.sum: FORCE
	$(call content_stamp,$(STAGE_HOOKS_$*))

STAGE_HOOKS_2_1_floorplan = flow/config.mk flow/floorplan.tcl flow/footprint.tcl flow/scan_swap.tcl
STAGE_HOOKS_2_2_floorplan_macro = flow/macros.tcl
STAGE_HOOKS_2_4_floorplan_pdn = flow/pdn.tcl
STAGE_HOOKS_3_3_place_gp = flow/place_post.tcl flow/scan_stitch.tcl
STAGE_HOOKS_4_1_cts = flow/cts_pre.tcl flow/cts_post.tcl
STAGE_HOOKS_6_report = flow/final_pre.tcl
STAGES = 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_3_place_gp 4_1_cts 6_report

$(RESULTS)/.hooks_%: $(STAMPS)/hooks_%.sum | $(RESULTS)
	rm -f $(RESULTS)/$*.odb $(LOGS)/$*.log
	touch $@

FLOW_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(foreach stage,$(STAGES),$(RESULTS)/.hooks_$(stage))

floorplan: $(FLOW_INPUTS)
	$(LAYOUT_FLOW) floorplan

place: $(FLOW_INPUTS)
	$(LAYOUT_FLOW) place
	$(MAKE) $(BUILD)/placed.def

$(BUILD)/placed.def: $(RESULTS)/3_place.odb flow/write_def.tcl
	DB=$(RESULTS)/3_place.odb DEF=$@ $(call run_layout_script,flow/write_def.tcl) > $(BUILD)/write_def.log 2>&1

cts: $(FLOW_INPUTS)
	$(LAYOUT_FLOW) cts

route: $(FLOW_INPUTS)
	$(LAYOUT_FLOW) route

final: $(FLOW_INPUTS)
	$(LAYOUT_FLOW) finish

# The stock flow merges the GDS again at every call, even with nothing changed, so what reads the final layout
# calls it through this stamp, only when an input of the flow has changed: a release built beside another then
# never rewrites a file that the other reads.
LAYOUT_DONE = $(STAMPS)/layout_base.done
$(LAYOUT_DONE): $(FLOW_INPUTS)
	$(LAYOUT_FLOW) finish
	touch $@

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(BUILD)/placed.def $(LAYOUT_DONE)

# checks of the flow after global placement, for every landing
SLOW_LIBS = $(foreach vt,L R SL,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)VT_SS_nldm_*.lib*))) \
  $(foreach m,fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

ci-flow: $(FLOW_INPUTS)
	$(LAYOUT_FLOW) 3_3_place_gp
	for checks in grid placement; do \
	  DB=$(RESULTS)/$$( [ $$checks = grid ] && echo 2_floorplan || echo 3_3_place_gp ).odb CHECKS=$$checks \
	  SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=flow/flow.sdc FUNC_SDC=$(FUNC_SDC) \
	    $(call run_layout_script,flow/ci_checks.tcl) > $(BUILD)/ci_checks_$$checks.log 2>&1; \
	  status=$$?; grep "^FAIL\|failures" $(BUILD)/ci_checks_$$checks.log; [ $$status = 0 ] || exit 1; \
	done
	DB=$(RESULTS)/3_3_place_gp.odb DEF=$(BUILD)/global_placed.def $(call run_layout_script,flow/write_def.tcl) > $(BUILD)/write_def.log 2>&1
	python3 flow/check_layout.py $(BUILD)/global_placed.def --netlist $(SYNTH_NETLIST)
	python3 tests/layout/test_pin_north.py $(BUILD)/global_placed.def $(SYNTH_NETLIST) $(BUILD)/tests
	python3 tests/layout/test_outline_of.py $(BUILD)/global_placed.def $(SYNTH_NETLIST) $(BUILD)/tests

check-placement: place
	python3 flow/check_layout.py $(BUILD)/placed.def --netlist $(SYNTH_NETLIST)
	python3 tests/layout/test_pin_north.py $(BUILD)/placed.def $(SYNTH_NETLIST) $(BUILD)/tests

early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def --out build/signoff_early -j $(NUM_CORES)

# hand-off views of a final layout, each read back by a tool that takes it:
# $(call write_views,RESULTS,FINAL_DEF,VIEWS,LOGS[,SUFFIX]), with the constraints constraints/MODE[SUFFIX].sdc
VIEW_LOGS = $(BUILD)/views_logs
VIEW_INPUTS = VIEWS=$(3) DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) DB=$(1)/6_final.odb

define write_views
	rm -rf $(3) $(4)
	mkdir -p $(3) $(4)
	for mode in func shift; do \
	  grep -v set_driving_cell constraints/$${mode}$(5).sdc > $(4)/$${mode}_model.sdc || exit 1; \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner SDC=$(4)/$${mode}_model.sdc $(VIEW_INPUTS) \
	      $(call run_layout_script,flow/views.tcl) > $(4)/write_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(4)/write_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	for mode in func shift; do \
	  MODE=$$mode SDC=constraints/$${mode}$(5).sdc SPEF=$(3)/$(DESIGN)_slow.spef $(VIEW_INPUTS) \
	    $(call run_layout_script,flow/views_sdc.tcl) > $(4)/write_$$mode.log 2>&1 \
	    || { tail -5 $(4)/write_$$mode.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/handoff_gds.py $(1)/6_final.gds $(3)/$(DESIGN).gds --design $(DESIGN) \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt | tee $(4)/gds.log
	cp $(1)/6_final.v $(3)/$(DESIGN).v
	cp $(2) $(3)/$(DESIGN).def
	$(CHECK_TOOLS) python3 checks/views.py --name views --views $(3) --design $(DESIGN) --out $(4)/read
endef

# The views of a release are written once for each content of their inputs, and a stamp marks them complete, so
# that a later release's make reads them and never rewrites them under a reader beside it.
VIEW_SCRIPTS = flow/views.tcl flow/views_sdc.tcl flow/handoff_gds.py checks/views.py
view_inputs = $(addprefix $(1)/6_final.,odb gds v spef) $(2) $(VIEW_SCRIPTS) constraints/func$(3).sdc constraints/shift$(3).sdc
VIEWS_DONE = $(STAMPS)/views_base.done

$(STAMPS)/views_base.sum: FORCE | $(LAYOUT_DONE) $(BUILD)/final.def
	$(call content_stamp,$(call view_inputs,$(RESULTS),$(BUILD)/final.def))

$(VIEWS_DONE): $(STAMPS)/views_base.sum
	$(call write_views,$(RESULTS),$(BUILD)/final.def,$(VIEWS),$(VIEW_LOGS))
	touch $@

views: $(VIEWS_DONE)

# power reports of the power check, at the slow and typical corners; another release's target makes its own power
# check first and gives VIEWS_POWER_FROM=
VIEWS_POWER_FROM ?= check-power
views-power: $(VIEWS_POWER_FROM)
	mkdir -p $(VIEWS)
	for run in workload idle quarter; do \
	  cp $(CHECKS_BUILD)/power/slow/$$run.report $(VIEWS)/$${run}_ss.power || exit 1; \
	  cp $(CHECKS_BUILD)/power/typical/$$run.report $(VIEWS)/$${run}_tt.power || exit 1; \
	done

# The stock final report drops the routing obstructions from its DEF, so the hand-off DEF, which keeps
# the keep-out on every layer, is written again from the final database.
$(BUILD)/final.def: $(RESULTS)/6_final.odb flow/write_def.tcl
	DB=$(RESULTS)/6_final.odb DEF=$@ $(call run_layout_script,flow/write_def.tcl) > $(BUILD)/write_final_def.log 2>&1

# insertion delay and skew of each clock, by mode
clock-report: $(BUILD)/final.def $(FINAL_INPUTS)
	for mode in func shift; do \
	  DB=$(RESULTS)/6_final.odb SDC=constraints/$$mode.sdc SPEF=$(RESULTS)/6_final.spef MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call run_layout_script,flow/clock_report.tcl) > $(BUILD)/clock_report_$$mode.log 2>&1 || exit 1; \
	  sed -n '/^clock report/,$$p' $(BUILD)/clock_report_$$mode.log | grep -v '^\[\|^$$'; \
	done

# runs/layout.png is generated here from the final DEF and the kit's LEF views, and committed for the README;
# the placement of each unit goes to picture.log
PICTURE_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(m).lef)

picture: $(BUILD)/final.def flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/final.def --lef $(PICTURE_LEFS) --image runs/layout.png --width 1000 \
	  > $(BUILD)/picture.log

check-layout-final: $(BUILD)/final.def $(FINAL_INPUTS)
	python3 flow/check_layout.py $(BUILD)/final.def --netlist $(SYNTH_NETLIST)

# sign-off, then the project's own checks on the final layout; every check runs whatever the others give
FINAL_CHECKS = check-layout-final check-equiv-final check-scan-final check-xprop-final check-power views-power check-vt \
  check-gating clock-report abstract-trial

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

# Every released layout with its views, which a plain make builds: release 1.1, the ECO of release 1.2 and the
# speed grade of release 1.3, the metal changes of releases 1.4 and 1.5, the compact part of release 1.6 and the
# metal change of release 1.7. A new release adds its own target at the end, and make check-digests compares what
# is built with the committed digests.
RELEASE_BUILDS = views eco-synth eco-views speed-synth speed-views block-id-synth block-id-views reset-read-synth \
  reset-read-views compact-synth compact-views reset-read-1100-synth reset-read-1100-views

.PHONY: all
.DEFAULT_GOAL := all
all: $(RELEASE_BUILDS)

# The release run: every release's layout, its sign-off and the project's checks on it. Each release R has four
# targets, and each makes what it reads through its own prerequisites, so that any one release can be signed off
# alone from a clean checkout:
#   release-build-R    its layout and hand-off views, after those of the release that it is built on, and all that
#                      its sign-off configuration names
#   release-extract-R  its sign-off parasitics, extracted by the sign-off's parasitics group into a folder of their
#                      own (build/extract/CONFIG), which the timing comparisons of later releases read, since a
#                      sign-off empties its own folder when it starts
#   release-signoff-R  its sign-off configuration
#   release-checks-R   the project's checks on its layout, after the extractions that they compare
# make signoff runs them through flow/release_run.py: release 1.1's layout first, then the chains built on it and
# the sign-offs side by side in slots of 7 threads (NUM_CORES=14 gives two), within SIGNOFF_MEMORY_LIMIT GiB, by
# the peak memory measured for each kind of job (runs/release_run.rst). SIGNOFF_RELEASES="1.5" signs off release
# 1.5 alone, with the releases that it is built on and compared with built and checked against their digests.
RELEASES = 1.1 1.2 1.3 1.4 1.5 1.6 1.7
SIGNOFF_RELEASES ?= $(RELEASES)
SIGNOFF_CONFIG_1.1 = $(DESIGN)
SIGNOFF_CONFIG_1.2 = $(ECO_NAME)
SIGNOFF_CONFIG_1.3 = $(SPEED_NAME)
SIGNOFF_CONFIG_1.4 = $(BLOCK_ID_NAME)
SIGNOFF_CONFIG_1.5 = $(RESET_READ_NAME)
SIGNOFF_CHECKS_1.1 = $(FINAL_CHECKS)
SIGNOFF_CHECKS_1.2 = $(ECO_FINAL_CHECKS)
SIGNOFF_CHECKS_1.3 = $(SPEED_FINAL_CHECKS)
SIGNOFF_CHECKS_1.4 = $(BLOCK_ID_FINAL_CHECKS)
SIGNOFF_CHECKS_1.5 = $(RESET_READ_FINAL_CHECKS)
SIGNOFF_CONFIG_1.6 = $(COMPACT_NAME)
SIGNOFF_CHECKS_1.6 = $(COMPACT_FINAL_CHECKS)
SIGNOFF_CONFIG_1.7 = $(RESET_READ_1100_NAME)
SIGNOFF_CHECKS_1.7 = $(RESET_READ_1100_FINAL_CHECKS)

# the release that each is built on, and the releases whose extracted parasitics its checks read
RELEASE_PARENT_1.2 = 1.1
RELEASE_PARENT_1.3 = 1.1
RELEASE_PARENT_1.4 = 1.3
RELEASE_PARENT_1.5 = 1.4
RELEASE_PARENT_1.6 = 1.1
RELEASE_PARENT_1.7 = 1.2
RELEASE_EXTRACTS_1.2 = 1.1 1.2
RELEASE_EXTRACTS_1.3 = 1.2 1.3
RELEASE_EXTRACTS_1.4 = 1.3 1.4
RELEASE_EXTRACTS_1.5 = 1.4 1.5
RELEASE_EXTRACTS_1.6 =
RELEASE_EXTRACTS_1.7 = 1.2 1.7

# what each release's sign-off reads: its synthesized netlist and design description, its final DEF and GDS, and
# the DEF of the layout that its [frozen] table starts from (release 1.1's for releases 1.2 and 1.3, the parent's
# for the metal changes)
RELEASE_BUILD_1.1 = synth views
RELEASE_BUILD_1.2 = release-build-1.1 eco-synth eco-views
RELEASE_BUILD_1.3 = release-build-1.1 speed-synth speed-views
RELEASE_BUILD_1.4 = release-build-1.3 block-id-synth block-id-views
RELEASE_BUILD_1.5 = release-build-1.4 reset-read-synth reset-read-views
RELEASE_BUILD_1.6 = release-build-1.1 compact-synth compact-views
RELEASE_BUILD_1.7 = release-build-1.2 reset-read-1100-synth reset-read-1100-views
RELEASE_VIEWS_DONE_1.1 = $(VIEWS_DONE)
RELEASE_VIEWS_DONE_1.2 = $(ECO_VIEWS_DONE)
RELEASE_VIEWS_DONE_1.3 = $(SPEED_VIEWS_DONE)
RELEASE_VIEWS_DONE_1.4 = $(BLOCK_ID_VIEWS_DONE)
RELEASE_VIEWS_DONE_1.5 = $(RESET_READ_VIEWS_DONE)
RELEASE_VIEWS_DONE_1.6 = $(COMPACT_VIEWS_DONE)
RELEASE_VIEWS_DONE_1.7 = $(RESET_READ_1100_VIEWS_DONE)

# the extracted parasitics of a configuration at a corner: $(call extracted_spef,CONFIG,CORNER)
EXTRACT = build/extract
extracted_spef = $(EXTRACT)/$(1)/parasitics/$(2).spef
extract_done = $(EXTRACT)/$(1).done

# peak resident memory in GiB of each kind of job, measured on this design (runs/release_run.rst), and what the
# jobs that run at once may take together on the 47 GiB machine
SIGNOFF_MEMORY = build=4,extract=10,signoff=16,checks=8,digests=1
SIGNOFF_MEMORY_LIMIT = 44

comma = ,
empty =
space = $(empty) $(empty)
signoff:
	python3 flow/release_run.py run --make "$(MAKE)" --cores $(NUM_CORES) --releases "$(SIGNOFF_RELEASES)" \
	  $(foreach release,$(RELEASES),--release $(release):$(RELEASE_PARENT_$(release)):$(subst $(space),$(comma),$(strip \
	    $(RELEASE_EXTRACTS_$(release))))) \
	  --memory $(SIGNOFF_MEMORY) --memory-limit $(SIGNOFF_MEMORY_LIMIT) --out build/release_run

include checks/checks.mk
include flow/trial.mk
include eco/eco.mk
include eco/stage.mk
include eco/margins.mk
include speed/speed.mk
include eco/block_id.mk
include eco/block_id_layout.mk
include reset_read/reset_read.mk
include reset_read/layout.mk
include reset_read/cases.mk
include reset_read/capture_gap.mk
include reset_read_1100/reset_read_1100.mk
include reset_read_1100/layout.mk
include reset_read_1100/cases.mk
include reset_read_1100/capture_gap.mk
include compact/compact.mk
include compact/layout.mk

# each release's targets of the release run, once every release's variables are known
define release_targets
.PHONY: release-build-$(1) release-extract-$(1) release-signoff-$(1) release-checks-$(1)
release-build-$(1): $(RELEASE_BUILD_$(1))

release-extract-$(1): $(call extract_done,$(SIGNOFF_CONFIG_$(1)))

$(call extract_done,$(SIGNOFF_CONFIG_$(1))): $(RELEASE_VIEWS_DONE_$(1)) | release-build-$(1)
	@mkdir -p $(EXTRACT)
	rm -f $$@
	signoff run signoff/$(SIGNOFF_CONFIG_$(1)).toml --only parasitics --out $(EXTRACT)/$(SIGNOFF_CONFIG_$(1)) \
	  -j $$(NUM_CORES) > $(EXTRACT)/$(SIGNOFF_CONFIG_$(1)).log 2>&1 || { tail -5 $(EXTRACT)/$(SIGNOFF_CONFIG_$(1)).log; exit 1; }
	tail -1 $(EXTRACT)/$(SIGNOFF_CONFIG_$(1)).log
	for corner in SS TT FF; do \
	  test -s $(call extracted_spef,$(SIGNOFF_CONFIG_$(1)),$$$$corner) \
	    || { echo "no $$$$corner parasitics of $(SIGNOFF_CONFIG_$(1)) extracted"; exit 1; }; \
	done
	touch $$@

release-signoff-$(1): release-build-$(1)
	signoff run signoff/$(SIGNOFF_CONFIG_$(1)).toml -j $$(NUM_CORES) $$(SIGNOFF_FLAGS)

release-checks-$(1): release-build-$(1) $(foreach release,$(RELEASE_EXTRACTS_$(1)),release-extract-$(release))
	$$(MAKE) -k --no-print-directory $(SIGNOFF_CHECKS_$(1))
endef
$(foreach release,$(RELEASES),$(eval $(call release_targets,$(release))))

# Continuous integration, one step a line: its name, make targets, the steps that it waits for, threads (cores for
# NUM_CORES, layout for LAYOUT_THREADS), peak memory in GiB and minutes at NUM_CORES=8. tests/ci_steps.py runs the
# steps side by side within the machine's cores and memory, longest remaining path first, each as make calls of its
# own, so one failed step leaves the others to report. A step waits for the steps that make what it reads or what its
# own targets would make again, so that two make calls never build one file at once: speed_grade reads the flow's
# placed DEF as its outline, reset_read's check of release 1.4 needs block_id's RTL copy, and compact_signoff and
# compact_equivalence read the compact part's RTL copy, design description, netlist and placement that compact makes.
# reset_read_1100 runs release 1.5's fault recipe, whose RTL copies of releases 1.4 and 1.5 reset_read makes.
GLOBAL_PLACED_DB = $(RESULTS)/3_3_place_gp.odb
define CI_STEPS
model                    ci-model                                                       -                1             1  0.1
check_tests              test-checks                                                    -                1             1  1.0
signoff                  ci-signoff                                                     -                cores         4  2.9
synthesis                synth                                                          -                cores         1  0.1
flow                     ci-flow,test-flow-checks                                       synthesis        layout        2  0.6
speed_grade              speed-synth,speed-ci-flow                                      flow             cores,layout  2  0.5
block_id                 block-id-synth                                                 -                cores         1  0.1
reset_read               reset-read-synth,check-capture-gap,check-capture-gap-block-id  block_id         cores         1  0.3
compact                  compact-synth,compact-ci-flow,check-capture-gap-compact        -                cores,layout  2  0.7
compact_signoff          ci-signoff-compact                                             compact          cores         4  3.3
compact_equivalence      ci-equiv-compact-synth,ci-equiv-compact-placed                 compact          cores         2  0.3
reset_read_1100          ci-reset-read-1100                                             reset_read       cores         1  0.5
reset_read_1100_signoff  ci-signoff-1100                                                reset_read_1100  cores         4  3.3
equivalence              check-equiv-synth,ci-equiv-placed                              flow             cores         2  0.3
early                    ci-early                                                       flow             cores         6  1.1
xprop                    check-xprop                                                    synthesis        cores         1  0.1
scan                     ci-scan                                                        flow             cores         1  0.1
endef

.PHONY: ci ci-model ci-signoff ci-signoff-compact ci-signoff-1100 ci-reset-read-1100 test-flow-checks ci-equiv-placed \
  ci-equiv-compact-synth ci-equiv-compact-placed ci-early ci-scan

ci: export CI_STEPS := $(CI_STEPS)
ci:
	python3 tests/ci_steps.py --make "$(MAKE)" --cores $(NUM_CORES) --layout-threads $(LAYOUT_THREADS) --steps "$$CI_STEPS"

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff_ci -j $(NUM_CORES)

ci-signoff-compact: compact-rtl
	signoff run signoff/$(COMPACT_NAME).toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_compact \
	  -j $(NUM_CORES)

# release 1.7's capture gap, and its fault case on release 1.2's RTL with the test that it fails on its own
ci-reset-read-1100: check-capture-gap-1100 check-capture-gap-eco reset-read-1100-fault test-reset-read-1100-fault

ci-signoff-1100: reset-read-1100-rtl
	signoff run signoff/$(RESET_READ_1100_NAME).toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_1100 \
	  -j $(NUM_CORES)

# each check after global placement seen to fail on a doctored database or constraint file
test-flow-checks:
	SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=flow/flow.sdc FUNC_SDC=$(FUNC_SDC) \
	  python3 tests/layout/test_flow_checks.py --layout "$(CHECK_LAYOUT)" --floorplan $(RESULTS)/2_floorplan.odb \
	  --placed $(GLOBAL_PLACED_DB) --work $(BUILD)/tests/flow_checks

ci-equiv-placed: PLACED_DB = $(GLOBAL_PLACED_DB)
ci-equiv-placed: check-equiv-placed

# the compact part's synthesized and placed netlists against its patched RTL, as its final netlist is checked
ci-equiv-compact-synth:
	$(CHECK_TOOLS) python3 checks/equivalence.py --name equivalence_compact_synth --netlist $(COMPACT_NETLIST) \
	  --stages $(COMPACT_SYNTH_DIR)/stages --rtl $(COMPACT_RTL_FILES) --out $(COMPACT_CHECKS_BUILD)/equivalence_synth

ci-equiv-compact-placed:
	$(CHECK_TOOLS) python3 checks/equivalence.py --name equivalence_compact_placed --db $(COMPACT_RESULTS)/3_place.odb \
	  --stages $(COMPACT_SYNTH_DIR)/stages --rtl $(COMPACT_RTL_FILES) --out $(COMPACT_CHECKS_BUILD)/equivalence_placed

ci-early:
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/global_placed.def --out build/signoff_early -j $(NUM_CORES)

ci-scan: PLACED_DB = $(GLOBAL_PLACED_DB)
ci-scan: check-scan
