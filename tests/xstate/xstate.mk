# Four-state reset simulation

# make xstate          the bench on the RTL, once for each order of releasing the resets and once for each
#                      reset alone in mid-traffic
# make xstate-netlist  the same on the routed netlist in XSTATE_NETLIST
# make xstate-bad      the bench on broken copies of the RTL, each of which must fail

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
XSTATE_RTL_DIR := rtl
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

# Broken copies, each made by one sed expression that must change exactly one line of one RTL file, and each
# run in the bench that must find it. Arguments: name, file, sed expression, plusargs, pattern of the error.
define xstate_bad_run
rm -rf $(XSTATE_DIR)/$(1) && mkdir -p $(XSTATE_DIR)/$(1) && cp --parents $(XSTATE_RTL) $(XSTATE_DIR)/$(1)/ \
  && sed -i -e $(3) $(XSTATE_DIR)/$(1)/$(2); \
diff $(2) $(XSTATE_DIR)/$(1)/$(2) | sed -n 's/^< */$(1): was     /p; s/^> */$(1): becomes /p'; \
if [ "$$(diff $(2) $(XSTATE_DIR)/$(1)/$(2) | grep -c '^<')" -ne 1 ]; then \
  echo "FAIL  xstate_$(1): the copy does not differ from the RTL in exactly one line"; failed=$$((failed + 1)); \
else \
  printf '%s\n' $(XSTATE_MACROS) models/ICGx1_ASAP7_75t_R.v $(addprefix $(XSTATE_DIR)/$(1)/,$(XSTATE_RTL)) \
    $(XSTATE_RTL_PROBE) $(XSTATE_BENCH) > $(XSTATE_DIR)/$(1).f; \
  if $(XSTATE_ENV) XSTATE_EXPECT='$(5)' tests/xstate/run.sh xstate_$(1) $(XSTATE_DIR)/$(1).f $(4); then \
    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
fi
endef

# Broken copies
# bad_reset: llr_tvalid has no reset. llr_tready is low while the bench is idle, so the register holds its
#   unknown value after the release.
# bad_hold: llr_tvalid is taken low by the register-port reset instead of the core reset, so a word held by a
#   low llr_tready is still offered after rst_n falls alone in mid-traffic.
# bad_ack: reg_ack is taken low by the core reset instead of the register-port reset, so an acknowledged read
#   that cfg_rst_n cuts alone in mid-traffic keeps reg_ack high.
# bad_context: MODE of each carrier context has no reset, so it keeps its value through a core reset in
#   mid-traffic. At power-on it is unknown, but the cases write it before every read.
XSTATE_BAD_RESET := '/^ *llr_tvalid <= 1.b0;$$/d'
XSTATE_BAD_HOLD := 's/^\( *assign llr_tvalid = llr_valid_q & ~\)core_reset;/\1port_reset;/'
XSTATE_BAD_ACK := 's/^\( *assign reg_ack = reg_ack_q & ~\)port_reset;/\1core_reset;/'
XSTATE_BAD_CONTEXT := '/^ *mode <= .0;$$/d'

xstate-bad:
	@passed=0; failed=0; \
	$(call xstate_bad_run,bad_reset,$(XSTATE_RTL_DIR)/dmp_output.sv,$(XSTATE_BAD_RESET),+order=0,llr_tvalid is x); \
	$(call xstate_bad_run,bad_hold,$(XSTATE_RTL_DIR)/hoorn_dmp.sv,$(XSTATE_BAD_HOLD),+traffic_reset=core,llr_tvalid 1); \
	$(call xstate_bad_run,bad_ack,$(XSTATE_RTL_DIR)/hoorn_dmp.sv,$(XSTATE_BAD_ACK),+traffic_reset=port,reg_ack is 1); \
	$(call xstate_bad_run,bad_context,$(XSTATE_RTL_DIR)/dmp_context.sv,$(XSTATE_BAD_CONTEXT),+traffic_reset=core,register 100 reads 00000005); \
	echo "xstate-bad: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq 4 ]
