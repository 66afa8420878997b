# Hoorn-DMP hand-off package

.PHONY: handoff port-margins integration-figures mode-power handoff-sdc-check handoff-sdc-check-bad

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

# Port slacks of the hand-off netlist and parasitics at the slow and fast corners. The stand-alone SDC is read
# in a plain timer as a parent reads it, with no helper to source, and the project's constraints with the helper in
# OpenROAD, each twice: with both corners in one session, as the stand-alone file was resolved, and one corner a
# session, as at sign-off, where the helper may choose another pin at each corner. Sessions are compared only with
# sessions that load the same corners, since the timer's slews with both corners loaded differ from those of one
# corner alone (0.015 ps on one weight-load path of release 1.3).
SDC_CHECK_MODES := func shift
SDC_CHECK_DIR = $(VIEWS_RUN_DIR)/sdc_check
SDC_CHECK_BAD_DIR = $(VIEWS_RUN_DIR)/sdc_check_bad
SDC_CHECK_JOINT = $(foreach mode,$(SDC_CHECK_MODES),$(SDC_CHECK_DIR)/joint_$(mode).txt)
SDC_CHECK_PROJECT = $(foreach mode,$(SDC_CHECK_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(SDC_CHECK_DIR)/project_$(mode)_$(corner).txt))
SDC_CHECK_HANDOFF = $(subst /project_,/handoff_,$(SDC_CHECK_PROJECT))
SDC_CHECK_HANDOFF_JOINT = $(subst /joint_,/handoff_joint_,$(SDC_CHECK_JOINT))
SDC_CHECK = python3 flow/handoff_sdc_check.py --corners "$(HANDOFF_SDC_CORNERS)"

# Session: report, mode, corners, constraints, timer, whether the helper is read
define slack_session
$(1): $(4) flow/port_slacks.tcl $(VIEWS_DIR)/$(DESIGN).v $(foreach corner,$(3),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
	@mkdir -p $$(dir $$@)
	env -u SIGNOFF_SDC_DIR SLACK_MODE=$(2) SLACK_CORNERS="$(3)" SLACK_SDC=$(strip $(4)) SLACK_HELPER=$(6) \
	  SLACK_NETLIST=$(VIEWS_DIR)/$(DESIGN).v $$(call corner_views,SLACK,$(3)) SLACK_REPORT=$$@ \
	  $(5) -no_init -no_splash -exit -threads 1 flow/port_slacks.tcl > $$(@:.txt=.log) 2>&1 \
	  || { tail -20 $$(@:.txt=.log); rm -f $$@; exit 1; }
endef
$(foreach mode,$(SDC_CHECK_MODES),\
  $(eval $(call slack_session,$(SDC_CHECK_DIR)/joint_$(mode).txt,$(mode),$(HANDOFF_SDC_CORNERS),constraints/$(mode).sdc,openroad,1))\
  $(eval $(call slack_session,$(SDC_CHECK_DIR)/handoff_joint_$(mode).txt,$(mode),$(HANDOFF_SDC_CORNERS),\
    $(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc,sta,0))\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),\
    $(eval $(call slack_session,$(SDC_CHECK_DIR)/project_$(mode)_$(corner).txt,$(mode),$(corner),constraints/$(mode).sdc,openroad,1))\
    $(eval $(call slack_session,$(SDC_CHECK_DIR)/handoff_$(mode)_$(corner).txt,$(mode),$(corner),\
      $(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc,sta,0))))
$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call slack_session,$(SDC_CHECK_BAD_DIR)/handoff_func_$(corner).txt,func,$(corner),\
  $(SDC_CHECK_BAD_DIR)/$(DESIGN)_func.sdc,sta,0)))
$(eval $(call slack_session,$(SDC_CHECK_BAD_DIR)/handoff_joint_func.txt,func,$(HANDOFF_SDC_CORNERS),\
  $(SDC_CHECK_BAD_DIR)/$(DESIGN)_func.sdc,sta,0))

# Run the sessions side by side, one thread each, and compare every group's slack
handoff-sdc-check: SHELL := /bin/bash
handoff-sdc-check:
	$(MAKE) --no-print-directory -j $(THREADS) $(SDC_CHECK_JOINT) $(SDC_CHECK_PROJECT) $(SDC_CHECK_HANDOFF) \
	  $(SDC_CHECK_HANDOFF_JOINT)
	set -o pipefail; $(SDC_CHECK) --modes "$(SDC_CHECK_MODES)" --joint $(SDC_CHECK_JOINT) \
	  --project $(SDC_CHECK_PROJECT) --handoff $(SDC_CHECK_HANDOFF) --handoff-joint $(SDC_CHECK_HANDOFF_JOINT) \
	  | tee $(SDC_CHECK_DIR)/check.log

# Show that the check refuses a functional SDC whose weight-load input budget is 1 ps longer. The target passes
# only when the check fails on that group's input setup at both corners and on nothing else.
$(SDC_CHECK_BAD_DIR)/$(DESIGN)_func.sdc: $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	@mkdir -p $(dir $@)
	sed 's/-max 400 \$$wgt_inputs$$/-max 401 $$wgt_inputs/' $< > $@
	@if cmp -s $< $@; then echo "handoff-sdc-check-bad: no budget changed in $@"; rm -f $@; exit 1; fi

SDC_CHECK_BAD_JOINT = $(filter %/joint_func.txt,$(SDC_CHECK_JOINT))
SDC_CHECK_BAD_PROJECT = $(filter %/project_func_ss.txt %/project_func_ff.txt,$(SDC_CHECK_PROJECT))
SDC_CHECK_BAD_HANDOFF = $(foreach corner,$(HANDOFF_SDC_CORNERS),$(SDC_CHECK_BAD_DIR)/handoff_func_$(corner).txt)
SDC_CHECK_BAD_HANDOFF_JOINT = $(SDC_CHECK_BAD_DIR)/handoff_joint_func.txt
handoff-sdc-check-bad:
	$(MAKE) --no-print-directory -j $(THREADS) $(SDC_CHECK_BAD_JOINT) $(SDC_CHECK_BAD_PROJECT) $(SDC_CHECK_BAD_HANDOFF) \
	  $(SDC_CHECK_BAD_HANDOFF_JOINT)
	@if $(SDC_CHECK) --modes func --joint $(SDC_CHECK_BAD_JOINT) --project $(SDC_CHECK_BAD_PROJECT) \
	    --handoff $(SDC_CHECK_BAD_HANDOFF) --handoff-joint $(SDC_CHECK_BAD_HANDOFF_JOINT) \
	    > $(SDC_CHECK_BAD_DIR)/check.log; then \
	  cat $(SDC_CHECK_BAD_DIR)/check.log; echo "handoff-sdc-check-bad: the check passed a changed budget"; exit 1; fi
	@grep "FAIL" $(SDC_CHECK_BAD_DIR)/check.log
	@test "$$(grep -c '^handoff-sdc: FAIL func  *[a-z]*  *wgt  *input_setup ' $(SDC_CHECK_BAD_DIR)/check.log)" = \
	  "$(words $(HANDOFF_SDC_CORNERS))" && test "$$(grep -c '^handoff-sdc: FAIL' $(SDC_CHECK_BAD_DIR)/check.log)" = \
	  "$(words $(HANDOFF_SDC_CORNERS))" || { echo "handoff-sdc-check-bad: the check failed on other slacks"; exit 1; }
	@echo "handoff-sdc-check-bad: the check refused the changed weight-load budget"
