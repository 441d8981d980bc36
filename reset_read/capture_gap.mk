# Capture gap of the ring node's read data against acknowledge_value across a core reset. Release 1.5's RTL must
# pass. Release 1.4's must fail on words that the reset cleared, so its target passes only on that failure.
# CAPTURE_GAP_FLAGS narrows the sweep, for example "--lengths 30 34 --shifts 4".
CAPTURE_GAP_FLAGS ?=

.PHONY: check-capture-gap check-capture-gap-block-id

check-capture-gap: $(RESET_READ_DIR)/rtl.done
	$(CHECK_TOOLS) python3 checks/capture_gap.py --name capture_gap --design $(RESET_READ_RTL_FILES) \
	  --out $(CHECKS_BUILD)/capture_gap $(CAPTURE_GAP_FLAGS)

check-capture-gap-block-id: $(BLOCK_ID_DIR)/design.json
	$(CHECK_TOOLS) python3 checks/capture_gap.py --name capture_gap_block_id --design $(BLOCK_ID_RTL_FILES) \
	  --expect-cleared --out $(CHECKS_BUILD)/capture_gap_block_id $(CAPTURE_GAP_FLAGS)
