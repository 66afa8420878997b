# Soft-bit overflow recovery, with the staging store or the completion queue made smaller

# make whitebox-overflow           every overflow run on the RTL with the overflow patch of eco/, each word
#                                  judged against the interface specification's overflow table
# make whitebox-overflow-release   the same runs on the RTL of release 1.0
# make whitebox-overflow-before    the store and queue runs on the RTL before the recovery, each of which
#                                  must fail
# make whitebox-overflow-any       the store of 18 entries, which needs more than the three lost entries: it
#                                  must fail on the RTL of release 1.0 and pass with the patch
# make whitebox-overflow-faults    the unit benches of the sweep race and the end word, with the patch
# make whitebox-overflow-selftest  each word check on a bad input, each of which must fail
# make whitebox-overflow-race      the same_keys run on an RTL copy without the sweep race fix: a listed miss
# make whitebox-overflow-mutants   the sign-off bench's surviving mutants, each of which an overflow run must find

OVERFLOW_DIR ?= build/whitebox_overflow

# The patched copy of the RTL that flow/functional_eco.mk makes from rtl/ and eco/
OVERFLOW_RTL_ROOT := build/eco/src
OVERFLOW_DESIGN := build/eco/design.json
OVERFLOW_RTL := $(addprefix $(OVERFLOW_RTL_ROOT)/,$(SIM_RTL))
$(OVERFLOW_RTL): $(OVERFLOW_DESIGN) ;
OVERFLOW_CASES := store_fill,basic
OVERFLOW_RUNS := store queue store18 store12 store6 store_queue reset same_keys
OVERFLOW_BUILDS := store queue store18 store12 store6 store_queue

# Block parameters of each build
OVERFLOW_PARAMETERS_store := .STORE_BANK_ENTRIES(7)
OVERFLOW_PARAMETERS_queue := .STORE_COMPLETIONS(1)
OVERFLOW_PARAMETERS_store18 := .STORE_BANK_ENTRIES(6)
OVERFLOW_PARAMETERS_store12 := .STORE_BANK_ENTRIES(4)
OVERFLOW_PARAMETERS_store6 := .STORE_BANK_ENTRIES(2)
OVERFLOW_PARAMETERS_store_queue := .STORE_BANK_ENTRIES(6), .STORE_COMPLETIONS(1)
OVERFLOW_LOCALPARAM_store := BANK_ENTRIES = 7
OVERFLOW_LOCALPARAM_queue := COMPLETIONS = 1

# Build, bench test, cases and checker options of each run, where they differ from the store_fill run
OVERFLOW_BUILD_reset := store18
OVERFLOW_TEST_reset := resets
OVERFLOW_CASES_reset := overflow_reset,basic
OVERFLOW_OPTIONS_reset := --reset
OVERFLOW_BUILD_same_keys := store18
OVERFLOW_CASES_same_keys := overflow_keys,basic
OVERFLOW_OPTIONS_same_keys := --same-keys

OVERFLOW_BEFORE ?= dd5a23f
OVERFLOW_RELEASE ?= ee5e53a
OVERFLOW_WATCHDOG_US ?= 400
OVERFLOW_SECONDS ?= 300
OVERFLOW_PROBE := tests/whitebox/overflow_probe.sv
OVERFLOW_TRACE := tests/whitebox/overflow_trace.sv
comma := ,

overflow_build = $(or $(OVERFLOW_BUILD_$(1)),$(1))
overflow_test = $(or $(OVERFLOW_TEST_$(1)),schemes)
overflow_cases = $(or $(OVERFLOW_CASES_$(1)),$(OVERFLOW_CASES))

.PHONY: whitebox-overflow whitebox-overflow-release whitebox-overflow-before whitebox-overflow-any \
  whitebox-overflow-selftest whitebox-overflow-race whitebox-overflow-faults whitebox-overflow-mutants

