# Release 1.2: the memory clock gates put into release 1.1's routed database, written as the flow variant
# memory_gating and finished by the stock flow's report and GDS steps.

ECO_VARIANT = memory_gating
ECO_RESULTS = $(BUILD)/results/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_LOGS = $(BUILD)/logs/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_REPORTS = $(BUILD)/reports/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_OBJECTS = $(BUILD)/objects/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef

# corners, wire values, routing layers, extraction rules and fill of the stock flow, as it gives them
ECO_FLOW_SETTINGS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES SET_RC_TCL FASTROUTE_TCL MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER RCX_RULES FILL_CELLS HOLD_SLACK_MARGIN
ECO_FLOW_VALUES = $(shell $(LAYOUT_FLOW) $(addprefix print-,$(ECO_FLOW_SETTINGS)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/\1="\2"/p')

ECO_ENV = BASE_DB=$(RESULTS)/6_final.odb BASE_SDC=$(RESULTS)/6_final.sdc BASE_SPEF=$(RESULTS)/6_final.spef \
  ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_OBJECTS=$(ECO_OBJECTS) NUM_CORES=$(LAYOUT_THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" $(ECO_FLOW_VALUES)

.PHONY: eco-final

eco-final: $(ECO_RESULTS)/6_final.gds $(BUILD)/eco_final.def

# release 1.1's final views, from the flow where they are missing
$(ECO_INPUTS) &:
	$(MAKE) --no-print-directory $(LAYOUT_DONE)

$(STAMPS)/eco_final.sum: FORCE | $(ECO_INPUTS)
	$(call content_stamp,$(ECO_INPUTS) eco/memory_gating.tcl flow/config.mk flow/final_pre.tcl)

# the GDS is written last, so that a failed step leaves it out of date
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco_final.sum
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_OBJECTS)
	$(ECO_ENV) $(call run_layout_script,eco/memory_gating.tcl) > $(ECO_LOGS)/memory_gating.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/memory_gating.log; exit 1; }
	grep "^memory gating:" $(ECO_LOGS)/memory_gating.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# the DEF keeps the routing obstructions that the final report drops
$(BUILD)/eco_final.def: $(ECO_RESULTS)/6_final.gds flow/write_def.tcl
	DB=$(ECO_RESULTS)/6_final.odb DEF=$@ $(call run_layout_script,flow/write_def.tcl) > $(ECO_LOGS)/write_def.log 2>&1

# setup, hold and memory clocks of release 1.1 and of the variant, one mode and corner a session
.PHONY: eco-timing

eco-timing: $(ECO_RESULTS)/6_final.gds
	for variant in base $(ECO_VARIANT); do \
	  for mode in func shift; do \
	    for corner in slow typical fast; do \
	      log=$(ECO_LOGS)/timing_$${variant}_$${mode}_$$corner.log; \
	      results=$(BUILD)/results/asap7/$(DESIGN)/$$variant; \
	      MODE=$$mode CORNER=$$corner SDC=constraints/$$mode.sdc DB=$$results/6_final.odb SPEF=$$results/6_final.spef \
	        PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout_script,eco/corner_timing.tcl) > $$log 2>&1 \
	        || { tail -5 $$log; exit 1; }; \
	      grep "^$$mode $$corner" $$log | sed "s/^/$$variant /"; \
	    done; \
	  done; \
	done
