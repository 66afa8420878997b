# Hoorn-DMP hand-off views

.PHONY: views views-check views-check-bad

# Final layout that the views are taken from, and where they go
VIEWS_INPUT ?= $(FLOW_DIR)
VIEWS_DIR ?= build/views
VIEWS_RUN_DIR ?= $(VIEWS_DIR)_run
VIEWS_BAD_DIR ?= $(VIEWS_DIR)_bad
VIEWS_DB = $(VIEWS_INPUT)/6_1_finish.odb
VIEWS_NETLIST = $(VIEWS_INPUT)/6_1_finish.v
VIEWS_GDS = $(VIEWS_INPUT)/$(DESIGN).gds

# Corners, fastest first, each with its own libraries. The SRAMs' one typical view serves all three.
VIEWS_CORNERS := ff tt ss
VIEWS_LIBS_ss = $(LIB_FILES)
VIEWS_LIBS_ff = $(FAST_LIB_FILES)
VIEWS_LIBS_tt = $(foreach vt,L R SL,$(foreach group,$(FAST_LIB_GROUPS),\
  $(LIB_DIR)/asap7sc7p5t_$(subst _,_$(vt)VT_TT_nldm_,$(group)).lib.gz) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib) \
  $(MACRO_LIBS)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef) _func.sdc _shift.sdc _pin_order.txt)
VIEWS_MANIFEST = $(VIEWS_DIR)/MANIFEST
VIEWS_CHECK = python3 flow/views_check.py --design $(DESIGN) --corners "$(VIEWS_CORNERS)" --clocks "clk cfg_clk"

# Functional constraints without the driving cells. The timing views are written from this copy, because the
# top times its own drivers into the macro's pins.
VIEWS_SDC = $(VIEWS_RUN_DIR)/func_views.sdc
$(VIEWS_SDC): $(SDC_FUNC)
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@ || cmp -s $< $@; then \
	  echo "views: no set_driving_cell line taken out of $<" >&2; rm -f $@; exit 1; fi

# Timing view and parasitics of one corner, in a router session with only that corner's libraries
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DB) $(VIEWS_SDC) flow/views_corner.tcl flow/load.tcl
	@mkdir -p $(VIEWS_DIR)
	LIB_FILES="$(VIEWS_LIBS_$*)" IN_DB=$(VIEWS_DB) VIEW_CORNER=$* VIEW_SDC=$(VIEWS_SDC) \
	  VIEW_LIB=$(VIEWS_DIR)/$(DESIGN)_$*.lib VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef \
	  $(ROUTER_RUN) -log $(VIEWS_RUN_DIR)/$*.log flow/views_corner.tcl > /dev/null || \
	  { tail -20 $(VIEWS_RUN_DIR)/$*.log; rm -f $(VIEWS_DIR)/$(DESIGN)_$*.lib; exit 1; }
	@grep "^Views: .* setup" $(VIEWS_RUN_DIR)/$*.log

# Abstract of the final layout
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DB) flow/views_abstract.tcl flow/load.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_RUN_DIR)
	LIB_FILES="$(VIEWS_LIBS_ss)" IN_DB=$(VIEWS_DB) VIEW_LEF=$@ \
	  $(ROUTER_RUN) -log $(VIEWS_RUN_DIR)/abstract.log flow/views_abstract.tcl > /dev/null || \
	  { tail -20 $(VIEWS_RUN_DIR)/abstract.log; rm -f $@; exit 1; }

# Copies of the netlist, written with the final database, the GDS, the constraints of each mode and the pin order
$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_DB)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_NETLIST) $@

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_pin_order.txt: $(PIN_ORDER)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# List every view with its size and the start of its checksum
$(VIEWS_MANIFEST): $(VIEWS_FILES)
	@{ echo "$(DESIGN) hand-off views from $(VIEWS_INPUT): file, bytes, start of SHA-256"; \
	  cd $(VIEWS_DIR) && for file in $(notdir $(VIEWS_FILES)); do \
	    printf '%-26s %11s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum < $$file | cut -c1-16); done; } > $@.new
	@mv $@.new $@
	@cat $@

views: $(VIEWS_MANIFEST)

# Check the views against the netlist and each other
views-check: SHELL := /bin/bash
views-check: $(VIEWS_MANIFEST)
	set -o pipefail; $(VIEWS_CHECK) $(VIEWS_DIR) | tee $(VIEWS_RUN_DIR)/check.log

# Show that the check refuses a fast view that holds the slow corner's delays. Every other view is linked from
# the good set, and the target passes only when the check fails on the clock-to-output arcs.
views-check-bad: $(VIEWS_MANIFEST)
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	ln -s $(abspath $(VIEWS_FILES) $(VIEWS_MANIFEST)) $(VIEWS_BAD_DIR)/
	rm $(VIEWS_BAD_DIR)/$(DESIGN)_ff.lib
	sed 's/^library (\(.*\)_ss)/library (\1_ff)/' $(VIEWS_DIR)/$(DESIGN)_ss.lib > $(VIEWS_BAD_DIR)/$(DESIGN)_ff.lib
	@if $(VIEWS_CHECK) $(VIEWS_BAD_DIR) > $(VIEWS_RUN_DIR)/check_bad.log; then \
	  cat $(VIEWS_RUN_DIR)/check_bad.log; echo "views-check-bad: the check passed a fast view with slow delays"; exit 1; fi
	@grep "FAIL ff clock-to-output arcs faster than ss" $(VIEWS_RUN_DIR)/check_bad.log || { cat $(VIEWS_RUN_DIR)/check_bad.log; \
	  echo "views-check-bad: the check failed, but not on the clock-to-output arcs"; exit 1; }
	@grep -c "FAIL" $(VIEWS_RUN_DIR)/check_bad.log | sed 's/^/views-check-bad: failed checks /'
	@echo "views-check-bad: the check refused the fast view copied from the slow one"
