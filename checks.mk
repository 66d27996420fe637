# the project's own checks beside sign-off, included by the Makefile

checks_default_goal := $(.DEFAULT_GOAL)

CHECKS := build/checks
CHECKS_TILE := build/track_tile
CHECKS_TOP := build/primula_enc
CHECKS_THREADS ?= 4
# the top's constraints for flat timing; a grade gives its own
CHECKS_SDC ?= constraints/primula_enc.sdc
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_PDK := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
CHECKS_LIBERTY := $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECKS_PDK)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(CHECKS_PDK)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# each level's routed netlist and parasitics once the router has written them, else its placed layout
# with parasitics estimated here
ROUTED_TILE_NETLIST ?= $(CHECKS_TILE)/6_final.v
ROUTED_TOP_NETLIST ?= $(CHECKS_TOP)/6_final.v
TILE_ROUTED := $(wildcard $(ROUTED_TILE_NETLIST))
TOP_ROUTED := $(wildcard $(ROUTED_TOP_NETLIST))

LAYOUT_TILE_NETLIST := $(if $(TILE_ROUTED),$(ROUTED_TILE_NETLIST),$(CHECKS)/track_tile.v)
LAYOUT_TOP_NETLIST := $(if $(TOP_ROUTED),$(ROUTED_TOP_NETLIST),$(CHECKS)/primula_enc.v)
tile_spef = $(if $(TILE_ROUTED),$(CHECKS_TILE)/6_final_$(1).spef,$(CHECKS)/track_tile.spef)
top_spef = $(if $(TOP_ROUTED),$(CHECKS_TOP)/6_final_$(1).spef,$(CHECKS)/primula_enc.spef)
FLAT_ESTIMATED := $(if $(TILE_ROUTED),,track_tile) $(if $(TOP_ROUTED),,primula_enc)
LAYOUT_ESTIMATES := $(if $(TILE_ROUTED),,$(CHECKS)/track_tile.v) $(if $(TOP_ROUTED),,$(CHECKS)/primula_enc.v)

LOOP_TILE_NETLIST ?= $(if $(TILE_ROUTED),$(ROUTED_TILE_NETLIST),$(CHECKS_TILE)/synth.v)
LOOP_TOP_NETLIST ?= $(if $(TOP_ROUTED),$(ROUTED_TOP_NETLIST),$(CHECKS_TOP)/synth.v)
SLICES_ROUTED_DEF ?= $(firstword $(wildcard $(CHECKS_TILE)/6_final.def $(CHECKS_TILE)/5_1_eco.def) $(CHECKS_TILE)/6_final.def)
SLICES_PLACED_DEF ?= $(CHECKS_TILE)/3_place.def

# sign-off reports of the two levels, for the drop of the hierarchy
IR_REPORTS ?= build/signoff
IR_TILE ?= track_tile
IR_TOP ?= primula_enc

.PHONY: checks check-table-loop check-flat-timing check-ir-sum check-scan-tile check-scan-top check-slices-moved

checks: check-table-loop check-flat-timing check-ir-sum check-scan-tile check-scan-top check-slices-moved

check-table-loop:
	python3 scripts/table_loop.py --tile-netlist $(LOOP_TILE_NETLIST) --top-netlist $(LOOP_TOP_NETLIST) \
	  --liberty $(CHECKS_LIBERTY) $(TABLE_LOOP_FLAGS)

# netlists and parasitics of the placed layouts
$(CHECKS)/track_tile.v $(CHECKS)/track_tile.spef &: $(wildcard $(CHECKS_TILE)/3_place.def) scripts/flat_timing_netlist.tcl
	@mkdir -p $(CHECKS)
	PLATFORM_DIR=$(CHECKS_PLATFORM) DEF=$(CHECKS_TILE)/3_place.def OUT=$(CHECKS)/track_tile BLOCK_LEFS= BLOCK_LIBS= \
	  openroad -no_init -threads $(CHECKS_THREADS) -exit scripts/flat_timing_netlist.tcl > $(CHECKS)/track_tile_netlist.log 2>&1 \
	  || (tail -n 5 $(CHECKS)/track_tile_netlist.log; exit 1)

$(CHECKS)/primula_enc.v $(CHECKS)/primula_enc.spef &: $(wildcard $(CHECKS_TOP)/3_place.def $(CHECKS_TILE)/track_tile.lef) \
    scripts/flat_timing_netlist.tcl
	@mkdir -p $(CHECKS)
	PLATFORM_DIR=$(CHECKS_PLATFORM) DEF=$(CHECKS_TOP)/3_place.def OUT=$(CHECKS)/primula_enc \
	  BLOCK_LEFS=$(CHECKS_TILE)/track_tile.lef BLOCK_LIBS=$(CHECKS_TILE)/track_tile_slow.lib \
	  openroad -no_init -threads $(CHECKS_THREADS) -exit scripts/flat_timing_netlist.tcl > $(CHECKS)/primula_enc_netlist.log 2>&1 \
	  || (tail -n 5 $(CHECKS)/primula_enc_netlist.log; exit 1)

# the verdict line is required as well as the exit status, so that a Tcl error never reads as a pass
check-flat-timing: $(LAYOUT_ESTIMATES)
	@mkdir -p $(CHECKS)
	FLAT_TOP_NETLIST=$(LAYOUT_TOP_NETLIST) FLAT_TILE_NETLIST=$(LAYOUT_TILE_NETLIST) \
	FLAT_TOP_SPEF_SLOW=$(call top_spef,slow) FLAT_TOP_SPEF_FAST=$(call top_spef,fast) \
	FLAT_TILE_SPEF_SLOW=$(call tile_spef,slow) FLAT_TILE_SPEF_FAST=$(call tile_spef,fast) \
	FLAT_SDC=$(CHECKS_SDC) FLAT_ESTIMATED="$(strip $(FLAT_ESTIMATED))" FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_REPORTS=$(CHECKS) FLAT_THREADS=$(CHECKS_THREADS) FLAT_CELL_LIB_DIR=$(CELL_LIB_DIR) \
	  sta -no_init -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing.log 2>&1; \
	  status=$$?; grep -E '^(  |parasitics|clocks|mode|corner|FLAT|Error)' $(CHECKS)/flat_timing.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(CHECKS)/flat_timing.log | grep -q '^FLAT TIMING PASS'

check-ir-sum:
	python3 scripts/ir_sum.py --reports $(IR_REPORTS) --tile $(IR_TILE) --top $(IR_TOP)

check-scan-tile: $(if $(TILE_ROUTED),,$(LAYOUT_TILE_NETLIST))
	python3 scripts/scan_shift.py --level track_tile --netlist $(LAYOUT_TILE_NETLIST) \
	  --chains $(CHECKS_TILE)/scan_chains.txt --work $(CHECKS)/scan --threads $(CHECKS_THREADS)

check-scan-top: $(LAYOUT_ESTIMATES)
	python3 scripts/scan_shift.py --level primula_enc --netlist $(LAYOUT_TOP_NETLIST) \
	  --chains $(CHECKS_TOP)/scan_chains.txt --tile-netlist $(LAYOUT_TILE_NETLIST) \
	  --tile-chains $(CHECKS_TILE)/scan_chains.txt --work $(CHECKS)/scan --threads $(CHECKS_THREADS)

check-slices-moved:
	python3 scripts/check_slices_moved.py --placed $(SLICES_PLACED_DEF) --routed $(SLICES_ROUTED_DEF)

.DEFAULT_GOAL := $(checks_default_goal)
