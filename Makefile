# Hoorn-DMP build

include tools/tools.mk
include flow/settings.mk

.DEFAULT_GOAL := place
.PHONY: ci ci-flow model-check function-check synth floorplan place reports picture checks check-floorplan early equiv cts route \
  eco finish views signoff own-checks slvt-final floorplan-final FORCE
FORCE:

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
LIB_FILES := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) $(MACRO_LIBS)

# Settings that the stages read, each stage's own being part of its inputs
SYNTH_VARIABLES := DESIGN RTL_FILES RTL_PARAMETERS MACRO_NAMES MACRO_LIBS LIB_DIR SYNTH_EFFORT SDC_FUNC
ROUTER_VARIABLES := DESIGN FLOW_DIR PLATFORM_DIR LEF_FILES LIB_FILES SDC_FUNC ROUTE_LAYERS
FLOW_VARIABLES := $(SYNTH_VARIABLES) $(ROUTER_VARIABLES) THREADS SYNTH_DIR SDC_SHIFT PIN_ORDER \
  FLOOR_UTILISATION FLOOR_ASPECT FLOOR_MARGIN FLOOR_MACRO_AREA FLOOR_CORE_SIZE MACRO_HALO SOFTBIT_CHANNEL \
  WEIGHT_GAP SOFTBIT_GAP PIN_SOUTH_LAYERS PIN_SIDE_LAYERS PIN_NORTH_LAYERS TAP_DISTANCE GRID_STRAP_PITCH \
  GRID_MESH_PITCH GRID_SRAM_PITCH ROUTE_LAYERS SCAN_CHAINS SCAN_BALANCE_PCT SCAN_SYNC_FIRST SCAN_LOCKUP PLACE_DENSITY SLVT_MAX_PCT
export $(FLOW_VARIABLES)
settings_text = $(foreach variable,$(1),$(variable)=$($(variable)))

# Synthesis
SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v
SYNTH_DIR := $(FLOW_DIR)/synth
export TOP := $(DESIGN)
export SIGNOFF_SDC_DIR := /opt/signoff

$(FLOW_DIR)/1_synth.inputs: FORCE
	@scripts/stamp.sh $@ "$(call settings_text,$(SYNTH_VARIABLES))" tools/synth.tcl $(SDC_FUNC) $(RTL_FILES)

$(SYNTH_NETLIST): $(FLOW_DIR)/1_synth.inputs
	@mkdir -p $(SYNTH_DIR)
	NETLIST=$@ $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)
	scripts/slvt_share.sh $(SYNTH_NETLIST) $(SLVT_MAX_PCT)

# Router stages: name, script, database or netlist before, other inputs, own settings
define router_stage
$(FLOW_DIR)/$(1).inputs: $(3) FORCE
	@scripts/stamp.sh $$@ "$$(call settings_text,$(ROUTER_VARIABLES) $(5))" flow/load.tcl $(2) $(3) $(4)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	STAGE=$(1) IN_DB=$(filter %.odb,$(3)) NETLIST=$(filter %.v,$(3)) \
	  $$(ROUTER_RUN) -log $(FLOW_DIR)/$(1).log $(2) > /dev/null || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call router_stage,2_1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST),$(SDC_FUNC),\
  FLOOR_UTILISATION FLOOR_ASPECT FLOOR_MARGIN FLOOR_MACRO_AREA FLOOR_CORE_SIZE))
$(eval $(call router_stage,2_2_macros,flow/macros.tcl,$(FLOW_DIR)/2_1_floorplan.odb,,SOFTBIT_CHANNEL WEIGHT_GAP SOFTBIT_GAP))
$(eval $(call router_stage,2_3_pins,flow/pins.tcl,$(FLOW_DIR)/2_2_macros.odb,$(PIN_ORDER),\
  PIN_ORDER PIN_SOUTH_LAYERS PIN_SIDE_LAYERS PIN_NORTH_LAYERS MACRO_HALO))
