# spare cells and decap in the routed release 1.2 layouts, included by the Makefile after eco.mk: make spares

SPARES := $(BUILD_ROOT)/spares
SPARES_TILE := $(SPARES)/track_tile
SPARES_TOP := $(SPARES)/primula_enc
SPARES_TILE_VIEWS := $(SPARES_TILE)/track_tile.lef $(SPARES_TILE)/track_tile_slow.lib $(SPARES_TILE)/track_tile_fast.lib \
  $(SPARES_TILE)/track_tile_typ.lib
SPARES_CELL_LEFS := --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SPARES_TOP_LEFS := $(SPARES_CELL_LEFS) --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(SPARES_TILE)/track_tile.lef

# grids of about 140 x 131 um, and the least count of each function (doc/plan.rst, Spare cells and decap)
SPARES_TILE_PLAN := --grid 5x8 --skip-fixed-rows --counts reg=8,cplx=40,simple=40,mux=8,inv=12,buf=12 \
  --function-reach 290 --function-limit 295
SPARES_TOP_PLAN := --grid 21x12 --counts reg=5,cplx=26,simple=26,mux=5,inv=8,buf=8 \
  --function-reach 290 --function-limit 295

.PHONY: spares spares-tile spares-checks

spares: $(SPARES_TILE)/final.gds $(SPARES_TILE_VIEWS) $(SPARES_TILE)/scan_chains.txt $(SPARES_TOP)/final.gds \
  $(SPARES_TOP)/scan_chains.txt
spares-tile: $(SPARES_TILE)/final.gds $(SPARES_TILE_VIEWS)

# a router stage of the spares: level, stage script, build folder, extra environment, log suffix
define spares_router
	@mkdir -p $(3)
	LEVEL=$(1) BUILD=$(3) SDC=constraints/$(1).sdc BLOCK_VIEWS=$(SPARES_TILE) $(4) $(ROUTER_RUN) flow/$(2).tcl \
	  > $(3)/$(2)$(5).log 2>&1 || (tail -n 25 $(3)/$(2)$(5).log; exit 1)
endef

# tile: spares and ties on ECO 1's final tile, then decap and fill, GDS and views
$(SPARES_TILE)/spares.plan: $(ECO1_TILE)/6_final.odb scripts/spare_plan.py
	@mkdir -p $(SPARES_TILE)
	python3 scripts/spare_plan.py spares --def $(ECO1_TILE)/6_final.def $(SPARES_CELL_LEFS) --out $@ $(SPARES_TILE_PLAN)

$(SPARES_TILE)/spares_route.odb: $(ECO1_TILE)/6_final.odb $(SPARES_TILE)/spares.plan flow/spares_route.tcl \
    $(subst %,track_tile,$(STAGE_COMMON))
	$(call spares_router,track_tile,spares_route,$(SPARES_TILE),SPARES_START=$(ECO1_TILE)/6_final.odb \
	  SPARES_PLAN=$(SPARES_TILE)/spares.plan)

$(SPARES_TILE)/decap.plan: $(SPARES_TILE)/spares_route.odb scripts/spare_plan.py
	python3 scripts/spare_plan.py decap --def $(SPARES_TILE)/spares_route.def $(SPARES_CELL_LEFS) --out $@

$(SPARES_TILE)/6_final.odb: $(SPARES_TILE)/decap.plan flow/spares_fill.tcl
	$(call spares_router,track_tile,spares_fill,$(SPARES_TILE),DECAP_PLAN=$(SPARES_TILE)/decap.plan)

$(SPARES_TILE)/final.gds: $(SPARES_TILE)/6_final.odb flow/stream_gds.py
	$(STREAM) --def $(SPARES_TILE)/6_final.def --gds $(CELL_GDS) --out $@ > $(SPARES_TILE)/stream.log 2>&1 \
	  || (cat $(SPARES_TILE)/stream.log; exit 1)

$(SPARES_TILE)/track_tile_slow.lib $(SPARES_TILE)/track_tile.lef &: $(SPARES_TILE)/6_final.odb flow/final_views.tcl
	$(call spares_router,track_tile,final_views,$(SPARES_TILE),VIEW_CORNER=slow TIMING_VIEW=1,_slow)
$(SPARES_TILE)/track_tile_fast.lib: $(SPARES_TILE)/6_final.odb flow/final_views.tcl
	$(call spares_router,track_tile,final_views,$(SPARES_TILE),VIEW_CORNER=fast TIMING_VIEW=1,_fast)
