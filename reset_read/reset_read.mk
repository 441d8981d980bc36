# Release 1.5, the read across a core reset: release 1.4's RTL with one more patch, resynthesized at the speed
# grade's constraints as the reference for the metal change of release 1.4's layout.

RESET_READ_NAME = $(DESIGN)_1200-reset_read
RESET_READ_DIR = build/reset_read
RESET_READ_RTL = $(RESET_READ_DIR)/rtl
RESET_READ_RTL_FILES = $(patsubst rtl/%,$(RESET_READ_RTL)/%,$(RTL_FILES))
RESET_READ_SYNTH_DIR = $(RESET_READ_DIR)/synth
RESET_READ_NETLIST = $(RESET_READ_SYNTH_DIR)/$(DESIGN).v
RESET_READ_PATCHES = $(BLOCK_ID_PATCHES) reset_read/reset_read.patch
RESET_READ_CASES = tests/reset_read

.PHONY: reset-read-rtl reset-read-synth

# the patches name their files as rtl/NAME, so they apply to the copy from the copy's parent folder; the design
# description, which names the cases, is written apart, so that the synthesis waits for no case
reset-read-rtl: $(RESET_READ_DIR)/design.json

$(STAMPS)/reset_read_rtl.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(RESET_READ_PATCHES))

$(RESET_READ_DIR)/rtl.done: $(STAMPS)/reset_read_rtl.sum
	rm -rf $(RESET_READ_RTL) $@
	mkdir -p $(RESET_READ_DIR)
	cp -r rtl $(RESET_READ_RTL)
	for patch in $(RESET_READ_PATCHES); do patch -p1 -d $(RESET_READ_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(STAMPS)/reset_read_design.sum: FORCE
	$(call content_stamp,reset_read/design.py design.json $(sort $(wildcard $(RESET_READ_CASES)/*/*)))

$(RESET_READ_DIR)/design.json: $(STAMPS)/reset_read_design.sum $(RESET_READ_DIR)/rtl.done
	python3 reset_read/design.py design.json $(RESET_READ_RTL) $@ --period-ns $(SPEED_PERIOD_NS) \
	  --flow-config speed/config.mk --flow-sdc $(SPEED_FUNC_SDC)

# synthesized as the speed grade is, with stages for the equivalence check; the design description that the
# sign-off reads is made with it, since nothing else of a plain make asks for it
reset-read-synth: $(RESET_READ_NETLIST) $(RESET_READ_SYNTH_DIR)/cells.txt $(RESET_READ_DIR)/design.json

$(STAMPS)/reset_read_synth.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(RESET_READ_PATCHES) tools/synth.tcl $(SPEED_FUNC_SDC))

$(RESET_READ_NETLIST): FUNC_SDC = $(SPEED_FUNC_SDC)
$(RESET_READ_NETLIST): $(STAMPS)/reset_read_synth.sum $(RESET_READ_DIR)/rtl.done
	mkdir -p $(RESET_READ_SYNTH_DIR)
	$(call synthesize,$(RESET_READ_SYNTH_DIR),$(RESET_READ_RTL_FILES))

$(RESET_READ_SYNTH_DIR)/cells.txt: $(RESET_READ_NETLIST) flow/cell_counts.py
	python3 flow/cell_counts.py $(RESET_READ_NETLIST) | tee $@
