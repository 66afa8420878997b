# Long-window throughput runs

# make long-window                                 the long_window test at RF_DEPTH 8, 16 and 24 on design.json
# make long-window DESIGN_JSON=build/eco/design.json  the same on the patched copy that make eco-sources writes

LONG_WINDOW_DEPTHS ?= 8 16 24
LONG_WINDOW_DIR ?= build/long_window/$(subst /,_,$(basename $(DESIGN_JSON)))
LONG_WINDOW_SECONDS ?= 300

.PHONY: long-window

# Bench copy with another register-file depth
$(LONG_WINDOW_DIR)/tb_depth%.sv: $(SIM_BENCH) $(DESIGN_JSON)
	@mkdir -p $(LONG_WINDOW_DIR)
	sed 's/^  hoorn_dmp dut (/  hoorn_dmp #(.RF_DEPTH($*)) dut (/' $(SIM_BENCH) > $@
	@grep -q "RF_DEPTH($*)" $@ || { echo "no dut instance found in $(SIM_BENCH)"; rm -f $@; exit 1; }

$(LONG_WINDOW_DIR)/depth%/Vtb: $(LONG_WINDOW_DIR)/tb_depth%.sv $(SIM_RTL) $(SIM_MODELS) $(DESIGN_JSON)
	@echo "long-window: building RF_DEPTH $* from $(DESIGN_JSON)"
	verilator $(VERILATOR_FLAGS) --Mdir $(LONG_WINDOW_DIR)/depth$* -o Vtb $(SIM_MODELS) $(SIM_RTL) $< \
	  > $(LONG_WINDOW_DIR)/depth$*.build.log 2>&1 || { grep %Error $(LONG_WINDOW_DIR)/depth$*.build.log | head; exit 1; }

# Run every depth, judge each by its last line and its figure, and fail if any depth fails
long-window: $(foreach depth,$(LONG_WINDOW_DEPTHS),$(LONG_WINDOW_DIR)/depth$(depth)/Vtb)
	@failed=0; \
	for depth in $(LONG_WINDOW_DEPTHS); do \
	  log=$(LONG_WINDOW_DIR)/depth$$depth.log; \
	  echo "long-window: RF_DEPTH $$depth on $(DESIGN_JSON), log $$log"; \
	  timeout $(LONG_WINDOW_SECONDS) $(LONG_WINDOW_DIR)/depth$$depth/Vtb +verilator+seed+1 +test=long_window \
	    +cases=long_window +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	  grep -E "^(long_window: slot|case long_window: [0-9]+ beats)" $$log | sed 's/^/  /'; \
	  rate=$$(sed -n 's/^FIGURE long_window_re_per_cycle //p' $$log); \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log && \
	    awk -v r="$$rate" 'BEGIN { exit !(r != "" && r >= 2.0) }'; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	    grep -m 3 "^ERROR" $$log | sed 's/^/  /'; \
	  fi; \
	  echo "long-window at RF_DEPTH $$depth: $${rate:-none} REs a cycle: $$verdict"; \
	done; \
	echo "long-window: $$failed of $(words $(LONG_WINDOW_DEPTHS)) depths failed"; \
	[ $$failed -eq 0 ]
