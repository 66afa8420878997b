# Hoorn-DMP functional ECO of the released layout

ECO_DIR := build/eco
ECO_PATCHES := eco/overflow.patch
ECO_SOURCES := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SYNTH_NETLIST := $(ECO_DIR)/1_synth.v
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_START := $(FLOW_DIR)/6_1_finish
ECO_START_NETLIST := $(ECO_START).v
ECO_CONFIG := signoff/$(DESIGN)_eco.toml

.PHONY: eco-sources eco-synth eco-diff eco-apply eco-repair eco-finish eco-floorplan eco-scan-sim eco-xstate \
  eco-equiv eco-slvt eco-regfile-ports eco-whitebox eco-whitebox-overflow eco-signoff eco-own-checks

# Patched copy of the RTL and the bench
$(ECO_DIR)/sources.inputs: FORCE
	@scripts/stamp.sh $@ "$(ECO_PATCHES)" design.json scripts/eco_design.py $(ECO_PATCHES) $(sort $(wildcard rtl/* tb/*))

$(ECO_DESIGN): $(ECO_DIR)/sources.inputs
	rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	@! find $(ECO_SOURCES) -name '*.rej' -o -name '*.orig' | grep . || { echo "eco: a patch left rejects"; exit 1; }
	scripts/eco_design.py design.json $(ECO_SOURCES) $@

eco-sources: $(ECO_DESIGN)
	@diff -r rtl $(ECO_SOURCES)/rtl | grep -c '^[<>]' | sed 's/^/eco: RTL lines changed by the patches: /' || true

# Synthesis of the patched RTL with the release's script and settings
$(ECO_DIR)/1_synth.inputs: $(ECO_DESIGN) FORCE
	@scripts/stamp.sh $@ "$(call settings_text,$(filter-out RTL_FILES,$(SYNTH_VARIABLES)))" tools/synth.tcl $(SDC_FUNC) \
	  $(ECO_DESIGN) $(ECO_RTL_FILES)

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/1_synth.inputs
	@mkdir -p $(ECO_SYNTH_DIR)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$@ $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/synth.log || true

eco-synth: $(ECO_SYNTH_NETLIST)
	scripts/slvt_share.sh $(ECO_SYNTH_NETLIST) $(SLVT_MAX_PCT)

# Netlist ECO: the changed registers' fan-in cones of the patched synthesis, joined to the released netlist
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_CHANGES := $(ECO_DIR)/changes.txt
ECO_PATCH_REPORT := $(ECO_DIR)/patch.json
# Bound each solver query by the solver's resource count rather than by time, and fix Python's hash seed, so that
# the netlist edits repeat exactly on a busy machine
ECO_PROVER_LIMIT ?= 25000000

$(ECO_DIR)/netlist.inputs: $(ECO_SYNTH_NETLIST) $(ECO_START).odb FORCE
	@scripts/stamp.sh $@ "$(LIB_FILES) $(ECO_PROVER_LIMIT)" scripts/netlist_eco.py $(ECO_SYNTH_NETLIST) \
	  $(ECO_START_NETLIST) $(ECO_START).def

$(ECO_CHANGES): $(ECO_DIR)/netlist.inputs
	PYTHONHASHSEED=0 python3 scripts/netlist_eco.py --synth $(ECO_SYNTH_NETLIST) --routed $(ECO_START_NETLIST) --def $(ECO_START).def \
	  --liberty $(LIB_FILES) --prover-limit $(ECO_PROVER_LIMIT) --changes $@.new --report $(ECO_PATCH_REPORT) \
	  --selected $(ECO_DIR)/proof_selection.txt \
	  > $(ECO_DIR)/netlist_eco.log 2>&1 || { tail -20 $(ECO_DIR)/netlist_eco.log; exit 1; }
	@mv $@.new $@
	@grep -E "^netlist eco: (cells|registers|endpoints)_" $(ECO_DIR)/netlist_eco.log

eco-diff: $(ECO_CHANGES)

# Layout stages of the ECO: name, script, database before, other inputs, own settings
TYPICAL_LIB_FILES := $(foreach vt,L R SL,$(foreach group,$(FAST_LIB_GROUPS),\
  $(LIB_DIR)/asap7sc7p5t_$(subst _,_$(vt)VT_TT_nldm_,$(group)).lib.gz) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib) $(MACRO_LIBS)
ECO_FILL_LIST := $(ECO_FLOW_DIR)/released_fill.txt
ECO_NETS_LIST := $(ECO_FLOW_DIR)/7_1_patch_nets.txt
ECO_SCAN_CHAINS := $(FLOW_DIR)/scan_chains.txt
ECO_PLACE_DENSITY := 0.8
ECO_LEAF_SINKS := 30
ECO_LEAF_CHOICES := 12
ECO_LEAF_NEW := 2
ECO_SE_LOADS := 32
ECO_SE_BUFFER := BUFx4_ASAP7_75t_R

# Repair of the patch in more rounds than the release's post-route repair, since the patch starts far from
# closure. Hold is repaired to 8 ps, because the scan paths into new flops are short: at a margin of 0 one of them
# met hold at FF by 0.3 ps on the router's parasitics and by 0.08 ps at sign-off.
FUNCTIONAL_ECO_SETUP_MARGIN := 0
FUNCTIONAL_ECO_HOLD_MARGIN := 8
FUNCTIONAL_ECO_ROUNDS := 5
FUNCTIONAL_ECO_VARIABLES := TYPICAL_LIB_FILES FAST_LIB_FILES FUNCTIONAL_ECO_SETUP_MARGIN FUNCTIONAL_ECO_HOLD_MARGIN \
  FUNCTIONAL_ECO_ROUNDS ECO_REPAIR_OPTIONS ECO_HOLD_OPTIONS
export TYPICAL_LIB_FILES ECO_CHANGES ECO_FILL_LIST ECO_NETS_LIST ECO_SCAN_CHAINS ECO_PLACE_DENSITY ECO_LEAF_SINKS ECO_LEAF_CHOICES ECO_LEAF_NEW ECO_SE_LOADS ECO_SE_BUFFER \
  FUNCTIONAL_ECO_SETUP_MARGIN FUNCTIONAL_ECO_HOLD_MARGIN FUNCTIONAL_ECO_ROUNDS

# The other inputs are prerequisites too, since some are made by earlier stages
define eco_stage
$(ECO_FLOW_DIR)/$(1).inputs: $(3) $(4) FORCE
	@scripts/stamp.sh $$@ "$$(call settings_text,$(ROUTER_VARIABLES) $(5))" flow/load.tcl $(2) $(3) $(4)

$(ECO_FLOW_DIR)/$(1).odb: $(ECO_FLOW_DIR)/$(1).inputs
	FLOW_DIR=$(ECO_FLOW_DIR) STAGE=$(1) IN_DB=$(filter %.odb,$(3)) \
	  $$(ROUTER_RUN) -log $(ECO_FLOW_DIR)/$(1).log $(2) > /dev/null || { tail -20 $(ECO_FLOW_DIR)/$(1).log; exit 1; }
endef

$(ECO_SCAN_CHAINS): $(FLOW_DIR)/3_2_scan_stitch.odb ;
$(ECO_FILL_LIST): $(ECO_FLOW_DIR)/7_1_patch.odb ;

$(eval $(call eco_stage,7_1_patch,flow/functional_eco.tcl,$(ECO_START).odb,$(ECO_CHANGES) $(ECO_SCAN_CHAINS) $(SDC_FUNC),\
  SCAN_BALANCE_PCT ECO_PLACE_DENSITY ECO_LEAF_SINKS ECO_LEAF_CHOICES ECO_LEAF_NEW))
$(eval $(call eco_stage,7_2_repair,flow/functional_eco_repair.tcl,$(ECO_FLOW_DIR)/7_1_patch.odb,\
  $(SDC_FUNC) $(SDC_SHIFT),$(FUNCTIONAL_ECO_VARIABLES)))
$(eval $(call eco_stage,7_3_eco,flow/eco.tcl,$(ECO_FLOW_DIR)/7_2_repair.odb,$(SDC_FUNC) $(SDC_SHIFT) flow/corners.tcl,\
  $(ECO_VARIABLES)))
$(eval $(call eco_stage,7_4_finish,flow/functional_eco_finish.tcl,$(ECO_FLOW_DIR)/7_3_eco.odb,$(ECO_FILL_LIST) $(ECO_CHANGES),\
  FILL_CELLS ECO_SE_LOADS ECO_SE_BUFFER))

ECO_GDS := $(ECO_FLOW_DIR)/$(DESIGN).gds
$(ECO_GDS): $(ECO_FLOW_DIR)/7_4_finish.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_FLOW_DIR)/7_4_finish.def $@ $(PLATFORM_DIR)/KLayout/asap7.lyt 'fakeram_.*' \
	  $(LEF_FILES) -- $(GDS_FILES) > $(ECO_FLOW_DIR)/gds.log 2>&1 || { tail -5 $(ECO_FLOW_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_FLOW_DIR)/gds.log

eco-apply: $(ECO_FLOW_DIR)/7_1_patch.odb
eco-repair: $(ECO_FLOW_DIR)/7_3_eco.odb
	@grep -E "^ECO( repair)?:" $(ECO_FLOW_DIR)/7_2_repair.log $(ECO_FLOW_DIR)/7_3_eco.log
eco-finish: $(ECO_GDS)

# Hand-off views of the ECO's layout, made and checked by the release's rules, and kept in handoff/1.1
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_HANDOFF_DIR := handoff/1.1
ECO_VIEWS_SETTINGS = VIEWS_INPUT=$(ECO_FLOW_DIR) VIEWS_STAGE=7_4_finish VIEWS_DIR=$(ECO_VIEWS_DIR) \
  HANDOFF_DIR=$(ECO_HANDOFF_DIR)
.PHONY: eco-views eco-handoff eco-views-check eco-handoff-sdc-check
eco-views: $(ECO_GDS)
	$(MAKE) --no-print-directory views $(ECO_VIEWS_SETTINGS)

eco-handoff: $(ECO_GDS)
	$(MAKE) --no-print-directory handoff $(ECO_VIEWS_SETTINGS)

eco-views-check: $(ECO_GDS)
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS_SETTINGS)

eco-handoff-sdc-check: $(ECO_GDS)
	$(MAKE) --no-print-directory handoff-sdc-check $(ECO_VIEWS_SETTINGS)

# Sign-off of the ECO, then its own checks on the ECO's netlist and layout; both run, and the target fails if either
# fails
ECO_FINAL := $(ECO_FLOW_DIR)/7_4_finish
ECO_OWN_CHECKS := eco-scan-sim eco-xstate eco-equiv eco-slvt eco-floorplan eco-regfile-ports eco-whitebox \
  eco-whitebox-overflow eco-views-check eco-handoff-sdc-check
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
eco-signoff: $(ECO_GDS) $(ECO_SYNTH_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN)_eco $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

eco-own-checks:
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "eco own check: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco own checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco own checks: PASS ($(ECO_OWN_CHECKS))"

eco-scan-sim: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_FINAL).v SCAN_DIR=$(ECO_DIR)/scan

eco-xstate: $(ECO_FINAL).odb $(ECO_DESIGN)
	$(MAKE) --no-print-directory xstate XSTATE_DIR=$(ECO_DIR)/xstate XSTATE_RTL="$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory xstate-netlist XSTATE_DIR=$(ECO_DIR)/xstate XSTATE_NETLIST=$(ECO_FINAL).v

# Proof of the ECO's final netlist against the patched RTL, with the patched synthesis's stages as hints. The
# edited netlist's cones differ from the synthesis's more than the release's do, so the proof gets longer.
ECO_EQUIV_SECONDS ?= 1800
eco-equiv: $(ECO_FINAL).odb $(ECO_SYNTH_NETLIST)
	RTL_FILES="$(ECO_RTL_FILES)" EQUIV_SECONDS=$(ECO_EQUIV_SECONDS) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  $(EQUIV_RUN) $(ECO_FINAL).v $(ECO_DIR)/equiv

# White-box runs on the patched RTL: latency, register file and depths, then the overflow runs, the 18-entry store
# against release 1.0, the unit benches of the staging store and the overflow run that finds each surviving mutant
ifeq ($(origin OVERFLOW_RTL_ROOT),file)
ifneq ($(OVERFLOW_RTL_ROOT),$(ECO_SOURCES))
$(error the overflow runs read $(OVERFLOW_RTL_ROOT), but the patched copy is $(ECO_SOURCES))
endif
endif

eco-whitebox: $(ECO_DESIGN)
	$(MAKE) --no-print-directory whitebox SIM_RTL="$(OVERFLOW_RTL)" WHITEBOX_DIR=$(ECO_DIR)/whitebox

# Each overflow target runs even when one before it fails
ECO_OVERFLOW_CHECKS := whitebox-overflow whitebox-overflow-any whitebox-overflow-faults whitebox-overflow-mutants
eco-whitebox-overflow: $(ECO_DESIGN)
	@failed=""; \
	for check in $(ECO_OVERFLOW_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "eco-whitebox-overflow: FAIL:$$failed"; exit 1; fi

eco-slvt: $(ECO_FINAL).odb
	scripts/slvt_share.sh $(ECO_FINAL).v $(SLVT_MAX_PCT)

eco-floorplan: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(ECO_FINAL).def

eco-regfile-ports: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory regfile-ports REGFILE_DEF=$(ECO_FINAL).def REGFILE_NETLIST=$(ECO_FINAL).v \
	  REGFILE_SPEF_SLOW=build/signoff/$(DESIGN)_eco/parasitics/SS.spef \
	  REGFILE_SPEF_FAST=build/signoff/$(DESIGN)_eco/parasitics/FF.spef REGFILE_REPORT=$(ECO_FLOW_DIR)/reports/regfile_ports.txt

# Exceptions of the ECO's frozen table, from the released and the final layout; review and commit the result
ECO_FROZEN := signoff/$(DESIGN)_eco.frozen.toml
.PHONY: eco-frozen
eco-frozen: $(ECO_FINAL).odb
	python3 scripts/eco_frozen.py $(ECO_START).def $(ECO_FINAL).def $(ECO_CHANGES) $(ECO_FROZEN)

# Picture of the ECO's layout with the added cells highlighted
ECO_PICTURE := doc/images/eco.png
.PHONY: eco-picture
eco-picture: $(ECO_FINAL).odb
	@mkdir -p $(ECO_FLOW_DIR)
	PICTURE_DEF=$(ECO_FINAL).def PICTURE_FILE=$(CURDIR)/$(ECO_FLOW_DIR)/eco.png PICTURE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture_eco.tcl > $(ECO_FLOW_DIR)/picture_eco.log 2>&1
	convert $(ECO_FLOW_DIR)/eco.png -resize 1000x -colors 64 $(ECO_PICTURE)
	@ls -l $(ECO_PICTURE)
