# release 2.0: an all-layer revision that carries ECO 1 and ECO 2 in its RTL and recovers power, and release 2.1,
# the same with the mends below, laid again from synthesis at the top; included by the Makefile after eco2.mk: make lp

LP := $(BUILD_ROOT)/lp
LP_SRC := $(LP)/src
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))
# the mends of release 2.1 and 3.1 (the register port's resets, the learning table's bound, the edge-aligned reset
# of the SRAM feeds), applied after release 2.0's patches; rtl_14.patch carries the same RTL mends onto release
# 1.4's sources for the top's proof in lp_checks.mk
MEND_PATCHES := eco/mends/rtl.patch $(wildcard eco/mends/model_tests.patch)
LP_TILE_FILES := $(addprefix $(LP_SRC)/,$(TILE_FILES))
LP_TOP_FILES := $(addprefix $(LP_SRC)/,$(TOP_FILES))

.PHONY: lp-src

lp-src: $(LP_SRC)/patched

# ECO 2's patched sources with the revision's patches on top, and design files that name them from the project root
$(LP_SRC)/patched: $(ECO2_SRC)/patched $(LP_PATCHES) $(MEND_PATCHES) scripts/eco_design.py
	@test -n "$(LP_PATCHES)" || (echo "no patches under eco/lp"; exit 1)
	rm -rf $(LP)/src.new
	mkdir -p $(LP)/src.new
	tar -cf - -C $(ECO2_SRC) --exclude ./patched . | tar -xf - -C $(LP)/src.new
	for patch in $(LP_PATCHES) $(MEND_PATCHES); do patch -p1 -s -d $(LP)/src.new < $$patch || exit 1; done
	mkdir -p $(LP_SRC)
	rsync -rc --delete --exclude /patched $(LP)/src.new/ $(LP_SRC)/
	rm -rf $(LP)/src.new
	python3 scripts/eco_design.py $(LP_SRC)/designs/track_tile.json $(LP_SRC) $(LP)/track_tile.json
	python3 scripts/eco_design.py $(LP_SRC)/design.json $(LP_SRC) $(LP)/primula_enc.json
	touch $@

$(sort $(LP_TILE_FILES) $(LP_TOP_FILES)): $(LP_SRC)/patched ;

LP_FLOW := $(LP)/flow
LP_FLOW_TILE := $(LP_FLOW)/track_tile
LP_FLOW_TOP := $(LP_FLOW)/primula_enc
LP_TILE := $(LP)/track_tile
LP_TOP := $(LP)/primula_enc
LP_TILE_VIEWS := $(LP_TILE)/track_tile.lef $(LP_TILE)/track_tile_slow.lib $(LP_TILE)/track_tile_fast.lib \
  $(LP_TILE)/track_tile_typ.lib
LP_ROUTER_SETTINGS := tools/router_settings_lp.tcl

# a router stage of the revision: level, stage script, build folder, extra environment, log suffix
define lp_router
	@mkdir -p $(3)
	LEVEL=$(1) BUILD=$(3) NETLIST=$(3)/synth.v SDC=constraints/$(1).sdc BLOCK_VIEWS=$(LP_TILE) \
	  ROUTER_SETTINGS=$(LP_ROUTER_SETTINGS) RENAME_SCAN_TIES=1 $(4) $(ROUTER_RUN) flow/$(2).tcl > $(3)/$(2)$(5).log 2>&1 \
	  || (tail -n 25 $(3)/$(2)$(5).log; exit 1)
endef
LP_STAGE_COMMON = flow/setup.tcl flow/metrics.tcl flow/extract.tcl flow/$(1).tcl constraints/$(1).sdc $(LP_ROUTER_SETTINGS)

.PHONY: lp lp-tile lp-top

lp: $(LP_SRC)/patched $(LP_TILE)/final.gds $(LP_TILE_VIEWS) $(LP_TILE)/scan_chains.txt $(LP_TOP)/final.gds \
  $(LP_TOP)/scan_chains.txt
lp-tile: $(LP_TILE)/final.gds $(LP_TILE_VIEWS)
lp-top: $(LP_TOP)/final.gds

