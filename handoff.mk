# views for chip integration from the layouts of both grades, release 2.1 (155 MHz) and release 3.1 (170 MHz), and
# of release 1.5 (ECO 3 on release 1.4), each into a folder of its own, included by the Makefile after eco3.mk:
# make handoff

HANDOFF_THREADS ?= 2
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),+)
HANDOFF_GRADE ?= 155

# the levels handed off, their constraints, and the sources of their model and cases
ifeq ($(HANDOFF_GRADE),170)
HANDOFF_TILE := $(HS_TILE)
HANDOFF_TOP := $(HS_TOP)
HANDOFF_SOURCES := $(HS_SRC)
HANDOFF_SDC_DIR := constraints/170
HANDOFF_SUFFIX := _170
HANDOFF_DESIGNS := $(HS)
else ifeq ($(HANDOFF_GRADE),15)
HANDOFF_TILE := $(ECO2_TILE)
HANDOFF_TOP := $(ECO3_TOP)
HANDOFF_SOURCES := $(ECO3_SRC)
HANDOFF_SDC_DIR := constraints
HANDOFF_TILE_CONFIG := track_tile_eco2
HANDOFF_TOP_CONFIG := primula_enc_eco3
HANDOFF_DESIGNS := $(ECO3)
else
HANDOFF_TILE := $(LP_TILE)
HANDOFF_TOP := $(LP_TOP)
HANDOFF_SOURCES := $(LP_SRC)
HANDOFF_SDC_DIR := constraints
HANDOFF_SUFFIX := _lp
HANDOFF_DESIGNS := $(LP)
endif
HANDOFF := $(BUILD_ROOT)/handoff/$(HANDOFF_GRADE)
HANDOFF_WORK := $(BUILD_ROOT)/handoff_work/$(HANDOFF_GRADE)
handoff_build = $(if $(filter track_tile,$(1)),$(HANDOFF_TILE),$(HANDOFF_TOP))

# a whole sign-off run of both levels of the grade when there is one, else CI's function run; a grade's own
# folder of reports (HANDOFF_TESTS_155, HANDOFF_TESTS_170) wins, such as its record's in another clone
HANDOFF_TILE_CONFIG ?= track_tile$(HANDOFF_SUFFIX)
HANDOFF_TOP_CONFIG ?= primula_enc$(HANDOFF_SUFFIX)
HANDOFF_LEVELS := $(HANDOFF_TILE_CONFIG)=$(HANDOFF_DESIGNS)/track_tile.json \
  $(HANDOFF_TOP_CONFIG)=$(HANDOFF_DESIGNS)/primula_enc.json
HANDOFF_TESTS ?= $(or $(HANDOFF_TESTS_$(HANDOFF_GRADE)),$(if $(and $(wildcard build/signoff/$(HANDOFF_TILE_CONFIG)/report.json),$(wildcard build/signoff/$(HANDOFF_TOP_CONFIG)/report.json)),build/signoff,$(SIGNOFF_CI)))

ECO1_CASES := $(addprefix tests/cases/lms_speed/,counts.hex expect.hex regops.hex stim.hex)
ECO2_CASES := $(addprefix tests/cases/fault_latch/,counts.hex expect.hex regops.hex stim.hex)
# release 1.5 is ECO 3 on release 1.4's sources, which have neither release 2.0's cases nor their generators
LP_CASES := $(if $(filter 15,$(HANDOFF_GRADE)),,$(foreach case,learn_reset gate_enables,$(addprefix tests/cases/$(case)/,counts.hex expect.hex regops.hex stim.hex)))
HS_CASES := $(if $(filter 170,$(HANDOFF_GRADE)),$(addprefix tests/cases/live_writes/,counts.hex expect.hex regops.hex stim.hex))
# the cases of the mends of releases 2.1 and 3.1, and the reset skew bench's plan
MENDS_CASES := $(foreach case,ack_reset learn_busy held_access,$(addprefix tests/cases/$(case)/,counts.hex expect.hex regops.hex stim.hex)) \
  tests/cases/reset_skew/trials.txt
