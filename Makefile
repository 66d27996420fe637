include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
# standard cells are timed with the kit's own Liberty, revision 0.1.4; release 1.0 read the platform's copy, 0.1.3
CELL_LIB_DIR ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export PLATFORM_DIR PDK_ROOT CELL_LIB_DIR

BUILD_ROOT := build
# file lists from the design files, else the package first and the rest of rtl/
json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_FILES := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
TILE_FILES := $(if $(wildcard designs/track_tile.json),$(call json_files,designs/track_tile.json),$(RTL_FILES))
TOP_FILES := $(if $(wildcard design.json),$(call json_files,design.json),$(RTL_FILES))

TILE := $(BUILD_ROOT)/track_tile
TOP := $(BUILD_ROOT)/primula_enc
TILE_VIEWS := $(TILE)/track_tile.lef $(TILE)/track_tile_slow.lib $(TILE)/track_tile_fast.lib $(TILE)/track_tile_typ.lib

# a router stage: level, stage script, then extra environment
define router
	@mkdir -p $(BUILD_ROOT)/$(1)
	LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) NETLIST=$(BUILD_ROOT)/$(1)/synth.v SDC=constraints/$(1).sdc \
	BLOCK_VIEWS=$(TILE) $(3) $(ROUTER_RUN) flow/$(2).tcl > $(BUILD_ROOT)/$(1)/$(2)$(4).log 2>&1 \
	  || (tail -n 25 $(BUILD_ROOT)/$(1)/$(2)$(4).log; exit 1)
endef

.SECONDARY:
.DELETE_ON_ERROR:

.PHONY: tile-synth tile-floorplan tile-place tile-views top-synth top-floorplan top-place \
        check-tile check-top check-bad early-tile early-top flow-ci pictures record clean-tile clean-top

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/2_3_pdn.odb
tile-place: $(TILE)/3_place.odb
tile-views: $(TILE_VIEWS)
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_3_pdn.odb
top-place: $(TOP)/3_place.odb

# synthesis: the tile on its own, the top with the tile as a black box
$(TILE)/synth.v: $(TILE_FILES) tools/synth.tcl tools/tools.mk constraints/track_tile.sdc
	@test -n "$(TILE_FILES)" || (echo "no RTL file list for track_tile"; exit 1)
	@mkdir -p $(TILE)
	SYNTH_TOP=track_tile SYNTH_FILES="$(TILE_FILES)" SYNTH_SDC=constraints/track_tile.sdc SYNTH_OUT=$(TILE) \
	SYNTH_THREADS=$(SYNTH_THREADS) $(call SYNTH_RUN,$(TILE)) > $(TILE)/synth.log 2>&1 || (tail -n 25 $(TILE)/synth.log; exit 1)

$(TOP)/synth.v: $(TOP_FILES) tools/synth.tcl tools/tools.mk constraints/primula_enc.sdc
	@test -n "$(TOP_FILES)" || (echo "no RTL file list for primula_enc"; exit 1)
	@mkdir -p $(TOP)
	SYNTH_TOP=primula_enc SYNTH_FILES="$(TOP_FILES)" SYNTH_SDC=constraints/primula_enc.sdc SYNTH_OUT=$(TOP) \
	SYNTH_BLACKBOX=track_tile SYNTH_THREADS=$(SYNTH_THREADS) $(call SYNTH_RUN,$(TOP)) > $(TOP)/synth.log 2>&1 \
	  || (tail -n 25 $(TOP)/synth.log; exit 1)

# floorplan, scan swap and power grid
COMMON := flow/setup.tcl flow/slices.tcl tools/tools.mk
$(BUILD_ROOT)/%/2_1_floorplan.odb: $(BUILD_ROOT)/%/synth.v flow/floorplan.tcl flow/%.tcl constraints/%.sdc $(COMMON)
	$(call router,$*,floorplan)
$(TOP)/2_1_floorplan.odb: $(TILE_VIEWS)

$(BUILD_ROOT)/%/2_2_scan.odb: $(BUILD_ROOT)/%/2_1_floorplan.odb flow/scan_swap.tcl
	$(call router,$*,scan_swap)