$(eval $(call router_stage,2_4_taps,flow/taps.tcl,$(FLOW_DIR)/2_3_pins.odb,,TAP_DISTANCE MACRO_HALO))
$(eval $(call router_stage,2_5_grid,flow/grid.tcl,$(FLOW_DIR)/2_4_taps.odb,,GRID_STRAP_PITCH GRID_MESH_PITCH GRID_SRAM_PITCH))
$(eval $(call router_stage,2_6_scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/2_5_grid.odb))
$(eval $(call router_stage,3_1_place,flow/place.tcl,$(FLOW_DIR)/2_6_scan_swap.odb,$(SDC_FUNC),PLACE_DENSITY))
$(eval $(call router_stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/3_1_place.odb,,\
  SCAN_CHAINS SCAN_SYNC_FIRST SCAN_LOCKUP))
$(eval $(call router_stage,3_3_legalise,flow/legalise.tcl,$(FLOW_DIR)/3_2_scan_stitch.odb,$(SDC_FUNC)))

floorplan: $(FLOW_DIR)/2_6_scan_swap.odb
place: $(FLOW_DIR)/3_3_legalise.odb

# Placed timing by unit
PLACED_TIMING := $(FLOW_DIR)/reports/timing_placed.txt
$(FLOW_DIR)/reports/timing_placed.inputs: $(FLOW_DIR)/3_3_legalise.odb FORCE
	@scripts/stamp.sh $@ "$(call settings_text,$(ROUTER_VARIABLES) RTL_PARAMETERS)" flow/load.tcl flow/report_timing.tcl $(SDC_FUNC) $<

$(PLACED_TIMING): $(FLOW_DIR)/reports/timing_placed.inputs
	IN_DB=$(FLOW_DIR)/3_3_legalise.odb REPORT=$@ REPORT_PATHS=20 \
	  $(ROUTER_RUN) -log $(@:.txt=.log) flow/report_timing.tcl > /dev/null || { tail -20 $(@:.txt=.log); exit 1; }
	@sed -n '3,4p' $@

reports: $(PLACED_TIMING)

# Checks of the placed design in each mode: constraints that name nothing, unconstrained endpoints, macros
# and supply connections
$(FLOW_DIR)/reports/check_%.txt: $(FLOW_DIR)/3_3_legalise.odb flow/check_flow.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(dir $@)
	IN_DB=$< MODE=$* MODE_SDC=constraints/$*.sdc $(ROUTER_RUN) -log $(@:.txt=.log) flow/check_flow.tcl > /dev/null; \
	  status=$$?; grep "^Check:" $(@:.txt=.log) > $@.new; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

checks: $(FLOW_DIR)/reports/check_func.txt $(FLOW_DIR)/reports/check_shift.txt

# Equivalence of the placed and stitched netlist with the RTL
equiv: $(FLOW_DIR)/3_3_legalise.odb
	EQUIV_SECONDS=$(EQUIV_SECONDS) SYNTH_DIR=$(SYNTH_DIR) $(EQUIV_RUN) $(FLOW_DIR)/3_3_legalise.v $(FLOW_DIR)/equiv

# Floorplan and scan targets of the placed design
PLACED_DEF ?= $(FLOW_DIR)/3_3_legalise.def
FLOORPLAN_DEF ?= $(FLOW_DIR)/2_1_floorplan.def
check-floorplan: $(FLOW_DIR)/3_3_legalise.odb
	@mkdir -p $(FLOW_DIR)/reports
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/reports/check_floorplan.log 2>&1; \
	  status=$$?; grep "^floorplan:" $(FLOW_DIR)/reports/check_floorplan.log || tail -5 $(FLOW_DIR)/reports/check_floorplan.log; \
	  exit $$status

# Picture of the placed design, drawn from its DEF by OpenROAD and reduced for the documents
PICTURE := doc/images/placed.png
PICTURE_UNITS := u_softbit u_sequencer u_lane0 u_lane1 u_rotator u_regfile u_crossbar u_config
picture: $(FLOW_DIR)/3_3_legalise.odb
	@mkdir -p $(dir $(PICTURE))
	PICTURE_DEF=$(FLOW_DIR)/3_3_legalise.def PICTURE_FILE=$(CURDIR)/$(FLOW_DIR)/placed.png PICTURE_RESOLUTION=0.2 \
	  PICTURE_UNITS="$(PICTURE_UNITS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	convert $(FLOW_DIR)/placed.png -resize 1000x -colors 64 $(PICTURE)
	@ls -l $(PICTURE)

