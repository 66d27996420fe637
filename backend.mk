ROUTER_SETTINGS ?= tools/router_settings.tcl
export ROUTER_SETTINGS

STAGE_COMMON := flow/setup.tcl flow/metrics.tcl flow/extract.tcl flow/%.tcl constraints/%.sdc $(ROUTER_SETTINGS)

.PHONY: tile-cts tile-route tile-final top-cts top-route top-final handoff ci-route signoff signoff-all

tile-cts: $(TILE)/4_cts.odb
top-cts: $(TOP)/4_cts.odb

$(BUILD_ROOT)/%/4_cts.odb: $(BUILD_ROOT)/%/3_place.odb flow/cts.tcl $(STAGE_COMMON)
	$(call router,$*,cts)

tile-route: $(TILE)/5_route.odb
top-route: $(TOP)/5_route.odb

$(BUILD_ROOT)/%/5_route.odb: $(BUILD_ROOT)/%/4_cts.odb flow/route.tcl $(STAGE_COMMON)
	$(call router,$*,route)

tile-final: $(TILE)/final.gds
top-final: $(TOP)/final.gds

# flat timing of the routed top with the routed tile gives each tile entry its clock trim
$(TOP)/clock_trim.txt: $(TOP)/5_route.odb $(TILE)/6_final.odb flow/clock_trim.tcl
	$(call router,primula_enc,clock_trim,TRIM_FROM=5_route)

# the top's grid and tile entries need an ECO on the routed database before the final stage
$(TOP)/5_1_eco.odb: $(TOP)/5_route.odb $(TOP)/clock_trim.txt flow/eco.tcl $(subst %,primula_enc,$(STAGE_COMMON))
	$(call router,primula_enc,eco)

# the tile's setup is repaired on its extracted route
$(TILE)/5_1_eco.odb: $(TILE)/5_route.odb flow/eco.tcl $(subst %,track_tile,$(STAGE_COMMON))
	$(call router,track_tile,eco)

$(TILE)/6_final.odb: $(TILE)/5_1_eco.odb flow/final.tcl $(subst %,track_tile,$(STAGE_COMMON))
	$(call router,track_tile,final,FINAL_FROM=5_1_eco)
$(TOP)/6_final.odb: $(TOP)/5_1_eco.odb flow/final.tcl $(subst %,primula_enc,$(STAGE_COMMON))
	$(call router,primula_enc,final,FINAL_FROM=5_1_eco)

# GDS from the final DEF, cells and SRAMs from the kit, the tile from its own stream
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
STREAM = python3 flow/stream_gds.py --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_'

$(TILE)/final.gds: $(TILE)/6_final.odb flow/stream_gds.py
	$(STREAM) --def $(TILE)/6_final.def --gds $(CELL_GDS) --out $@ > $(TILE)/stream.log 2>&1 || (cat $(TILE)/stream.log; exit 1)

$(TOP)/final.gds: $(TOP)/6_final.odb $(TILE)/final.gds flow/stream_gds.py
	$(STREAM) --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --lef $(TILE)/track_tile.lef --def $(TOP)/6_final.def --gds $(TILE)/final.gds --gds $(CELL_GDS) $(addprefix --gds ,$(SRAM_GDS)) \
	  --out $@ > $(TOP)/stream.log 2>&1 || (cat $(TOP)/stream.log; exit 1)

# the tile's views come from the routed tile, one corner per session, and the top places against them
$(TILE)/track_tile_slow.lib $(TILE)/track_tile.lef &: $(TILE)/6_final.odb flow/final_views.tcl
	$(call router,track_tile,final_views,VIEW_CORNER=slow TIMING_VIEW=1,_slow)
$(TILE)/track_tile_fast.lib: $(TILE)/6_final.odb flow/final_views.tcl
	$(call router,track_tile,final_views,VIEW_CORNER=fast TIMING_VIEW=1,_fast)
$(TILE)/track_tile_typ.lib: $(TILE)/6_final.odb flow/final_views.tcl
	$(call router,track_tile,final_views,VIEW_CORNER=typ TIMING_VIEW=1,_typ)

# routed layouts for CI: the tile's route and the top's ECO, each with its own check, and constraints
# that match nothing caught in the log
ci-route: $(TILE)/5_1_eco.odb $(TOP)/5_1_eco.odb
	$(call router,track_tile,check_route,CHECK_STAGE=5_1_eco,)
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(TILE)/check_route.log
	$(call router,primula_enc,check_route,CHECK_STAGE=5_1_eco,)
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(TOP)/check_route.log

# the releases that carry the mended RTL: 2.1 (155 MHz) and 3.1 (170 MHz), and 1.5, ECO 3 in metal on release
# 1.4's top. Release 1.4's levels, whose outlines and pins all keep, each grade's two levels from synthesis with
# their spares, ECO 3 on release 1.4's top, sign-off of the _lp and the _170 configurations and of release 1.4's
# tile and the ECO 3 top, tile before top, then the own checks of the three hierarchies and the regeneration of
# the grades' cases; SIGNOFF_FLAGS=--record writes the figures of a run that moves them to runs/signoff.csv
signoff: eco2 lp hs eco3
	$(SIGNOFF) run signoff/track_tile_lp.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/primula_enc_lp.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/track_tile_170.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/primula_enc_170.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/track_tile_eco2.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/primula_enc_eco3.toml $(SIGNOFF_FLAGS)
	$(MAKE) lp-checks lp-cases hs-checks hs-cases eco3-checks

# every release's configurations, 1.1, 1.2 (ECO 1), 1.3 (spares), 1.4 (ECO 2), 1.5 (ECO 3), 2.1 and 3.1, and the
# own checks of each hierarchy
signoff-all: $(TILE)/final.gds $(TILE_VIEWS) $(TOP)/final.gds eco1 spares eco2 eco3 lp hs
	$(SIGNOFF) run signoff/track_tile.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/primula_enc.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/track_tile_eco1.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/primula_enc_eco1.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/track_tile_spares.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/primula_enc_spares.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/track_tile_eco2.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/primula_enc_eco2.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/primula_enc_eco3.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/track_tile_lp.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/primula_enc_lp.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/track_tile_170.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/primula_enc_170.toml $(SIGNOFF_FLAGS)
	$(MAKE) -k check-routed checks
	$(MAKE) -f tools/sim.mk xcheck
	$(MAKE) eco1-checks
	$(MAKE) spares-checks check-reset-case
	$(MAKE) eco2-checks eco2-cases
	$(MAKE) eco3-checks
	$(MAKE) lp-checks lp-cases
	$(MAKE) hs-checks hs-cases

# picture of the routed top for the documents
doc/primula_enc.png: $(TOP)/6_final.def flow/top_picture.tcl
	LEFS="$(PICTURE_LEFS) $(TILE)/track_tile.lef" DEF=$(TOP)/6_final.def IMAGE=$@ RESOLUTION=3 \
	QT_QPA_PLATFORM=offscreen openroad -no_init flow/top_picture.tcl > $(TOP)/top_picture.log 2>&1