# Bench copies whose block has the smaller store or queue. The bench stops a run after 200 errors, and a
# small store makes more words of the overflowing slot differ than that, so the copies run to the end.
$(OVERFLOW_DIR)/tb_%.sv: $(SIM_BENCH)
	@mkdir -p $(OVERFLOW_DIR)
	sed 's/^  hoorn_dmp dut (/  hoorn_dmp #($(OVERFLOW_PARAMETERS_$*)) dut (/; s/if (errors >= 200)/if (errors >= 1000000)/' \
	  $(SIM_BENCH) > $@
	@grep -qF "$(OVERFLOW_PARAMETERS_$*)" $@ || { echo "no dut instance found in $(SIM_BENCH)"; rm -f $@; exit 1; }
	@grep -qF "if (errors >= 1000000)" $@ || { echo "no error limit found in $(SIM_BENCH)"; rm -f $@; exit 1; }

$(OVERFLOW_DIR)/%/Vtb: $(OVERFLOW_DIR)/tb_%.sv $(OVERFLOW_RTL) $(SIM_MODELS) $(OVERFLOW_PROBE) $(OVERFLOW_TRACE)
	@echo "whitebox-overflow: building the $* run on the patched RTL"
	verilator $(WHITEBOX_FLAGS) --top-module $(SIM_TOP) --Mdir $(OVERFLOW_DIR)/$* -o Vtb $(SIM_MODELS) $(OVERFLOW_RTL) \
	  $(OVERFLOW_PROBE) $(OVERFLOW_TRACE) $< > $(OVERFLOW_DIR)/$*.build.log 2>&1 \
	  || { grep %Error $(OVERFLOW_DIR)/$*.build.log | head; exit 1; }
	@find $(OVERFLOW_DIR)/$* -type f ! -name Vtb -delete

# A copy of the RTL of release 1.0, which has the sizes as top-level parameters too
$(OVERFLOW_DIR)/release/rtl.stamp:
	@rm -rf $(OVERFLOW_DIR)/release/rtl && mkdir -p $(OVERFLOW_DIR)/release/rtl
	for file in $(SIM_RTL); do git show $(OVERFLOW_RELEASE):$$file > $(OVERFLOW_DIR)/release/$$file || exit 1; done
	@touch $@

$(OVERFLOW_DIR)/release/%/Vtb: $(OVERFLOW_DIR)/tb_%.sv $(OVERFLOW_DIR)/release/rtl.stamp $(SIM_MODELS) $(OVERFLOW_PROBE) \
  $(OVERFLOW_TRACE)
	@echo "whitebox-overflow: building the $* run on the RTL of $(OVERFLOW_RELEASE)"
	verilator $(WHITEBOX_FLAGS) --top-module $(SIM_TOP) --Mdir $(OVERFLOW_DIR)/release/$* -o Vtb $(SIM_MODELS) \
	  $(addprefix $(OVERFLOW_DIR)/release/,$(SIM_RTL)) $(OVERFLOW_PROBE) $(OVERFLOW_TRACE) $< \
	  > $(OVERFLOW_DIR)/release/$*.build.log 2>&1 || { grep %Error $(OVERFLOW_DIR)/release/$*.build.log | head; exit 1; }
	@find $(OVERFLOW_DIR)/release/$* -type f ! -name Vtb -delete

# The RTL before the recovery has the sizes as local parameters, so its copy is edited instead. It has none of the
# signals that the trace follows, so its runs are judged without the word checks.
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

# Run one binary with a hard time limit and judge its log: $(1) binary, $(2) log, $(3) run name, $(4) bench test,
# $(5) cases, $(6) checker options
OVERFLOW_RUN = echo "whitebox-overflow: running $(3), test $(4), cases $(5)"; \
  timeout $(OVERFLOW_SECONDS) $(1) +test=$(4) +cases=$(5) +period_ns=$(SIM_PERIOD) \
    +watchdog_us=$(OVERFLOW_WATCHDOG_US) +verilator+error+limit+1000000 > $(2) 2>&1 < /dev/null; \
  [ $$? -eq 124 ] && echo "watchdog: no end after $(OVERFLOW_SECONDS) s" >> $(2); \
  python3 tests/whitebox/overflow_check.py $(2) $(3) $(subst $(comma), ,$(5)) $(6)