$(BUILD_ROOT)/%/2_3_pdn.odb: $(BUILD_ROOT)/%/2_2_scan.odb flow/pdn.tcl
	$(call router,$*,pdn)

# placement: global, scan stitch, slice registers, global again, detailed, repair
$(BUILD_ROOT)/%/3_place.odb: $(BUILD_ROOT)/%/2_3_pdn.odb flow/place.tcl flow/scan_stitch.tcl
	$(call router,$*,place)

# pictures of the placed layouts
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
pictures: $(TILE)/reports/place.png $(TOP)/reports/place.png
$(BUILD_ROOT)/%/reports/place.png: $(BUILD_ROOT)/%/3_place.odb scripts/picture.tcl
	LEFS="$(PICTURE_LEFS) $(TILE)/track_tile.lef" DEF=$(BUILD_ROOT)/$*/3_place.def IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init scripts/picture.tcl > $(BUILD_ROOT)/$*/picture.log 2>&1

# own checks of floorplan, scan and slices on the placed design; cell area grew from placement to routing
# by 5% in the tile's core and 9% in the top's band in run R37
TILE_PLACE_GROWTH := 1.05
TOP_PLACE_GROWTH := 1.09
check-tile: $(TILE)/3_place.odb
	python3 scripts/check_floorplan.py --level track_tile --def $(TILE)/3_place.def --place-growth $(TILE_PLACE_GROWTH)
check-top: $(TOP)/3_place.odb
	python3 scripts/check_floorplan.py --level primula_enc --def $(TOP)/3_place.def --block-lef $(TILE)/track_tile.lef \
	  --place-growth $(TOP_PLACE_GROWTH)

# the same checks on the routed layouts, with utilization held within one point
check-routed:
	python3 scripts/check_floorplan.py --level track_tile --routed --def $(TILE)/6_final.def --reference $(TILE)/3_place.def
	python3 scripts/check_floorplan.py --level primula_enc --routed --def $(TOP)/6_final.def --block-lef $(TILE)/track_tile.lef

# sign-off's early checks of constraints on the placed layouts
early-tile: $(TILE)/3_place.odb
	$(SIGNOFF) run signoff/track_tile.toml --early $(TILE)/3_place.def
early-top: $(TOP)/3_place.odb
	$(SIGNOFF) run signoff/primula_enc.toml --early $(TOP)/3_place.def

# the same check on copies broken on purpose must fail
check-bad: $(TILE)/3_place.odb $(TOP)/3_place.odb
	python3 scripts/break_layout.py $(TILE)/3_place.def $(TOP)/3_place.def $(TILE)/track_tile.lef \
	  $(TILE_PLACE_GROWTH) $(TOP_PLACE_GROWTH)

flow-ci: check-tile check-top check-bad early-tile early-top

# a row for each level and stage in runs/runs.csv: make record RUN=R22
record: $(TILE)/3_place.odb $(TOP)/3_place.odb
	@test -n "$(RUN)" || (echo "name the run: make record RUN=..."; exit 1)
	python3 scripts/record_run.py $(RUN)

clean-tile:
	rm -rf $(TILE)
clean-top:
	rm -rf $(TOP)

# continuous integration: the function checks of both levels, then the flow and its checks
SIGNOFF_CI := build/signoff_ci
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
ci-function:
	$(SIGNOFF) run signoff/track_tile.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_CI)/track_tile
	$(SIGNOFF) run signoff/primula_enc.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_CI)/primula_enc

# own checks on the routed netlists and the four-state run; a second make call, because the checks pick
# the routed netlists only where they exist when make reads its files
ci-checks:
	$(MAKE) check-table-loop check-scan-tile check-scan-top check-slices-moved
	$(MAKE) -f tools/sim.mk xcheck

ci: ci-function flow-ci ci-route equiv ci-checks ci-eco1 ci-spares ci-eco2 ci-lp ci-hs mends-checks ci-eco3

.PHONY: ci ci-function ci-checks

-include checks.mk
-include backend.mk
-include eco.mk
-include spares.mk
-include eco2.mk
-include lp.mk
-include lp_checks.mk
-include hs.mk
-include mends.mk
-include eco3.mk
-include handoff.mk