# Early sign-off of the placed design's constraints and taps, with the configuration of the release that the
# flow folder lays out
EARLY_CONFIG ?= signoff/$(DESIGN).toml
EARLY_OUT ?= build/signoff_early
early: $(FLOW_DIR)/3_3_legalise.odb
	signoff run $(EARLY_CONFIG) --early $(FLOW_DIR)/3_3_legalise.def --out $(EARLY_OUT) -j $(THREADS)

# Continuous integration: synthesis through global placement and scan, its checks, the early sign-off and the
# proof of the last netlist against the RTL
ci-flow: synth place checks check-floorplan equiv early

# Verification: simulation targets, the model's own checks and the sign-off function group
include tests/sim.mk
include tests/whitebox/bound.mk
include tests/whitebox/overflow.mk
include tests/whitebox/windows.mk
include tests/scan/scan.mk
include tests/xstate/xstate.mk
SIGNOFF_CONFIG := signoff/hoorn_dmp.toml
SIGNOFF_JOBS ?= 4

model-check:
	python3 -m pytest -q tests/test_model.py
	python3 tests/gen_cases.py --check

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# The delivered RTL is release 1.3's patched copy, so CI runs the function group, the four-state runs and the
# flow group on it as well as on rtl/
ci: model-check
	$(MAKE) --no-print-directory xstate xstate-bad
	$(MAKE) --no-print-directory r13-xstate r13-xstate-bad
	$(MAKE) -j 4 --output-sync=target function-check r13-function-check ci-flow r13-ci-flow

# Clock tree, routing and fill, timed at the slow and the fast corner
FAST_LIB_GROUPS := AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120
FAST_LIB_FILES := $(foreach vt,L R SL,$(foreach group,$(FAST_LIB_GROUPS),\
  $(LIB_DIR)/asap7sc7p5t_$(subst _,_$(vt)VT_FF_nldm_,$(group)).lib.gz) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib) $(MACRO_LIBS)
CTS_MAX_SKEW := 35
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CTS_SRAM_BUFFER := BUFx4_ASAP7_75t_L
CTS_SRAM_EARLY := 40
CTS_SRAM_BUFFER_DELAY := 45
CTS_WIRE_DELAY := 0.6
CTS_SETUP_MARGIN := 10
CTS_HOLD_MARGIN := 15
ROUTE_ADJUSTMENT := 0.25
ROUTE_SETUP_MARGIN := 5
ROUTE_HOLD_MARGIN := 10
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 0
ECO_ROUNDS := 3
FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
CTS_VARIABLES := FAST_LIB_FILES CTS_MAX_SKEW CTS_BUFFERS CTS_ROOT_BUFFER CTS_SRAM_BUFFER CTS_SRAM_EARLY \
  CTS_SRAM_BUFFER_DELAY CTS_WIRE_DELAY CTS_SETUP_MARGIN CTS_HOLD_MARGIN
ROUTE_VARIABLES := FAST_LIB_FILES ROUTE_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN
ECO_VARIABLES := FAST_LIB_FILES ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS ECO_REPAIR_OPTIONS ECO_HOLD_OPTIONS
export $(CTS_VARIABLES) $(ROUTE_VARIABLES) $(ECO_VARIABLES) FILL_CELLS

$(eval $(call router_stage,4_1_cts,flow/cts.tcl,$(FLOW_DIR)/3_3_legalise.odb,$(SDC_FUNC) $(SDC_SHIFT) flow/corners.tcl,\
  $(CTS_VARIABLES)))
$(eval $(call router_stage,5_1_global_route,flow/global_route.tcl,$(FLOW_DIR)/4_1_cts.odb,$(SDC_FUNC) $(SDC_SHIFT) flow/corners.tcl,\
  $(ROUTE_VARIABLES)))
$(eval $(call router_stage,5_2_route,flow/route.tcl,$(FLOW_DIR)/5_1_global_route.odb,$(SDC_FUNC) flow/corners.tcl,\
  $(ROUTE_VARIABLES)))