# Judge every run of a list on one RTL: $(1) binary folder prefix, $(2) log prefix, $(3) runs
OVERFLOW_ALL = failed=0; \
  $(foreach run,$(3),$(call OVERFLOW_RUN,$(1)$(call overflow_build,$(run))/Vtb,$(2)$(run).log,$(run),$(call \
    overflow_test,$(run)),$(call overflow_cases,$(run)),$(OVERFLOW_OPTIONS_$(run))) || failed=$$((failed + 1));)

whitebox-overflow: $(foreach build,$(OVERFLOW_BUILDS),$(OVERFLOW_DIR)/$(build)/Vtb)
	@$(call OVERFLOW_ALL,$(OVERFLOW_DIR)/,$(OVERFLOW_DIR)/,$(OVERFLOW_RUNS)) \
	if [ $$failed -eq 0 ]; then echo "whitebox-overflow: PASS"; else echo "whitebox-overflow: FAIL ($$failed runs)"; exit 1; fi

# Release 1.0 sent a word that found no lost entry at once, which the table's third row no longer allows, so every run
# with such a word must fail there and the others must pass
OVERFLOW_RELEASE_PASSES := store queue

whitebox-overflow-release: $(foreach build,$(OVERFLOW_BUILDS),$(OVERFLOW_DIR)/release/$(build)/Vtb)
	@bad=0; \
	$(foreach run,$(OVERFLOW_RUNS),$(call OVERFLOW_RUN,$(OVERFLOW_DIR)/release/$(call overflow_build,$(run))/Vtb,$(OVERFLOW_DIR)/release/$(run).log,release_$(run),$(call \
	  overflow_test,$(run)),$(call overflow_cases,$(run)),$(OVERFLOW_OPTIONS_$(run))) > $(OVERFLOW_DIR)/release/$(run).judged; \
	  result=$$?; expect=$(if $(filter $(run),$(OVERFLOW_RELEASE_PASSES)),0,1); tail -1 $(OVERFLOW_DIR)/release/$(run).judged; \
	  [ $$((result == 0)) -eq $$((expect == 0)) ] || { echo "  unexpected, see $(OVERFLOW_DIR)/release/$(run).judged"; bad=$$((bad + 1)); };) \
	if [ $$bad -eq 0 ]; then echo "whitebox-overflow-release: $(OVERFLOW_RELEASE_PASSES) pass, every other run fails, as expected"; \
	else echo "whitebox-overflow-release: $$bad runs with an unexpected result on the RTL of $(OVERFLOW_RELEASE)"; exit 1; fi

whitebox-overflow-before: $(OVERFLOW_DIR)/before_store/Vtb $(OVERFLOW_DIR)/before_queue/Vtb
	@passed=0; \
	for run in store queue; do \
	  $(call OVERFLOW_RUN,$(OVERFLOW_DIR)/before_$$run/Vtb,$(OVERFLOW_DIR)/before_$$run.log,before_$$run,schemes,$(OVERFLOW_CASES),--no-words) \
	    && passed=$$((passed + 1)); \
	done; \
	if [ $$passed -eq 0 ]; then echo "whitebox-overflow-before: every run failed, as expected"; \
	else echo "whitebox-overflow-before: $$passed runs passed on the RTL before the recovery"; exit 1; fi

