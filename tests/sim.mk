# Testbench runs

# make sim              every run of the bench in design.json
# make sim TEST=resets  the runs whose plusargs hold +test=resets
# make whitebox         the white-box checks in tests/whitebox/whitebox.mk
# make long-window      back-to-back slots with long windows at three depths, in tests/long_window.mk

SIM_DIR ?= build/sim
SIM_JOBS ?= 4
SIM_PERIOD ?= 0.8888
TEST ?=

DESIGN_JSON := design.json
JSON_FIELD = $(shell python3 -c 'import json, sys; v = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(v) if isinstance(v, list) else v)')

SIM_RTL := $(call JSON_FIELD,["files"])
SIM_BENCH := $(call JSON_FIELD,["bench"]["files"])
SIM_TOP := $(call JSON_FIELD,["bench"]["top"])
SIM_MODELS := models/fakeram_256x64.v models/fakeram_256x128.v models/ICGx1_ASAP7_75t_R.v
SIM_BINARY := $(SIM_DIR)/obj/V$(SIM_TOP)
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique -Irtl --top-module $(SIM_TOP) -j $(SIM_JOBS)

.PHONY: sim sim-build

$(SIM_BINARY): $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS) $(DESIGN_JSON)
	@mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_DIR)/obj -o V$(SIM_TOP) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -E "%Error" $(SIM_DIR)/build.log | head -20; exit 1; }

sim-build: $(SIM_BINARY)

# Run each plusargs entry from the project root, as sign-off does, and judge it by its last line
sim: $(SIM_BINARY)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  if [ -n "$(TEST)" ]; then case " $$args " in *" +test=$(TEST) "*) ;; *) continue ;; esac; fi; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_DIR)/$$(echo "$$name" | tr '=,' '_.').log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-40s %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-40s %6.1f s  %s\n' "$$name" "$$seconds" "$$log"; \
	    grep -m 3 -A 2 "^ERROR" $$log | sed 's/^/      /'; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

include tests/whitebox/whitebox.mk
include tests/long_window.mk
