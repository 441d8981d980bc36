# Capture gap of release 1.7's RTL at the 1.1 GHz period. Release 1.2's RTL must fail on words that the reset
# cleared, so its target passes only on that failure.
RESET_READ_1100_PERIOD_PS = 909

.PHONY: check-capture-gap-1100 check-capture-gap-eco

check-capture-gap-1100: $(RESET_READ_1100_DIR)/rtl.done
	$(CHECK_TOOLS) python3 checks/capture_gap.py --name capture_gap_1100 --design $(RESET_READ_1100_RTL_FILES) \
	  --period-ps $(RESET_READ_1100_PERIOD_PS) --out $(CHECKS_BUILD)/capture_gap_1100 $(CAPTURE_GAP_FLAGS)

check-capture-gap-eco: $(ECO_DIR)/design.json
	$(CHECK_TOOLS) python3 checks/capture_gap.py --name capture_gap_eco --design $(ECO_RTL_FILES) --expect-cleared \
	  --period-ps $(RESET_READ_1100_PERIOD_PS) --out $(CHECKS_BUILD)/capture_gap_eco $(CAPTURE_GAP_FLAGS)