# More words wait with lost LLRs than there are lost entries: release 1.0 fails, the patched RTL passes
whitebox-overflow-any: $(OVERFLOW_DIR)/release/store18/Vtb $(OVERFLOW_DIR)/store18/Vtb
	@$(call OVERFLOW_RUN,$(OVERFLOW_DIR)/release/store18/Vtb,$(OVERFLOW_DIR)/release/store18.log,release_store18,schemes,$(OVERFLOW_CASES),) \
	  > $(OVERFLOW_DIR)/release/store18.judged && released=pass || released=fail; \
	tail -1 $(OVERFLOW_DIR)/release/store18.judged; \
	$(call OVERFLOW_RUN,$(OVERFLOW_DIR)/store18/Vtb,$(OVERFLOW_DIR)/store18.log,store18,schemes,$(OVERFLOW_CASES),) \
	  && patched=pass || patched=fail; \
	if [ $$released = fail ] && [ $$patched = pass ]; then \
	  echo "whitebox-overflow-any: fails on the RTL of $(OVERFLOW_RELEASE) and passes with the patch, as expected"; \
	else echo "whitebox-overflow-any: FAIL ($$released on the RTL of $(OVERFLOW_RELEASE), $$patched with the patch)"; exit 1; fi

whitebox-overflow-faults: $(OVERFLOW_RTL)
	OVERFLOW_RTL_DIR=$(OVERFLOW_RTL_ROOT)/rtl sh tests/whitebox/overflow_faults.sh

# Copies of the present RTL with a one-line fault in the staging store: lost entries that forget position 0, no lost
# entry ever kept, no piece freed at a window end, and a new word that merges into a piece that the sweep frees.
# The last copy holds the crossbar's window-end mark at 0.
OVERFLOW_FAULTS := lost_mask no_lost no_sweep sweep_race no_window_end
OVERFLOW_FAULT_lost_mask := s/(lost_offer\[c\]\[g\] ? channel_mask\[c\] : 16'h0)/(lost_offer[c][g] ? channel_mask[c] \& 16'hfffe : 16'h0)/
OVERFLOW_FAULT_no_lost := s/keep_lost\[c\] = dropped\[c\]/keep_lost[c] = 1'b0 \& dropped[c]/
OVERFLOW_FAULT_no_sweep := s/freed\[e\] = sweep/freed[e] = 1'b0 \& sweep/
OVERFLOW_FAULT_sweep_race := s/unclaimed\[e\] \& ~freed\[e\] \&/unclaimed[e] \&/
OVERFLOW_FAULT_no_window_end := s/window_end <= |end_delay\[LANE_STAGES-1\];/window_end <= 1'b0;/
OVERFLOW_FAULT_BUILD_lost_mask := store
OVERFLOW_FAULT_BUILD_no_lost := store
OVERFLOW_FAULT_BUILD_no_sweep := store18
OVERFLOW_FAULT_BUILD_sweep_race := store18
OVERFLOW_FAULT_BUILD_no_window_end := store18
OVERFLOW_FAULT_FILE_no_window_end := dmp_crossbar.sv
overflow_fault_file = $(or $(OVERFLOW_FAULT_FILE_$(1)),dmp_staging_store.sv)

define OVERFLOW_FAULT_RULE
$(OVERFLOW_DIR)/fault_$(1)/Vtb: $(OVERFLOW_DIR)/tb_$(OVERFLOW_FAULT_BUILD_$(1)).sv $(OVERFLOW_RTL) $(SIM_MODELS) $(OVERFLOW_PROBE) $(OVERFLOW_TRACE)
	@echo "whitebox-overflow: building the patched RTL copy with the fault $(1)"
	@rm -rf $(OVERFLOW_DIR)/fault_$(1) && mkdir -p $(OVERFLOW_DIR)/fault_$(1)/rtl
	cp $(OVERFLOW_RTL) $(OVERFLOW_DIR)/fault_$(1)/rtl/
	sed -i "$(OVERFLOW_FAULT_$(1))" $(OVERFLOW_DIR)/fault_$(1)/rtl/$(call overflow_fault_file,$(1))
	@! cmp -s $(OVERFLOW_RTL_ROOT)/rtl/$(call overflow_fault_file,$(1)) $(OVERFLOW_DIR)/fault_$(1)/rtl/$(call overflow_fault_file,$(1)) \
	  || { echo "the fault $(1) changed nothing"; exit 1; }
	verilator $(WHITEBOX_FLAGS) --top-module $(SIM_TOP) --Mdir $(OVERFLOW_DIR)/fault_$(1)/obj -o Vtb $(SIM_MODELS) \
	  $(addprefix $(OVERFLOW_DIR)/fault_$(1)/rtl/,$(notdir $(OVERFLOW_RTL))) $(OVERFLOW_PROBE) $(OVERFLOW_TRACE) $$< \
	  > $(OVERFLOW_DIR)/fault_$(1).build.log 2>&1 || { grep %Error $(OVERFLOW_DIR)/fault_$(1).build.log | head; exit 1; }
	@find $(OVERFLOW_DIR)/fault_$(1)/obj -type f ! -name Vtb -delete
	@mv $(OVERFLOW_DIR)/fault_$(1)/obj/Vtb $$@
endef

$(foreach fault,$(OVERFLOW_FAULTS),$(eval $(call OVERFLOW_FAULT_RULE,$(fault))))

# Run a binary and keep its log: $(1) binary, $(2) log, $(3) bench test, $(4) cases
OVERFLOW_SIM = timeout $(OVERFLOW_SECONDS) $(1) +test=$(3) +cases=$(4) +period_ns=$(SIM_PERIOD) +watchdog_us=$(OVERFLOW_WATCHDOG_US) \
  +verilator+error+limit+1000000 > $(2) 2>&1 < /dev/null

# Judge a log that must fail one verdict: $(1) log, $(2) checker arguments, $(3) text of the verdict
OVERFLOW_EXPECT_FAIL = python3 tests/whitebox/overflow_check.py $(1) $(2) > $(1).judged; line=$$(grep -m 1 -F "$(3)" $(1).judged); \
  echo "$${line:-no verdict with: $(3)}"; case "$$line" in *": FAIL") ;; *) echo "  expected FAIL, see $(1)"; bad=$$((bad + 1)) ;; esac