# synthesis with the release's script and constraints, the top with the tile as a black box
$(LP_FLOW_TILE)/synth.v: $(LP_TILE_FILES) tools/synth.tcl tools/tools.mk constraints/track_tile.sdc
	@mkdir -p $(LP_FLOW_TILE)
	SYNTH_TOP=track_tile SYNTH_FILES="$(LP_TILE_FILES)" SYNTH_SDC=constraints/track_tile.sdc SYNTH_OUT=$(LP_FLOW_TILE) \
	SYNTH_THREADS=$(SYNTH_THREADS) $(call SYNTH_RUN,$(LP_FLOW_TILE)) > $(LP_FLOW_TILE)/synth.log 2>&1 \
	  || (tail -n 25 $(LP_FLOW_TILE)/synth.log; exit 1)
$(LP_FLOW_TOP)/synth.v: $(LP_TOP_FILES) tools/synth.tcl tools/tools.mk constraints/primula_enc.sdc
	@mkdir -p $(LP_FLOW_TOP)
	SYNTH_TOP=primula_enc SYNTH_FILES="$(LP_TOP_FILES)" SYNTH_SDC=constraints/primula_enc.sdc SYNTH_OUT=$(LP_FLOW_TOP) \
	SYNTH_BLACKBOX=track_tile SYNTH_THREADS=$(SYNTH_THREADS) $(call SYNTH_RUN,$(LP_FLOW_TOP)) > $(LP_FLOW_TOP)/synth.log 2>&1 \
	  || (tail -n 25 $(LP_FLOW_TOP)/synth.log; exit 1)

# the released flow from floorplan to the final stage, on release 1.4's outline and pins
$(LP_FLOW_TILE)/2_1_floorplan.odb: $(LP_FLOW_TILE)/synth.v $(ECO2_TILE)/6_final.odb flow/floorplan.tcl flow/track_tile.tcl \
    constraints/track_tile.sdc $(COMMON)
	$(call lp_router,track_tile,floorplan,$(LP_FLOW_TILE),OUTLINE_FROM=$(ECO2_TILE)/6_final.def)
$(LP_FLOW_TOP)/2_1_floorplan.odb: $(LP_FLOW_TOP)/synth.v $(ECO2_TOP)/6_final.odb $(LP_TILE_VIEWS) flow/floorplan.tcl \
    flow/primula_enc.tcl constraints/primula_enc.sdc $(COMMON)
	$(call lp_router,primula_enc,floorplan,$(LP_FLOW_TOP),OUTLINE_FROM=$(ECO2_TOP)/6_final.def)

$(LP_FLOW)/%/2_2_scan.odb: $(LP_FLOW)/%/2_1_floorplan.odb flow/scan_swap.tcl
	$(call lp_router,$*,scan_swap,$(LP_FLOW)/$*)
$(LP_FLOW)/%/2_3_pdn.odb: $(LP_FLOW)/%/2_2_scan.odb flow/pdn.tcl
	$(call lp_router,$*,pdn,$(LP_FLOW)/$*)
$(LP_FLOW)/%/3_place.odb: $(LP_FLOW)/%/2_3_pdn.odb flow/place.tcl flow/scan_stitch.tcl
	$(call lp_router,$*,place,$(LP_FLOW)/$*)
$(LP_FLOW)/%/4_cts.odb: $(LP_FLOW)/%/3_place.odb flow/cts.tcl $(call LP_STAGE_COMMON,%)
	$(call lp_router,$*,cts,$(LP_FLOW)/$*)
$(LP_FLOW)/%/5_route.odb: $(LP_FLOW)/%/4_cts.odb flow/route.tcl $(call LP_STAGE_COMMON,%)
	$(call lp_router,$*,route,$(LP_FLOW)/$*)

$(LP_FLOW_TILE)/5_1_eco.odb: $(LP_FLOW_TILE)/5_route.odb flow/eco.tcl $(call LP_STAGE_COMMON,track_tile)
	$(call lp_router,track_tile,eco,$(LP_FLOW_TILE))
$(LP_FLOW_TOP)/clock_trim.txt: $(LP_FLOW_TOP)/5_route.odb $(LP_TILE)/6_final.odb flow/clock_trim.tcl
	$(call lp_router,primula_enc,clock_trim,$(LP_FLOW_TOP),TRIM_FROM=5_route)
