# The project's own checks, beside the sign-off command. Each prints one PASS or FAIL line.

include tools/checks.mk

DESIGN ?= blenheim_dpc
BUILD ?= build/flow
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
RESULTS ?= $(BUILD)/results/asap7/$(DESIGN)/base
LOGS ?= $(BUILD)/logs/asap7/$(DESIGN)/base
CHECKS_BUILD = build/checks
CHECK_TOOLS = PYTHONDONTWRITEBYTECODE=1 CHECK_SIMULATE="$(CHECK_SIMULATE)" CHECK_EQUIVALENCE="$(CHECK_EQUIVALENCE)" CHECK_LAYOUT="$(CHECK_LAYOUT)"

PLACED_DB = $(RESULTS)/3_place.odb
FINAL_DB = $(RESULTS)/6_final.odb
FINAL_NETLIST = $(RESULTS)/6_final.v
FINAL_SPEF = $(RESULTS)/6_final.spef
SCAN_RECORD = $(LOGS)/3_3_place_gp.log

.PHONY: checks check-xprop check-xprop-rtl check-xprop-synth check-xprop-final check-equiv check-equiv-synth \
  check-equiv-placed check-equiv-final check-scan check-scan-final check-power check-vt check-gating \
  check-tracker-clear check-tracker-clear-final check-rebuild release-digests check-digests check-eco-start \
  check-masks test-checks

checks: check-xprop check-equiv check-scan check-power check-vt check-gating

# FINAL_INPUTS, the build that the checks of a final layout read, is set in the Makefile
check-xprop-final check-equiv-final check-scan-final check-power check-vt check-gating check-tracker-clear-final: \
  $(FINAL_INPUTS)

# four-state reset
check-xprop: check-xprop-rtl check-xprop-synth

check-xprop-rtl:
	$(CHECK_TOOLS) python3 checks/xprop.py --name xprop_rtl --out $(CHECKS_BUILD)/xprop_rtl

check-xprop-synth:
	$(CHECK_TOOLS) python3 checks/xprop.py --name xprop_synth --netlist $(SYNTH_NETLIST) --out $(CHECKS_BUILD)/xprop_synth

check-xprop-final:
	$(CHECK_TOOLS) python3 checks/xprop.py --name xprop_final --netlist $(FINAL_NETLIST) --out $(CHECKS_BUILD)/xprop_final

# equivalence with the RTL
check-equiv: check-equiv-synth check-equiv-placed

check-equiv-synth:
	$(CHECK_TOOLS) python3 checks/equivalence.py --name equivalence_synth --netlist $(SYNTH_NETLIST) \
	  --stages $(SYNTH_DIR)/stages --out $(CHECKS_BUILD)/equivalence_synth

check-equiv-placed:
	$(CHECK_TOOLS) python3 checks/equivalence.py --name equivalence_placed --db $(PLACED_DB) \
	  --stages $(SYNTH_DIR)/stages --out $(CHECKS_BUILD)/equivalence_placed

check-equiv-final:
	$(CHECK_TOOLS) python3 checks/equivalence.py --name equivalence_final --netlist $(FINAL_NETLIST) \
	  --stages $(SYNTH_DIR)/stages --out $(CHECKS_BUILD)/equivalence_final

# scan shift through every chain
check-scan:
	$(CHECK_TOOLS) python3 checks/scan_shift.py --name scan_shift_placed --db $(PLACED_DB) \
	  --chains $(SCAN_RECORD) --out $(CHECKS_BUILD)/scan_placed

check-scan-final:
	$(CHECK_TOOLS) python3 checks/scan_shift.py --name scan_shift_final --netlist $(FINAL_NETLIST) \
	  --chains $(SCAN_RECORD) --out $(CHECKS_BUILD)/scan_final

# Release 1.1 reports the memories beside the standard-cell ratios and counts the memory clock pins behind a gate.
# Release 1.2 holds both to their limits with POWER_FLAGS="--memories counted" and GATING_FLAGS="--memory-clocks 14".
POWER_FLAGS ?=
GATING_FLAGS ?=

# idle and quarter-load power, and the threshold mix
check-power:
	$(CHECK_TOOLS) python3 checks/power_ratio.py --name power_ratio --netlist $(FINAL_NETLIST) --db $(FINAL_DB) \
	  --spef $(FINAL_SPEF) $(POWER_FLAGS) --out $(CHECKS_BUILD)/power

check-vt:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/vt_share.py --name slvt_share --design $(FINAL_NETLIST)

# registers and memory clock pins behind a clock gate
check-gating:
	PYTHONDONTWRITEBYTECODE=1 python3 checks/clock_gating.py --name clock_gating --netlist $(FINAL_NETLIST) $(GATING_FLAGS)

# the ring's clear sweep over the tracker memory; release 1.2 gives its patched copy of the RTL
TRACKER_CLEAR_RTL ?= $(RTL_FILES)

check-tracker-clear:
	$(CHECK_TOOLS) python3 checks/tracker_clear.py --name tracker_clear_rtl --design $(TRACKER_CLEAR_RTL) \
	  --out $(CHECKS_BUILD)/tracker_clear_rtl

