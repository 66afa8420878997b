# Scan shift simulation of the final netlist

# make scan-sim                          shift every chain of SCAN_NETLIST and compare every scan_out bit
# make scan-sim SCAN_NETLIST=FILE        the same on another netlist
# make scan-sim-broken                   the same on copies with one chain broken, each of which must fail

SCAN_NETLIST ?= build/flow/6_1_finish.v
SCAN_DIR ?= build/scan
SCAN_THREADS ?= 4
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_MODELS := models/ICGx1_ASAP7_75t_R.v models/fakeram_256x64.v models/fakeram_256x128.v
SCAN_KIT_DIR := $(PLATFORM_DIR)/verilog/stdcell
SCAN_CELL_MODELS := $(addprefix $(SCAN_KIT_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

# Broken copies: a chain and how it is broken
SCAN_BROKEN := tie swap
SCAN_BROKEN_CHAIN_tie := 6
SCAN_BROKEN_CHAIN_swap := 11

.PHONY: scan-trace scan-sim scan-sim-broken

# Trace every chain from the netlist itself, for the bench's lengths and polarities
scan-trace: $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/trace_chains.py $(SCAN_NETLIST) --models $(SCAN_MODELS) $(SCAN_CELL_MODELS) \
	  --report $(SCAN_DIR)/chains.txt --hex $(SCAN_DIR)/chains.hex --order $(SCAN_DIR)/chain_order.txt

# Shift a netlist (1) in folder (2) against the traced chains. The kit has Verilog models of its RVT cells
# only, and every threshold flavour of a cell has the same function, so the copy takes the RVT names.
define scan_shift
	@mkdir -p $(2)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(1) > $(2)/netlist.v
	@! grep -qE '_ASAP7_75t_(L|SL)\b' $(2)/netlist.v || { echo "scan: cells left without a model name in $(2)/netlist.v"; exit 1; }
	@echo "scan: shifting $(1), log in $(2)/sim.log"
	@start=$$(date +%s); \
	  $(SCAN_SIM_RUN) +chains=$(SCAN_DIR)/chains.hex $(SCAN_BENCH) $(2)/netlist.v $(SCAN_MODELS) \
	    > $(2)/sim.log 2>&1 < /dev/null; \
	  echo $$? > $(2)/status; \
	  echo "scan: simulation ended with status $$(cat $(2)/status) after $$(( $$(date +%s) - start )) s"
	@sed -n '/^chain  flops/,/^scan: [0-9]* passed/p' $(2)/sim.log
endef

scan-sim: scan-trace
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))
	@[ "$$(cat $(SCAN_DIR)/status)" = 0 ] && grep -q "^scan: 16 passed, 0 failed$$" $(SCAN_DIR)/sim.log \
	  && [ "$$(tail -1 $(SCAN_DIR)/sim.log)" = "SCAN PASS" ] \
	  || { echo "scan-sim: FAIL, see $(SCAN_DIR)/sim.log"; tail -5 $(SCAN_DIR)/sim.log; exit 1; }
	@echo "scan-sim: PASS"

# Each broken copy must fail the tracer and fail the bench on its own chain alone
define scan_broken
	@echo "scan: breaking chain $(SCAN_BROKEN_CHAIN_$(1)) ($(1))"
	@mkdir -p $(SCAN_DIR)/broken_$(1)
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_DIR)/chain_order.txt $(SCAN_DIR)/broken_$(1)/broken.v \
	  --mode $(1) --chain $(SCAN_BROKEN_CHAIN_$(1))
	@! python3 tests/scan/trace_chains.py $(SCAN_DIR)/broken_$(1)/broken.v --models $(SCAN_MODELS) $(SCAN_CELL_MODELS) \
	  --report $(SCAN_DIR)/broken_$(1)/chains.txt --hex $(SCAN_DIR)/broken_$(1)/chains.hex \
	  --order $(SCAN_DIR)/broken_$(1)/chain_order.txt > $(SCAN_DIR)/broken_$(1)/trace.log 2>&1 \
	  || { echo "scan-sim-broken: the tracer passed the broken copy"; exit 1; }
	@grep "FAIL" $(SCAN_DIR)/broken_$(1)/trace.log
	$(call scan_shift,$(SCAN_DIR)/broken_$(1)/broken.v,$(SCAN_DIR)/broken_$(1))
	@[ "$$(cat $(SCAN_DIR)/broken_$(1)/status)" != 0 ] && grep -q "^scan: 15 passed, 1 failed$$" $(SCAN_DIR)/broken_$(1)/sim.log \
	  && grep -qE "^ +$(SCAN_BROKEN_CHAIN_$(1)) .* FAIL from cycle [0-9]+$$" $(SCAN_DIR)/broken_$(1)/sim.log \
	  || { echo "scan-sim-broken: chain $(SCAN_BROKEN_CHAIN_$(1)) broken ($(1)) was not caught alone"; exit 1; }
	@echo "scan-sim-broken: chain $(SCAN_BROKEN_CHAIN_$(1)) broken ($(1)) fails as it must"

endef

scan-sim-broken: scan-trace
	$(foreach mode,$(SCAN_BROKEN),$(call scan_broken,$(mode)))
	@echo "scan-sim-broken: PASS, every broken copy failed"