$(eval $(call router_stage,5_3_eco,flow/eco.tcl,$(FLOW_DIR)/5_2_route.odb,$(SDC_FUNC) $(SDC_SHIFT) flow/corners.tcl,\
  $(ECO_VARIABLES)))
$(eval $(call router_stage,6_1_finish,flow/finish.tcl,$(FLOW_DIR)/5_3_eco.odb,,FILL_CELLS))

# Merge the cells' layouts into the block's GDS; the SRAMs have none and stay empty cells
PYTHON_EXE ?= python3
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS := $(FLOW_DIR)/$(DESIGN).gds
$(GDS): $(FLOW_DIR)/6_1_finish.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(FLOW_DIR)/6_1_finish.def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt 'fakeram_.*' \
	  $(LEF_FILES) -- $(GDS_FILES) > $(FLOW_DIR)/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/gds.log

cts: $(FLOW_DIR)/4_1_cts.odb
	scripts/slvt_share.sh $(FLOW_DIR)/4_1_cts.def $(SLVT_MAX_PCT)
route: $(FLOW_DIR)/5_2_route.odb
	scripts/slvt_share.sh $(FLOW_DIR)/5_2_route.def $(SLVT_MAX_PCT)
eco: $(FLOW_DIR)/5_3_eco.odb
	@grep "^ECO:" $(FLOW_DIR)/5_3_eco.log
finish: $(GDS)

# Picture of the routed design, without fill and supply straps
ROUTED_PICTURE := doc/images/routed.png
routed-picture: $(FLOW_DIR)/5_2_route.odb
	@mkdir -p $(dir $(ROUTED_PICTURE))
	PICTURE_DEF=$(FLOW_DIR)/5_2_route.def PICTURE_FILE=$(CURDIR)/$(FLOW_DIR)/routed.png PICTURE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture_routed.tcl > $(FLOW_DIR)/picture_routed.log 2>&1
	convert $(FLOW_DIR)/routed.png -resize 1000x -colors 64 $(ROUTED_PICTURE)
	@ls -l $(ROUTED_PICTURE)

# Release sign-off: release 1.3's layout and release 1.0's, which its frozen table compares it with, are built
# side by side from the committed files, and release 1.3 is signed off in full with its own checks. Everything
# runs, and the target fails if anything fails.
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-sim xstate xstate-netlist slvt-final floorplan-final whitebox views-check handoff-sdc-check \
  regfile-ports
RELEASED_LAYOUTS := signoff/released_layouts.sha256
.PHONY: rebuilt-layouts rebuilt-releases signoff-1.0 signoff-1.1
signoff:
	$(MAKE) --no-print-directory -j 2 r13-finish $(FLOW_DIR)/6_1_finish.odb
	$(MAKE) --no-print-directory r13-signoff

# Full sign-off of release 1.0 and its own checks, on demand
signoff-1.0: $(GDS) $(SYNTH_NETLIST)
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Full sign-off of release 1.1 and its own checks, on demand
signoff-1.1: eco-signoff

# Checks that the sign-off command does not make: scan shift, four-state reset, SLVT share, outline, utilisation,
# macros, pins and scan balance of the final layout, views, port slacks of the stand-alone constraints,
# register-file figures, latency and throughput
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own check: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: PASS ($(OWN_CHECKS))"

slvt-final: $(FLOW_DIR)/6_1_finish.odb
	scripts/slvt_share.sh $(FLOW_DIR)/6_1_finish.v $(SLVT_MAX_PCT)

floorplan-final: $(FLOW_DIR)/6_1_finish.odb
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(FLOW_DIR)/6_1_finish.def

# Hand-off views of the finished block
include flow/views.mk
include flow/figures.mk
include scripts/regfile.mk

# Functional ECO of the released layout, with its own sign-off
include flow/functional_eco.mk

# Release 1.2: clock ECO on the routed layout of release 1.1, with its own sign-off
include flow/clock_eco.mk

# Release 1.3: new layout of the patched RTL, with its own sign-off
include flow/release13.mk
