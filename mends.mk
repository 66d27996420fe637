# own checks of the mends that releases 2.1 and 3.1 share, included by the Makefile after hs.mk:
# make mends-skew | mends-before

MENDS := $(BUILD_ROOT)/mends
MENDS_BEFORE_SRC := $(MENDS)/before
MENDS_BEFORE_FILES := $(addprefix $(MENDS_BEFORE_SRC)/,$(TOP_FILES))
MEND_CASES := ack_reset learn_busy held_access

.PHONY: mends-skew mends-before mends-checks

# the reset skew bench on the mended RTL, which both grades are built from
mends-skew: $(LP_SRC)/patched
	$(MAKE) -f tools/sim.mk sim-reset-skew SIM_DIR=$(MENDS)/skew SIM_RTL="$(LP_TOP_FILES)" \
	  SKEW_PLAN=$(LP_SRC)/tests/cases/reset_skew/trials.txt

# release 2.0's sources with the mends' cases and bench but not their RTL
$(MENDS_BEFORE_SRC)/patched: $(ECO2_SRC)/patched $(LP_PATCHES) eco/mends/model_tests.patch
	rm -rf $(MENDS_BEFORE_SRC)
	mkdir -p $(MENDS_BEFORE_SRC)
	tar -cf - -C $(ECO2_SRC) --exclude ./patched . | tar -xf - -C $(MENDS_BEFORE_SRC)
	for patch in $(LP_PATCHES) eco/mends/model_tests.patch; do patch -p1 -s -d $(MENDS_BEFORE_SRC) < $$patch || exit 1; done
	touch $@

# each new case must fail on release 2.0's RTL at both grades' periods, ack_reset on the bench's acknowledge
# check and the others on a compare or a deadline rather than on their files, and the reset skew bench on a
# write that differs
mends-before: $(MENDS_BEFORE_SRC)/patched
	$(MAKE) -f tools/sim.mk $(MENDS)/before_sim/verilator/primula_tb SIM_DIR=$(MENDS)/before_sim \
	  SIM_RTL="$(MENDS_BEFORE_FILES)"
	for period in 6.45 5.88; do \
	  for case in $(MEND_CASES); do \
	    log=$(MENDS)/before_sim/$$case-$$period.log; \
	    if $(MENDS)/before_sim/verilator/primula_tb +test=$$case +period_ns=$$period \
	        +cases=$(MENDS_BEFORE_SRC)/tests/cases > $$log 2>&1; then \
	      echo "$$case passes on release 2.0's RTL at $$period ns"; exit 1; fi; \
	    grep -qx 'BENCH FAIL' $$log || { echo "$$case gave no verdict at $$period ns"; exit 1; }; \
	    if [ $$case = ack_reset ]; then verdict='reg_ack rose after a core reset'; else verdict='register operation'; fi; \
	    grep -m 1 -E "^cycle [0-9]+: $$verdict" $$log \
	      || { echo "$$case failed otherwise at $$period ns"; tail -n 3 $$log; exit 1; }; \
	  done; \
	done
	! $(MAKE) -f tools/sim.mk sim-reset-skew SIM_DIR=$(MENDS)/before_skew SIM_RTL="$(MENDS_BEFORE_FILES)" \
	  SKEW_PLAN=$(MENDS_BEFORE_SRC)/tests/cases/reset_skew/trials.txt
	grep -m 1 'device writes' $(MENDS)/before_skew/logs/reset_skew.log
	@echo "every new case and the reset skew bench fail on release 2.0's RTL"

mends-checks: mends-skew mends-before
