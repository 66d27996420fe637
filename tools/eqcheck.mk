# eqcheck of the routed netlists against the RTL, included by tools.mk: make equiv | equiv-tile | equiv-top | equiv-bad

equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 900
EQUIV := build/equiv
EQUIV_TILE_NETLIST ?= build/track_tile/6_final.v
EQUIV_TOP_NETLIST ?= build/primula_enc/6_final.v

# the RTL of each level; an ECO gives its patched sources here, never as TILE_FILES, which the layouts depend on
EQUIV_TILE_FILES ?= $(TILE_FILES)
EQUIV_TOP_FILES ?= $(TOP_FILES)

# the netlists are written with the final checkpoints
EQUIV_TILE_LAYOUT := build/track_tile/6_final.odb
EQUIV_TOP_LAYOUT := build/primula_enc/6_final.odb

# slow views, as in synthesis
EQUIV_CELL_LIB = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_SRAM_LIBS = $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

equiv_clocks = $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(1))

EQUIV_RUN = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh

equiv_tile = EQUIV_FILES="$(EQUIV_TILE_FILES)" EQUIV_LIBS="$(EQUIV_CELL_LIB)" \
  EQUIV_CLOCKS="$(call equiv_clocks,designs/track_tile.json)" $(EQUIV_RUN) track_tile $(EQUIV_TILE_NETLIST)
equiv_top = EQUIV_FILES="$(EQUIV_TOP_FILES)" EQUIV_LIBS="$(EQUIV_CELL_LIB) $(EQUIV_SRAM_LIBS)" EQUIV_BLACKBOX=track_tile \
  EQUIV_CLOCKS="$(call equiv_clocks,design.json)" $(EQUIV_RUN) primula_enc $(EQUIV_TOP_NETLIST)

.PHONY: equiv equiv-tile equiv-top equiv-bad
.NOTPARALLEL: equiv

equiv: equiv-tile equiv-top equiv-bad

equiv-tile: $(EQUIV_TILE_LAYOUT)
	$(equiv_tile) $(EQUIV)/track_tile

equiv-top: $(EQUIV_TOP_LAYOUT)
	$(equiv_top) $(EQUIV)/primula_enc

# each level with one gate swapped must fail
equiv-bad: $(EQUIV_TILE_LAYOUT) $(EQUIV_TOP_LAYOUT)
	$(equiv_tile) $(EQUIV)/bad/track_tile broken
	$(equiv_top) $(EQUIV)/bad/primula_enc broken

.DEFAULT_GOAL := $(equiv_default_goal)