$(SPARES_TILE)/track_tile_typ.lib: $(SPARES_TILE)/6_final.odb flow/final_views.tcl
	$(call spares_router,track_tile,final_views,$(SPARES_TILE),VIEW_CORNER=typ TIMING_VIEW=1,_typ)

$(SPARES_TILE)/scan_chains.txt: $(SPARES_TILE)/6_final.odb flow/eco_chains.tcl
	$(call spares_router,track_tile,eco_chains,$(SPARES_TILE),CHAINS_FROM=$< CHAINS_OUT=$(SPARES_TILE)/chains.txt \
	  CHAINS_SUMMARY=$@,_final)

# top: spares and ties on the release top, which ECO 1 kept, timed with the tile's new views
$(SPARES_TOP)/spares.plan: $(TOP)/6_final.odb $(SPARES_TILE)/track_tile.lef scripts/spare_plan.py
	@mkdir -p $(SPARES_TOP)
	python3 scripts/spare_plan.py spares --def $(TOP)/6_final.def $(SPARES_TOP_LEFS) --out $@ $(SPARES_TOP_PLAN)

$(SPARES_TOP)/spares_route.odb: $(TOP)/6_final.odb $(SPARES_TOP)/spares.plan $(SPARES_TILE_VIEWS) flow/spares_route.tcl \
    $(subst %,primula_enc,$(STAGE_COMMON))
	$(call spares_router,primula_enc,spares_route,$(SPARES_TOP),SPARES_START=$(TOP)/6_final.odb \
	  SPARES_PLAN=$(SPARES_TOP)/spares.plan)

$(SPARES_TOP)/decap.plan: $(SPARES_TOP)/spares_route.odb scripts/spare_plan.py
	python3 scripts/spare_plan.py decap --def $(SPARES_TOP)/spares_route.def $(SPARES_TOP_LEFS) --out $@

$(SPARES_TOP)/6_final.odb: $(SPARES_TOP)/decap.plan flow/spares_fill.tcl
	$(call spares_router,primula_enc,spares_fill,$(SPARES_TOP),DECAP_PLAN=$(SPARES_TOP)/decap.plan)

$(SPARES_TOP)/final.gds: $(SPARES_TOP)/6_final.odb $(SPARES_TILE)/final.gds flow/stream_gds.py
	$(STREAM) --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --lef $(SPARES_TILE)/track_tile.lef --def $(SPARES_TOP)/6_final.def --gds $(SPARES_TILE)/final.gds --gds $(CELL_GDS) \
	  $(addprefix --gds ,$(SRAM_GDS)) --out $@ > $(SPARES_TOP)/stream.log 2>&1 || (cat $(SPARES_TOP)/stream.log; exit 1)

$(SPARES_TOP)/scan_chains.txt: $(TOP)/6_final.odb
	@mkdir -p $(SPARES_TOP)
	cp $(TOP)/scan_chains.txt $@

# the spares at the plan's figures: groups, least count of each function, reach
SPARES_TILE_FIGURES := --groups 40 --count reg=8,cplx=40,simple=40,mux=8,inv=12,buf=12 --group-reach 150 --function-reach 300
SPARES_TOP_FIGURES := --groups 82 --count reg=5,cplx=26,simple=26,mux=5,inv=8,buf=8 --group-reach 150 --function-reach 300
SPARES_CHECK_TILE = python3 scripts/check_spares.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SPARES_TILE_FIGURES)
SPARES_CHECK_TOP = python3 scripts/check_spares.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  --lef $(SPARES_TILE)/track_tile.lef $(SPARES_TOP_FIGURES)

# own checks on the hierarchy with spares: the spares against the plan, the routed layouts against the floorplan,
# the release checks with the spare levels' netlists, parasitics and sign-off reports, the table loop held to its
# release count, then equivalence with ECO 1's patched RTL and the four-state run
spares-checks: $(SPARES_TILE)/6_final.odb $(SPARES_TOP)/6_final.odb $(SPARES_TILE)/track_tile.lef
	$(SPARES_CHECK_TILE) --def $(SPARES_TILE)/6_final.def
	$(SPARES_CHECK_TOP) --def $(SPARES_TOP)/6_final.def
	$(MAKE) spares-check-bad
	python3 scripts/check_floorplan.py --level track_tile --routed --def $(SPARES_TILE)/6_final.def --reference $(TILE)/3_place.def
	python3 scripts/check_floorplan.py --level primula_enc --routed --def $(SPARES_TOP)/6_final.def \
	  --block-lef $(SPARES_TILE)/track_tile.lef
	$(MAKE) -k checks CHECKS=$(SPARES)/checks CHECKS_TILE=$(SPARES_TILE) CHECKS_TOP=$(SPARES_TOP) \
	  SLICES_PLACED_DEF=$(TILE)/3_place.def IR_TILE=track_tile_spares IR_TOP=primula_enc_spares TABLE_LOOP_FLAGS="--expect 13"
	$(MAKE) spares-equiv
	$(MAKE) -f tools/sim.mk xcheck SIM_DIR=$(SPARES)/tb SIM_RTL="$(addprefix $(ECO1_SRC)/,$(TOP_FILES))"