# the tile entries' trims are met as the pins' whole arrival, because a single trim buffer is about 0.12 ns
$(LP_FLOW_TOP)/5_1_eco.odb: $(LP_FLOW_TOP)/5_route.odb $(LP_FLOW_TOP)/clock_trim.txt flow/eco.tcl \
    $(call LP_STAGE_COMMON,primula_enc)
	$(call lp_router,primula_enc,eco,$(LP_FLOW_TOP),TRIM_BY_TOTAL=1)
$(LP_FLOW)/%/6_final.odb: $(LP_FLOW)/%/5_1_eco.odb flow/final.tcl $(call LP_STAGE_COMMON,%)
	$(call lp_router,$*,final,$(LP_FLOW)/$*,FINAL_FROM=5_1_eco)

# spares, ties, decap and fill on the routed revision, by release 1.3's stage and plan
LP_TOP_LEFS := $(SPARES_CELL_LEFS) --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(LP_TILE)/track_tile.lef

$(LP_TILE)/spares.plan: $(LP_FLOW_TILE)/6_final.odb scripts/spare_plan.py
	@mkdir -p $(LP_TILE)
	python3 scripts/spare_plan.py spares --def $(LP_FLOW_TILE)/6_final.def $(SPARES_CELL_LEFS) --out $@ $(SPARES_TILE_PLAN)
$(LP_TILE)/spares_route.odb: $(LP_FLOW_TILE)/6_final.odb $(LP_TILE)/spares.plan flow/spares_route.tcl \
    $(call LP_STAGE_COMMON,track_tile)
	$(call lp_router,track_tile,spares_route,$(LP_TILE),SPARES_START=$(LP_FLOW_TILE)/6_final.odb SPARES_PLAN=$(LP_TILE)/spares.plan)
$(LP_TILE)/decap.plan: $(LP_TILE)/spares_route.odb scripts/spare_plan.py
	python3 scripts/spare_plan.py decap --def $(LP_TILE)/spares_route.def $(SPARES_CELL_LEFS) --out $@
$(LP_TILE)/6_final.odb: $(LP_TILE)/decap.plan flow/spares_fill.tcl
	$(call lp_router,track_tile,spares_fill,$(LP_TILE),DECAP_PLAN=$(LP_TILE)/decap.plan)

$(LP_TOP)/spares.plan: $(LP_FLOW_TOP)/6_final.odb $(LP_TILE)/track_tile.lef scripts/spare_plan.py
	@mkdir -p $(LP_TOP)
	python3 scripts/spare_plan.py spares --def $(LP_FLOW_TOP)/6_final.def $(LP_TOP_LEFS) --out $@ $(SPARES_TOP_PLAN)
$(LP_TOP)/spares_route.odb: $(LP_FLOW_TOP)/6_final.odb $(LP_TOP)/spares.plan $(LP_TILE_VIEWS) flow/spares_route.tcl \
    $(call LP_STAGE_COMMON,primula_enc)
	$(call lp_router,primula_enc,spares_route,$(LP_TOP),SPARES_START=$(LP_FLOW_TOP)/6_final.odb SPARES_PLAN=$(LP_TOP)/spares.plan)
$(LP_TOP)/decap.plan: $(LP_TOP)/spares_route.odb scripts/spare_plan.py
	python3 scripts/spare_plan.py decap --def $(LP_TOP)/spares_route.def $(LP_TOP_LEFS) --out $@
$(LP_TOP)/6_final.odb: $(LP_TOP)/decap.plan flow/spares_fill.tcl
	$(call lp_router,primula_enc,spares_fill,$(LP_TOP),DECAP_PLAN=$(LP_TOP)/decap.plan)

# GDS, the tile's views one corner per session, scan chains
$(LP_TILE)/final.gds: $(LP_TILE)/6_final.odb flow/stream_gds.py
	$(STREAM) --def $(LP_TILE)/6_final.def --gds $(CELL_GDS) --out $@ > $(LP_TILE)/stream.log 2>&1 \
	  || (cat $(LP_TILE)/stream.log; exit 1)