OVERFLOW_SELF := $(OVERFLOW_DIR)/selftest

whitebox-overflow-selftest: $(OVERFLOW_DIR)/store/Vtb $(foreach fault,lost_mask no_lost no_sweep,$(OVERFLOW_DIR)/fault_$(fault)/Vtb)
	@bad=0; rm -rf $(OVERFLOW_SELF) && mkdir -p $(OVERFLOW_SELF); \
	echo "whitebox-overflow-selftest: the store run on the present RTL, edited below"; \
	$(call OVERFLOW_SIM,$(OVERFLOW_DIR)/store/Vtb,$(OVERFLOW_SELF)/store.log,schemes,$(OVERFLOW_CASES)); \
	log=$(OVERFLOW_SELF)/store.log; \
	data=$$(sed -n 's/^OVERFLOW word .* data=\([0-9a-f]*\)$$/\1/p' $$log | head -1); \
	sed "s/data=$$data/data=ffffffffffffffffffffffffffffffff/" $$log > $(OVERFLOW_SELF)/word.log; \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/word.log,selftest store_fill basic,words as the overflow table allows); \
	sed '0,/^OVERFLOW take /s/^\(OVERFLOW take .* words=\)\([0-9]*\)/\1999/' $$log > $(OVERFLOW_SELF)/take.log; \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/take.log,selftest store_fill basic,windows read); \
	sed '0,/^OVERFLOW accept /s/^\(OVERFLOW accept .* carrier=\)[0-9]/\19/' $$log > $(OVERFLOW_SELF)/accept.log; \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/accept.log,selftest store_fill basic,accepted as the model plans them); \
	sed '0,/^OVERFLOW drop /s/ data=[0-9a-f]*/ data=ffffffffffffffffffffffffffffffff/' $$log > $(OVERFLOW_SELF)/drop.log; \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/drop.log,selftest store_fill basic,dropped LLRs equal to the model's); \
	sed '0,/^OVERFLOW read /{/^OVERFLOW read /d}' $$log > $(OVERFLOW_SELF)/read.log; \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/read.log,selftest store_fill basic,words as the overflow table allows); \
	sed 's/^\([0-9]*\) errors at /1\1 errors at /' $$log > $(OVERFLOW_SELF)/errors.log; \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/errors.log,selftest store_fill basic,testbench errors); \
	$(call OVERFLOW_SIM,$(OVERFLOW_DIR)/store/Vtb,$(OVERFLOW_SELF)/keys.log,schemes,overflow_keys$(comma)basic); \
	data=$$(sed -n 's/^OVERFLOW word .* data=\([0-9a-f]*\)$$/\1/p' $(OVERFLOW_SELF)/keys.log | sed -n 594p); \
	sed "s/data=$$data/data=ffffffffffffffffffffffffffffffff/" $(OVERFLOW_SELF)/keys.log > $(OVERFLOW_SELF)/later.log; \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/later.log,selftest overflow_keys basic,words of slots after); \
	echo "whitebox-overflow-selftest: runs that miss what they are for"; \
	$(call OVERFLOW_SIM,$(OVERFLOW_DIR)/store/Vtb,$(OVERFLOW_SELF)/clean.log,resets,basic$(comma)basic); \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/clean.log,selftest basic basic --reset,dropped writes and spilled completions seen); \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/clean.log,selftest basic basic --reset,core reset inside a slot); \
	$(call OVERFLOW_SIM,$(OVERFLOW_DIR)/store/Vtb,$(OVERFLOW_SELF)/one_slot.log,schemes,overflow_reset$(comma)basic); \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/one_slot.log,selftest overflow_reset basic --same-keys,the next slot has the keys); \
	echo "whitebox-overflow-selftest: RTL copies with a fault"; \
	$(call OVERFLOW_SIM,$(OVERFLOW_DIR)/fault_lost_mask/Vtb,$(OVERFLOW_SELF)/lost_mask.log,schemes,$(OVERFLOW_CASES)); \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/lost_mask.log,fault_lost_mask store_fill basic,words as the overflow table allows); \
	$(call OVERFLOW_SIM,$(OVERFLOW_DIR)/fault_no_lost/Vtb,$(OVERFLOW_SELF)/no_lost.log,schemes,$(OVERFLOW_CASES)); \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/no_lost.log,fault_no_lost store_fill basic,words as the overflow table allows); \
	$(call OVERFLOW_SIM,$(OVERFLOW_DIR)/fault_no_sweep/Vtb,$(OVERFLOW_SELF)/no_sweep.log,schemes,overflow_keys$(comma)basic); \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/no_sweep.log,fault_no_sweep overflow_keys basic --same-keys,words as the overflow table allows); \
	echo "whitebox-overflow-selftest: $$bad checks did not fail on a bad input"; [ $$bad -eq 0 ]

