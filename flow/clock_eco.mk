# Hoorn-DMP release 1.2: a clock ECO on the routed layout of release 1.1
#
# The stages start from release 1.1's finished database and leave releases 1.0 and 1.1 as they are: the clock ECO
# moves the registers that release 1.1 clocked from nets of clock gates and buffers onto register leaves, the
# repair and post-route stages of release 1.1 then run again on the result with their own settings, and the fill
# stage puts back release 1.1's fill. The function is release 1.1's: the patched RTL and its netlist are shared.

CLOCK_ECO_DIR := build/eco12
CLOCK_ECO_FLOW_DIR := $(CLOCK_ECO_DIR)/flow
CLOCK_ECO_START := $(ECO_FLOW_DIR)/7_4_finish
CLOCK_ECO_FINAL := $(CLOCK_ECO_FLOW_DIR)/8_4_finish
CLOCK_ECO_GDS := $(CLOCK_ECO_FLOW_DIR)/$(DESIGN).gds
CLOCK_ECO_CONFIG := signoff/$(DESIGN)_eco12.toml
CLOCK_ECO_FILL_LIST := $(CLOCK_ECO_FLOW_DIR)/released_fill.txt
CLOCK_ECO_MOVES := $(CLOCK_ECO_FLOW_DIR)/8_1_clock_moves.txt
# Register leaves of the released tree hold up to 30 registers; a moved flop takes a leaf with fewer, and no leaf
# takes more than two, as in the functional ECO
CLOCK_ECO_LEAF_SINKS := 30
CLOCK_ECO_LEAF_NEW := 2
# A leaf that holds a new flop keeps to the largest clock-pin slew of the nets without one, at typical on the
# flow's wires; a moved flop takes a leaf that lies this many ps under that limit, as one flop and its wire added
# up to about 3 ps to a leaf of 30 registers in the first build, and rounds of routing check the result
CLOCK_ECO_SLEW_MARGIN := 4
CLOCK_ECO_SLEW_ROUNDS := 3
export CLOCK_ECO_LEAF_SINKS CLOCK_ECO_LEAF_NEW CLOCK_ECO_SLEW_MARGIN CLOCK_ECO_SLEW_ROUNDS CLOCK_ECO_FILL_LIST \
  CLOCK_ECO_MOVES
# Repair margins of the clock ECO, from the timer correlation of its first build (run 16): the flow's wires read
# setup 9.4 to 13.9 ps worse than sign-off's on the 20 worst endpoints, so a 3 ps margin reaches release 1.1's
# +12.8 ps at sign-off; hold agrees within 1.5 ps, so the margin is release 1.1's 8 ps and that spread
CLOCK_ECO_SETUP_MARGIN := 3
CLOCK_ECO_HOLD_MARGIN := 9.5
# The repair stages route again only the nets that a pin left or joined, where a cell kept its size and place: with
# every net of a rewired register routed again, the first repair rerouted 18 clock nets and raised the slew of
# clknet_leaf_166_clk from 31.7 to 34.2 ps on the flow's wires
CLOCK_ECO_REROUTE_CHANGED_PINS := 1

.PHONY: eco12-clock eco12-repair eco12-finish eco12-moves

define clock_eco_stage
$(CLOCK_ECO_FLOW_DIR)/$(1).inputs: $(3) $(4) FORCE
	@mkdir -p $(CLOCK_ECO_FLOW_DIR)
	@scripts/stamp.sh $$@ "$$(call settings_text,$(ROUTER_VARIABLES) $(5))" flow/load.tcl $(2) $(3) $(4)

$(CLOCK_ECO_FLOW_DIR)/$(1).odb: $(CLOCK_ECO_FLOW_DIR)/$(1).inputs
	FLOW_DIR=$(CLOCK_ECO_FLOW_DIR) STAGE=$(1) IN_DB=$(filter %.odb,$(3)) $(6) \
	  $$(ROUTER_RUN) -log $(CLOCK_ECO_FLOW_DIR)/$(1).log $(2) > /dev/null || { tail -20 $(CLOCK_ECO_FLOW_DIR)/$(1).log; exit 1; }