$(LP_TOP)/final.gds: $(LP_TOP)/6_final.odb $(LP_TILE)/final.gds flow/stream_gds.py
	$(STREAM) --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --lef $(LP_TILE)/track_tile.lef --def $(LP_TOP)/6_final.def --gds $(LP_TILE)/final.gds --gds $(CELL_GDS) \
	  $(addprefix --gds ,$(SRAM_GDS)) --out $@ > $(LP_TOP)/stream.log 2>&1 || (cat $(LP_TOP)/stream.log; exit 1)

$(LP_TILE)/track_tile_slow.lib $(LP_TILE)/track_tile.lef &: $(LP_TILE)/6_final.odb flow/final_views.tcl
	$(call lp_router,track_tile,final_views,$(LP_TILE),VIEW_CORNER=slow TIMING_VIEW=1,_slow)
$(LP_TILE)/track_tile_fast.lib: $(LP_TILE)/6_final.odb flow/final_views.tcl
	$(call lp_router,track_tile,final_views,$(LP_TILE),VIEW_CORNER=fast TIMING_VIEW=1,_fast)
$(LP_TILE)/track_tile_typ.lib: $(LP_TILE)/6_final.odb flow/final_views.tcl
	$(call lp_router,track_tile,final_views,$(LP_TILE),VIEW_CORNER=typ TIMING_VIEW=1,_typ)

$(LP_TILE)/scan_chains.txt: $(LP_TILE)/6_final.odb flow/eco_chains.tcl
	$(call lp_router,track_tile,eco_chains,$(LP_TILE),CHAINS_FROM=$< CHAINS_OUT=$(LP_TILE)/chains.txt CHAINS_SUMMARY=$@,_final)
$(LP_TOP)/scan_chains.txt: $(LP_FLOW_TOP)/6_final.odb
	@mkdir -p $(LP_TOP)
	cp $(LP_FLOW_TOP)/scan_chains.txt $@

# own checks on the revision's hierarchy: release 1.4's outline, pins and macro places, the spares and their broken
# copies, the routed layouts against the floorplan, the release checks with the revision's netlists, parasitics and
# sign-off reports and the table loop held to 13, the router's own checks, equivalence with the revision's RTL and
# the four-state run; equivalence with release 1.4's RTL is lp_checks.mk's
# the spares at release 1.3's least counts and reach, with as many groups as the plan laid: the revision's top has
# 81 cells of the grid with cells to reach, one fewer than release 1.3's
lp_spare_groups = $$(grep -o '^cell spare_g[0-9]*' $(1)/spares.plan | sort -u | wc -l)
LP_CHECK_TILE_SPARES = python3 scripts/check_spares.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(filter-out --groups 40,$(SPARES_TILE_FIGURES)) --groups $(call lp_spare_groups,$(LP_TILE))
LP_CHECK_TOP_SPARES = python3 scripts/check_spares.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  --lef $(LP_TILE)/track_tile.lef $(filter-out --groups 82,$(SPARES_TOP_FIGURES)) --groups $(call lp_spare_groups,$(LP_TOP))
LP_MACROS := --macro 'RM_IHPSG13_.*' --macro track_tile

.PHONY: lp-checks lp-floorplan lp-floorplan-bad lp-spares lp-spares-bad lp-route-checks lp-equiv lp-xcheck

lp-floorplan: $(LP_TILE)/6_final.odb $(LP_TOP)/6_final.odb $(ECO2_TILE)/6_final.odb $(ECO2_TOP)/6_final.odb
	python3 scripts/compare_floorplan.py $(LP_TILE)/6_final.def $(ECO2_TILE)/6_final.def
	python3 scripts/compare_floorplan.py $(LP_TOP)/6_final.def $(ECO2_TOP)/6_final.def $(LP_MACROS)
	python3 scripts/check_floorplan.py --level track_tile --routed --def $(LP_TILE)/6_final.def \
	  --reference $(LP_FLOW_TILE)/3_place.def
	python3 scripts/check_floorplan.py --level primula_enc --routed --def $(LP_TOP)/6_final.def \
	  --block-lef $(LP_TILE)/track_tile.lef

