# ECO 2 on the routed release 1.3 tile, made in metal only on its spare cells, included by the Makefile after
# spares.mk: make eco2

ECO2 := $(BUILD_ROOT)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_TILE := $(ECO2)/track_tile
ECO2_TOP := $(ECO2)/primula_enc
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_TILE_FILES := $(addprefix $(ECO2_SRC)/,$(TILE_FILES))
ECO2_TOP_FILES := $(addprefix $(ECO2_SRC)/,$(TOP_FILES))

.PHONY: eco2-src

eco2-src: $(ECO2_SRC)/patched

# ECO 1's patched sources with ECO 2's patches on top, and design files that name them from the project root
$(ECO2_SRC)/patched: $(ECO1_SRC)/patched $(ECO2_PATCHES) scripts/eco_design.py
	@test -n "$(ECO2_PATCHES)" || (echo "no patches under eco/eco2"; exit 1)
	rm -rf $(ECO2)/src.new
	mkdir -p $(ECO2)/src.new
	tar -cf - -C $(ECO1_SRC) --exclude ./patched . | tar -xf - -C $(ECO2)/src.new
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2)/src.new < $$patch || exit 1; done
	mkdir -p $(ECO2_SRC)
	rsync -rc --delete --exclude /patched $(ECO2)/src.new/ $(ECO2_SRC)/
	rm -rf $(ECO2)/src.new
	python3 scripts/eco_design.py $(ECO2_SRC)/designs/track_tile.json $(ECO2_SRC) $(ECO2)/track_tile.json
	python3 scripts/eco_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) $(ECO2)/primula_enc.json
	touch $@

# a patched file keeps its date while its content stays, so that a new case or document does not redo the layouts
$(sort $(ECO2_TILE_FILES) $(ECO2_TOP_FILES)): $(ECO2_SRC)/patched ;

# synthesis of the patched tile, with the release's script and constraints: the netlist that equivalence
# compares the metal-only layout with
$(ECO2_TILE)/synth.v: $(ECO2_TILE_FILES) tools/synth.tcl tools/tools.mk constraints/track_tile.sdc
	@mkdir -p $(ECO2_TILE)
	SYNTH_TOP=track_tile SYNTH_FILES="$(ECO2_TILE_FILES)" SYNTH_SDC=constraints/track_tile.sdc SYNTH_OUT=$(ECO2_TILE) \
	SYNTH_THREADS=$(SYNTH_THREADS) $(call SYNTH_RUN,$(ECO2_TILE)) > $(ECO2_TILE)/synth.log 2>&1 \
	  || (tail -n 25 $(ECO2_TILE)/synth.log; exit 1)

# a router stage of ECO 2: level, stage script, build folder, extra environment, log suffix
define eco2_router
	@mkdir -p $(3)
	LEVEL=$(1) BUILD=$(3) SDC=constraints/$(1).sdc BLOCK_VIEWS=$(ECO2_TILE) $(4) $(ROUTER_RUN) flow/$(2).tcl \
	  > $(3)/$(2)$(5).log 2>&1 || (tail -n 25 $(3)/$(2)$(5).log; exit 1)
endef

ECO2_TILE_VIEWS := $(ECO2_TILE)/track_tile.lef $(ECO2_TILE)/track_tile_slow.lib $(ECO2_TILE)/track_tile_fast.lib \
  $(ECO2_TILE)/track_tile_typ.lib

.PHONY: eco2 eco2-tile

eco2: $(ECO2_TILE)/final.gds $(ECO2_TILE_VIEWS) $(ECO2_TILE)/scan_chains.txt $(ECO2_TOP)/final.gds $(ECO2_TOP)/scan_chains.txt
eco2-tile: $(ECO2_TILE)/final.gds $(ECO2_TILE_VIEWS)

# the metal-only stage on release 1.3's final tile, then its GDS and views
$(ECO2_TILE)/6_final.odb: $(SPARES_TILE)/6_final.odb eco/eco2/gates.txt flow/eco2_route.tcl \
    $(subst %,track_tile,$(STAGE_COMMON))
	$(call eco2_router,track_tile,eco2_route,$(ECO2_TILE),ECO2_START=$(SPARES_TILE) ECO2_GATES=eco/eco2/gates.txt)

$(ECO2_TILE)/final.gds: $(ECO2_TILE)/6_final.odb flow/stream_gds.py
	$(STREAM) --def $(ECO2_TILE)/6_final.def --gds $(CELL_GDS) --out $@ > $(ECO2_TILE)/stream.log 2>&1 \
	  || (cat $(ECO2_TILE)/stream.log; exit 1)

$(ECO2_TILE)/track_tile_slow.lib $(ECO2_TILE)/track_tile.lef: $(ECO2_TILE)/6_final.odb flow/final_views.tcl
	$(call eco2_router,track_tile,final_views,$(ECO2_TILE),VIEW_CORNER=slow TIMING_VIEW=1,_slow)
$(ECO2_TILE)/track_tile_fast.lib: $(ECO2_TILE)/6_final.odb flow/final_views.tcl
	$(call eco2_router,track_tile,final_views,$(ECO2_TILE),VIEW_CORNER=fast TIMING_VIEW=1,_fast)
$(ECO2_TILE)/track_tile_typ.lib: $(ECO2_TILE)/6_final.odb flow/final_views.tcl
	$(call eco2_router,track_tile,final_views,$(ECO2_TILE),VIEW_CORNER=typ TIMING_VIEW=1,_typ)

$(ECO2_TILE)/scan_chains.txt: $(ECO2_TILE)/6_final.odb flow/eco_chains.tcl
	$(call eco2_router,track_tile,eco_chains,$(ECO2_TILE),CHAINS_FROM=$< CHAINS_OUT=$(ECO2_TILE)/chains.txt \
	  CHAINS_SUMMARY=$@,_final)

# the top keeps release 1.3's checkpoint and takes the new tile's views and GDS
$(ECO2_TOP)/6_final.odb: $(SPARES_TOP)/6_final.odb $(ECO2_TILE_VIEWS) flow/eco2_top.tcl $(subst %,primula_enc,$(STAGE_COMMON))
	$(call eco2_router,primula_enc,eco2_top,$(ECO2_TOP),ECO_START=$(SPARES_TOP)/6_final.odb)

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/6_final.odb $(ECO2_TILE)/final.gds flow/stream_gds.py
	$(STREAM) --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --lef $(ECO2_TILE)/track_tile.lef --def $(ECO2_TOP)/6_final.def --gds $(ECO2_TILE)/final.gds --gds $(CELL_GDS) \
	  $(addprefix --gds ,$(SRAM_GDS)) --out $@ > $(ECO2_TOP)/stream.log 2>&1 || (cat $(ECO2_TOP)/stream.log; exit 1)

$(ECO2_TOP)/scan_chains.txt: $(SPARES_TOP)/scan_chains.txt
	@mkdir -p $(ECO2_TOP)
	cp $< $@