endef

$(CLOCK_ECO_FILL_LIST): $(CLOCK_ECO_FLOW_DIR)/8_1_clock.odb ;

$(eval $(call clock_eco_stage,8_1_clock,flow/clock_eco.tcl,$(CLOCK_ECO_START).odb,$(ECO_CHANGES) $(SDC_FUNC),\
  CLOCK_ECO_LEAF_SINKS CLOCK_ECO_LEAF_NEW CLOCK_ECO_SLEW_MARGIN CLOCK_ECO_SLEW_ROUNDS TYPICAL_LIB_FILES))
$(eval $(call clock_eco_stage,8_2_repair,flow/functional_eco_repair.tcl,$(CLOCK_ECO_FLOW_DIR)/8_1_clock.odb,\
  $(SDC_FUNC) $(SDC_SHIFT),$(FUNCTIONAL_ECO_VARIABLES) CLOCK_ECO_SETUP_MARGIN CLOCK_ECO_HOLD_MARGIN CLOCK_ECO_REROUTE_CHANGED_PINS,\
  FUNCTIONAL_ECO_SETUP_MARGIN=$(CLOCK_ECO_SETUP_MARGIN) FUNCTIONAL_ECO_HOLD_MARGIN=$(CLOCK_ECO_HOLD_MARGIN) \
  ECO_REROUTE_CHANGED_PINS=$(CLOCK_ECO_REROUTE_CHANGED_PINS)))
$(eval $(call clock_eco_stage,8_3_eco,flow/eco.tcl,$(CLOCK_ECO_FLOW_DIR)/8_2_repair.odb,$(SDC_FUNC) $(SDC_SHIFT) flow/corners.tcl,\
  $(ECO_VARIABLES) CLOCK_ECO_REROUTE_CHANGED_PINS,ECO_REROUTE_CHANGED_PINS=$(CLOCK_ECO_REROUTE_CHANGED_PINS)))
$(eval $(call clock_eco_stage,8_4_finish,flow/functional_eco_finish.tcl,$(CLOCK_ECO_FLOW_DIR)/8_3_eco.odb,\
  $(CLOCK_ECO_FILL_LIST) $(ECO_CHANGES),FILL_CELLS ECO_SE_LOADS ECO_SE_BUFFER,ECO_FILL_LIST=$(CLOCK_ECO_FILL_LIST)))

$(CLOCK_ECO_GDS): $(CLOCK_ECO_FINAL).odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(CLOCK_ECO_FINAL).def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt 'fakeram_.*' \
	  $(LEF_FILES) -- $(GDS_FILES) > $(CLOCK_ECO_FLOW_DIR)/gds.log 2>&1 || { tail -5 $(CLOCK_ECO_FLOW_DIR)/gds.log; exit 1; }
	@tail -1 $(CLOCK_ECO_FLOW_DIR)/gds.log

eco12-clock: $(CLOCK_ECO_FLOW_DIR)/8_1_clock.odb
	@cat $(CLOCK_ECO_MOVES)
eco12-repair: $(CLOCK_ECO_FLOW_DIR)/8_3_eco.odb
	@grep -E "^ECO( repair)?:" $(CLOCK_ECO_FLOW_DIR)/8_2_repair.log $(CLOCK_ECO_FLOW_DIR)/8_3_eco.log
eco12-finish: $(CLOCK_ECO_GDS)

# Exceptions of release 1.2's frozen table, from release 1.1's and 1.2's final layouts and the clock ECO's moves;
# review and commit the result
CLOCK_ECO_FROZEN := signoff/$(DESIGN)_eco12.frozen.toml
.PHONY: eco12-frozen
eco12-frozen: $(CLOCK_ECO_FINAL).odb
	python3 scripts/eco_frozen.py --clock-moves $(CLOCK_ECO_MOVES) --make-target eco12-frozen \
	  $(CLOCK_ECO_START).def $(CLOCK_ECO_FINAL).def /dev/null $(CLOCK_ECO_FROZEN)