# The sweep race of the design review (finding V1) in the same_keys run: a listed miss, because no overflow run meets
# the race, which the unit bench of tests/whitebox/overflow_faults.sh covers
whitebox-overflow-race: $(OVERFLOW_DIR)/fault_sweep_race/Vtb
	@bad=0; mkdir -p $(OVERFLOW_SELF); \
	$(call OVERFLOW_SIM,$(OVERFLOW_DIR)/fault_sweep_race/Vtb,$(OVERFLOW_SELF)/sweep_race.log,schemes,overflow_keys$(comma)basic); \
	$(call OVERFLOW_EXPECT_FAIL,$(OVERFLOW_SELF)/sweep_race.log,fault_sweep_race overflow_keys basic --same-keys,words as the overflow table allows); \
	[ $$bad -eq 0 ] || { echo "whitebox-overflow-race: the sweep race was not found"; exit 1; }

# Mutants of the sign-off's mutation run that the bench leaves alive, because no bench run overflows the full-size
# store. Each is made as a fault above, exactly as the mutation run makes it, and has the overflow run that must find
# it: no_window_end is window_end of u_crossbar stuck at 0.
OVERFLOW_MUTANTS := no_window_end
OVERFLOW_MUTANT_RUN_no_window_end := store18
OVERFLOW_MUTANT_DIR := $(OVERFLOW_DIR)/mutants

