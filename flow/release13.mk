# Hoorn-DMP release 1.3: a new layout of the patched RTL
#
# Release 1.3 lays the block out again from its RTL, which is rtl/ with the patches below, with the release flow
# and settings of release 1.0, in the frozen outline. The stages are those of the Makefile, run in a build folder
# of their own.

R13_DIR := build/r13
R13_PATCHES := eco/overflow.patch eco/window_queue.patch
R13_BENCH_RUNS := eco/window_queue.runs
R13_SOURCES := $(R13_DIR)/src
R13_DESIGN := $(R13_DIR)/design.json
R13_RTL_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(R13_DESIGN)"))["files"]))')
R13_FLOW_DIR := $(R13_DIR)/flow
R13_FINAL := $(R13_FLOW_DIR)/6_1_finish
R13_GDS := $(R13_FLOW_DIR)/$(DESIGN).gds
R13_SYNTH_NETLIST := $(R13_FLOW_DIR)/1_synth.v
R13_CONFIG := signoff/$(DESIGN)_13.toml
R13_SIGNOFF_DIR := build/signoff/$(DESIGN)_13
R13_FLOW = $(MAKE) --no-print-directory FLOW_DIR=$(R13_FLOW_DIR) RTL_FILES="$(R13_RTL_FILES)"

.PHONY: r13-sources r13-synth r13-place r13-finish r13-views r13-handoff r13-signoff r13-own-checks r13-scan-sim \
  r13-xstate r13-xstate-bad r13-slvt r13-floorplan r13-whitebox r13-whitebox-overflow r13-long-window \
  r13-views-check r13-handoff-sdc-check r13-regfile-ports r13-function-check r13-picture

