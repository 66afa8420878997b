# White-box checks outside the sign-off bench

# make whitebox           register file, latency and throughput at RF_DEPTH 8, 16 and 24, late phase inputs,
#                         SRAM alignment
# make whitebox-selftest  the same checks on bad inputs, each of which must fail

WHITEBOX_DIR ?= build/whitebox
WHITEBOX_CASE ?= workload
WHITEBOX_DEPTHS ?= 8 16 24
WHITEBOX_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Irtl -j $(SIM_JOBS)
WHITEBOX_PROBE := tests/whitebox/hoorn_dmp_probe.sv

.PHONY: whitebox whitebox-selftest

# Bench copy with another register-file depth, built with the probe
$(WHITEBOX_DIR)/tb_depth%.sv: $(SIM_BENCH)
	@mkdir -p $(WHITEBOX_DIR)
	sed 's/^  hoorn_dmp dut (/  hoorn_dmp #(.RF_DEPTH($*)) dut (/' $(SIM_BENCH) > $@
	@grep -q "RF_DEPTH($*)" $@ || { echo "no dut instance found in $(SIM_BENCH)"; exit 1; }

$(WHITEBOX_DIR)/depth%/Vtb: $(WHITEBOX_DIR)/tb_depth%.sv $(SIM_RTL) $(SIM_MODELS) $(WHITEBOX_PROBE)
	verilator $(WHITEBOX_FLAGS) --top-module $(SIM_TOP) --Mdir $(WHITEBOX_DIR)/depth$* -o Vtb $(SIM_MODELS) $(SIM_RTL) \
	  $(WHITEBOX_PROBE) $< > $(WHITEBOX_DIR)/depth$*.build.log 2>&1 || { grep %Error $(WHITEBOX_DIR)/depth$*.build.log | head; exit 1; }

# Bench with a register file whose writes land a cycle late
$(WHITEBOX_DIR)/late/Vtb: $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) $(WHITEBOX_PROBE) tests/whitebox/regfile_late.sv
	@mkdir -p $(WHITEBOX_DIR)
	verilator $(WHITEBOX_FLAGS) --top-module $(SIM_TOP) --Mdir $(WHITEBOX_DIR)/late -o Vtb $(SIM_MODELS) \
	  $(filter-out %/dmp_regfile.sv,$(SIM_RTL)) tests/whitebox/regfile_late.sv $(WHITEBOX_PROBE) $(SIM_BENCH) \
	  > $(WHITEBOX_DIR)/late.build.log 2>&1 || { grep %Error $(WHITEBOX_DIR)/late.build.log | head; exit 1; }

# Directed register-file bench, on the design's register file and on the late one
$(WHITEBOX_DIR)/regfile/Vtb: tests/whitebox/regfile_tb.sv rtl/dmp_pkg.sv rtl/dmp_clock_gate.sv rtl/dmp_regfile.sv $(SIM_MODELS)
	@mkdir -p $(WHITEBOX_DIR)
	verilator $(WHITEBOX_FLAGS) --top-module regfile_tb --Mdir $(WHITEBOX_DIR)/regfile -o Vtb $(SIM_MODELS) \
	  rtl/dmp_pkg.sv rtl/dmp_clock_gate.sv rtl/dmp_regfile.sv $< > $(WHITEBOX_DIR)/regfile.build.log 2>&1

$(WHITEBOX_DIR)/regfile_late/Vtb: tests/whitebox/regfile_tb.sv tests/whitebox/regfile_late.sv rtl/dmp_pkg.sv
	@mkdir -p $(WHITEBOX_DIR)
	verilator $(WHITEBOX_FLAGS) --top-module regfile_tb --Mdir $(WHITEBOX_DIR)/regfile_late -o Vtb \
	  rtl/dmp_pkg.sv tests/whitebox/regfile_late.sv $< > $(WHITEBOX_DIR)/regfile_late.build.log 2>&1

# Print a check's verdict line and count it as expected or not: $(1) log, $(2) pattern, $(3) PASS or FAIL
WHITEBOX_JUDGE = line=$$(grep -m 1 "$(2)" $(1)); echo "$$line"; \
  case "$$line" in *": $(3)") ;; *) echo "  expected $(3), see $(1)"; bad=$$((bad + 1)) ;; esac