# Verdicts that find a mutant: a wrong word, a missing word, or the bench's stall check or watchdog
OVERFLOW_CAUGHT := (did not complete \(no hang allowed\)|words out, .*|words as the overflow table allows): FAIL$$|hang seen: (watchdog|stalled for)

# Judge one run on the patched RTL, where it must pass, and on a mutant's copy, where the bench must reach its own end
# and the run fail one of the verdicts above. A run that crashes or meets the time limit counts as not run, so it
# fails the target. $(1) mutant, $(2) run
OVERFLOW_MUTANT = log=$(OVERFLOW_MUTANT_DIR)/$(1).log; \
  $(call OVERFLOW_RUN,$(OVERFLOW_DIR)/$(call overflow_build,$(2))/Vtb,$(OVERFLOW_MUTANT_DIR)/$(2).log,$(2),$(call \
    overflow_test,$(2)),$(call overflow_cases,$(2)),$(OVERFLOW_OPTIONS_$(2))) > $(OVERFLOW_MUTANT_DIR)/$(2).judged \
    && patched=pass || patched=fail; \
  echo "whitebox-overflow-mutants: $(2) on the patched RTL: $$patched"; \
  $(call OVERFLOW_RUN,$(OVERFLOW_DIR)/fault_$(1)/Vtb,$$log,$(1)_$(2),$(call overflow_test,$(2)),$(call \
    overflow_cases,$(2)),$(OVERFLOW_OPTIONS_$(2))) > $$log.judged && mutated=pass || mutated=fail; \
  echo "whitebox-overflow-mutants: $(2) on the copy with $(1): $$mutated"; \
  caught=$$(grep -E "$(OVERFLOW_CAUGHT)" $$log.judged); \
  echo "$$caught" | sed '/^$$/d; s/^/  /'; \
  if [ $$patched = fail ]; then miss="$(2) fails on the patched RTL, see $(OVERFLOW_MUTANT_DIR)/$(2).judged"; \
  elif ! grep -q -E "^BENCH (PASS|FAIL)$$" $$log || ! grep -q "^WHITEBOX probe: [0-9]* overflow cycles" $$log \
    || grep -q "no end after" $$log; then miss="the bench did not reach its own end on the copy, see $$log"; \
  elif [ $$mutated = pass ]; then miss="$(2) passes on the copy"; \
  elif [ -z "$$caught" ]; then miss="no word, word count or hang verdict failed, see $$log.judged"; \
  else miss=""; fi; \
  if [ -z "$$miss" ]; then echo "whitebox-overflow-mutants: $(1) found by the $(2) run"; \
  else echo "whitebox-overflow-mutants: $(1) not shown found: $$miss"; bad=$$((bad + 1)); fi

whitebox-overflow-mutants: $(foreach mutant,$(OVERFLOW_MUTANTS),$(OVERFLOW_DIR)/fault_$(mutant)/Vtb \
  $(OVERFLOW_DIR)/$(call overflow_build,$(OVERFLOW_MUTANT_RUN_$(mutant)))/Vtb)
	@bad=0; mkdir -p $(OVERFLOW_MUTANT_DIR); \
	$(foreach mutant,$(OVERFLOW_MUTANTS),$(call OVERFLOW_MUTANT,$(mutant),$(OVERFLOW_MUTANT_RUN_$(mutant)));) \
	if [ $$bad -eq 0 ]; then echo "whitebox-overflow-mutants: PASS ($(OVERFLOW_MUTANTS))"; \
	else echo "whitebox-overflow-mutants: FAIL ($$bad of $(words $(OVERFLOW_MUTANTS)) mutants not shown found)"; exit 1; fi