# Hand-off views of release 1.2, made and checked by the release's rules, and kept in handoff/1.2
CLOCK_ECO_VIEWS_SETTINGS = VIEWS_INPUT=$(CLOCK_ECO_FLOW_DIR) VIEWS_STAGE=8_4_finish VIEWS_DIR=$(CLOCK_ECO_DIR)/views \
  HANDOFF_DIR=handoff/1.2
.PHONY: eco12-views eco12-handoff eco12-views-check eco12-handoff-sdc-check
eco12-views: $(CLOCK_ECO_GDS)
	$(MAKE) --no-print-directory views $(CLOCK_ECO_VIEWS_SETTINGS)

eco12-handoff: $(CLOCK_ECO_GDS)
	$(MAKE) --no-print-directory handoff $(CLOCK_ECO_VIEWS_SETTINGS)

eco12-views-check: $(CLOCK_ECO_GDS)
	$(MAKE) --no-print-directory views-check $(CLOCK_ECO_VIEWS_SETTINGS)

eco12-handoff-sdc-check: $(CLOCK_ECO_GDS)
	$(MAKE) --no-print-directory handoff-sdc-check $(CLOCK_ECO_VIEWS_SETTINGS)

# Sign-off of release 1.2, then its own checks on its netlist and layout; both run, and the target fails if either
# fails. The function is release 1.1's, so the runs on the patched RTL are release 1.1's targets.
CLOCK_ECO_OWN_CHECKS := eco12-scan-sim eco12-xstate eco12-equiv eco12-slvt eco12-floorplan eco12-regfile-ports \
  eco-whitebox eco-whitebox-overflow eco12-views-check eco12-handoff-sdc-check
CLOCK_ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco12
.PHONY: eco12-signoff eco12-own-checks eco12-scan-sim eco12-xstate eco12-equiv eco12-slvt eco12-floorplan \
  eco12-regfile-ports
