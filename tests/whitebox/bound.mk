# Staging store and completion queue bound

# make bound-search            seeded search of the cycle model for the largest occupancy
# make whitebox-bound          the bound case on the RTL with an occupancy probe, replayed through the cycle model
# make whitebox-bound-selftest the same checks on bad inputs, each of which must fail

BOUND_DIR ?= build/bound
BOUND_SEED ?= 1
BOUND_CASE ?= store_bound
BOUND_TEST ?= conflicts
BOUND_STORE ?= 23
BOUND_BANK ?= 9
BOUND_QUEUE ?= 2
BOUND_PROBE := tests/whitebox/store_probe.sv
BOUND_BINARY := $(BOUND_DIR)/probe/Vtb
BOUND_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Irtl -j $(SIM_JOBS)

.PHONY: bound-search whitebox-bound whitebox-bound-selftest

bound-search:
	@mkdir -p $(BOUND_DIR)
	python3 tests/unit/softbit_search.py --seed $(BOUND_SEED) --out $(BOUND_DIR)/search.json

$(BOUND_BINARY): $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) $(BOUND_PROBE)
	@mkdir -p $(BOUND_DIR)
	verilator $(BOUND_FLAGS) --top-module $(SIM_TOP) --Mdir $(BOUND_DIR)/probe -o Vtb $(SIM_MODELS) $(SIM_RTL) \
	  $(BOUND_PROBE) $(SIM_BENCH) > $(BOUND_DIR)/probe.build.log 2>&1 || { grep %Error $(BOUND_DIR)/probe.build.log | head; exit 1; }

# Judge a probe log: the bench passes, no overflow, and each peak equals the bound found by the search
BOUND_JUDGE = line=$$(grep -m 1 "^STORE occupancy" $(1)); echo "$$line"; \
  set -- $$(echo "$$line" | sed 's/[^0-9 ]//g'); \
  if grep -qx "BENCH PASS" $(1) && [ "$$1" = "$(BOUND_STORE)" ] \
     && [ "$$(printf '%s\n' $$3 $$4 $$5 | sort -n | tail -1)" = "$(BOUND_BANK)" ] && [ "$$7" = "$(BOUND_QUEUE)" ] \
     && [ "$$9" = "0" ]; then verdict=PASS; else verdict=FAIL; fi; \
  echo "WHITEBOX bound: store $(BOUND_STORE), bank $(BOUND_BANK), queue $(BOUND_QUEUE) expected: $$verdict"

whitebox-bound: $(BOUND_BINARY)
	@bad=0; log=$(BOUND_DIR)/$(BOUND_CASE).log; \
	echo "whitebox-bound: +test=$(BOUND_TEST) +cases=$(BOUND_CASE)"; \
	$(BOUND_BINARY) +verilator+seed+1 +test=$(BOUND_TEST) +cases=$(BOUND_CASE) +period_ns=$(SIM_PERIOD) \
	  +store_trace=$(BOUND_DIR)/$(BOUND_CASE).trace > $$log 2>&1 < /dev/null; \
	$(call BOUND_JUDGE,$$log); [ $$verdict = PASS ] || bad=$$((bad + 1)); \
	python3 tests/whitebox/store_replay.py $(BOUND_DIR)/$(BOUND_CASE).trace > $(BOUND_DIR)/replay.log 2>&1; \
	tail -4 $(BOUND_DIR)/replay.log; grep -qx "REPLAY PASS" $(BOUND_DIR)/replay.log || bad=$$((bad + 1)); \
	echo "whitebox-bound: $$bad failed checks"; [ $$bad -eq 0 ]

# A trace with one fragment taken out must not replay, and the basic case must not reach the bound
whitebox-bound-selftest: $(BOUND_BINARY)
	@bad=0; trace=$(BOUND_DIR)/$(BOUND_CASE).trace; \
	[ -s $$trace ] || { echo "no trace, run make whitebox-bound first"; exit 1; }; \
	awk 'BEGIN { done = 0 } !done && $$7 != "-" { $$7 = "-"; done = 1 } { print }' $$trace > $(BOUND_DIR)/broken.trace; \
	if python3 tests/whitebox/store_replay.py $(BOUND_DIR)/broken.trace | tail -1 | grep -q "REPLAY FAIL"; then \
	  echo "replay of a trace without one fragment: FAIL as expected"; \
	else echo "replay of a trace without one fragment did not fail"; bad=$$((bad + 1)); fi; \
	log=$(BOUND_DIR)/selftest_basic.log; \
	$(BOUND_BINARY) +verilator+seed+1 +test=$(BOUND_TEST) +cases=basic +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	$(call BOUND_JUDGE,$$log); [ $$verdict = FAIL ] || bad=$$((bad + 1)); \
	echo "whitebox-bound-selftest: $$bad checks did not fail on a bad input"; [ $$bad -eq 0 ]