# the comparison must fail on a copy of the top with one SRAM moved by a site
lp-floorplan-bad: $(LP_TOP)/6_final.odb
	@mkdir -p $(LP)/bad
	python3 scripts/move_component.py --def $(LP_TOP)/6_final.def --instance 'u_table.u_lane1.u_cor_ram.u_macro' \
	  --dx 480 --out $(LP)/bad/sram_moved.def
	! python3 scripts/compare_floorplan.py $(LP)/bad/sram_moved.def $(ECO2_TOP)/6_final.def $(LP_MACROS) \
	  > $(LP)/bad/sram_moved.log 2>&1
	grep -q '^FAIL macro u_table.u_lane1.u_cor_ram.u_macro' $(LP)/bad/sram_moved.log
	@echo "the floorplan comparison fails on the moved SRAM"

lp-spares: $(LP_TILE)/6_final.odb $(LP_TOP)/6_final.odb
	$(LP_CHECK_TILE_SPARES) --def $(LP_TILE)/6_final.def
	$(LP_CHECK_TOP_SPARES) --def $(LP_TOP)/6_final.def

lp-spares-bad: $(LP_TILE)/6_final.odb
	python3 scripts/break_spares.py --def $(LP_TILE)/6_final.def --out $(LP)/bad
	! $(LP_CHECK_TILE_SPARES) --def $(LP)/bad/group_removed.def > $(LP)/bad/group_removed.log 2>&1
	grep -q '^fail groups' $(LP)/bad/group_removed.log
	! $(LP_CHECK_TILE_SPARES) --def $(LP)/bad/input_open.def > $(LP)/bad/input_open.log 2>&1
	grep -q '^fail inputs' $(LP)/bad/input_open.log
	@echo "the spare check fails on the broken copies"

lp-route-checks: $(LP_TILE)/6_final.odb $(LP_TOP)/6_final.odb
	$(call lp_router,track_tile,check_route,$(LP_TILE),CHECK_STAGE=6_final CHECK_DRC_REPORT=$(LP_TILE)/reports/spares_drc.rpt,)
	$(call lp_router,primula_enc,check_route,$(LP_TOP),CHECK_STAGE=6_final CHECK_DRC_REPORT=$(LP_TOP)/reports/spares_drc.rpt,)
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(LP_TILE)/check_route.log $(LP_TOP)/check_route.log

lp-equiv: $(LP_TILE)/6_final.odb $(LP_TOP)/6_final.odb $(LP_SRC)/patched
	$(MAKE) equiv-tile EQUIV_TILE_FILES="$(LP_TILE_FILES)" EQUIV_TILE_NETLIST=$(LP_TILE)/6_final.v \
	  EQUIV_TILE_LAYOUT=$(LP_TILE)/6_final.odb EQUIV=$(LP)/equiv
	$(MAKE) equiv-top EQUIV_TOP_FILES="$(LP_TOP_FILES)" EQUIV_TOP_NETLIST=$(LP_TOP)/6_final.v \
	  EQUIV_TOP_LAYOUT=$(LP_TOP)/6_final.odb EQUIV=$(LP)/equiv

lp-xcheck: $(LP_SRC)/patched
	$(MAKE) -f tools/sim.mk xcheck SIM_DIR=$(LP)/tb SIM_RTL="$(LP_TOP_FILES)"

lp-checks: $(LP_TILE)/6_final.odb $(LP_TOP)/6_final.odb $(LP_TILE)/track_tile.lef
	$(MAKE) lp-floorplan lp-floorplan-bad lp-spares lp-spares-bad
	$(MAKE) -k checks CHECKS=$(LP)/checks CHECKS_TILE=$(LP_TILE) CHECKS_TOP=$(LP_TOP) \
	  SLICES_PLACED_DEF=$(LP_FLOW_TILE)/3_place.def IR_TILE=track_tile_lp IR_TOP=primula_enc_lp TABLE_LOOP_FLAGS="--expect 13"
	$(MAKE) lp-route-checks lp-equiv lp-equiv-14 lp-equiv-bad lp-xcheck mends-checks

