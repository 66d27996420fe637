# ECO 1 on the routed release 1.1 layouts, included by the Makefile after backend.mk: make eco1

ECO1 := $(BUILD_ROOT)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_TILE := $(ECO1)/track_tile
ECO1_TOP := $(ECO1)/primula_enc
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := rtl model tb tests designs design.json
ECO1_TILE_FILES := $(addprefix $(ECO1_SRC)/,$(TILE_FILES))
ECO1_TILE_VIEWS := $(ECO1_TILE)/track_tile.lef $(ECO1_TILE)/track_tile_slow.lib $(ECO1_TILE)/track_tile_fast.lib \
  $(ECO1_TILE)/track_tile_typ.lib

.PHONY: eco1 eco1-src eco1-tile eco1-checks eco1-equiv eco1-xcheck

eco1: $(ECO1_TILE)/final.gds $(ECO1_TILE_VIEWS) $(ECO1_TILE)/scan_chains.txt $(ECO1_TOP)/final.gds $(ECO1_TOP)/scan_chains.txt
eco1-src: $(ECO1_SRC)/patched
eco1-tile: $(ECO1_TILE)/final.gds $(ECO1_TILE_VIEWS)

# a router stage of the ECO: level, stage script, build folder, extra environment, log suffix
define eco_router
	@mkdir -p $(3)
	LEVEL=$(1) BUILD=$(3) SDC=constraints/$(1).sdc BLOCK_VIEWS=$(ECO1_TILE) $(4) $(ROUTER_RUN) flow/$(2).tcl \
	  > $(3)/$(2)$(5).log 2>&1 || (tail -n 25 $(3)/$(2)$(5).log; exit 1)
endef

# the sources with the ECO's patches, and design files that name them from the project root
$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f) scripts/eco_design.py
	@test -n "$(ECO1_PATCHES)" || (echo "no patches under eco/eco1"; exit 1)
	rm -rf $(ECO1)/src.new
	mkdir -p $(ECO1)/src.new
	tar -cf - $(ECO1_COPIED) | tar -xf - -C $(ECO1)/src.new
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1)/src.new < $$patch || exit 1; done
	mkdir -p $(ECO1_SRC)
	rsync -rc --delete --exclude /patched $(ECO1)/src.new/ $(ECO1_SRC)/
	rm -rf $(ECO1)/src.new
	python3 scripts/eco_design.py $(ECO1_SRC)/designs/track_tile.json $(ECO1_SRC) $(ECO1)/track_tile.json
	python3 scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $(ECO1)/primula_enc.json
	touch $@

# a patched file keeps its date while its content stays, so that a new case or document does not redo the layouts
$(sort $(ECO1_TILE_FILES) $(addprefix $(ECO1_SRC)/,$(TOP_FILES))): $(ECO1_SRC)/patched ;

# synthesis of the patched tile, with the release's script and constraints
$(ECO1_TILE)/synth.v: $(ECO1_TILE_FILES) tools/synth.tcl tools/tools.mk constraints/track_tile.sdc
	@mkdir -p $(ECO1_TILE)
	SYNTH_TOP=track_tile SYNTH_FILES="$(ECO1_TILE_FILES)" SYNTH_SDC=constraints/track_tile.sdc SYNTH_OUT=$(ECO1_TILE) \
	SYNTH_THREADS=$(SYNTH_THREADS) $(call SYNTH_RUN,$(ECO1_TILE)) > $(ECO1_TILE)/synth.log 2>&1 \
	  || (tail -n 25 $(ECO1_TILE)/synth.log; exit 1)

# the release tile's chains, and the patched netlist with scan flops stitched in the same order
$(ECO1_TILE)/release_chains.txt: $(TILE)/6_final.odb flow/eco_chains.tcl
	$(call eco_router,track_tile,eco_chains,$(ECO1_TILE),CHAINS_FROM=$(TILE)/6_final.odb \
	  CHAINS_OUT=$@ CHAINS_SUMMARY=$(ECO1_TILE)/release_scan_chains.txt,_release)