eco12-signoff: $(CLOCK_ECO_GDS) $(ECO_SYNTH_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory eco12-views || status=1; \
	signoff run $(CLOCK_ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(CLOCK_ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco12-own-checks || status=1; \
	exit $$status

eco12-own-checks:
	@failed=""; \
	for check in $(CLOCK_ECO_OWN_CHECKS); do \
	  echo "release 1.2 own check: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.2 own checks: FAIL:$$failed"; exit 1; fi; \
	echo "release 1.2 own checks: PASS ($(CLOCK_ECO_OWN_CHECKS))"

eco12-scan-sim: $(CLOCK_ECO_FINAL).odb
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(CLOCK_ECO_FINAL).v SCAN_DIR=$(CLOCK_ECO_DIR)/scan

eco12-xstate: $(CLOCK_ECO_FINAL).odb $(ECO_DESIGN)
	$(MAKE) --no-print-directory xstate XSTATE_DIR=$(CLOCK_ECO_DIR)/xstate XSTATE_RTL="$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory xstate-netlist XSTATE_DIR=$(CLOCK_ECO_DIR)/xstate XSTATE_NETLIST=$(CLOCK_ECO_FINAL).v

eco12-equiv: $(CLOCK_ECO_FINAL).odb $(ECO_SYNTH_NETLIST)
	RTL_FILES="$(ECO_RTL_FILES)" EQUIV_SECONDS=$(ECO_EQUIV_SECONDS) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  $(EQUIV_RUN) $(CLOCK_ECO_FINAL).v $(CLOCK_ECO_DIR)/equiv

eco12-slvt: $(CLOCK_ECO_FINAL).odb
	scripts/slvt_share.sh $(CLOCK_ECO_FINAL).v $(SLVT_MAX_PCT)

eco12-floorplan: $(CLOCK_ECO_FINAL).odb
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(CLOCK_ECO_FINAL).def

eco12-regfile-ports: $(CLOCK_ECO_FINAL).odb
	$(MAKE) --no-print-directory regfile-ports REGFILE_DEF=$(CLOCK_ECO_FINAL).def REGFILE_NETLIST=$(CLOCK_ECO_FINAL).v \
	  REGFILE_SPEF_SLOW=$(CLOCK_ECO_SIGNOFF_OUT)/parasitics/SS.spef \
	  REGFILE_SPEF_FAST=$(CLOCK_ECO_SIGNOFF_OUT)/parasitics/FF.spef \
	  REGFILE_REPORT=$(CLOCK_ECO_FLOW_DIR)/reports/regfile_ports.txt

# Correlation of the flow's timer with sign-off on the 20 worst setup and hold endpoints of a signed-off layout:
# CORR_DB is the final database, CORR_RUN the sign-off run of it
CORR_DB ?= $(CLOCK_ECO_FINAL).odb
CORR_RUN ?= $(CLOCK_ECO_SIGNOFF_OUT)
CORR_DIR ?= $(CLOCK_ECO_FLOW_DIR)/correlation
.PHONY: timer-correlation
timer-correlation: $(CORR_DB)
	@mkdir -p $(CORR_DIR)
	python3 scripts/timer_correlation.py select --run $(CORR_RUN) --endpoints $(CORR_DIR)/endpoints.txt
	FLOW_DIR=$(CORR_DIR) STAGE=correlation IN_DB=$(CORR_DB) CORR_ENDPOINTS=$(CORR_DIR)/endpoints.txt \
	  CORR_SPEF_SLOW=$(CORR_RUN)/parasitics/SS.spef CORR_SPEF_FAST=$(CORR_RUN)/parasitics/FF.spef \
	  CORR_REPORT=$(CORR_DIR)/flow_slacks.txt $(ROUTER_RUN) -log $(CORR_DIR)/correlation.log scripts/timer_correlation.tcl \
	  > /dev/null || { tail -20 $(CORR_DIR)/correlation.log; exit 1; }
	@grep "^timer correlation:" $(CORR_DIR)/correlation.log
	python3 scripts/timer_correlation.py table --run $(CORR_RUN) --endpoints $(CORR_DIR)/endpoints.txt \
	  --flow $(CORR_DIR)/flow_slacks.txt --out $(CORR_DIR)/correlation.rst
	@tail -4 $(CORR_DIR)/correlation.rst

# The layouts of releases 1.0 and 1.1 against their recorded checksums
rebuilt-layouts: $(GDS) $(ECO_GDS)
	@sha256sum -c $(RELEASED_LAYOUTS) || { echo "rebuilt: FAIL, a released layout came out different"; exit 1; }
	@echo "rebuilt: releases 1.0 and 1.1 laid out bit for bit"

# The layouts and every view of releases 1.0 and 1.1 against their hand-off manifests
rebuilt-releases: rebuilt-layouts
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory eco-views
	@cmp build/views/MANIFEST handoff/MANIFEST && cmp build/eco/views/MANIFEST handoff/1.1/MANIFEST \
	  || { echo "rebuilt: FAIL, a view of release 1.0 or 1.1 differs from its manifest"; exit 1; }
	@echo "rebuilt: releases 1.0 and 1.1 rebuilt equal, layouts and views"

# Picture of release 1.2's layout with the clock ECO's changes: the clock buffers and gates, the moved registers
# and the clock nets that it routed again
CLOCK_ECO_PICTURE := doc/images/clock_eco.png
CLOCK_ECO_PICTURE_ZOOM := doc/images/clock_eco_zoom.png
.PHONY: eco12-picture
eco12-picture: $(CLOCK_ECO_FINAL).odb
	PICTURE_DEF=$(CLOCK_ECO_FINAL).def PICTURE_MOVES=$(CLOCK_ECO_MOVES) PICTURE_FILE=$(CURDIR)/$(CLOCK_ECO_FLOW_DIR)/clock_eco.png \
	  PICTURE_ZOOM_FILE=$(CURDIR)/$(CLOCK_ECO_FLOW_DIR)/clock_eco_zoom.png PICTURE_RESOLUTION=0.2 PICTURE_ZOOM_RESOLUTION=0.05 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture_clock_eco.tcl \
	  > $(CLOCK_ECO_FLOW_DIR)/picture_clock_eco.log 2>&1 || { tail -5 $(CLOCK_ECO_FLOW_DIR)/picture_clock_eco.log; exit 1; }
	@grep "^picture:" $(CLOCK_ECO_FLOW_DIR)/picture_clock_eco.log
	convert $(CLOCK_ECO_FLOW_DIR)/clock_eco.png -resize 1000x -colors 64 $(CLOCK_ECO_PICTURE)
	convert $(CLOCK_ECO_FLOW_DIR)/clock_eco_zoom.png -resize 800x -colors 32 $(CLOCK_ECO_PICTURE_ZOOM)
	@ls -l $(CLOCK_ECO_PICTURE) $(CLOCK_ECO_PICTURE_ZOOM)

# The same correlation endpoints timed one corner a session (setup at the slow corner, hold at the fast one), with
# the final netlist and sign-off's SPEF: in the router's timer, and in OpenSTA with the kit's libraries and with
# sign-off's run-time copies of them (CORR_RUN/liberty), so that each difference shows where it arises
SINGLE_DIR = $(CORR_DIR)/single
SIGNOFF_LIB_COPY = $(foreach lib,$(1),$(if $(wildcard $(CORR_RUN)/liberty$(lib)),$(CORR_RUN)/liberty$(lib),$(lib)))
define timer_single
	SINGLE_LIBS="$(2)" SINGLE_NETLIST=$(CLOCK_ECO_FINAL).v SINGLE_SDC=$(SDC_FUNC) SINGLE_SPEF=$(CORR_RUN)/parasitics/$(3).spef \
	  SINGLE_ENDPOINTS=$(CORR_DIR)/endpoints.txt SINGLE_CHECK=$(4) SINGLE_REPORT=$(SINGLE_DIR)/$(1)_$(4).txt \
	  SINGLE_PATHS=$(SINGLE_DIR)/$(1)_$(4)_paths.txt $(5) scripts/timer_single.tcl > $(SINGLE_DIR)/$(1)_$(4).log 2>&1 \
	  || { tail -20 $(SINGLE_DIR)/$(1)_$(4).log; exit 1; }
	@grep "^timer single:" $(SINGLE_DIR)/$(1)_$(4).log
endef
.PHONY: timer-single
timer-single: $(CORR_DB)
	@mkdir -p $(SINGLE_DIR)
	@test -f $(CORR_DIR)/endpoints.txt || { echo "timer single: FAIL: run make timer-correlation first"; exit 1; }
	$(call timer_single,router,$(LIB_FILES),SS,setup,$(ROUTER) -exit -no_init -no_splash -threads 1)
	$(call timer_single,router,$(FAST_LIB_FILES),FF,hold,$(ROUTER) -exit -no_init -no_splash -threads 1)
	$(call timer_single,opensta,$(LIB_FILES),SS,setup,sta -no_init -no_splash -threads 1 -exit)
	$(call timer_single,opensta,$(FAST_LIB_FILES),FF,hold,sta -no_init -no_splash -threads 1 -exit)
	$(call timer_single,opensta_signoff_libs,$(call SIGNOFF_LIB_COPY,$(LIB_FILES)),SS,setup,sta -no_init -no_splash -threads 1 -exit)
	$(call timer_single,opensta_signoff_libs,$(call SIGNOFF_LIB_COPY,$(FAST_LIB_FILES)),FF,hold,sta -no_init -no_splash -threads 1 -exit)
