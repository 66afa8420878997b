# Four-state reset simulation

# make xstate          the bench on the RTL, once for each order of releasing the resets and once for each
#                      reset alone in mid-traffic
# make xstate-netlist  the same on the routed netlist in XSTATE_NETLIST
# make xstate-bad      the bench on a copy of the RTL without the reset of llr_tvalid, which must fail

XSTATE_DIR ?= build/xstate
XSTATE_SEED ?= 1
XSTATE_ORDERS ?= 0 1 2
XSTATE_TRAFFIC_RESETS ?= core port
XSTATE_NETLIST ?= build/flow/6_1_finish.v
XSTATE_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

XSTATE_BENCH := tests/xstate/xstate_tb.sv
XSTATE_RTL_PROBE := tests/xstate/probe_rtl.sv
XSTATE_NETLIST_PROBE := tests/xstate/probe_netlist.sv
XSTATE_MACROS := models/fakeram_256x64.v models/fakeram_256x128.v
XSTATE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XSTATE_CELLS := $(XSTATE_DIR)/cells
XSTATE_ENV = XSTATE_DIR=$(XSTATE_DIR) XSTATE_SIMULATE="$(XSTATE_SIMULATE)"

.PHONY: xstate xstate-netlist xstate-bad xstate-cells

# Run each release order and each reset in mid-traffic, and close with the counts
define xstate_runs
passed=0; failed=0; \
for order in $(XSTATE_ORDERS); do \
  if $(XSTATE_ENV) tests/xstate/run.sh $(1)_order$$order $(2) $(3) +order=$$order; then \
    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
done; \
for reset in $(XSTATE_TRAFFIC_RESETS); do \
  if $(XSTATE_ENV) tests/xstate/run.sh $(1)_$${reset}_traffic $(2) $(3) +traffic_reset=$$reset; then \
    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

xstate:
	@mkdir -p $(XSTATE_DIR)
	@printf '%s\n' $(XSTATE_MACROS) models/ICGx1_ASAP7_75t_R.v $(XSTATE_RTL) $(XSTATE_RTL_PROBE) $(XSTATE_BENCH) \
	  > $(XSTATE_DIR)/rtl.f
	@$(call xstate_runs,xstate_rtl,$(XSTATE_DIR)/rtl.f,)

# The kit has models of its regular-Vt cells only. The low and super-low Vt cells get copies of them under
# their own names, without the shared primitives, which must be defined once.
xstate-cells:
	@rm -rf $(XSTATE_CELLS) && mkdir -p $(XSTATE_CELLS)
	@for file in $(XSTATE_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v $(XSTATE_KIT_CELLS)/empty.v; do \
	  cp $$file $(XSTATE_CELLS)/ || exit 1; \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file \
	      > $(XSTATE_CELLS)/$$(basename $$file .v)_$$vt.v || exit 1; \
	  done; \
	done
	@echo "cell models in $(XSTATE_CELLS): $$(ls $(XSTATE_CELLS) | wc -l) files"

xstate-netlist: xstate-cells
	@printf '%s\n' $(XSTATE_CELLS)/*.v $(XSTATE_MACROS) $(XSTATE_NETLIST) $(XSTATE_NETLIST_PROBE) $(XSTATE_BENCH) \
	  > $(XSTATE_DIR)/netlist.f
	@echo "netlist $(XSTATE_NETLIST)"
	@$(call xstate_runs,xstate_netlist,$(XSTATE_DIR)/netlist.f,$(XSTATE_NETLIST_OPTIONS))

# Remove the reset of llr_tvalid in a copy of the RTL. llr_tready is low while the bench is idle, so the
# register holds its unknown value after the release.
xstate-bad:
	@rm -rf $(XSTATE_DIR)/bad && mkdir -p $(XSTATE_DIR)/bad
	@cp --parents $(XSTATE_RTL) $(XSTATE_DIR)/bad/
	@sed -i '/^ *llr_tvalid <= 1.b0;$$/d' $(XSTATE_DIR)/bad/rtl/dmp_output.sv
	@diff rtl/dmp_output.sv $(XSTATE_DIR)/bad/rtl/dmp_output.sv | sed -n 's/^< */removed from dmp_output.sv: /p'
	@[ "$$(diff rtl/dmp_output.sv $(XSTATE_DIR)/bad/rtl/dmp_output.sv | grep -c '^<')" -eq 1 ] \
	  || { echo "FAIL  xstate-bad: the copy does not differ from the RTL by exactly one line"; exit 1; }
	@printf '%s\n' $(XSTATE_MACROS) models/ICGx1_ASAP7_75t_R.v $(addprefix $(XSTATE_DIR)/bad/,$(XSTATE_RTL)) \
	  $(XSTATE_RTL_PROBE) $(XSTATE_BENCH) > $(XSTATE_DIR)/bad.f
	@$(XSTATE_ENV) XSTATE_EXPECT_UNKNOWN=llr_tvalid tests/xstate/run.sh xstate_bad $(XSTATE_DIR)/bad.f +order=0 \
	  && echo "xstate-bad: 1 passed, 0 failed" || { echo "xstate-bad: 0 passed, 1 failed"; exit 1; }