$(ECO1_TILE)/eco_netlist.v: $(ECO1_TILE)/synth.v $(ECO1_TILE)/release_chains.txt flow/eco_netlist.tcl
	$(call eco_router,track_tile,eco_netlist,$(ECO1_TILE),ECO_SYNTH=$< ECO_CHAINS=$(ECO1_TILE)/release_chains.txt ECO_NETLIST=$@)

# the patch on the routed release tile, then its final checkpoint, GDS and views
$(ECO1_TILE)/eco.odb: $(TILE)/6_final.odb $(ECO1_TILE)/eco_netlist.v flow/eco_layout.tcl $(subst %,track_tile,$(STAGE_COMMON))
	$(call eco_router,track_tile,eco_layout,$(ECO1_TILE),ECO_START=$(TILE)/6_final.odb ECO_NETLIST=$(ECO1_TILE)/eco_netlist.v)

$(ECO1_TILE)/6_final.odb: $(ECO1_TILE)/eco.odb flow/final.tcl
	$(call eco_router,track_tile,final,$(ECO1_TILE),FINAL_FROM=eco)

$(ECO1_TILE)/final.gds: $(ECO1_TILE)/6_final.odb flow/stream_gds.py
	$(STREAM) --def $(ECO1_TILE)/6_final.def --gds $(CELL_GDS) --out $@ > $(ECO1_TILE)/stream.log 2>&1 \
	  || (cat $(ECO1_TILE)/stream.log; exit 1)

$(ECO1_TILE)/track_tile_slow.lib $(ECO1_TILE)/track_tile.lef &: $(ECO1_TILE)/6_final.odb flow/final_views.tcl
	$(call eco_router,track_tile,final_views,$(ECO1_TILE),VIEW_CORNER=slow TIMING_VIEW=1,_slow)
$(ECO1_TILE)/track_tile_fast.lib: $(ECO1_TILE)/6_final.odb flow/final_views.tcl
	$(call eco_router,track_tile,final_views,$(ECO1_TILE),VIEW_CORNER=fast TIMING_VIEW=1,_fast)
$(ECO1_TILE)/track_tile_typ.lib: $(ECO1_TILE)/6_final.odb flow/final_views.tcl
	$(call eco_router,track_tile,final_views,$(ECO1_TILE),VIEW_CORNER=typ TIMING_VIEW=1,_typ)

$(ECO1_TILE)/scan_chains.txt: $(ECO1_TILE)/6_final.odb flow/eco_chains.tcl
	$(call eco_router,track_tile,eco_chains,$(ECO1_TILE),CHAINS_FROM=$< CHAINS_OUT=$(ECO1_TILE)/chains.txt CHAINS_SUMMARY=$@,_final)

# the top keeps its release checkpoint and takes the patched tile's views and GDS
$(ECO1_TOP)/6_final.odb: $(TOP)/6_final.odb $(ECO1_TILE_VIEWS) flow/eco_top.tcl $(subst %,primula_enc,$(STAGE_COMMON))
	$(call eco_router,primula_enc,eco_top,$(ECO1_TOP),ECO_START=$(TOP)/6_final.odb)

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/6_final.odb $(ECO1_TILE)/final.gds flow/stream_gds.py
	$(STREAM) --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --lef $(ECO1_TILE)/track_tile.lef --def $(ECO1_TOP)/6_final.def --gds $(ECO1_TILE)/final.gds --gds $(CELL_GDS) \
	  $(addprefix --gds ,$(SRAM_GDS)) --out $@ > $(ECO1_TOP)/stream.log 2>&1 || (cat $(ECO1_TOP)/stream.log; exit 1)

$(ECO1_TOP)/scan_chains.txt: $(TOP)/6_final.odb
	@mkdir -p $(ECO1_TOP)
	cp $(TOP)/scan_chains.txt $@

