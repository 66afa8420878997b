# Hoorn-DMP worst paths and cell counts of the final layout

PATHS_DEF ?= $(FLOW_DIR)/6_1_finish.def
PATHS_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
PATHS_DIR ?= $(FLOW_DIR)/reports/paths
PATHS_COUNT ?= 5
PATHS_SESSIONS := func_SS func_FF shift_FF
PATHS_SLOW_LIBS := $(LIB_FILES)
PATHS_FAST_LIBS := $(FAST_LIB_FILES)
.PHONY: worst-paths worst-paths-bad

# Time one mode at one corner with sign-off's parasitics of that corner
PATHS_REPORTS := $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session).rpt)
$(PATHS_REPORTS): $(PATHS_DIR)/%.rpt: $(PATHS_DEF) $(PATHS_SPEF_DIR)/SS.spef $(PATHS_SPEF_DIR)/FF.spef scripts/worst_paths.tcl \
  $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(PATHS_DIR)
	@session=$*; mode=$${session%_*}; corner=$${session#*_}; \
	  case $$corner in SS) libs="$(PATHS_SLOW_LIBS)";; FF) libs="$(PATHS_FAST_LIBS)";; esac; \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SDC=constraints/$$mode.sdc PATHS_LIBS="$$libs" \
	  PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF_DIR)/$$corner.spef PATHS_REPORT=$@ PATHS_COUNT=$(PATHS_COUNT) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/worst_paths.tcl > $(@:.rpt=.log) 2>&1; \
	  status=$$?; grep "^worst paths:" $(@:.rpt=.log); exit $$status

# Tabulate setup in func at SS and hold in both modes at FF
worst-paths: $(PATHS_REPORTS)
	python3 scripts/path_table.py --count $(PATHS_COUNT) --setup $(PATHS_DIR)/func_SS.rpt \
	  --hold $(PATHS_DIR)/func_FF.rpt $(PATHS_DIR)/shift_FF.rpt --out $(PATHS_DIR)/worst_paths.rst

# Feed the table broken copies of a report and the timing script a missing layout; each must fail
PATHS_BAD := $(PATHS_DIR)/bad
worst-paths-bad: $(PATHS_DIR)/func_FF.rpt
	@mkdir -p $(PATHS_BAD)
	@awk '/^== hold paths/ { hold = 1 } hold && !done && / \(in\)$$/ { sub(/ \(in\)$$/, " in"); done = 1 } { print }' \
	  $< > $(PATHS_BAD)/garbled.rpt
	@head -n 200 $< > $(PATHS_BAD)/cut.rpt
	@sed 's/with a load: 0/with a load: 3/' $< > $(PATHS_BAD)/unannotated.rpt
	@failed=0; \
	for report in garbled cut unannotated; do \
	  if python3 scripts/path_table.py --count $(PATHS_COUNT) --hold $(PATHS_BAD)/$$report.rpt \
	    --out $(PATHS_BAD)/$$report.rst; then echo "worst paths bad: $$report report passed"; failed=1; \
	  else echo "worst paths bad: $$report report refused"; fi; \
	done; \
	if PATHS_MODE=func PATHS_CORNER=FF PATHS_SDC=$(SDC_FUNC) PATHS_LIBS="$(PATHS_FAST_LIBS)" PATHS_DEF=$(PATHS_BAD)/none.def \
	  PATHS_SPEF=$(PATHS_SPEF_DIR)/FF.spef PATHS_REPORT=$(PATHS_BAD)/none.rpt PATHS_COUNT=$(PATHS_COUNT) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/worst_paths.tcl > $(PATHS_BAD)/none.log 2>&1; \
	then echo "worst paths bad: missing layout passed"; failed=1; \
	else grep "^worst paths: FAIL" $(PATHS_BAD)/none.log | sed 's/^/worst paths bad: /'; fi; \
	if [ $$failed -ne 0 ]; then echo "worst paths bad: FAIL"; exit 1; fi; echo "worst paths bad: PASS, every broken input refused"

# Count the synthesised cells by unit against their bookings, and the placed cells by origin
UNIT_CELLS_NETLIST ?= $(SYNTH_NETLIST)
UNIT_CELLS_DEF ?= $(PATHS_DEF)
.PHONY: unit-cells
unit-cells: $(UNIT_CELLS_NETLIST) $(UNIT_CELLS_DEF)
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/unit_cells.py $(UNIT_CELLS_NETLIST) --lef $(filter %_1x_220121a.lef,$(LEF_FILES)) \
	  --placed $(UNIT_CELLS_DEF) > $(FLOW_DIR)/reports/unit_cells.rst
	@cat $(FLOW_DIR)/reports/unit_cells.rst
