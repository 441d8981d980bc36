# Release 1.5's cases: the new reset_read run, left without its BLOCK_ID reads, must fail on release 1.4's RTL
# at a read answered 0x01 with data 0 whose value is not 0, so that the failure comes from the reset and not
# from the revision byte.

RESET_READ_FAULT_DIR = $(RESET_READ_DIR)/fault
RESET_READ_FAULT_RTL ?= $(BLOCK_ID_DIR)/rtl
RESET_READ_FAULT_RUN = reset_read_without_block_id
RESET_READ_FAULT_BENCH = $(RESET_READ_FAULT_DIR)/$(notdir $(RESET_READ_FAULT_RTL:/rtl=))

.PHONY: reset-read-fault test-reset-read-fault

reset-read-fault: $(BLOCK_ID_DIR)/design.json $(RESET_READ_DIR)/rtl.done
	@test -d $(RESET_READ_FAULT_RTL) || { echo "reset-read-fault: $(RESET_READ_FAULT_RTL) is missing, run make block-id-rtl"; exit 1; }
	rm -rf $(RESET_READ_FAULT_BENCH)
	mkdir -p $(RESET_READ_FAULT_BENCH)
	python3 model/make_reset_read_cases.py --output $(RESET_READ_FAULT_BENCH)/cases $(RESET_READ_FAULT_RUN)
	grep -v '^-' tb/bench.f | sed 's#^rtl/#$(RESET_READ_FAULT_RTL)/#' > $(RESET_READ_FAULT_BENCH)/bench.f
	$(CHECK_SIMULATE) $(RESET_READ_FAULT_BENCH)/bench.f blenheim_dpc_tb $(RESET_READ_FAULT_BENCH)/run.log \
	  +test=$(RESET_READ_FAULT_RUN) +cases=$(RESET_READ_FAULT_BENCH)/cases +period_ns=$(SPEED_PERIOD_NS) || true
	@grep -E '^BENCH (PASS|FAIL)' $(RESET_READ_FAULT_BENCH)/run.log | tee $(RESET_READ_FAULT_BENCH)/result.txt
	@grep -Eq '^BENCH FAIL ring\.hex operation [0-9]+ \(header 51 address ([0-9a-f]{4})\) returned data 00000000, expected [0-9a-f]{8} \(mask ffffffff\), status 01$$' \
	  $(RESET_READ_FAULT_BENCH)/result.txt \
	  && ! grep -Eq 'address 0042|expected 00000000' $(RESET_READ_FAULT_BENCH)/result.txt \
	  && echo "reset-read-fault: $(RESET_READ_FAULT_RUN) fails on $(RESET_READ_FAULT_RTL) at a read of a nonzero value answered 0x01 with data 0" \
	  || { echo "reset-read-fault: $(RESET_READ_FAULT_RUN) does not fail on $(RESET_READ_FAULT_RTL) at a read answered 0x01 with data 0"; exit 1; }

# the check must fail on the patched RTL, on which the run passes
test-reset-read-fault: $(RESET_READ_DIR)/rtl.done
	@if $(MAKE) --no-print-directory reset-read-fault RESET_READ_FAULT_RTL=$(RESET_READ_RTL); then \
	  echo "test-reset-read-fault: the check passed on the patched RTL"; exit 1; \
	else echo "test-reset-read-fault: the check fails on the patched RTL, as it must"; fi
