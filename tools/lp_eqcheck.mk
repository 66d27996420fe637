# eqcheck of the release 2.0 netlists against release 1.4's RTL, included by tools.mk for lp_checks.mk

LP_EQUIV_THREADS ?= 4
LP_EQUIV_BUDGET_S ?= 900

LP_EQUIV_RUN = EQUIV_THREADS=$(LP_EQUIV_THREADS) EQUIV_BUDGET_S=$(LP_EQUIV_BUDGET_S) \
  LP_CHANGED=$(LP_EQUIV_CHANGED) tools/lp_equiv.sh

lp_equiv_tile = EQUIV_FILES="$(LP_EQUIV_TILE_FILES)" EQUIV_LIBS="$(EQUIV_CELL_LIB)" \
  EQUIV_CLOCKS="$(call equiv_clocks,designs/track_tile.json)" $(LP_EQUIV_RUN) track_tile
lp_equiv_top = EQUIV_FILES="$(LP_EQUIV_TOP_FILES)" EQUIV_LIBS="$(EQUIV_CELL_LIB) $(EQUIV_SRAM_LIBS)" \
  EQUIV_BLACKBOX=track_tile \
  EQUIV_CLOCKS="$(call equiv_clocks,design.json)" $(LP_EQUIV_RUN) primula_enc

LP_EQUIV_TILE_CHECK = $(lp_equiv_tile) $(LP_EQUIV_TILE_NETLIST) $(LP_EQUIV)/track_tile
LP_EQUIV_TOP_CHECK = $(lp_equiv_top) $(LP_EQUIV_TOP_NETLIST) $(LP_EQUIV)/primula_enc
LP_EQUIV_TILE_BAD = LP_BAD_GATE=$(LP_BAD_TILE_GATE) $(lp_equiv_tile) $(LP_EQUIV_TILE_NETLIST) $(LP_EQUIV)/bad/track_tile no_enable
LP_EQUIV_TOP_BAD = LP_BAD_GATE=$(LP_BAD_TOP_GATE) $(lp_equiv_top) $(LP_EQUIV_TOP_NETLIST) $(LP_EQUIV)/bad/primula_enc no_enable
