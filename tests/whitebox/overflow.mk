# Soft-bit overflow recovery, with the staging store or the completion queue made smaller

# make whitebox-overflow         a store overflow and a queue overflow run on the present RTL, each of
#                                which must recover
# make whitebox-overflow-before  the same runs on the RTL before the recovery, each of which must fail
# make whitebox-overflow-any     a store of 18 entries, which needs more than the three lost entries, on
#                                the present RTL: a listed miss, see tests/README.rst

OVERFLOW_DIR ?= build/whitebox_overflow
OVERFLOW_CASES := store_fill,basic
OVERFLOW_RUNS := store queue
OVERFLOW_PARAMETERS_store := .STORE_BANK_ENTRIES(7)
OVERFLOW_PARAMETERS_queue := .STORE_COMPLETIONS(1)
OVERFLOW_LOCALPARAM_store := BANK_ENTRIES = 7
OVERFLOW_LOCALPARAM_queue := COMPLETIONS = 1
OVERFLOW_PARAMETERS_store18 := .STORE_BANK_ENTRIES(6)
OVERFLOW_BEFORE ?= dd5a23f
OVERFLOW_WATCHDOG_US ?= 200
OVERFLOW_SECONDS ?= 600
OVERFLOW_PROBE := tests/whitebox/overflow_probe.sv
comma := ,

.PHONY: whitebox-overflow whitebox-overflow-before whitebox-overflow-any

# Bench copies whose block has the smaller store or queue
$(OVERFLOW_DIR)/tb_%.sv: $(SIM_BENCH)
	@mkdir -p $(OVERFLOW_DIR)
	sed 's/^  hoorn_dmp dut (/  hoorn_dmp #($(OVERFLOW_PARAMETERS_$*)) dut (/' $(SIM_BENCH) > $@
	@grep -qF "$(OVERFLOW_PARAMETERS_$*)" $@ || { echo "no dut instance found in $(SIM_BENCH)"; rm -f $@; exit 1; }

$(OVERFLOW_DIR)/%/Vtb: $(OVERFLOW_DIR)/tb_%.sv $(SIM_RTL) $(SIM_MODELS) $(OVERFLOW_PROBE)
	@echo "whitebox-overflow: building the $* run"
	verilator $(WHITEBOX_FLAGS) --top-module $(SIM_TOP) --Mdir $(OVERFLOW_DIR)/$* -o Vtb $(SIM_MODELS) $(SIM_RTL) $(OVERFLOW_PROBE) $< \
	  > $(OVERFLOW_DIR)/$*.build.log 2>&1 || { grep %Error $(OVERFLOW_DIR)/$*.build.log | head; exit 1; }
	@find $(OVERFLOW_DIR)/$* -type f ! -name Vtb -delete

# The RTL before the recovery has the sizes as local parameters, so its copy is edited instead
$(OVERFLOW_DIR)/before_%/Vtb: $(SIM_BENCH) $(SIM_MODELS) $(OVERFLOW_PROBE)
	@echo "whitebox-overflow: building the $* run on the RTL of $(OVERFLOW_BEFORE)"
	@rm -rf $(OVERFLOW_DIR)/before_$* && mkdir -p $(OVERFLOW_DIR)/before_$*/rtl
	for file in $(SIM_RTL); do git show $(OVERFLOW_BEFORE):$$file > $(OVERFLOW_DIR)/before_$*/$$file || exit 1; done
	sed -i 's/localparam int $(word 1,$(OVERFLOW_LOCALPARAM_$*)) = [0-9]*;/localparam int $(OVERFLOW_LOCALPARAM_$*);/' \
	  $(OVERFLOW_DIR)/before_$*/rtl/dmp_staging_store.sv
	@grep -q "localparam int $(OVERFLOW_LOCALPARAM_$*);" $(OVERFLOW_DIR)/before_$*/rtl/dmp_staging_store.sv \
	  || { echo "no $(word 1,$(OVERFLOW_LOCALPARAM_$*)) local parameter in the store of $(OVERFLOW_BEFORE)"; exit 1; }
	verilator $(WHITEBOX_FLAGS) --top-module $(SIM_TOP) --Mdir $(OVERFLOW_DIR)/before_$*/obj -o Vtb $(SIM_MODELS) \
	  $(addprefix $(OVERFLOW_DIR)/before_$*/,$(SIM_RTL)) $(OVERFLOW_PROBE) $(SIM_BENCH) > $(OVERFLOW_DIR)/before_$*.build.log 2>&1 \
	  || { grep %Error $(OVERFLOW_DIR)/before_$*.build.log | head; exit 1; }
	@find $(OVERFLOW_DIR)/before_$*/obj -type f ! -name Vtb -delete
	@mv $(OVERFLOW_DIR)/before_$*/obj/Vtb $@

# Run one binary with a hard time limit and judge its log: $(1) binary, $(2) log, $(3) run name
OVERFLOW_RUN = echo "whitebox-overflow: running $(3), cases $(OVERFLOW_CASES)"; \
  timeout $(OVERFLOW_SECONDS) $(1) +test=schemes +cases=$(OVERFLOW_CASES) +period_ns=$(SIM_PERIOD) \
    +watchdog_us=$(OVERFLOW_WATCHDOG_US) +verilator+error+limit+1000000 > $(2) 2>&1 < /dev/null; \
  [ $$? -eq 124 ] && echo "watchdog: no end after $(OVERFLOW_SECONDS) s" >> $(2); \
  python3 tests/whitebox/overflow_check.py $(2) $(3) $(word 1,$(subst $(comma), ,$(OVERFLOW_CASES))) \
    $(word 2,$(subst $(comma), ,$(OVERFLOW_CASES)))

whitebox-overflow: $(foreach run,$(OVERFLOW_RUNS),$(OVERFLOW_DIR)/$(run)/Vtb)
	@failed=0; \
	for run in $(OVERFLOW_RUNS); do \
	  $(call OVERFLOW_RUN,$(OVERFLOW_DIR)/$$run/Vtb,$(OVERFLOW_DIR)/$$run.log,$$run) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "whitebox-overflow: PASS"; else echo "whitebox-overflow: FAIL ($$failed runs)"; exit 1; fi

whitebox-overflow-before: $(foreach run,$(OVERFLOW_RUNS),$(OVERFLOW_DIR)/before_$(run)/Vtb)
	@passed=0; \
	for run in $(OVERFLOW_RUNS); do \
	  $(call OVERFLOW_RUN,$(OVERFLOW_DIR)/before_$$run/Vtb,$(OVERFLOW_DIR)/before_$$run.log,before_$$run) \
	    && passed=$$((passed + 1)); \
	done; \
	if [ $$passed -eq 0 ]; then echo "whitebox-overflow-before: every run failed, as expected"; \
	else echo "whitebox-overflow-before: $$passed runs passed on the RTL before the recovery"; exit 1; fi

# More words wait with lost LLRs than there are lost entries
whitebox-overflow-any: $(OVERFLOW_DIR)/store18/Vtb
	@$(call OVERFLOW_RUN,$(OVERFLOW_DIR)/store18/Vtb,$(OVERFLOW_DIR)/store18.log,store18) \
	  && echo "whitebox-overflow-any: PASS" || { echo "whitebox-overflow-any: FAIL"; exit 1; }