spares-equiv: $(SPARES_TILE)/6_final.odb $(SPARES_TOP)/6_final.odb $(ECO1_SRC)/patched
	$(MAKE) equiv-tile EQUIV_TILE_FILES="$(ECO1_TILE_FILES)" EQUIV_TILE_NETLIST=$(SPARES_TILE)/6_final.v \
	  EQUIV_TILE_LAYOUT=$(SPARES_TILE)/6_final.odb EQUIV=$(SPARES)/equiv
	$(MAKE) equiv-top EQUIV_TOP_FILES="$(addprefix $(ECO1_SRC)/,$(TOP_FILES))" EQUIV_TOP_NETLIST=$(SPARES_TOP)/6_final.v \
	  EQUIV_TOP_LAYOUT=$(SPARES_TOP)/6_final.odb EQUIV=$(SPARES)/equiv

# the spare check must fail on copies with a group taken out and with a spare input left open
spares-check-bad: $(SPARES_TILE)/6_final.odb
	python3 scripts/break_spares.py --def $(SPARES_TILE)/6_final.def --out $(SPARES)/bad
	! $(SPARES_CHECK_TILE) --def $(SPARES)/bad/group_removed.def > $(SPARES)/bad/group_removed.log 2>&1
	grep -q '^fail groups' $(SPARES)/bad/group_removed.log
	! $(SPARES_CHECK_TILE) --def $(SPARES)/bad/input_open.def > $(SPARES)/bad/input_open.log 2>&1
	grep -q '^fail inputs' $(SPARES)/bad/input_open.log
	! python3 scripts/check_floorplan.py --level track_tile --routed --def $(SPARES)/bad/input_open.def \
	  --reference $(TILE)/3_place.def > $(SPARES)/bad/floorplan_input_open.log 2>&1
	grep -q 'FAIL scan' $(SPARES)/bad/floorplan_input_open.log
	@echo "spare checks fail on the broken copies"

# picture of the routed tile with the spare groups and decap marked
doc/track_tile_spares.png: $(SPARES_TILE)/6_final.odb flow/spares_picture.tcl
	LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" DEF=$(SPARES_TILE)/6_final.def \
	  IMAGE=$@ RESOLUTION=0.9 LABEL_SIZE=12 QT_QPA_PLATFORM=offscreen openroad -no_init flow/spares_picture.tcl \
	  > $(SPARES_TILE)/picture.log 2>&1 || (tail -n 5 $(SPARES_TILE)/picture.log; exit 1)

.PHONY: spares-equiv spares-check-bad

# case live_resets, written again by its generator from ECO 1's patched model, must equal the committed vectors
check-reset-case: $(ECO1_SRC)/patched
	rm -rf $(SPARES)/cases
	mkdir -p $(SPARES)/cases/tests/cases
	cp -r $(ECO1_SRC)/model $(SPARES)/cases/
	python3 $(SPARES)/cases/model/gen_reset_cases.py live_resets
	diff -r $(SPARES)/cases/tests/cases/live_resets tests/cases/live_resets

.PHONY: check-reset-case

# CI: the spare levels' bench with case live_resets, and the tile's spares on ECO 1's routed tile with the
# spare check, its broken copies and the routed floorplan check; the top's stage, sign-off and the own checks
# of the spare hierarchy are left to make signoff
SPARES_CI_CHECKS := lock,design,bench,coverage
ci-spares: $(SPARES_TILE)/6_final.odb
	$(SIGNOFF) run signoff/track_tile_spares.toml --only $(SPARES_CI_CHECKS) --out $(SIGNOFF_CI)/track_tile_spares
	$(SIGNOFF) run signoff/primula_enc_spares.toml --only $(SPARES_CI_CHECKS) --out $(SIGNOFF_CI)/primula_enc_spares
	$(SPARES_CHECK_TILE) --def $(SPARES_TILE)/6_final.def
	$(MAKE) spares-check-bad check-reset-case
	python3 scripts/check_floorplan.py --level track_tile --routed --def $(SPARES_TILE)/6_final.def --reference $(TILE)/3_place.def

.PHONY: ci-spares
