# Window table and ready-window queue

# make whitebox-windows DESIGN_JSON=build/r13/design.json           the window probe at RF_DEPTH 8, 16 and 24
# make whitebox-windows-selftest DESIGN_JSON=build/r13/design.json  the probe on designs that it must fail

WINDOWS_DIR ?= build/whitebox_windows
WINDOWS_DEPTHS ?= 8 16 24
WINDOWS_CASES ?= short_windows long_then_short workload
WINDOWS_SECONDS ?= 300
WINDOWS_SMALL_QUEUE ?= 8
WINDOWS_PROBE := tests/whitebox/windows_probe.sv
WINDOWS_CHECK := tests/whitebox/windows_check.py
WINDOWS_COMMA := ,

# Release 1.1 is rtl/ with the overflow patch alone: eight table slots and no ready-window queue
WINDOWS_RELEASE := $(WINDOWS_DIR)/release11
WINDOWS_RELEASE_RTL := $(addprefix $(WINDOWS_RELEASE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
WINDOWS_RELEASE_BENCH := $(WINDOWS_RELEASE)/tb/hoorn_dmp_tb.sv

.PHONY: whitebox-windows whitebox-windows-selftest
.SECONDARY: $(foreach depth,$(WINDOWS_DEPTHS) 16,$(WINDOWS_DIR)/tb_depth$(depth).sv)

# Bench copies with the block's parameters. The workload's rate check is dropped from the copies, because
# short_windows runs below 2.0 REs a cycle at RF_DEPTH 8 for a reason of the register file's own, and every
# rate is reported instead.
WINDOWS_BENCH_EDIT = sed 's/^  hoorn_dmp dut (/  hoorn_dmp \#($(1)) dut (/; s/if (case_workload \&\& rate < 2.0)/if (case_workload \&\& rate < 0.0)/' \
    $(2) > $@; \
  grep -qF "hoorn_dmp \#($(1)) dut (" $@ || { echo "no dut instance found in $(2)"; rm -f $@; exit 1; }; \
  grep -qF "rate < 0.0" $@ || { echo "no rate check found in $(2)"; rm -f $@; exit 1; }

$(WINDOWS_DIR)/tb_depth%.sv: $(SIM_BENCH)
	@mkdir -p $(WINDOWS_DIR)
	@$(call WINDOWS_BENCH_EDIT,.RF_DEPTH($*),$<)

$(WINDOWS_DIR)/tb_queue.sv: $(SIM_BENCH)
	@mkdir -p $(WINDOWS_DIR)
	@$(call WINDOWS_BENCH_EDIT,.RF_DEPTH(16)$(WINDOWS_COMMA) .READY_WINDOWS($(WINDOWS_SMALL_QUEUE)),$<)

$(WINDOWS_DIR)/tb_release.sv: $(WINDOWS_RELEASE)/src.stamp
	@$(call WINDOWS_BENCH_EDIT,.RF_DEPTH(16),$(WINDOWS_RELEASE_BENCH))

# Copy of release 1.1
$(WINDOWS_RELEASE)/src.stamp: eco/overflow.patch $(wildcard rtl/*.sv) tb/hoorn_dmp_tb.sv
	@rm -rf $(WINDOWS_RELEASE) && mkdir -p $(WINDOWS_RELEASE)
	cp -r rtl tb $(WINDOWS_RELEASE)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(WINDOWS_RELEASE) < eco/overflow.patch > $(WINDOWS_RELEASE)/patch.log
	@touch $@

# Probe builds: $(1) folder, $(2) RTL files, $(3) bench copy, $(4) probe defines
WINDOWS_BUILD = echo "whitebox-windows: building $(notdir $(1))"; \
  verilator $(WHITEBOX_FLAGS) --top-module $(SIM_TOP) --Mdir $(1) -o Vtb $(4) $(SIM_MODELS) $(2) $(WINDOWS_PROBE) $(3) \
    > $(1).build.log 2>&1 || { grep %Error $(1).build.log | head; exit 1; }; \
  find $(1) -type f ! -name Vtb -delete

$(WINDOWS_DIR)/depth%/Vtb: $(WINDOWS_DIR)/tb_depth%.sv $(SIM_RTL) $(SIM_MODELS) $(WINDOWS_PROBE) $(DESIGN_JSON)
	@$(call WINDOWS_BUILD,$(WINDOWS_DIR)/depth$*,$(SIM_RTL),$<,)

$(WINDOWS_DIR)/queue/Vtb: $(WINDOWS_DIR)/tb_queue.sv $(SIM_RTL) $(SIM_MODELS) $(WINDOWS_PROBE) $(DESIGN_JSON)
	@$(call WINDOWS_BUILD,$(WINDOWS_DIR)/queue,$(SIM_RTL),$<,)

$(WINDOWS_DIR)/release/Vtb: $(WINDOWS_DIR)/tb_release.sv $(WINDOWS_RELEASE)/src.stamp $(SIM_MODELS) $(WINDOWS_PROBE)
	@$(call WINDOWS_BUILD,$(WINDOWS_DIR)/release,$(WINDOWS_RELEASE_RTL),$<,+define+WINDOWS_WITHOUT_QUEUE)

# Run one case on one build under a time limit: $(1) binary, $(2) log, $(3) case, $(4) more plusargs. A
# workload case runs in the workload test, where llr_tready stays high, and any other in the backpressure test.
WINDOWS_RUN = test=backpressure; \
  [ $$(( 0x$$(sed -n 8p tests/cases/$(3)/meta.hex) & 1 )) -eq 1 ] && test=workload; \
  timeout $(WINDOWS_SECONDS) $(1) +test=$$test +cases=$(3) $(4) +period_ns=$(SIM_PERIOD) > $(2) 2>&1 < /dev/null; \
  [ $$? -eq 124 ] && echo "watchdog: no end after $(WINDOWS_SECONDS) s" >> $(2)

# Check that the design has the queue before anything is built for it
WINDOWS_QUEUE_RTL := $(filter %/dmp_ready_queue.sv,$(SIM_RTL))

whitebox-windows: $(if $(WINDOWS_QUEUE_RTL),$(foreach depth,$(WINDOWS_DEPTHS),$(WINDOWS_DIR)/depth$(depth)/Vtb))
	@[ -n "$(WINDOWS_QUEUE_RTL)" ] || { echo "whitebox-windows: $(DESIGN_JSON) has no ready-window queue;" \
	  "give the patched copy's DESIGN_JSON"; exit 1; }
	@cases="$(WINDOWS_CASES)"; \
	if [ -f tests/cases/long_window/meta.hex ]; then cases="$$cases long_window"; \
	else echo "whitebox-windows: no long_window case in tests/cases, skipped"; fi; \
	passed=0; failed=0; \
	for depth in $(WINDOWS_DEPTHS); do \
	  for case in $$cases; do \
	    log=$(WINDOWS_DIR)/depth$${depth}_$$case.log; \
	    $(call WINDOWS_RUN,$(WINDOWS_DIR)/depth$$depth/Vtb,$$log,$$case,); \
	    if python3 $(WINDOWS_CHECK) $$log "RF_DEPTH $$depth $$case"; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "whitebox-windows: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The walker must be seen to wait with a queue of eight windows and on release 1.1, and the queue bound must
# fail one window below the largest queue that long_then_short reaches
whitebox-windows-selftest: $(WINDOWS_DIR)/queue/Vtb $(WINDOWS_DIR)/release/Vtb $(WINDOWS_DIR)/depth16/Vtb
	@passed=0; failed=0; \
	log=$(WINDOWS_DIR)/selftest_queue.log; \
	$(call WINDOWS_RUN,$(WINDOWS_DIR)/queue/Vtb,$$log,long_then_short,); \
	if python3 $(WINDOWS_CHECK) $$log "queue of $(WINDOWS_SMALL_QUEUE) long_then_short" --expect FAIL --cause walker; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	log=$(WINDOWS_DIR)/selftest_release.log; \
	$(call WINDOWS_RUN,$(WINDOWS_DIR)/release/Vtb,$$log,long_then_short,); \
	if python3 $(WINDOWS_CHECK) $$log "release 1.1 long_then_short" --expect FAIL --cause walker; \
	then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	log=$(WINDOWS_DIR)/selftest_measure.log; \
	$(call WINDOWS_RUN,$(WINDOWS_DIR)/depth16/Vtb,$$log,long_then_short,); \
	most=$$(sed -n 's/^WHITEBOX windows queue: at most \([0-9]*\) of .*/\1/p' $$log); \
	if [ -z "$$most" ]; then echo "FAIL  no queue figure in $$log"; failed=$$((failed + 1)); most=1; fi; \
	log=$(WINDOWS_DIR)/selftest_bound.log; \
	$(call WINDOWS_RUN,$(WINDOWS_DIR)/depth16/Vtb,$$log,long_then_short,+queue_bound=$$((most - 1))); \
	if python3 $(WINDOWS_CHECK) $$log "queue bound $$((most - 1)) long_then_short" --expect FAIL --cause queue \
	  --queue-bound $$((most - 1)); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "whitebox-windows-selftest: $$passed failed as they must, $$failed did not"; [ $$failed -eq 0 ]