# power by kind of cell, unit and register group from sign-off's per-instance report of a level and its tile, and
# the SRAM accesses of the workload in the RTL bench: make power-breakdown POWER_TILE=track_tile_lp POWER_TOP=primula_enc_lp
POWER_REPORTS ?= build/signoff
POWER_TILE ?= track_tile_lp
POWER_TOP ?= primula_enc_lp
POWER_TILE_GROUPS := \
  --group 'configuration words=^u_config\.(off_sin|off_cos|gain_sin|gain_cos|quad|settle_tol|mag_min|ka|kv|lms_enable|lms_min_speed|mu)$$' \
  --group 'HCOEF coefficients=^harmonics\.u_lms\.coefficient$$' \
  --group 'LMS gate (accumulators, bank, sweep)=^harmonics\.u_lms\.(accumulator|hold|frame_count|sweep_active|sweep_index)$$' \
  --group 'bus input registers=^u_config\.(write_request|address|write_data)$$' \
  --group 'read data=^u_config\.cfg_rdata$$'
POWER_TOP_GROUPS := \
  --group 'register file access=^u_reg_file\.access_(write|addr|wdata)$$' \
  --group 'register file settings=^u_reg_file\.(cor_enable|learn_enable|nonius_tol)$$' \
  --group 'lane write data=^u_table\.u_lane\d\.(cor_din|port_a_din)$$' \
  --group 'lane learning read data=^u_table\.u_lane\d\.learn_rdata$$' \
  --group 'lane entry words=^u_table\.u_lane\d\.entry_word$$' \
  --group 'lane write-back=^u_table\.u_lane\d\.(write_data|write_addr)$$' \
  --group 'register file read data=^u_reg_file\.rdata$$'

.PHONY: power-breakdown workload-activity

power-breakdown:
	@mkdir -p $(LP)/power
	python3 scripts/power_breakdown.py $(POWER_REPORTS)/$(POWER_TILE) $(POWER_TILE_GROUPS) \
	  --json $(LP)/power/$(POWER_TILE).json > $(LP)/power/$(POWER_TILE).rst
	python3 scripts/power_breakdown.py $(POWER_REPORTS)/$(POWER_TOP) --tile $(POWER_REPORTS)/$(POWER_TILE) \
	  $(POWER_TOP_GROUPS) --json $(LP)/power/$(POWER_TOP).json > $(LP)/power/$(POWER_TOP).rst
	cat $(LP)/power/$(POWER_TILE).rst $(LP)/power/$(POWER_TOP).rst

# the SRAM ports' reads and writes and the clock gates' enabled cycles in the workload, counted by
# scripts/workload_probe.sv in the top bench
ACTIVITY_RTL ?= $(LP_TOP_FILES)
ACTIVITY_DIR ?= $(LP)/probe
workload-activity: $(LP_SRC)/patched
	$(MAKE) -f tools/sim.mk sim-case-log TEST=workload SIM_DIR=$(ACTIVITY_DIR) SIM_RTL="$(ACTIVITY_RTL)" \
	  SIM_TB="tb/primula_tb.sv scripts/workload_probe.sv" SIM_INC=
	grep -q '^BENCH PASS' $(ACTIVITY_DIR)/logs/case_workload.log
	! grep -q 'BENCH FAIL' $(ACTIVITY_DIR)/logs/case_workload.log
	test $$(grep -c '^PROBE ' $(ACTIVITY_DIR)/logs/case_workload.log) -eq 12
	grep -E '^(PROBE|GATE) ' $(ACTIVITY_DIR)/logs/case_workload.log

