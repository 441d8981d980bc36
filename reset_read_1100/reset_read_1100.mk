# Release 1.7, the read across a core reset on the 1.1 GHz part: release 1.2's RTL with the fix of release 1.5,
# resynthesized at the 1.1 GHz constraints as the reference for the metal change of release 1.2's layout.

RESET_READ_1100_NAME = $(DESIGN)-reset_read
RESET_READ_1100_DIR = build/reset_read_1100
RESET_READ_1100_RTL = $(RESET_READ_1100_DIR)/rtl
RESET_READ_1100_RTL_FILES = $(patsubst rtl/%,$(RESET_READ_1100_RTL)/%,$(RTL_FILES))
RESET_READ_1100_SYNTH_DIR = $(RESET_READ_1100_DIR)/synth
RESET_READ_1100_NETLIST = $(RESET_READ_1100_SYNTH_DIR)/$(DESIGN).v
RESET_READ_1100_PATCHES = eco/memory_gating.patch reset_read_1100/reset_read.patch
RESET_READ_1100_CASES = tests/reset_read_1100
RESET_READ_1100_PERIOD_NS = 0.909

.PHONY: reset-read-1100-rtl reset-read-1100-synth

reset-read-1100-rtl: $(RESET_READ_1100_DIR)/design.json

$(STAMPS)/reset_read_1100_rtl.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(RESET_READ_1100_PATCHES))

$(RESET_READ_1100_DIR)/rtl.done: $(STAMPS)/reset_read_1100_rtl.sum
	rm -rf $(RESET_READ_1100_RTL) $@
	mkdir -p $(RESET_READ_1100_DIR)
	cp -r rtl $(RESET_READ_1100_RTL)
	for patch in $(RESET_READ_1100_PATCHES); do patch -p1 -d $(RESET_READ_1100_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(STAMPS)/reset_read_1100_design.sum: FORCE
	$(call content_stamp,reset_read/design.py design.json $(sort $(wildcard $(RESET_READ_1100_CASES)/*/*)))

# the cases stand in for the locked runs named beside them
$(RESET_READ_1100_DIR)/design.json: $(STAMPS)/reset_read_1100_design.sum $(RESET_READ_1100_DIR)/rtl.done
	python3 reset_read/design.py design.json $(RESET_READ_1100_RTL) $@ --period-ns $(RESET_READ_1100_PERIOD_NS) \
	  --flow-config flow/config.mk --flow-sdc $(FUNC_SDC) --cases $(RESET_READ_1100_CASES) \
	  --repeat reset_sweep=ring_reset --repeat reset_read=core_reset --repeat reset_offsets=ring_errors

# synthesized as release 1.2 is, with stages for the equivalence check
reset-read-1100-synth: $(RESET_READ_1100_NETLIST) $(RESET_READ_1100_SYNTH_DIR)/cells.txt $(RESET_READ_1100_DIR)/design.json

$(STAMPS)/reset_read_1100_synth.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(RESET_READ_1100_PATCHES) tools/synth.tcl $(FUNC_SDC))

$(RESET_READ_1100_NETLIST): $(STAMPS)/reset_read_1100_synth.sum $(RESET_READ_1100_DIR)/rtl.done
	mkdir -p $(RESET_READ_1100_SYNTH_DIR)
	$(call synthesize,$(RESET_READ_1100_SYNTH_DIR),$(RESET_READ_1100_RTL_FILES))

$(RESET_READ_1100_SYNTH_DIR)/cells.txt: $(RESET_READ_1100_NETLIST) flow/cell_counts.py
	python3 flow/cell_counts.py $(RESET_READ_1100_NETLIST) | tee $@
