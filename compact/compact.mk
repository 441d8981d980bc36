# Release 1.6, the compact part: release 1.5's RTL with the compact part's BLOCK_ID, synthesized at the 1.1 GHz
# part's constraints and laid out anew in a smaller outline.

COMPACT_NAME = $(DESIGN)_compact
COMPACT_DIR = build/compact
COMPACT_PERIOD_NS = 0.909
COMPACT_PERIOD_PS = 909
COMPACT_FUNC_SDC = constraints/func.sdc
COMPACT_RTL = $(COMPACT_DIR)/rtl
COMPACT_RTL_FILES = $(patsubst rtl/%,$(COMPACT_RTL)/%,$(RTL_FILES))
COMPACT_SYNTH_DIR = $(COMPACT_DIR)/synth
COMPACT_NETLIST = $(COMPACT_SYNTH_DIR)/$(DESIGN).v
COMPACT_PATCHES = $(RESET_READ_PATCHES) compact/compact.patch
COMPACT_CASES = tests/compact
COMPACT_FLOW_CONFIG = compact/config.mk

.PHONY: compact-rtl compact-synth

# the patches name their files as rtl/NAME, so they apply to the copy from the copy's parent folder
compact-rtl: $(COMPACT_DIR)/design.json

$(STAMPS)/compact_rtl.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(COMPACT_PATCHES))

$(COMPACT_DIR)/rtl.done: $(STAMPS)/compact_rtl.sum
	rm -rf $(COMPACT_RTL) $@
	mkdir -p $(COMPACT_DIR)
	cp -r rtl $(COMPACT_RTL)
	for patch in $(COMPACT_PATCHES); do patch -p1 -d $(COMPACT_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the design description names the cases, and is written apart so that the synthesis waits for no case
$(STAMPS)/compact_design.sum: FORCE
	$(call content_stamp,compact/design.py design.json $(sort $(wildcard $(COMPACT_CASES)/*/*)))

$(COMPACT_DIR)/design.json: $(STAMPS)/compact_design.sum $(COMPACT_DIR)/rtl.done
	python3 compact/design.py design.json $(COMPACT_RTL) $@ --period-ns $(COMPACT_PERIOD_NS) \
	  --flow-config $(COMPACT_FLOW_CONFIG) --flow-sdc $(COMPACT_FUNC_SDC)

# synthesized at the 1.1 GHz part's constraints, with stages for the equivalence check; the design description
# that the sign-off reads is made with it
compact-synth: $(COMPACT_NETLIST) $(COMPACT_SYNTH_DIR)/cells.txt $(COMPACT_DIR)/design.json

$(STAMPS)/compact_synth.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(COMPACT_PATCHES) tools/synth.tcl $(COMPACT_FUNC_SDC))

$(COMPACT_NETLIST): FUNC_SDC = $(COMPACT_FUNC_SDC)
$(COMPACT_NETLIST): $(STAMPS)/compact_synth.sum $(COMPACT_DIR)/rtl.done
	mkdir -p $(COMPACT_SYNTH_DIR)
	$(call synthesize,$(COMPACT_SYNTH_DIR),$(COMPACT_RTL_FILES))

$(COMPACT_SYNTH_DIR)/cells.txt: $(COMPACT_NETLIST) flow/cell_counts.py
	python3 flow/cell_counts.py $(COMPACT_NETLIST) | tee $@

# The reset case, without its BLOCK_ID reads, must fail on release 1.4's RTL at the compact part's period as it does
# at 833 ps, since the clocks drift by 1 ps a ring cycle at 909 ps against 4 ps at 833 ps and could leave the fault
# unreached.
.PHONY: compact-reset-read-fault

compact-reset-read-fault: $(BLOCK_ID_DIR)/design.json
	$(MAKE) --no-print-directory reset-read-fault SPEED_PERIOD_NS=$(COMPACT_PERIOD_NS) \
	  RESET_READ_FAULT_DIR=$(COMPACT_DIR)/fault

# checks on the compact RTL: the capture gap at the part's own period, and the tracker clear sweep
.PHONY: check-capture-gap-compact check-tracker-clear-compact

check-capture-gap-compact: $(COMPACT_DIR)/rtl.done
	$(CHECK_TOOLS) python3 checks/capture_gap.py --name capture_gap_compact --design $(COMPACT_RTL_FILES) \
	  --period-ps $(COMPACT_PERIOD_PS) --out $(CHECKS_BUILD)/capture_gap_compact $(CAPTURE_GAP_FLAGS)

check-tracker-clear-compact: $(COMPACT_DIR)/rtl.done
	$(MAKE) --no-print-directory CHECKS_BUILD=$(CHECKS_BUILD)/compact TRACKER_CLEAR_RTL="$(COMPACT_RTL_FILES)" \
	  check-tracker-clear
