# release 3.0: the 170 MHz grade, release 2.0's function laid again from synthesis at 5.88 ns in release 2.0's
# outlines, included by the Makefile after lp.mk: make hs

HS ?= $(BUILD_ROOT)/hs
HS_SRC := $(HS)/src
HS_PATCHES := $(sort $(wildcard eco/hs/*.patch))
HS_TILE_FILES := $(addprefix $(HS_SRC)/,$(TILE_FILES))
HS_TOP_FILES := $(addprefix $(HS_SRC)/,$(TOP_FILES))
HS_SDC_TILE := constraints/170/track_tile.sdc
HS_SDC_TOP := constraints/170/primula_enc.sdc

.PHONY: hs-src

hs-src: $(HS_SRC)/patched

# release 2.0's patched sources with the grade's patches on top, and design files that name them from the project root
$(HS_SRC)/patched: $(LP_SRC)/patched $(HS_PATCHES) scripts/eco_design.py
	rm -rf $(HS)/src.new
	mkdir -p $(HS)/src.new
	tar -cf - -C $(LP_SRC) --exclude ./patched . | tar -xf - -C $(HS)/src.new
	for patch in $(HS_PATCHES); do patch -p1 -s -d $(HS)/src.new < $$patch || exit 1; done
	mkdir -p $(HS_SRC)
	rsync -rc --delete --exclude /patched $(HS)/src.new/ $(HS_SRC)/
	rm -rf $(HS)/src.new
	python3 scripts/eco_design.py $(HS_SRC)/designs/track_tile.json $(HS_SRC) $(HS)/track_tile.json
	python3 scripts/eco_design.py $(HS_SRC)/design.json $(HS_SRC) $(HS)/primula_enc.json
	touch $@

$(sort $(HS_TILE_FILES) $(HS_TOP_FILES)): $(HS_SRC)/patched ;

HS_FLOW := $(HS)/flow
HS_FLOW_TILE := $(HS_FLOW)/track_tile
HS_FLOW_TOP := $(HS_FLOW)/primula_enc
HS_TILE := $(HS)/track_tile
HS_TOP := $(HS)/primula_enc
HS_TILE_VIEWS := $(HS_TILE)/track_tile.lef $(HS_TILE)/track_tile_slow.lib $(HS_TILE)/track_tile_fast.lib \
  $(HS_TILE)/track_tile_typ.lib
HS_ROUTER_SETTINGS := tools/router_settings_170.tcl
HS_PLACE_SETTINGS := tools/place_settings_170.tcl
# the SRAM clocks run 1.5 ns ahead of the registers (doc/plan.rst, Release 3.0)
HS_SRAM_ADVANCE := 1.5

# a router stage of the grade: level, stage script, build folder, extra environment, log suffix
define hs_router
	@mkdir -p $(3)
	LEVEL=$(1) BUILD=$(3) NETLIST=$(3)/synth.v SDC=constraints/170/$(1).sdc BLOCK_VIEWS=$(HS_TILE) \
	  ROUTER_SETTINGS=$(HS_ROUTER_SETTINGS) PLACE_SETTINGS=$(HS_PLACE_SETTINGS) SRAM_CLOCK_ADVANCE=$(HS_SRAM_ADVANCE) \
	  RENAME_SCAN_TIES=1 $(4) $(HS_ROUTER_RUN) flow/$(2).tcl \
	  > $(3)/$(2)$(5).log 2>&1 || (tail -n 25 $(3)/$(2)$(5).log; exit 1)
endef
HS_STAGE_COMMON = flow/setup.tcl flow/metrics.tcl flow/extract.tcl flow/$(1).tcl constraints/170/$(1).sdc $(HS_ROUTER_SETTINGS)

.PHONY: hs hs-tile hs-top

hs: $(HS_SRC)/patched $(HS_TILE)/final.gds $(HS_TILE_VIEWS) $(HS_TILE)/scan_chains.txt $(HS_TOP)/final.gds \
  $(HS_TOP)/scan_chains.txt
hs-tile: $(HS_TILE)/final.gds $(HS_TILE_VIEWS)
hs-top: $(HS_TOP)/final.gds

# synthesis against the grade's constraints, the top with the tile as a black box
$(HS_FLOW_TILE)/synth.v: $(HS_TILE_FILES) tools/synth.tcl tools/tools.mk $(HS_SDC_TILE)
	@mkdir -p $(HS_FLOW_TILE)
	SYNTH_TOP=track_tile SYNTH_FILES="$(HS_TILE_FILES)" SYNTH_SDC=$(HS_SDC_TILE) SYNTH_OUT=$(HS_FLOW_TILE) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OPTIONS="$(HS_SYNTH_OPTIONS)" $(call SYNTH_RUN,$(HS_FLOW_TILE)) \
	  > $(HS_FLOW_TILE)/synth.log 2>&1 || (tail -n 25 $(HS_FLOW_TILE)/synth.log; exit 1)
$(HS_FLOW_TOP)/synth.v: $(HS_TOP_FILES) tools/synth.tcl tools/tools.mk $(HS_SDC_TOP)
	@mkdir -p $(HS_FLOW_TOP)
	SYNTH_TOP=primula_enc SYNTH_FILES="$(HS_TOP_FILES)" SYNTH_SDC=$(HS_SDC_TOP) SYNTH_OUT=$(HS_FLOW_TOP) \
	SYNTH_BLACKBOX=track_tile SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OPTIONS="$(HS_SYNTH_OPTIONS)" \
	  $(call SYNTH_RUN,$(HS_FLOW_TOP)) > $(HS_FLOW_TOP)/synth.log 2>&1 || (tail -n 25 $(HS_FLOW_TOP)/synth.log; exit 1)

# the released flow from floorplan to the final stage, on release 2.0's outline and pins
$(HS_FLOW_TILE)/2_1_floorplan.odb: $(HS_FLOW_TILE)/synth.v $(LP_TILE)/6_final.odb flow/floorplan.tcl flow/track_tile.tcl \
    $(HS_SDC_TILE) $(COMMON)
	$(call hs_router,track_tile,floorplan,$(HS_FLOW_TILE),OUTLINE_FROM=$(LP_TILE)/6_final.def)
$(HS_FLOW_TOP)/2_1_floorplan.odb: $(HS_FLOW_TOP)/synth.v $(LP_TOP)/6_final.odb $(HS_TILE_VIEWS) flow/floorplan.tcl \
    flow/primula_enc.tcl $(HS_SDC_TOP) $(COMMON)
	$(call hs_router,primula_enc,floorplan,$(HS_FLOW_TOP),OUTLINE_FROM=$(LP_TOP)/6_final.def)

$(HS_FLOW)/%/2_2_scan.odb: $(HS_FLOW)/%/2_1_floorplan.odb flow/scan_swap.tcl
	$(call hs_router,$*,scan_swap,$(HS_FLOW)/$*)
$(HS_FLOW)/%/2_3_pdn.odb: $(HS_FLOW)/%/2_2_scan.odb flow/pdn.tcl
	$(call hs_router,$*,pdn,$(HS_FLOW)/$*)
$(HS_FLOW)/%/3_place.odb: $(HS_FLOW)/%/2_3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(HS_PLACE_SETTINGS)
	$(call hs_router,$*,place,$(HS_FLOW)/$*)
$(HS_FLOW)/%/4_cts.odb: $(HS_FLOW)/%/3_place.odb flow/cts.tcl $(call HS_STAGE_COMMON,%)
	$(call hs_router,$*,cts,$(HS_FLOW)/$*)
$(HS_FLOW)/%/5_route.odb: $(HS_FLOW)/%/4_cts.odb flow/route.tcl $(call HS_STAGE_COMMON,%)
	$(call hs_router,$*,route,$(HS_FLOW)/$*)

$(HS_FLOW_TILE)/5_1_eco.odb: $(HS_FLOW_TILE)/5_route.odb flow/eco.tcl $(call HS_STAGE_COMMON,track_tile)
	$(call hs_router,track_tile,eco,$(HS_FLOW_TILE))
$(HS_FLOW_TOP)/clock_trim.txt: $(HS_FLOW_TOP)/5_route.odb $(HS_TILE)/6_final.odb flow/clock_trim.tcl
	$(call hs_router,primula_enc,clock_trim,$(HS_FLOW_TOP),TRIM_FROM=5_route)
$(HS_FLOW_TOP)/5_1_eco.odb: $(HS_FLOW_TOP)/5_route.odb $(HS_FLOW_TOP)/clock_trim.txt flow/eco.tcl \
    $(call HS_STAGE_COMMON,primula_enc)
	$(call hs_router,primula_enc,eco,$(HS_FLOW_TOP),TRIM_BY_TOTAL=1)
$(HS_FLOW)/%/6_final.odb: $(HS_FLOW)/%/5_1_eco.odb flow/final.tcl $(call HS_STAGE_COMMON,%)
	$(call hs_router,$*,final,$(HS_FLOW)/$*,FINAL_FROM=5_1_eco)

# spares, ties, decap and fill, by release 1.3's stage and plan
HS_TOP_LEFS := $(SPARES_CELL_LEFS) --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(HS_TILE)/track_tile.lef

$(HS_TILE)/spares.plan: $(HS_FLOW_TILE)/6_final.odb scripts/spare_plan.py
	@mkdir -p $(HS_TILE)
	python3 scripts/spare_plan.py spares --def $(HS_FLOW_TILE)/6_final.def $(SPARES_CELL_LEFS) --out $@ $(SPARES_TILE_PLAN)
$(HS_TILE)/spares_route.odb: $(HS_FLOW_TILE)/6_final.odb $(HS_TILE)/spares.plan flow/spares_route.tcl \
    $(call HS_STAGE_COMMON,track_tile)
	$(call hs_router,track_tile,spares_route,$(HS_TILE),SPARES_START=$(HS_FLOW_TILE)/6_final.odb SPARES_PLAN=$(HS_TILE)/spares.plan)
$(HS_TILE)/decap.plan: $(HS_TILE)/spares_route.odb scripts/spare_plan.py
	python3 scripts/spare_plan.py decap --def $(HS_TILE)/spares_route.def $(SPARES_CELL_LEFS) --out $@
$(HS_TILE)/6_final.odb: $(HS_TILE)/decap.plan flow/spares_fill.tcl
	$(call hs_router,track_tile,spares_fill,$(HS_TILE),DECAP_PLAN=$(HS_TILE)/decap.plan)

$(HS_TOP)/spares.plan: $(HS_FLOW_TOP)/6_final.odb $(HS_TILE)/track_tile.lef scripts/spare_plan.py
	@mkdir -p $(HS_TOP)
	python3 scripts/spare_plan.py spares --def $(HS_FLOW_TOP)/6_final.def $(HS_TOP_LEFS) --out $@ $(SPARES_TOP_PLAN)
$(HS_TOP)/spares_route.odb: $(HS_FLOW_TOP)/6_final.odb $(HS_TOP)/spares.plan $(HS_TILE_VIEWS) flow/spares_route.tcl \
    $(call HS_STAGE_COMMON,primula_enc)
	$(call hs_router,primula_enc,spares_route,$(HS_TOP),SPARES_START=$(HS_FLOW_TOP)/6_final.odb SPARES_PLAN=$(HS_TOP)/spares.plan)
# diodes where the route's antenna margin is short of sign-off's count at the tile pins (flow/antenna_eco.tcl)
$(HS_TOP)/antenna_eco.odb: $(HS_TOP)/spares_route.odb flow/antenna_eco.tcl $(call HS_STAGE_COMMON,primula_enc)
	$(call hs_router,primula_enc,antenna_eco,$(HS_TOP),ANTENNA_START=$(HS_TOP)/spares_route.odb ANTENNA_ECO_MARGIN=25)
# the tile clock entries trimmed again from flat timing of the routed top (flow/clock_eco.tcl)
$(HS_TOP)/antenna_eco.v: $(HS_TOP)/antenna_eco.odb flow/stage_views.tcl
	$(call hs_router,primula_enc,stage_views,$(HS_TOP),VIEW_STAGE=antenna_eco)
$(HS_TOP)/clock_trim.txt: $(HS_TOP)/antenna_eco.v $(HS_TILE)/6_final.odb flow/clock_trim.tcl
	$(call hs_router,primula_enc,clock_trim,$(HS_TOP),TRIM_FROM=antenna_eco)
$(HS_TOP)/clock_eco.odb: $(HS_TOP)/antenna_eco.odb $(HS_TOP)/clock_trim.txt flow/clock_eco.tcl \
    $(call HS_STAGE_COMMON,primula_enc)
	$(call hs_router,primula_enc,clock_eco,$(HS_TOP),CLOCK_ECO_START=antenna_eco CLOCK_ECO_TRIMS=$(HS_TOP)/clock_trim.txt CLOCK_ECO_LEAST=0.01)
$(HS_TOP)/decap.plan: $(HS_TOP)/clock_eco.odb scripts/spare_plan.py
	python3 scripts/spare_plan.py decap --def $(HS_TOP)/clock_eco.def $(HS_TOP_LEFS) --out $@
$(HS_TOP)/6_final.odb: $(HS_TOP)/decap.plan flow/spares_fill.tcl
	$(call hs_router,primula_enc,spares_fill,$(HS_TOP),DECAP_PLAN=$(HS_TOP)/decap.plan FILL_START=clock_eco FILL_RESIZED=$(HS_TOP)/clock_eco_resized.txt)

# GDS, the tile's views one corner per session, scan chains
$(HS_TILE)/final.gds: $(HS_TILE)/6_final.odb flow/stream_gds.py
	$(STREAM) --def $(HS_TILE)/6_final.def --gds $(CELL_GDS) --out $@ > $(HS_TILE)/stream.log 2>&1 \
	  || (cat $(HS_TILE)/stream.log; exit 1)
$(HS_TOP)/final.gds: $(HS_TOP)/6_final.odb $(HS_TILE)/final.gds flow/stream_gds.py
	$(STREAM) --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --lef $(HS_TILE)/track_tile.lef --def $(HS_TOP)/6_final.def --gds $(HS_TILE)/final.gds --gds $(CELL_GDS) \
	  $(addprefix --gds ,$(SRAM_GDS)) --out $@ > $(HS_TOP)/stream.log 2>&1 || (cat $(HS_TOP)/stream.log; exit 1)

$(HS_TILE)/track_tile_slow.lib $(HS_TILE)/track_tile.lef &: $(HS_TILE)/6_final.odb flow/final_views.tcl
	$(call hs_router,track_tile,final_views,$(HS_TILE),VIEW_CORNER=slow TIMING_VIEW=1,_slow)
$(HS_TILE)/track_tile_fast.lib: $(HS_TILE)/6_final.odb flow/final_views.tcl
	$(call hs_router,track_tile,final_views,$(HS_TILE),VIEW_CORNER=fast TIMING_VIEW=1,_fast)
$(HS_TILE)/track_tile_typ.lib: $(HS_TILE)/6_final.odb flow/final_views.tcl
	$(call hs_router,track_tile,final_views,$(HS_TILE),VIEW_CORNER=typ TIMING_VIEW=1,_typ)

$(HS_TILE)/scan_chains.txt: $(HS_TILE)/6_final.odb flow/eco_chains.tcl
	$(call hs_router,track_tile,eco_chains,$(HS_TILE),CHAINS_FROM=$< CHAINS_OUT=$(HS_TILE)/chains.txt CHAINS_SUMMARY=$@,_final)
$(HS_TOP)/scan_chains.txt: $(HS_FLOW_TOP)/6_final.odb
	@mkdir -p $(HS_TOP)
	cp $(HS_FLOW_TOP)/scan_chains.txt $@

# the timing breakdown: release 2.0's routed layouts timed at 5.88 ns at the slow corner, each level alone and
# flat, with every failing endpoint counted by unit and path class (make hs-breakdown BREAKDOWN_FROM=...)
BREAKDOWN_FROM ?= $(LP)
BREAKDOWN := $(HS)/breakdown
BREAKDOWN_ENV = BD_CELL_LIB_DIR=$(CELL_LIB_DIR) BD_TILE_NETLIST=$(BREAKDOWN_FROM)/track_tile/6_final.v \
  BD_TILE_SPEF=$(BREAKDOWN_FROM)/track_tile/6_final_slow.spef BD_TOP_NETLIST=$(BREAKDOWN_FROM)/primula_enc/6_final.v \
  BD_TOP_SPEF=$(BREAKDOWN_FROM)/primula_enc/6_final_slow.spef BD_TILE_LIB=$(BREAKDOWN_FROM)/track_tile/track_tile_slow.lib

.PHONY: hs-breakdown

hs-breakdown:
	@mkdir -p $(BREAKDOWN)
	for level in track_tile primula_enc flat; do \
	  sdc=$(HS_SDC_TOP); [ $$level = track_tile ] && sdc=$(HS_SDC_TILE); \
	  $(BREAKDOWN_ENV) BD_LEVEL=$$level BD_SDC=$$sdc BD_OUT=$(BREAKDOWN)/$$level.rpt \
	    sta -no_init -threads 4 -exit scripts/timing_breakdown.tcl > $(BREAKDOWN)/$$level.log 2>&1 & \
	done; wait
	for level in track_tile primula_enc flat; do \
	  tail -n 1 $(BREAKDOWN)/$$level.log | grep -q '^BREAKDOWN DONE' || { tail -n 5 $(BREAKDOWN)/$$level.log; exit 1; }; \
	  python3 scripts/timing_breakdown.py $(BREAKDOWN)/$$level.rpt --level $$level || exit 1; \
	done

# own checks of the grade's hierarchy: release 2.0's outline, pins and macro places, the spares and their broken
# copies, the routed layouts against the floorplan, the release checks with the grade's netlists, parasitics,
# constraints and sign-off reports, the router's own checks, equivalence with the grade's RTL and with release
# 2.0's, and the four-state run
hs_spare_groups = $$(grep -o '^cell spare_g[0-9]*' $(1)/spares.plan | sort -u | wc -l)
HS_CHECK_TILE_SPARES = python3 scripts/check_spares.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(filter-out --groups 40,$(SPARES_TILE_FIGURES)) --groups $(call hs_spare_groups,$(HS_TILE))
HS_CHECK_TOP_SPARES = python3 scripts/check_spares.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  --lef $(HS_TILE)/track_tile.lef $(filter-out --groups 82,$(SPARES_TOP_FIGURES)) --groups $(call hs_spare_groups,$(HS_TOP))
HS_MACROS := --macro 'RM_IHPSG13_.*' --macro track_tile

.PHONY: hs-checks hs-floorplan hs-floorplan-bad hs-spares hs-spares-bad hs-route-checks hs-equiv hs-equiv-20 \
  hs-equiv-bad hs-xcheck hs-cases

hs-floorplan: $(HS_TILE)/6_final.odb $(HS_TOP)/6_final.odb $(LP_TILE)/6_final.odb $(LP_TOP)/6_final.odb
	python3 scripts/compare_floorplan.py $(HS_TILE)/6_final.def $(LP_TILE)/6_final.def
	python3 scripts/compare_floorplan.py $(HS_TOP)/6_final.def $(LP_TOP)/6_final.def $(HS_MACROS)
	python3 scripts/check_floorplan.py --level track_tile --routed --def $(HS_TILE)/6_final.def \
	  --reference $(HS_FLOW_TILE)/3_place.def
	python3 scripts/check_floorplan.py --level primula_enc --routed --def $(HS_TOP)/6_final.def \
	  --block-lef $(HS_TILE)/track_tile.lef

# the comparison must fail on a copy of the top with one SRAM moved by a site
hs-floorplan-bad: $(HS_TOP)/6_final.odb
	@mkdir -p $(HS)/bad
	python3 scripts/move_component.py --def $(HS_TOP)/6_final.def --instance 'u_table.u_lane1.u_cor_ram.u_macro' \
	  --dx 480 --out $(HS)/bad/sram_moved.def
	! python3 scripts/compare_floorplan.py $(HS)/bad/sram_moved.def $(LP_TOP)/6_final.def $(HS_MACROS) \
	  > $(HS)/bad/sram_moved.log 2>&1
	grep -q '^FAIL macro u_table.u_lane1.u_cor_ram.u_macro' $(HS)/bad/sram_moved.log
	@echo "the floorplan comparison fails on the moved SRAM"

hs-spares: $(HS_TILE)/6_final.odb $(HS_TOP)/6_final.odb
	$(HS_CHECK_TILE_SPARES) --def $(HS_TILE)/6_final.def
	$(HS_CHECK_TOP_SPARES) --def $(HS_TOP)/6_final.def

hs-spares-bad: $(HS_TILE)/6_final.odb
	python3 scripts/break_spares.py --def $(HS_TILE)/6_final.def --out $(HS)/bad
	! $(HS_CHECK_TILE_SPARES) --def $(HS)/bad/group_removed.def > $(HS)/bad/group_removed.log 2>&1
	grep -q '^fail groups' $(HS)/bad/group_removed.log
	! $(HS_CHECK_TILE_SPARES) --def $(HS)/bad/input_open.def > $(HS)/bad/input_open.log 2>&1
	grep -q '^fail inputs' $(HS)/bad/input_open.log
	@echo "the spare check fails on the broken copies"

hs-route-checks: $(HS_TILE)/6_final.odb $(HS_TOP)/6_final.odb
	$(call hs_router,track_tile,check_route,$(HS_TILE),CHECK_STAGE=6_final CHECK_DRC_REPORT=$(HS_TILE)/reports/spares_drc.rpt,)
	$(call hs_router,primula_enc,check_route,$(HS_TOP),CHECK_STAGE=6_final CHECK_DRC_REPORT=$(HS_TOP)/reports/spares_drc.rpt,)
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(HS_TILE)/check_route.log $(HS_TOP)/check_route.log

# the routed netlists against the grade's RTL, and against release 2.0's RTL, which the grade's patch leaves as
# it is: the RTL trees must match file for file
hs-equiv: $(HS_TILE)/6_final.odb $(HS_TOP)/6_final.odb $(HS_SRC)/patched
	$(MAKE) equiv-tile EQUIV_TILE_FILES="$(HS_TILE_FILES)" EQUIV_TILE_NETLIST=$(HS_TILE)/6_final.v \
	  EQUIV_TILE_LAYOUT=$(HS_TILE)/6_final.odb EQUIV=$(HS)/equiv
	$(MAKE) equiv-top EQUIV_TOP_FILES="$(HS_TOP_FILES)" EQUIV_TOP_NETLIST=$(HS_TOP)/6_final.v \
	  EQUIV_TOP_LAYOUT=$(HS_TOP)/6_final.odb EQUIV=$(HS)/equiv

hs-equiv-20: $(HS_TILE)/6_final.odb $(HS_TOP)/6_final.odb $(HS_SRC)/patched $(LP_SRC)/patched
	diff -r $(LP_SRC)/rtl $(HS_SRC)/rtl
	$(MAKE) equiv-tile EQUIV_TILE_FILES="$(LP_TILE_FILES)" EQUIV_TILE_NETLIST=$(HS_TILE)/6_final.v \
	  EQUIV_TILE_LAYOUT=$(HS_TILE)/6_final.odb EQUIV=$(HS)/equiv_20
	$(MAKE) equiv-top EQUIV_TOP_FILES="$(LP_TOP_FILES)" EQUIV_TOP_NETLIST=$(HS_TOP)/6_final.v \
	  EQUIV_TOP_LAYOUT=$(HS_TOP)/6_final.odb EQUIV=$(HS)/equiv_20

# a copy of the grade's RTL with one term of the observer's angle update left out must fail both checks above:
# the file comparison, and the proof of the routed tile against the copy, which must end as not equivalent
# rather than undecided
HS_BAD_RTL := $(HS)/bad_rtl
HS_BAD_TILE_FILES = $(patsubst $(HS_SRC)/%,$(HS_BAD_RTL)/%,$(HS_TILE_FILES))
hs-equiv-bad: $(HS_TILE)/6_final.odb $(HS_SRC)/patched $(LP_SRC)/patched
	rm -rf $(HS_BAD_RTL)
	mkdir -p $(HS_BAD_RTL)
	cp -r $(HS_SRC)/rtl $(HS_BAD_RTL)/
	sed -i 's/^  assign angle_next = observer_angle + observer_velocity + angle_step;/  assign angle_next = observer_angle + angle_step;/' \
	  $(HS_BAD_RTL)/rtl/observer.sv
	! cmp -s $(HS_SRC)/rtl/observer.sv $(HS_BAD_RTL)/rtl/observer.sv
	! diff -r $(LP_SRC)/rtl $(HS_BAD_RTL)/rtl > $(HS)/bad_rtl.diff
	$(MAKE) equiv-tile EQUIV_TILE_FILES="$(HS_BAD_TILE_FILES)" \
	  EQUIV_TILE_NETLIST=$(HS_TILE)/6_final.v EQUIV_TILE_LAYOUT=$(HS_TILE)/6_final.odb EQUIV=$(HS)/equiv_bad \
	  EQUIV_EXPECT=different
	@echo "the RTL comparison and the proof fail on the changed observer"

# the proofs against release 2.0's RTL with every register paired by name, a listed miss: reference register bits
# that synthesis drops (28 in the tile, 32 at the top), the clock gates' latches and the spare registers have no
# partner, and the checker ends in no answer
hs-equiv-paired: $(HS_TILE)/6_final.odb $(HS_TOP)/6_final.odb $(LP_SRC)/patched
	$(MAKE) -k equiv-tile equiv-top EQUIV_TILE_FILES="$(LP_TILE_FILES)" EQUIV_TILE_NETLIST=$(HS_TILE)/6_final.v \
	  EQUIV_TILE_LAYOUT=$(HS_TILE)/6_final.odb EQUIV_TOP_FILES="$(LP_TOP_FILES)" EQUIV_TOP_NETLIST=$(HS_TOP)/6_final.v \
	  EQUIV_TOP_LAYOUT=$(HS_TOP)/6_final.odb EQUIV=$(HS)/equiv_paired EQUIV_REGISTERS=paired

.PHONY: hs-equiv-paired

hs-xcheck: $(HS_SRC)/patched
	$(MAKE) -f tools/sim.mk xcheck SIM_DIR=$(HS)/tb SIM_RTL="$(HS_TOP_FILES)"

# release 3.0's sources, without the mends: the model that wrote live_writes
HS30_SRC := $(HS)/src30

$(HS30_SRC)/patched: $(ECO2_SRC)/patched $(LP_PATCHES) $(HS_PATCHES)
	rm -rf $(HS30_SRC)
	mkdir -p $(HS30_SRC)
	tar -cf - -C $(ECO2_SRC) --exclude ./patched . | tar -xf - -C $(HS30_SRC)
	for patch in $(LP_PATCHES) $(HS_PATCHES); do patch -p1 -s -d $(HS30_SRC) < $$patch || exit 1; done
	touch $@

# The grade's model must equal the 155 MHz grade's, and live_writes must come out of release 3.0's model equal to
# the patch's vectors. The mended model grants learning reads by the lane's rule, which makes the case's reads
# depend on when its CTRL write lands, so it cannot write the case again.
hs-cases: $(HS_SRC)/patched $(HS30_SRC)/patched
	rm -rf $(HS)/cases
	mkdir -p $(HS)/cases/tests/cases
	diff -r $(LP_SRC)/model/primula_model.py $(HS_SRC)/model/primula_model.py
	cp -r $(HS30_SRC)/model $(HS)/cases/
	python3 $(HS)/cases/model/gen_write_cases.py > $(HS)/cases/gen_write_cases.log 2>&1 \
	  || (tail -n 20 $(HS)/cases/gen_write_cases.log; exit 1)
	diff -r $(HS)/cases/tests/cases/live_writes $(HS_SRC)/tests/cases/live_writes
	@echo "live_writes regenerates equal under release 3.0's model"

hs-checks: $(HS_TILE)/6_final.odb $(HS_TOP)/6_final.odb $(HS_TILE)/track_tile.lef
	$(MAKE) hs-floorplan hs-floorplan-bad hs-spares hs-spares-bad
	$(MAKE) -k checks CHECKS=$(HS)/checks CHECKS_TILE=$(HS_TILE) CHECKS_TOP=$(HS_TOP) CHECKS_SDC=$(HS_SDC_TOP) \
	  SLICES_PLACED_DEF=$(HS_FLOW_TILE)/3_place.def IR_TILE=track_tile_170 IR_TOP=primula_enc_170 TABLE_LOOP_FLAGS="--expect 13"
	$(MAKE) hs-route-checks hs-equiv hs-equiv-20 hs-equiv-bad hs-xcheck mends-checks

# CI: the grade's bench of both levels with its extra cases, beside the grade's flow of both levels through
# detailed routing on release 2.0's outlines, then the router's own checks of the routed layouts, the floorplan
# comparison with release 2.0 and the spare check on the tile; the top's last stages, GDS, sign-off, the case
# regeneration and the own checks of the hierarchy are left to make signoff
HS_CI_CHECKS := lock,design,bench,coverage
ci-hs-bench-tile: $(HS_SRC)/patched
	$(SIGNOFF) run signoff/track_tile_170.toml --only $(HS_CI_CHECKS) --out $(SIGNOFF_CI)/track_tile_170
ci-hs-bench-top: $(HS_SRC)/patched
	$(SIGNOFF) run signoff/primula_enc_170.toml --only $(HS_CI_CHECKS) --out $(SIGNOFF_CI)/primula_enc_170
ci-hs: $(HS_SRC)/patched
	$(MAKE) -j3 ci-hs-bench-tile ci-hs-bench-top $(HS_TILE)/6_final.odb $(LP_TOP)/6_final.odb
	$(MAKE) $(HS_FLOW_TOP)/5_1_eco.odb
	$(call hs_router,track_tile,check_route,$(HS_FLOW_TILE),CHECK_STAGE=5_1_eco,)
	$(call hs_router,primula_enc,check_route,$(HS_FLOW_TOP),CHECK_STAGE=5_1_eco,)
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(HS_FLOW_TILE)/check_route.log $(HS_FLOW_TOP)/check_route.log
	python3 scripts/compare_floorplan.py $(HS_FLOW_TILE)/5_1_eco.def $(LP_TILE)/6_final.def
	python3 scripts/compare_floorplan.py $(HS_FLOW_TOP)/5_1_eco.def $(LP_TOP)/6_final.def $(HS_MACROS)
	$(HS_CHECK_TILE_SPARES) --def $(HS_TILE)/6_final.def

.PHONY: ci-hs ci-hs-bench-tile ci-hs-bench-top

# picture of the grade's routed top for the documents
doc/primula_enc_170.png: $(HS_TOP)/6_final.odb flow/top_picture.tcl
	LEFS="$(PICTURE_LEFS) $(HS_TILE)/track_tile.lef" DEF=$(HS_TOP)/6_final.def IMAGE=$@ RESOLUTION=3 \
	QT_QPA_PLATFORM=offscreen openroad -no_init flow/top_picture.tcl > $(HS_TOP)/top_picture.log 2>&1 \
	  || (tail -n 5 $(HS_TOP)/top_picture.log; exit 1)
