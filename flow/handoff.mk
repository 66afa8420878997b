# Hoorn-DMP hand-off package

.PHONY: handoff port-margins integration-figures mode-power

# Copy the committed views and the manifest from the views just built
handoff: $(VIEWS_MANIFEST)
	@mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_FILES)) $(VIEWS_MANIFEST) $(HANDOFF_DIR)/
	@echo "handoff: $(words $(HANDOFF_FILES)) views and the manifest copied to $(HANDOFF_DIR)/"

# Build the views before the sign-off command compares the committed ones with them
signoff: $(VIEWS_MANIFEST)

# Setup and hold margins at the ports in each mode and corner, timed on the views' parasitics
MARGIN_MODES := func shift
MARGIN_REPORTS = $(foreach mode,$(MARGIN_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_RUN_DIR)/margins_$(mode)_$(corner).txt))
margin_mode = $(firstword $(subst _, ,$(1)))
margin_corner = $(lastword $(subst _, ,$(1)))

$(VIEWS_RUN_DIR)/margins_%.txt: $(VIEWS_MANIFEST) flow/port_margins.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEWS_RUN_DIR)
	LIB_FILES="$(VIEWS_LIBS_$(call margin_corner,$*))" IN_DB=$(VIEWS_DB) MARGIN_MODE=$(call margin_mode,$*) \
	  MARGIN_CORNER=$(call margin_corner,$*) MARGIN_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(call margin_corner,$*).spef \
	  MARGIN_SDC=constraints/$(call margin_mode,$*).sdc MARGIN_REPORT=$@ \
	  $(ROUTER_RUN) -log $(@:.txt=.log) flow/port_margins.tcl > /dev/null || { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }

port-margins: $(MARGIN_REPORTS)
	@cat $(MARGIN_REPORTS)

# Integration figures of a sign-off run: clock latency and skew, output hold, IR drop, power and the south pins
INTEGRATION_RUN ?= build/signoff/$(DESIGN)
integration-figures: $(VIEWS_DIR)/$(DESIGN).lef
	python3 scripts/integration_figures.py $(INTEGRATION_RUN) --lef $< --pin-order $(PIN_ORDER)

# Power of the modes that the workload does not cover, at the typical corner and without a workload: the
# functional mode idle with its clocks running, and scan shift with random data on every chain
POWER_MODES := idle shift
POWER_REPORTS = $(foreach mode,$(POWER_MODES),$(VIEWS_RUN_DIR)/power_$(mode).txt)
POWER_SDC_idle := constraints/func.sdc
POWER_SDC_shift := constraints/shift.sdc
POWER_TOGGLING_shift := scan_in[*]
POWER_ACTIVITY_shift := 0.5

$(VIEWS_RUN_DIR)/power_%.txt: $(VIEWS_MANIFEST) flow/mode_power.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEWS_RUN_DIR)
	LIB_FILES="$(VIEWS_LIBS_tt)" IN_DB=$(VIEWS_DB) POWER_MODE=$* POWER_SPEF=$(VIEWS_DIR)/$(DESIGN)_tt.spef \
	  POWER_SDC=$(POWER_SDC_$*) POWER_TOGGLING='$(POWER_TOGGLING_$*)' POWER_ACTIVITY=$(or $(POWER_ACTIVITY_$*),0) \
	  POWER_REPORT=$@ $(ROUTER_RUN) -log $(@:.txt=.log) flow/mode_power.tcl > /dev/null || { tail -20 $(@:.txt=.log); rm -f $@; exit 1; }
	@grep -q "^Total " $@ || { echo "mode-power: no total in $@"; rm -f $@; exit 1; }

mode-power: $(POWER_REPORTS)
	@for report in $^; do echo "mode-power: $$report"; grep -A9 "^Group" $$report; done
