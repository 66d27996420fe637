# simulator command lines: make -f tools/sim.mk sim | sim-poppy TEST=name | sim-case-log TEST=name | xcheck |
# sim-reset-skew

sim_default_goal := $(.DEFAULT_GOAL)

SIM_THREADS ?= 8
SIM_PERIOD_NS ?= 6.45
SIM_SEED ?= 1
SIM_DIR := build/tb

# sources: design.json when it exists, else the package first and the rest of rtl/
ifneq ($(wildcard design.json),)
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_INC := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
SIM_RTL := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
SIM_INC :=
endif
SIM_TB := $(wildcard tb/*.sv)

# the kit's behavioural SRAM models, and a model of the clock-gate cell,
# whose kit model has its clock and enable only behind timing checks
PDK_ROOT ?= /opt/pdk
SIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(filter-out $(SIM_RTL), \
  $(SIM_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(wildcard tb/models/*.sv))
SIM_CASES := $(patsubst tests/cases/%/counts.hex,%,$(wildcard tests/cases/*/counts.hex))

SIM_BIN := $(SIM_DIR)/verilator/primula_tb

# a run passes when its last own line is BENCH PASS; the simulator's trailer
# lines start with "- " and are skipped
SIM_VERDICT = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

.PHONY: sim sim-poppy sim-case-log xcheck sim-reset-skew $(SIM_DIR)/poppy.f

$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_TB) $(wildcard design.json) tools/sim.mk
	@test -n "$(SIM_RTL)" || (echo "no RTL files"; exit 1)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal --build-jobs $(SIM_THREADS) \
	  --top-module primula_tb -Mdir $(SIM_DIR)/verilator -o primula_tb $(SIM_INC:%=-I%) \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_TB) \
	  > $(SIM_DIR)/verilator_build.log 2>&1 || (tail -n 30 $(SIM_DIR)/verilator_build.log; exit 1)

sim: $(SIM_BIN)
	@test -n "$(SIM_CASES)" || (echo "no cases under tests/cases"; echo "0 passed, 1 failed"; exit 1)
	@mkdir -p $(SIM_DIR)/logs
	@passed=0; failed=0; \
	for test in $(SIM_CASES); do \
	  log=$(SIM_DIR)/logs/$$test.log; \
	  start=$$(date +%s%N); \
	  $(SIM_BIN) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  elapsed_ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && $(call SIM_VERDICT,$$log); then \
	    passed=$$((passed + 1)); printf 'PASS %-12s %6d ms\n' $$test $$elapsed_ms; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL %-12s %6d ms  %s\n' $$test $$elapsed_ms $$log; \
	    grep -B 1 'BENCH FAIL' $$log | head -n 1; \
	    break; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(SIM_DIR)/poppy.f:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_INC:%=+incdir+%) $(SIM_RTL) $(SIM_MODELS) $(SIM_TB) > $@

SIM_POPPY = poppy sim -f $(SIM_DIR)/poppy.f --top primula_tb --seed $(SIM_SEED) --timescale 1ns/1ps -nospecify \
  --threads 4 --build-threads 4

sim-poppy: $(SIM_DIR)/poppy.f
	@test -n "$(TEST)" || (echo "give the case as TEST=name"; exit 1)
	@mkdir -p $(SIM_DIR)/logs
	$(SIM_POPPY) +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/logs/poppy_$(TEST).log 2>&1; \
	  status=$$?; tail -n 5 $(SIM_DIR)/logs/poppy_$(TEST).log; \
	  [ $$status -eq 0 ] && $(call SIM_VERDICT,$(SIM_DIR)/logs/poppy_$(TEST).log)

# one case in the four-state simulator with whatever SIM_TB holds, the log in $(SIM_DIR)/logs/case_$(TEST).log;
# the caller judges the log, since probes print after the bench's verdict
sim-case-log: $(SIM_DIR)/poppy.f
	@test -n "$(TEST)" || (echo "give the case as TEST=name"; exit 1)
	@mkdir -p $(SIM_DIR)/logs
	-$(SIM_POPPY) +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/logs/case_$(TEST).log 2>&1

# the reset skew bench: two instances of the top, four-state simulator only, with its plan from the case folder
SKEW_PLAN ?= tests/cases/reset_skew/trials.txt

sim-reset-skew:
	@test -f $(SKEW_PLAN) || (echo "no reset skew plan at $(SKEW_PLAN)"; exit 1)
	@mkdir -p $(SIM_DIR)/logs
	poppy sim $(SIM_RTL) $(SIM_MODELS) tb/reset_skew/reset_skew_tb.sv --top reset_skew_tb --seed $(SIM_SEED) \
	  --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 +plan=$(SKEW_PLAN) \
	  > $(SIM_DIR)/logs/reset_skew.log 2>&1; status=$$?; grep -v '^- ' $(SIM_DIR)/logs/reset_skew.log | tail -n 20; \
	  [ $$status -eq 0 ] && $(call SIM_VERDICT,$(SIM_DIR)/logs/reset_skew.log)

# four-state runs: the bench fails on an unknown control output after reset. startup looks up
# unwritten correction words with correction on, so its words may be unknown until its core reset
XCHECK_TEST ?= resets startup
XCHECK_UNKNOWN_WORDS ?= startup

xcheck: $(SIM_DIR)/poppy.f
	@mkdir -p $(SIM_DIR)/logs
	@for test in $(XCHECK_TEST); do \
	  log=$(SIM_DIR)/logs/xcheck_$$test.log; \
	  case " $(XCHECK_UNKNOWN_WORDS) " in *" $$test "*) extra=+unknown_words ;; *) extra= ;; esac; \
	  echo "$(SIM_POPPY) +test=$$test +period_ns=$(SIM_PERIOD_NS) $$extra"; \
	  $(SIM_POPPY) +test=$$test +period_ns=$(SIM_PERIOD_NS) $$extra > $$log 2>&1; \
	  status=$$?; tail -n 5 $$log; \
	  [ $$status -eq 0 ] && $(call SIM_VERDICT,$$log) || exit 1; \
	done

.DEFAULT_GOAL := $(sim_default_goal)
