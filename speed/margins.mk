# timing margins of the speed grade's final layout by class, endpoint class and port group, with its clock
# insertion delay; one OpenSTA session per mode and corner on the sign-off's parasitics, extracted into a folder of
# their own (release-extract-R); SPEED_MARGINS_EXTRACTS are the extractions that the sessions read

.PHONY: speed-margins

SPEED_MARGINS = build/speed_margins
SPEED_MARGINS_CORNERS ?= SS TT FF
SPEED_MARGINS_NETLIST ?= $(SPEED_RESULTS)/6_final.v
SPEED_MARGINS_FUNC_SDC ?= constraints/func_1200.sdc
SPEED_MARGINS_SHIFT_SDC ?= constraints/shift_1200.sdc
$(foreach corner,SS TT FF,$(eval SPEED_MARGINS_SPEF_$(corner) ?= $(call extracted_spef,$(SPEED_NAME),$(corner))))

# Another layout's func sessions give its insertion delay beside the speed grade's, e.g. release 1.2 with
# SPEED_MARGINS_REFERENCE_NETLIST=$(ECO_RESULTS)/6_final.v, SPEED_MARGINS_REFERENCE_SDC=constraints/func.sdc and
# SPEED_MARGINS_REFERENCE_SPEF_SS and _FF pointing at its sign-off parasitics.
SPEED_MARGINS_REFERENCE_NETLIST ?=
SPEED_MARGINS_REFERENCE_SDC ?= $(FUNC_SDC)
SPEED_MARGINS_REFERENCE_CORNERS ?= SS FF
SPEED_MARGINS_REFERENCE_LABEL ?= reference
SPEED_MARGINS_EXTRACTS ?= $(call extract_done,$(SPEED_NAME))
STA ?= sta

speed_margin_netlist = $(if $(filter reference,$(1)),$(SPEED_MARGINS_REFERENCE_NETLIST),$(SPEED_MARGINS_NETLIST))
speed_margin_spef = $(if $(filter reference,$(1)),$(SPEED_MARGINS_REFERENCE_SPEF_$(2)),$(SPEED_MARGINS_SPEF_$(2)))
speed_margin_sdc = $(strip $(if $(filter reference,$(1)),$(SPEED_MARGINS_REFERENCE_SDC),\
  $(if $(filter shift,$(1)),$(SPEED_MARGINS_SHIFT_SDC),$(SPEED_MARGINS_FUNC_SDC))))
speed_margin_mode = $(if $(filter shift,$(1)),shift,func)
speed_margin_inputs = $(call speed_margin_netlist,$(1)) $(call speed_margin_spef,$(1),$(2)) \
  $(call speed_margin_sdc,$(1)) speed/margins.tcl

# $(1) is func, shift or reference, $(2) the corner
define speed_margin_session
	CORNER=$(2) MODE=$(call speed_margin_mode,$(1)) NETLIST=$(call speed_margin_netlist,$(1)) \
	  SPEF=$(call speed_margin_spef,$(1),$(2)) SDC=$(call speed_margin_sdc,$(1)) DESIGN=$(DESIGN) \
	  PLATFORM_DIR=$(PLATFORM_DIR) OUT=$@.new \
	  $(STA) -no_splash -no_init -exit -threads $(NUM_CORES) speed/margins.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	mv $@.new $@
endef

.PRECIOUS: $(foreach kind,func shift reference,$(SPEED_MARGINS)/$(kind)_%.sum $(SPEED_MARGINS)/$(kind)_%.tsv)

$(SPEED_MARGINS)/func_%.sum: FORCE | $(SPEED_MARGINS_EXTRACTS)
	@mkdir -p $(SPEED_MARGINS)
	$(call content_stamp,$(call speed_margin_inputs,func,$*))

$(SPEED_MARGINS)/shift_%.sum: FORCE | $(SPEED_MARGINS_EXTRACTS)
	@mkdir -p $(SPEED_MARGINS)
	$(call content_stamp,$(call speed_margin_inputs,shift,$*))

$(SPEED_MARGINS)/reference_%.sum: FORCE | $(SPEED_MARGINS_EXTRACTS)
	@mkdir -p $(SPEED_MARGINS)
	$(call content_stamp,$(call speed_margin_inputs,reference,$*))

$(SPEED_MARGINS)/func_%.tsv: $(SPEED_MARGINS)/func_%.sum
	$(call speed_margin_session,func,$*)

$(SPEED_MARGINS)/shift_%.tsv: $(SPEED_MARGINS)/shift_%.sum
	$(call speed_margin_session,shift,$*)

$(SPEED_MARGINS)/reference_%.tsv: $(SPEED_MARGINS)/reference_%.sum
	$(call speed_margin_session,reference,$*)

# func only: see speed/margins.py on the shift sessions
SPEED_MARGINS_MODES ?= func
SPEED_MARGIN_SESSIONS = $(foreach mode,$(SPEED_MARGINS_MODES),$(foreach corner,$(SPEED_MARGINS_CORNERS),\
  $(SPEED_MARGINS)/$(mode)_$(corner).tsv))
SPEED_MARGIN_REFERENCES = $(if $(SPEED_MARGINS_REFERENCE_NETLIST),\
  $(foreach corner,$(SPEED_MARGINS_REFERENCE_CORNERS),$(SPEED_MARGINS)/reference_$(corner).tsv))

speed-margins: $(SPEED_MARGIN_SESSIONS) $(SPEED_MARGIN_REFERENCES) speed/margins.py
	python3 speed/margins.py --top-rtl rtl/$(DESIGN).v --out $(SPEED_MARGINS)/margins.rst $(SPEED_MARGIN_SESSIONS) \
	  $(if $(SPEED_MARGIN_REFERENCES),--reference "$(SPEED_MARGINS_REFERENCE_LABEL)" $(SPEED_MARGIN_REFERENCES))

# release 1.2's layout timed at the speed grade's period, for the classes that the speed grade's RTL cuts
.PHONY: speed-release-at-833
speed-release-at-833:
	$(MAKE) --no-print-directory speed-margins SPEED_MARGINS=build/speed_margins_release12 SPEED_MARGINS_CORNERS="SS FF" \
	  SPEED_MARGINS_NETLIST=$(ECO_RESULTS)/6_final.v \
	  SPEED_MARGINS_SPEF_SS=$(call extracted_spef,$(ECO_NAME),SS) \
	  SPEED_MARGINS_SPEF_FF=$(call extracted_spef,$(ECO_NAME),FF) SPEED_MARGINS_REFERENCE_NETLIST= \
	  SPEED_MARGINS_EXTRACTS="$(call extract_done,$(ECO_NAME))"
