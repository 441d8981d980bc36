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
