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
  check-tracker-clear check-tracker-clear-final check-rebuild check-masks test-checks

checks: check-xprop check-equiv check-scan check-power check-vt check-gating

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

# releases 1.1 and 1.2 of this build against those of an earlier build folder (EARLIER=folder, as build/ is
# laid out): final databases, netlists, parasitics, DEFs and every hand-off view
REBUILD_FILES = $(foreach variant,base memory_gating,$(foreach suffix,odb v spef def gds,\
    flow/results/asap7/$(DESIGN)/$(variant)/6_final.$(suffix))) \
  flow/final.def flow/eco_final.def \
  $(foreach views,flow/views eco/views,$(addprefix $(views)/$(DESIGN),.def .gds .lef .v _fast.spef _slow.spef \
    _func_fast.lib _func_slow.lib _shift_fast.lib _shift_slow.lib) $(views)/func.sdc $(views)/shift.sdc)

check-rebuild:
	@[ -n "$(EARLIER)" ] || { echo "FAIL rebuild_compare: no earlier build folder (EARLIER) to compare with"; exit 1; }
	python3 checks/rebuild_compare.py --name rebuild_compare $(EARLIER) build $(REBUILD_FILES)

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