# own checks on the ECO's hierarchy: the speed-gate targets on the patched model's vectors, the top's layout and
# netlist unchanged since release 1.1, the routed layouts
# against the floorplan, the release checks with the ECO's netlists, parasitics and sign-off reports, with the
# table loop held to its release count, then equivalence and the four-state run on the patched RTL
eco1-checks: $(ECO1_SRC)/patched
	python3 $(ECO1_SRC)/model/lms_speed.py --cases $(ECO1_SRC)/tests/cases
	cmp $(TOP)/6_final.def $(ECO1_TOP)/6_final.def
	cmp $(TOP)/6_final.v $(ECO1_TOP)/6_final.v
	python3 scripts/check_floorplan.py --level track_tile --routed --def $(ECO1_TILE)/6_final.def --reference $(TILE)/3_place.def
	python3 scripts/check_floorplan.py --level primula_enc --routed --def $(ECO1_TOP)/6_final.def --block-lef $(ECO1_TILE)/track_tile.lef
	$(MAKE) -k checks CHECKS=$(ECO1)/checks CHECKS_TILE=$(ECO1_TILE) CHECKS_TOP=$(ECO1_TOP) \
	  SLICES_PLACED_DEF=$(TILE)/3_place.def IR_TILE=track_tile_eco1 IR_TOP=primula_enc_eco1 TABLE_LOOP_FLAGS="--expect 13"
	$(MAKE) eco1-equiv eco1-xcheck

eco1-equiv: $(ECO1_TILE)/6_final.odb $(ECO1_TOP)/6_final.odb $(ECO1_SRC)/patched
	$(MAKE) equiv-tile EQUIV_TILE_FILES="$(ECO1_TILE_FILES)" EQUIV_TILE_NETLIST=$(ECO1_TILE)/6_final.v \
	  EQUIV_TILE_LAYOUT=$(ECO1_TILE)/6_final.odb EQUIV=$(ECO1)/equiv
	$(MAKE) equiv-top EQUIV_TOP_FILES="$(addprefix $(ECO1_SRC)/,$(TOP_FILES))" EQUIV_TOP_NETLIST=$(ECO1_TOP)/6_final.v \
	  EQUIV_TOP_LAYOUT=$(ECO1_TOP)/6_final.odb EQUIV=$(ECO1)/equiv

eco1-xcheck: $(ECO1_SRC)/patched
	$(MAKE) -f tools/sim.mk xcheck SIM_DIR=$(ECO1)/tb SIM_RTL="$(addprefix $(ECO1_SRC)/,$(TOP_FILES))"

# CI: the patched bench at both ECO levels, and the tile's patch on its routed release layout with the routed
# check and equivalence; the top's stage, which only retimes the release top with the new views, is left to
# make signoff
ECO1_CI_CHECKS := lock,design,bench
ci-eco1: $(ECO1_SRC)/patched $(ECO1_TILE)/6_final.odb
	$(SIGNOFF) run signoff/track_tile_eco1.toml --only $(ECO1_CI_CHECKS) --out $(SIGNOFF_CI)/track_tile_eco1
	$(SIGNOFF) run signoff/primula_enc_eco1.toml --only $(ECO1_CI_CHECKS) --out $(SIGNOFF_CI)/primula_enc_eco1
	python3 $(ECO1_SRC)/model/lms_speed.py --cases $(ECO1_SRC)/tests/cases
	$(call eco_router,track_tile,check_route,$(ECO1_TILE),CHECK_STAGE=eco,)
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(ECO1_TILE)/check_route.log
	$(MAKE) equiv-tile EQUIV_TILE_FILES="$(ECO1_TILE_FILES)" EQUIV_TILE_NETLIST=$(ECO1_TILE)/6_final.v \
	  EQUIV_TILE_LAYOUT=$(ECO1_TILE)/6_final.odb EQUIV=$(ECO1)/equiv

.PHONY: ci-eco1