check-tracker-clear-final:
	$(CHECK_TOOLS) python3 checks/tracker_clear.py --name tracker_clear_final --netlist $(FINAL_NETLIST) \
	  --out $(CHECKS_BUILD)/tracker_clear_final

# The releases of a build folder (REBUILT, build/ by default) against those of an earlier one (EARLIER=folder, as
# build/ is laid out): final databases, netlists, parasitics, DEFs and every hand-off view, with the speed grade's
# spare table. REBUILD_RELEASES="1.3" compares some releases only.
REBUILT ?= build
REBUILD_RELEASES ?= 1.1 1.2 1.3

rebuild_views = $(addprefix $(1)/$(DESIGN),.def .gds .lef .v _fast.spef _slow.spef _func_fast.lib _func_slow.lib \
  _shift_fast.lib _shift_slow.lib) $(1)/func.sdc $(1)/shift.sdc
rebuild_results = $(foreach suffix,odb v spef def gds,flow/results/asap7/$(DESIGN)/$(1)/6_final.$(suffix))
REBUILD_FILES_1.1 = $(call rebuild_results,base) flow/final.def $(call rebuild_views,flow/views)
REBUILD_FILES_1.2 = $(call rebuild_results,memory_gating) flow/eco_final.def $(call rebuild_views,eco/views)
REBUILD_FILES_1.3 = $(call rebuild_results,speed_1200) flow/speed_final.def $(call rebuild_views,speed/views) \
  speed/views/$(DESIGN)_spares.txt
REBUILD_FILES = $(foreach release,$(REBUILD_RELEASES),$(REBUILD_FILES_$(release)))

check-rebuild:
	@[ -n "$(EARLIER)" ] || { echo "FAIL rebuild_compare: no earlier build folder (EARLIER) to compare with"; exit 1; }
	@[ -n "$(strip $(REBUILD_FILES))" ] || { echo "FAIL rebuild_compare: no files of releases '$(REBUILD_RELEASES)'"; exit 1; }
	python3 checks/rebuild_compare.py --name rebuild_compare $(EARLIER) $(REBUILT) $(REBUILD_FILES)

# Digests of every released layout: each release's final DEF and signed-off GDS, and its flow variant's final
# database and GDS. They are taken from a release build folder (BUILD_FOLDER=folder, as build/ is laid out) and
# committed, and check-digests holds a build folder to them (DIGEST_RELEASES="1.3" for some releases only).
RELEASE_DIGESTS = runs/release_digests.txt
BUILD_FOLDER ?= build
DIGEST_RELEASES ?=

digest_files = --file $(1) def $(3) --file $(1) gds $(4)/$(DESIGN).gds \
  --file $(1) flow_gds flow/results/asap7/$(DESIGN)/$(2)/6_final.gds \
  --file $(1) flow_odb flow/results/asap7/$(DESIGN)/$(2)/6_final.odb
DIGEST_FILES = $(call digest_files,1.1,base,flow/final.def,flow/views) \
  $(call digest_files,1.2,memory_gating,flow/eco_final.def,eco/views) \
  $(call digest_files,1.3,speed_1200,flow/speed_final.def,speed/views) \
  $(call digest_files,1.4,block_id,flow/block_id_final.def,block_id/views) \
  $(call digest_files,1.5,reset_read,flow/reset_read_final.def,reset_read/views) \
  $(call digest_files,1.6,compact,flow/compact_final.def,compact/views) \
  $(call digest_files,1.7,reset_read_1100,flow/reset_read_1100_final.def,reset_read_1100/views)

release-digests:
	python3 checks/layout_digest.py --write $(RELEASE_DIGESTS) --build $(BUILD_FOLDER) $(DIGEST_FILES)

check-digests:
	python3 checks/layout_digest.py --check $(RELEASE_DIGESTS) --build $(BUILD_FOLDER) \
	  $(addprefix --release ,$(DIGEST_RELEASES))

# A metal-only change is built on release 1.3's routed layout, so its ECO stage runs this first and stops unless
# that layout in build/ is the released one.
ECO_START_CHECK = python3 checks/layout_digest.py --name eco_start --check $(RELEASE_DIGESTS) --release 1.3 --build build

check-eco-start:
	$(ECO_START_CHECK)

# the masks that differ between two GDS files (BEFORE=released.gds AFTER=changed.gds), by the kit's layer names;
# UNCHANGED="M8 M9 V8" fails a change on any of them
check-masks:
	@[ -n "$(BEFORE)" ] && [ -n "$(AFTER)" ] || { echo "FAIL mask_compare: no GDS files (BEFORE, AFTER) to compare"; exit 1; }
	$(PYTHON_EXE) checks/mask_compare.py --name mask_compare $(BEFORE) $(AFTER) --threads $(NUM_CORES) \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  $(if $(UNCHANGED),--expect-unchanged "$(UNCHANGED)")

# each check seen to fail on a bad input
test-checks:
	$(CHECK_TOOLS) python3 -m pytest -q -p no:cacheprovider tests/checks