# every case written again by the revision's model into a scratch folder: the locked cases, ECO 1's lms_speed and
# live_resets and ECO 2's fault_latch must come out byte-equal, and the revision's learn_reset and gate_enables and
# the mends' cases and reset skew plan equal to the patches' vectors
lp-cases: $(LP_SRC)/patched
	rm -rf $(LP)/cases
	mkdir -p $(LP)/cases/tests/cases
	cp -r $(LP_SRC)/model $(LP)/cases/
	python3 $(LP)/cases/model/gen_cases.py > $(LP)/cases/gen_cases.log 2>&1 || (tail -n 20 $(LP)/cases/gen_cases.log; exit 1)
	for run in gen_reset_cases.py:live_resets gen_fault_cases.py:fault_latch gen_learn_reset_cases.py:learn_reset \
	    gen_gate_cases.py:gate_enables gen_ack_reset_cases.py:ack_reset gen_learn_busy_cases.py:learn_busy; do \
	  python3 $(LP)/cases/model/$${run%%:*} $${run##*:} > $(LP)/cases/$${run##*:}.log 2>&1 \
	    || { tail -n 20 $(LP)/cases/$${run##*:}.log; exit 1; }; \
	done
	for case in $(notdir $(wildcard tests/cases/*)); do diff -r $(LP)/cases/tests/cases/$$case tests/cases/$$case || exit 1; done
	diff -r $(LP)/cases/tests/cases/lms_speed $(ECO1_SRC)/tests/cases/lms_speed
	diff -r $(LP)/cases/tests/cases/fault_latch $(ECO2_SRC)/tests/cases/fault_latch
	diff -r $(LP)/cases/tests/cases/learn_reset $(LP_SRC)/tests/cases/learn_reset
	diff -r $(LP)/cases/tests/cases/gate_enables $(LP_SRC)/tests/cases/gate_enables
	for run in gen_held_access_cases.py:held_access gen_reset_skew_cases.py:reset_skew; do \
	  python3 $(LP)/cases/model/$${run%%:*} > $(LP)/cases/$${run##*:}.log 2>&1 \
	    || { tail -n 20 $(LP)/cases/$${run##*:}.log; exit 1; }; \
	done
	for case in $(MEND_CASES) reset_skew; do diff -r $(LP)/cases/tests/cases/$$case $(LP_SRC)/tests/cases/$$case || exit 1; done
	@echo "every case regenerates equal under the revision's model"

.PHONY: lp-cases

# CI: the revision's bench of both levels with its extra cases, beside the revision's flow of both levels through
# detailed routing on release 1.4's outlines, then the router's own checks of the routed layouts, the floorplan
# comparison with release 1.4 and the spare check on the tile; the final stages of the top, GDS, sign-off, the
# case regeneration and the own checks of the hierarchy are left to make signoff
LP_CI_CHECKS := lock,design,bench,coverage
ci-lp-bench-tile: $(LP_SRC)/patched
	$(SIGNOFF) run signoff/track_tile_lp.toml --only $(LP_CI_CHECKS) --out $(SIGNOFF_CI)/track_tile_lp
ci-lp-bench-top: $(LP_SRC)/patched
	$(SIGNOFF) run signoff/primula_enc_lp.toml --only $(LP_CI_CHECKS) --out $(SIGNOFF_CI)/primula_enc_lp
ci-lp: $(LP_SRC)/patched
	$(MAKE) -j3 ci-lp-bench-tile ci-lp-bench-top $(LP_TILE)/6_final.odb
	$(MAKE) $(LP_FLOW_TOP)/5_1_eco.odb
	$(call lp_router,track_tile,check_route,$(LP_FLOW_TILE),CHECK_STAGE=5_1_eco,)
	$(call lp_router,primula_enc,check_route,$(LP_FLOW_TOP),CHECK_STAGE=5_1_eco,)
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(LP_FLOW_TILE)/check_route.log $(LP_FLOW_TOP)/check_route.log
	python3 scripts/compare_floorplan.py $(LP_FLOW_TILE)/5_1_eco.def $(ECO2_TILE)/6_final.def
	python3 scripts/compare_floorplan.py $(LP_FLOW_TOP)/5_1_eco.def $(ECO2_TOP)/6_final.def $(LP_MACROS)
	$(LP_CHECK_TILE_SPARES) --def $(LP_TILE)/6_final.def

.PHONY: ci-lp ci-lp-bench-tile ci-lp-bench-top

# picture of the revision's routed top for the documents
doc/primula_enc_lp.png: $(LP_TOP)/6_final.odb flow/top_picture.tcl
	LEFS="$(PICTURE_LEFS) $(LP_TILE)/track_tile.lef" DEF=$(LP_TOP)/6_final.def IMAGE=$@ RESOLUTION=3 \
	QT_QPA_PLATFORM=offscreen openroad -no_init flow/top_picture.tcl > $(LP_TOP)/top_picture.log 2>&1 \
	  || (tail -n 5 $(LP_TOP)/top_picture.log; exit 1)