HANDOFF_MODEL := model/primula_model.py model/gen_cases.py model/gen_reset_cases.py model/gen_fault_cases.py \
  $(if $(filter 15,$(HANDOFF_GRADE)),,model/gen_learn_reset_cases.py model/gen_gate_cases.py) model/lms_speed.py model/harmonic_residual.py model/README.rst \
  model/gen_ack_reset_cases.py model/gen_learn_busy_cases.py model/gen_held_access_cases.py model/gen_reset_skew_cases.py \
  $(if $(filter 170,$(HANDOFF_GRADE)),model/gen_write_cases.py) \
  $(wildcard tests/cases/*/*.hex) $(ECO1_CASES) $(ECO2_CASES) $(LP_CASES) $(HS_CASES) $(MENDS_CASES)

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/, \
  primula_enc.gds primula_enc.v primula_enc_slow.spef primula_enc_fast.spef primula_enc_func.sdc primula_enc_shift.sdc \
  track_tile.gds track_tile.lef track_tile.v track_tile_slow.lib track_tile_fast.lib track_tile_typ.lib \
  track_tile_slow.spef track_tile_fast.spef track_tile_func.sdc track_tile_shift.sdc \
  test_summary.rst $(HANDOFF_MODEL))

.PHONY: handoff handoff-grade clean-handoff

handoff:
	$(MAKE) handoff-grade HANDOFF_GRADE=155
	$(MAKE) handoff-grade HANDOFF_GRADE=170
	$(MAKE) handoff-grade HANDOFF_GRADE=15

handoff-grade: $(HANDOFF_VIEWS)

clean-handoff:
	rm -rf $(BUILD_ROOT)/handoff $(BUILD_ROOT)/handoff_work

# a copy of a file from a level's build folder; netlists and parasitics come with the final checkpoint
define copy_view
@test -s $(1) || (echo "handoff: $(1) is missing or empty"; exit 1)
@mkdir -p $(@D)
cp $(1) $@
endef

$(HANDOFF)/primula_enc.gds: $(HANDOFF_TOP)/final.gds
	$(call copy_view,$<)
$(HANDOFF)/track_tile.gds: $(HANDOFF_TILE)/final.gds
	$(call copy_view,$<)
$(HANDOFF)/track_tile.lef: $(HANDOFF_TILE)/track_tile.lef
	$(call copy_view,$<)
$(HANDOFF)/track_tile_%.lib: $(HANDOFF_TILE)/track_tile_%.lib
	$(call copy_view,$<)
$(HANDOFF)/primula_enc.v: $(HANDOFF_TOP)/6_final.odb
	$(call copy_view,$(HANDOFF_TOP)/6_final.v)
$(HANDOFF)/track_tile.v: $(HANDOFF_TILE)/6_final.odb
	$(call copy_view,$(HANDOFF_TILE)/6_final.v)
$(HANDOFF)/primula_enc_%.spef: $(HANDOFF_TOP)/6_final.odb
	$(call copy_view,$(HANDOFF_TOP)/6_final_$*.spef)
$(HANDOFF)/track_tile_%.spef: $(HANDOFF_TILE)/6_final.odb
	$(call copy_view,$(HANDOFF_TILE)/6_final_$*.spef)

# constraints of each mode without the sign-off helper: a router session on the final checkpoint with both corners'
# parasitics resolves each clock's port reference and writes the level's SDC out in plain commands
handoff_sdc = LEVEL=$(1) BUILD=$(call handoff_build,$(1)) SDC=$(HANDOFF_SDC_DIR)/$(1).sdc BLOCK_VIEWS=$(HANDOFF_TILE) SIGNOFF_MODE=$* \
  HANDOFF_SDC=$@ HANDOFF_COMMIT=$(HANDOFF_COMMIT) $(ROUTER_RUN) scripts/handoff_sdc.tcl > $(call handoff_build,$(1))/handoff_sdc_$*.log 2>&1 \
  || (tail -n 25 $(call handoff_build,$(1))/handoff_sdc_$*.log; exit 1)

$(HANDOFF_TILE)/track_tile_%.sdc: $(HANDOFF_TILE)/6_final.odb scripts/handoff_sdc.tcl $(HANDOFF_SDC_DIR)/track_tile.sdc flow/setup.tcl
	$(call handoff_sdc,track_tile)
$(HANDOFF_TOP)/primula_enc_%.sdc: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TILE)/track_tile.lef $(HANDOFF_TILE)/track_tile_slow.lib \
    $(HANDOFF_TILE)/track_tile_fast.lib \
    scripts/handoff_sdc.tcl $(HANDOFF_SDC_DIR)/primula_enc.sdc flow/setup.tcl
	$(call handoff_sdc,primula_enc)

# each SDC is read in a fresh timer session with the final netlist before it is handed off
check_sdc = python3 scripts/check_handoff_sdc.py --level $(1) --sdc $< --netlist $(call handoff_build,$(1))/6_final.v \
  --spef slow=$(call handoff_build,$(1))/6_final_slow.spef --spef fast=$(call handoff_build,$(1))/6_final_fast.spef \
  --work $(HANDOFF_WORK) --threads $(HANDOFF_THREADS)

$(HANDOFF)/track_tile_%.sdc: $(HANDOFF_TILE)/track_tile_%.sdc scripts/check_handoff_sdc.py
	$(call check_sdc,track_tile)
	$(call copy_view,$<)
$(HANDOFF)/primula_enc_%.sdc: $(HANDOFF_TOP)/primula_enc_%.sdc scripts/check_handoff_sdc.py
	$(call check_sdc,primula_enc) --block-liberty slow=$(HANDOFF_TILE)/track_tile_slow.lib \
	  --block-liberty fast=$(HANDOFF_TILE)/track_tile_fast.lib
	$(call copy_view,$<)

# test results of both levels, from the sign-off reports and the bench logs beside them
$(HANDOFF)/test_summary.rst: scripts/test_summary.py $(HANDOFF_SOURCES)/patched $(wildcard $(HANDOFF_TESTS)/*/report.json)
	@mkdir -p $(@D)
	python3 scripts/test_summary.py --reports $(HANDOFF_TESTS) $(addprefix --level ,$(HANDOFF_LEVELS)) --out $@

# the bit-exact model, with the case vectors that its trace replays
$(HANDOFF)/model/%: $(HANDOFF_SOURCES)/patched
	$(call copy_view,$(HANDOFF_SOURCES)/model/$*)
$(HANDOFF)/tests/cases/%: $(HANDOFF_SOURCES)/patched
	$(call copy_view,$(HANDOFF_SOURCES)/tests/cases/$*)
# ack_reset samples nothing, so it expects no position word and its expect.hex is empty
$(HANDOFF)/tests/cases/ack_reset/expect.hex: $(HANDOFF_SOURCES)/patched
	@test -f $(HANDOFF_SOURCES)/tests/cases/ack_reset/expect.hex || (echo "handoff: ack_reset/expect.hex is missing"; exit 1)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCES)/tests/cases/ack_reset/expect.hex $@
