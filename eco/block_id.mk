# Release 1.4, the identification register: the speed grade's RTL with one more patch, resynthesized at the speed
# grade's constraints as the reference for the metal change of release 1.3's layout.

BLOCK_ID_NAME = $(DESIGN)_1200-block_id
BLOCK_ID_DIR = build/block_id
BLOCK_ID_RTL = $(BLOCK_ID_DIR)/rtl
BLOCK_ID_RTL_FILES = $(patsubst rtl/%,$(BLOCK_ID_RTL)/%,$(RTL_FILES))
BLOCK_ID_SYNTH_DIR = $(BLOCK_ID_DIR)/synth
BLOCK_ID_NETLIST = $(BLOCK_ID_SYNTH_DIR)/$(DESIGN).v
BLOCK_ID_PATCHES = $(SPEED_PATCHES) eco/block_id.patch

.PHONY: block-id-rtl block-id-synth

# the patches name their files as rtl/NAME, so they apply to the copy from the copy's parent folder
block-id-rtl: $(BLOCK_ID_DIR)/design.json

$(STAMPS)/block_id_rtl.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(BLOCK_ID_PATCHES) eco/block_id_design.py design.json)

$(BLOCK_ID_DIR)/design.json: $(STAMPS)/block_id_rtl.sum
	rm -rf $(BLOCK_ID_RTL)
	mkdir -p $(BLOCK_ID_DIR)
	cp -r rtl $(BLOCK_ID_RTL)
	for patch in $(BLOCK_ID_PATCHES); do patch -p1 -d $(BLOCK_ID_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/block_id_design.py design.json $(BLOCK_ID_RTL) $@ --period-ns $(SPEED_PERIOD_NS) \
	  --flow-config speed/config.mk --flow-sdc $(SPEED_FUNC_SDC)

# synthesized as the speed grade is, with stages for the equivalence check
block-id-synth: $(BLOCK_ID_NETLIST) $(BLOCK_ID_SYNTH_DIR)/cells.txt

$(STAMPS)/block_id_synth.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(BLOCK_ID_PATCHES) tools/synth.tcl $(SPEED_FUNC_SDC))

$(BLOCK_ID_NETLIST): FUNC_SDC = $(SPEED_FUNC_SDC)
$(BLOCK_ID_NETLIST): $(STAMPS)/block_id_synth.sum $(BLOCK_ID_DIR)/design.json
	mkdir -p $(BLOCK_ID_SYNTH_DIR)
	$(call synthesize,$(BLOCK_ID_SYNTH_DIR),$(BLOCK_ID_RTL_FILES))

$(BLOCK_ID_SYNTH_DIR)/cells.txt: $(BLOCK_ID_NETLIST) flow/cell_counts.py
	python3 flow/cell_counts.py $(BLOCK_ID_NETLIST) | tee $@
