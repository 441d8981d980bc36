# margins around the memories on release 1.1 and on the memory gating variant, one func-mode session per corner

.PHONY: eco-margins

MARGINS = build/eco_margins
MARGINS_CORNERS ?= SS FF TT
MARGINS_VARIANTS ?= release eco
MARGINS_HOLD_WATCH_PS ?= 20

# OpenSTA reads the final netlist, so that no database of the layout's own schema is needed. Each corner takes the
# parasitics that the sign-off's parasitics group extracts for it into a folder of its own (release-extract-R), so
# the margins are those that the sign-off judges.
STA ?= sta
RELEASE_NETLIST ?= $(RESULTS)/6_final.v
RELEASE_SPEF ?= $(RESULTS)/6_final.spef
GATED_NETLIST ?= $(ECO_RESULTS)/6_final.v
GATED_SPEF ?= $(ECO_RESULTS)/6_final.spef
$(foreach corner,SS TT FF,$(eval RELEASE_SPEF_$(corner) ?= $(call extracted_spef,$(DESIGN),$(corner))))
$(foreach corner,SS TT FF,$(eval GATED_SPEF_$(corner) ?= $(call extracted_spef,$(ECO_NAME),$(corner))))
MARGINS_EXTRACTS ?= $(call extract_done,$(DESIGN)) $(call extract_done,$(ECO_NAME))

margin_inputs = $($(1)_NETLIST) $(or $($(1)_SPEF_$(2)),$($(1)_SPEF)) $(FUNC_SDC) eco/margins.tcl

define margin_session
	CORNER=$(2) NETLIST=$($(1)_NETLIST) SPEF=$(or $($(1)_SPEF_$(2)),$($(1)_SPEF)) SDC=$(FUNC_SDC) DESIGN=$(DESIGN) \
	  PLATFORM_DIR=$(PLATFORM_DIR) OUT=$@.new \
	  $(STA) -no_splash -no_init -exit -threads $(NUM_CORES) eco/margins.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	mv $@.new $@
endef

.PRECIOUS: $(MARGINS)/release_%.sum $(MARGINS)/eco_%.sum $(MARGINS)/release_%.tsv $(MARGINS)/eco_%.tsv

$(MARGINS)/release_%.sum: FORCE | $(MARGINS_EXTRACTS)
	@mkdir -p $(MARGINS)
	$(call content_stamp,$(call margin_inputs,RELEASE,$*))

$(MARGINS)/eco_%.sum: FORCE | $(MARGINS_EXTRACTS)
	@mkdir -p $(MARGINS)
	$(call content_stamp,$(call margin_inputs,GATED,$*))

$(MARGINS)/release_%.tsv: $(MARGINS)/release_%.sum
	$(call margin_session,RELEASE,$*)

$(MARGINS)/eco_%.tsv: $(MARGINS)/eco_%.sum
	$(call margin_session,GATED,$*)

MARGIN_SESSIONS = $(foreach variant,$(MARGINS_VARIANTS),$(foreach corner,$(MARGINS_CORNERS),$(MARGINS)/$(variant)_$(corner).tsv))

eco-margins: $(MARGIN_SESSIONS) eco/margins.py
	python3 eco/margins.py --hold-watch $(MARGINS_HOLD_WATCH_PS) --out $(MARGINS)/margins.rst \
	  --before $(filter $(MARGINS)/release_%,$(MARGIN_SESSIONS)) \
	  $(if $(filter eco,$(MARGINS_VARIANTS)),--after $(filter $(MARGINS)/eco_%,$(MARGIN_SESSIONS)))
