# The block's abstract read back in a small chip: a stand-in for the thermal sensor on the keep-out, and one net
# routed to it from the die's north edge. The keep-out size is the flow's own setting.

TRIAL_ABSTRACT ?= $(VIEWS)/$(DESIGN).lef
TRIAL_DIR ?= $(BUILD)/abstract_trial
TRIAL_KEEPOUT := $(lastword $(shell grep '^export KEEPOUT_SIZE' flow/config.mk))
TRIAL_INPUTS = ABSTRACT=$(TRIAL_ABSTRACT) TRIAL_DIR=$(TRIAL_DIR) KEEPOUT_SIZE=$(TRIAL_KEEPOUT) PLATFORM_DIR=$(PLATFORM_DIR)

# the layout tool draws no picture, so OpenROAD's own viewer draws the corner
TRIAL_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

.PHONY: abstract-trial

abstract-trial: $(FINAL_INPUTS)
	@rm -rf $(TRIAL_DIR)
	@mkdir -p $(TRIAL_DIR)
	@$(TRIAL_INPUTS) $(call run_layout_script,flow/abstract_trial.tcl) > $(TRIAL_DIR)/trial.log 2>&1; \
	status=$$?; \
	if [ -f $(TRIAL_DIR)/chip.def ]; then \
	  $(TRIAL_INPUTS) $(TRIAL_PICTURE) flow/abstract_trial_picture.tcl > $(TRIAL_DIR)/picture.log 2>&1 \
	    || echo "no picture of the corner (see $(TRIAL_DIR)/picture.log)"; \
	fi; \
	grep '^PASS abstract_trial:\|^FAIL abstract_trial:' $(TRIAL_DIR)/trial.log \
	  || echo "FAIL abstract_trial: not run, the layout script stopped with exit $$status:" \
	    "$$(grep -m 1 '^\[ERROR\|^Error' $(TRIAL_DIR)/trial.log) (see $(TRIAL_DIR)/trial.log)"; \
	[ $$status = 0 ] && grep -q '^PASS abstract_trial:' $(TRIAL_DIR)/trial.log