# Patched copy of the RTL and the bench, with the bench runs that the patches add
$(R13_DIR)/sources.inputs: FORCE
	@mkdir -p $(R13_DIR)
	@scripts/stamp.sh $@ "$(R13_PATCHES)" design.json scripts/eco_design.py $(R13_PATCHES) $(R13_BENCH_RUNS) \
	  $(sort $(wildcard rtl/* tb/*))

$(R13_DESIGN): $(R13_DIR)/sources.inputs
	rm -rf $(R13_SOURCES)
	@mkdir -p $(R13_SOURCES)
	cp -r rtl tb $(R13_SOURCES)/
	@for patch in $(R13_PATCHES); do \
	  echo "r13: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(R13_SOURCES) < $$patch || exit 1; \
	done
	@! find $(R13_SOURCES) -name '*.rej' -o -name '*.orig' | grep . || { echo "r13: a patch left rejects"; exit 1; }
	scripts/eco_design.py design.json $(R13_SOURCES) $@ --bench-runs $(R13_BENCH_RUNS)

r13-sources: $(R13_DESIGN)

# Layout stages, from synthesis to the GDS
r13-synth: $(R13_DESIGN)
	$(R13_FLOW) synth

r13-place: $(R13_DESIGN)
	$(R13_FLOW) place

r13-finish: $(R13_DESIGN)
	$(R13_FLOW) finish

# Hand-off views of the new layout, kept in handoff/1.3
R13_VIEWS_SETTINGS = VIEWS_INPUT=$(R13_FLOW_DIR) VIEWS_STAGE=6_1_finish VIEWS_DIR=$(R13_DIR)/views \
  HANDOFF_DIR=handoff/1.3 INTEGRATION_RUN=$(R13_SIGNOFF_DIR)
r13-views: r13-finish
	$(R13_FLOW) views $(R13_VIEWS_SETTINGS)

r13-handoff: r13-finish
	$(R13_FLOW) handoff $(R13_VIEWS_SETTINGS)

r13-views-check: r13-finish
	$(R13_FLOW) views-check $(R13_VIEWS_SETTINGS)

r13-handoff-sdc-check: r13-finish
	$(R13_FLOW) handoff-sdc-check $(R13_VIEWS_SETTINGS)

.PHONY: r13-handoff-sdc-check-bad
r13-handoff-sdc-check-bad: r13-finish
	$(R13_FLOW) handoff-sdc-check-bad $(R13_VIEWS_SETTINGS)

# Function checks of the patched RTL: the sign-off function group and the four-state runs, for CI
r13-function-check: $(R13_DESIGN)
	signoff run $(R13_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function_13

# CI's flow group on the patched RTL: synthesis through global placement and scan stitching in build/r13/flow,
# the flow's constraint, macro and supply checks in both modes, the floorplan and scan check, the proof of the
# placed netlist against the patched RTL, and the early sign-off with release 1.3's configuration. As for the
# final layout (r13-floorplan), the starting utilisation is judged on release 1.0's floorplan, which sized the
# frozen outline, and everything else on the new placement.
.PHONY: r13-ci-flow
r13-ci-flow: $(R13_DESIGN) $(FLOW_DIR)/2_1_floorplan.odb
	$(R13_FLOW) ci-flow FLOORPLAN_DEF=$(FLOW_DIR)/2_1_floorplan.def EARLY_CONFIG=$(R13_CONFIG) \
	  EARLY_OUT=build/signoff_early_13

r13-xstate: $(R13_DESIGN)
	$(MAKE) --no-print-directory xstate XSTATE_DIR=$(R13_DIR)/xstate XSTATE_RTL="$(R13_RTL_FILES)"

r13-xstate-bad: $(R13_DESIGN)
	$(MAKE) --no-print-directory xstate-bad XSTATE_DIR=$(R13_DIR)/xstate XSTATE_RTL="$(R13_RTL_FILES)" \
	  XSTATE_RTL_DIR=$(R13_SOURCES)/rtl

# Sign-off of the new layout, then its own checks; both run, and the target fails if either fails
R13_OWN_CHECKS := r13-scan-sim r13-xstate r13-xstate-netlist r13-slvt r13-floorplan r13-regfile-ports r13-whitebox \
  r13-whitebox-overflow r13-long-window r13-whitebox-windows r13-views-check r13-handoff-sdc-check
R13_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
r13-signoff: r13-finish $(FLOW_DIR)/6_1_finish.odb
	@status=0; \
	$(MAKE) --no-print-directory r13-views || status=1; \
	signoff run $(R13_CONFIG) -j $(SIGNOFF_JOBS) --out $(R13_SIGNOFF_DIR) $(R13_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory r13-own-checks || status=1; \
	exit $$status

r13-own-checks:
	@failed=""; \
	for check in $(R13_OWN_CHECKS); do \
	  echo "r13 own check: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "r13 own checks: FAIL:$$failed"; exit 1; fi; \
	echo "r13 own checks: PASS ($(R13_OWN_CHECKS))"

r13-scan-sim: r13-finish
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(R13_FINAL).v SCAN_DIR=$(R13_DIR)/scan

.PHONY: r13-xstate-netlist
r13-xstate-netlist: r13-finish
	$(MAKE) --no-print-directory xstate-netlist XSTATE_DIR=$(R13_DIR)/xstate XSTATE_NETLIST=$(R13_FINAL).v

r13-slvt: r13-finish
	scripts/slvt_share.sh $(R13_FINAL).v $(SLVT_MAX_PCT)

# The outline, macros, pins, chains and layers of the new layout. The starting utilisation is that of the frozen
# outline, which release 1.0's floorplan sized at RTL freeze, as for the ECOs of releases 1.1 and 1.2; the new
# netlist's own share of the outline is a figure of the release notes, not this check's.
r13-floorplan: r13-finish $(FLOW_DIR)/2_1_floorplan.odb
	$(R13_FLOW) check-floorplan PLACED_DEF=$(R13_FINAL).def FLOORPLAN_DEF=$(FLOW_DIR)/2_1_floorplan.def

r13-regfile-ports: r13-finish
	$(MAKE) --no-print-directory regfile-ports REGFILE_DEF=$(R13_FINAL).def REGFILE_NETLIST=$(R13_FINAL).v \
	  REGFILE_SPEF_SLOW=$(R13_SIGNOFF_DIR)/parasitics/SS.spef REGFILE_SPEF_FAST=$(R13_SIGNOFF_DIR)/parasitics/FF.spef \
	  REGFILE_REPORT=$(R13_FLOW_DIR)/reports/regfile_ports.txt

# White-box runs on the patched RTL: register file, latency and throughput at three depths, then the overflow
# runs of the staging store and the completion queue
r13-whitebox: $(R13_DESIGN)
	$(MAKE) --no-print-directory whitebox DESIGN_JSON=$(R13_DESIGN) WHITEBOX_DIR=$(R13_DIR)/whitebox

R13_OVERFLOW_CHECKS := whitebox-overflow whitebox-overflow-any whitebox-overflow-faults whitebox-overflow-mutants
R13_OVERFLOW_SETTINGS = OVERFLOW_RTL_ROOT=$(R13_SOURCES) OVERFLOW_DESIGN=$(R13_DESIGN) \
  OVERFLOW_RTL="$(R13_RTL_FILES)" OVERFLOW_DIR=$(R13_DIR)/whitebox_overflow
r13-whitebox-overflow: $(R13_DESIGN)
	@failed=""; \
	for check in $(R13_OVERFLOW_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(R13_OVERFLOW_SETTINGS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "r13-whitebox-overflow: FAIL:$$failed"; exit 1; fi

# Throughput after a long window, at three register-file depths
r13-long-window: $(R13_DESIGN)
	$(MAKE) --no-print-directory long-window DESIGN_JSON=$(R13_DESIGN) LONG_WINDOW_DIR=$(R13_DIR)/long_window

# Window table and ready-window queue sizes, at three register-file depths
.PHONY: r13-whitebox-windows
r13-whitebox-windows: $(R13_DESIGN)
	$(MAKE) --no-print-directory whitebox-windows DESIGN_JSON=$(R13_DESIGN)

# Picture of the new layout
R13_PICTURE := doc/images/routed.png
r13-picture: r13-finish
	$(R13_FLOW) routed-picture ROUTED_PICTURE=$(R13_PICTURE)