whitebox: $(WHITEBOX_DIR)/regfile/Vtb $(foreach depth,$(WHITEBOX_DEPTHS),$(WHITEBOX_DIR)/depth$(depth)/Vtb)
	@bad=0; \
	$(WHITEBOX_DIR)/regfile/Vtb > $(WHITEBOX_DIR)/regfile.log 2>&1; \
	$(call WHITEBOX_JUDGE,$(WHITEBOX_DIR)/regfile.log,WHITEBOX regfile directed,PASS); \
	for depth in $(WHITEBOX_DEPTHS); do \
	  log=$(WHITEBOX_DIR)/depth$$depth.log; \
	  $(WHITEBOX_DIR)/depth$$depth/Vtb +test=workload +cases=$(WHITEBOX_CASE) +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	  rate=$$(sed -n 's/^FIGURE re_per_cycle //p' $$log); \
	  if grep -qx "BENCH PASS" $$log && awk -v r="$$rate" 'BEGIN { exit !(r != "" && r >= 2.0) }'; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "WHITEBOX throughput at RF_DEPTH $$depth: $${rate:-none} REs a cycle: $$verdict" >> $$log; \
	  $(call WHITEBOX_JUDGE,$$log,WHITEBOX throughput,PASS); \
	  grep "closest" $$log; \
	  $(call WHITEBOX_JUDGE,$$log,WHITEBOX regfile: [0-9],PASS); \
	  grep "WHITEBOX latency: " $$log | grep -v "maximum"; \
	  $(call WHITEBOX_JUDGE,$$log,WHITEBOX latency: maximum,PASS); \
	done; \
	log=$(WHITEBOX_DIR)/late_phase.log; \
	$(WHITEBOX_DIR)/depth16/Vtb +test=late_phase +cases=mixed,small_windows +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	grep "closest" $$log; \
	$(call WHITEBOX_JUDGE,$$log,WHITEBOX regfile: [0-9],PASS); \
	log=$(WHITEBOX_DIR)/alignment.log; \
	$(WHITEBOX_DIR)/depth16/Vtb +test=conflicts +cases=conflicts +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	$(call WHITEBOX_JUDGE,$$log,WHITEBOX alignment,PASS); \
	echo "whitebox: $$bad unexpected verdicts"; [ $$bad -eq 0 ]

# Each check on a bad input: late register-file writes, a latency limit one cycle below the measured one, a depth
# outside the range
whitebox-selftest: $(WHITEBOX_DIR)/regfile_late/Vtb $(WHITEBOX_DIR)/late/Vtb $(WHITEBOX_DIR)/depth16/Vtb $(WHITEBOX_DIR)/depth4/Vtb
	@bad=0; \
	$(WHITEBOX_DIR)/regfile_late/Vtb > $(WHITEBOX_DIR)/selftest_regfile.log 2>&1; \
	$(call WHITEBOX_JUDGE,$(WHITEBOX_DIR)/selftest_regfile.log,WHITEBOX regfile directed,FAIL); \
	$(WHITEBOX_DIR)/late/Vtb +test=workload +cases=basic +period_ns=$(SIM_PERIOD) > $(WHITEBOX_DIR)/selftest_late.log 2>&1 < /dev/null; \
	$(call WHITEBOX_JUDGE,$(WHITEBOX_DIR)/selftest_late.log,WHITEBOX regfile: [0-9],FAIL); \
	$(WHITEBOX_DIR)/depth16/Vtb +test=workload +cases=$(WHITEBOX_CASE) +period_ns=$(SIM_PERIOD) > $(WHITEBOX_DIR)/selftest_measure.log 2>&1 < /dev/null; \
	measured=$$(sed -n 's/^WHITEBOX latency: maximum \([0-9]*\) cycles.*/\1/p' $(WHITEBOX_DIR)/selftest_measure.log); \
	if [ -z "$$measured" ]; then echo "no latency measured, see $(WHITEBOX_DIR)/selftest_measure.log"; bad=$$((bad + 1)); measured=1; fi; \
	$(WHITEBOX_DIR)/depth16/Vtb +test=workload +cases=$(WHITEBOX_CASE) +latency_limit=$$((measured - 1)) +period_ns=$(SIM_PERIOD) > $(WHITEBOX_DIR)/selftest_latency.log 2>&1 < /dev/null; \
	$(call WHITEBOX_JUDGE,$(WHITEBOX_DIR)/selftest_latency.log,WHITEBOX latency: maximum,FAIL); \
	log=$(WHITEBOX_DIR)/selftest_depth4.log; \
	$(WHITEBOX_DIR)/depth4/Vtb +test=workload +cases=$(WHITEBOX_CASE) +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	rate=$$(sed -n 's/^FIGURE re_per_cycle //p' $$log); \
	if grep -qx "BENCH PASS" $$log && awk -v r="$$rate" 'BEGIN { exit !(r != "" && r >= 2.0) }'; then verdict=PASS; else verdict=FAIL; fi; \
	echo "WHITEBOX throughput at RF_DEPTH 4: $${rate:-none} REs a cycle: $$verdict" >> $$log; \
	$(call WHITEBOX_JUDGE,$$log,WHITEBOX throughput,FAIL); \
	echo "whitebox-selftest: $$bad checks did not fail on a bad input"; [ $$bad -eq 0 ]
