# Release 1.7's cases: the reset_offsets run must fail on release 1.2's RTL at a read answered 0x01 with data 0
# whose value is not 0, through release 1.5's fault recipe at the 1.1 GHz period.

RESET_READ_1100_FAULT_RTL ?= $(ECO_RTL)

.PHONY: reset-read-1100-fault test-reset-read-1100-fault

# The recipe's own prerequisites are made here first, since the call below sets the 1.1 GHz period for every
# recipe that it runs and release 1.4's design description would then be written with it.
reset-read-1100-fault: $(ECO_DIR)/design.json $(BLOCK_ID_DIR)/design.json $(RESET_READ_DIR)/rtl.done
	$(MAKE) --no-print-directory reset-read-fault RESET_READ_FAULT_RTL=$(RESET_READ_1100_FAULT_RTL) \
	  RESET_READ_FAULT_RUN=reset_offsets RESET_READ_FAULT_DIR=$(RESET_READ_1100_DIR)/fault \
	  SPEED_PERIOD_NS=$(RESET_READ_1100_PERIOD_NS)

# the check must fail on release 1.7's RTL, on which the run passes
test-reset-read-1100-fault: $(RESET_READ_1100_DIR)/rtl.done
	@if $(MAKE) --no-print-directory reset-read-1100-fault RESET_READ_1100_FAULT_RTL=$(RESET_READ_1100_RTL); then \
	  echo "test-reset-read-1100-fault: the check passed on release 1.7's RTL"; exit 1; \
	else echo "test-reset-read-1100-fault: the check fails on release 1.7's RTL, as it must"; fi
