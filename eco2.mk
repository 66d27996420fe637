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

eco2: $(ECO2_SRC)/patched $(ECO2_TILE)/synth.v $(ECO2_TILE)/final.gds $(ECO2_TILE_VIEWS) $(ECO2_TILE)/scan_chains.txt \
  $(ECO2_TOP)/final.gds $(ECO2_TOP)/scan_chains.txt
eco2-tile: $(ECO2_TILE)/final.gds $(ECO2_TILE_VIEWS)

# the metal-only stage on release 1.3's final tile: the spares rewired, the changed nets routed with every other
# wire held, the two DEFs spliced, then the final checkpoint, its GDS and views
$(ECO2_TILE)/eco2_edit.def: $(SPARES_TILE)/6_final.odb eco/eco2/gates.txt flow/eco2_edit.tcl \
    $(subst %,track_tile,$(STAGE_COMMON))
	$(call eco2_router,track_tile,eco2_edit,$(ECO2_TILE),ECO2_START=$(SPARES_TILE) ECO2_GATES=eco/eco2/gates.txt)

# rounds of the router with every other wire held; a round that leaves markers frees the held nets beside them,
# starting from the nets that earlier rounds freed (eco/eco2/freed_nets.txt, a copy of the stage's list)
ECO2_WIRE_ROUNDS := 1 2 3 4 5
$(ECO2_TILE)/eco2_wires.def: $(ECO2_TILE)/eco2_edit.def flow/eco2_wires.tcl eco/eco2/freed_nets.txt
	cp eco/eco2/freed_nets.txt $(ECO2_TILE)/eco2_freed_nets.txt
	rm -f $(ECO2_TILE)/eco2_wires_*.log
	for round in $(ECO2_WIRE_ROUNDS); do \
	  if LEVEL=track_tile BUILD=$(ECO2_TILE) SDC=constraints/track_tile.sdc $(ROUTER_RUN) flow/eco2_wires.tcl \
	    > $(ECO2_TILE)/eco2_wires_$$round.log 2>&1; then exit 0; fi; \
	  grep -q '^eco2 wires: freeing' $(ECO2_TILE)/eco2_wires_$$round.log \
	    || { tail -n 25 $(ECO2_TILE)/eco2_wires_$$round.log; exit 1; }; \
	done; echo "eco2 wires: markers remain after $(words $(ECO2_WIRE_ROUNDS)) rounds"; exit 1

$(ECO2_TILE)/eco2_spliced.def: $(ECO2_TILE)/eco2_wires.def scripts/splice_nets.py
	python3 scripts/splice_nets.py --edit $(ECO2_TILE)/eco2_edit.def --wires $(ECO2_TILE)/eco2_wires.def \
	  --nets $(ECO2_TILE)/eco2_route_nets.txt --freed $(ECO2_TILE)/eco2_freed_nets.txt --out $@ \
	  --rewired $(ECO2_TILE)/eco2_rewired_nets.txt

$(ECO2_TILE)/6_final.odb: $(ECO2_TILE)/eco2_spliced.def flow/eco2_final.tcl
	$(call eco2_router,track_tile,eco2_final,$(ECO2_TILE),)

$(ECO2_TILE)/final.gds: $(ECO2_TILE)/6_final.odb flow/stream_gds.py
	$(STREAM) --def $(ECO2_TILE)/6_final.def --gds $(CELL_GDS) --out $@ > $(ECO2_TILE)/stream.log 2>&1 \
	  || (cat $(ECO2_TILE)/stream.log; exit 1)

$(ECO2_TILE)/track_tile_slow.lib $(ECO2_TILE)/track_tile.lef &: $(ECO2_TILE)/6_final.odb flow/final_views.tcl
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

# the spares after ECO 2: the used ones drive logic, the rest stay tied; the spares left leave cells beyond the
# reach of these functions (doc/plan.rst, ECO 2), which are listed short, and the limits stay
ECO2_SPARES_LEFT := --groups 40 --count reg=5,cplx=34,simple=34,mux=9,inv=9,buf=12 --group-reach 150 --function-reach 300
ECO2_SPARES_SHORT := group,reg,cplx,simple,mux,inv
ECO2_CHECK_SPARES = python3 scripts/check_spares.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ECO2_SPARES_LEFT) \
  --used eco/eco2/gates.txt --short $(ECO2_SPARES_SHORT)

# the configuration's [frozen] except list against the nets that the stage changed, and on a list with one
# more net, which must fail
ECO2_CHECK_FROZEN = python3 scripts/check_frozen_except.py --config signoff/track_tile_eco2.toml \
  --nets $(ECO2_TILE)/eco2_changed_nets.txt --nets $(ECO2_TILE)/eco2_rewired_nets.txt --pattern 'eco2_*'
eco2-frozen-bad: $(ECO2_TILE)/6_final.odb
	@mkdir -p $(ECO2)/bad
	echo u_config.off_sin > $(ECO2)/bad/extra_net.txt
	! $(ECO2_CHECK_FROZEN) --nets $(ECO2)/bad/extra_net.txt > $(ECO2)/bad/frozen_except.log 2>&1
	grep -q 'FAIL u_config.off_sin changed but is not listed' $(ECO2)/bad/frozen_except.log

# the mask list: release 1.3's tile GDS against ECO 2's, layer by layer
$(ECO2)/mask_list.txt: $(SPARES_TILE)/final.gds $(ECO2_TILE)/final.gds scripts/mask_list.py
	$(PYTHON_EXE) scripts/mask_list.py $(SPARES_TILE)/final.gds $(ECO2_TILE)/final.gds > $@.new 2>&1 \
	  || (cat $@.new; rm -f $@.new; exit 1)
	mv $@.new $@

# the mask list must fail on a copy with one cell moved, and pass a file against itself
eco2-masks-bad: $(SPARES_TILE)/final.gds scripts/mask_list.py scripts/move_cell.py
	@mkdir -p $(ECO2)/masks
	$(PYTHON_EXE) scripts/move_cell.py $(SPARES_TILE)/final.gds --instance spare_g03_reg_0 --out $(ECO2)/masks/moved_cell.gds
	! $(PYTHON_EXE) scripts/mask_list.py $(SPARES_TILE)/final.gds $(ECO2)/masks/moved_cell.gds > $(ECO2)/masks/moved_cell.log 2>&1
	grep -q 'FAIL Activ.drawing' $(ECO2)/masks/moved_cell.log
	$(PYTHON_EXE) scripts/mask_list.py $(SPARES_TILE)/final.gds $(SPARES_TILE)/final.gds > $(ECO2)/masks/same.log 2>&1
	grep -qx 'mask list: none' $(ECO2)/masks/same.log
	@echo "mask list fails on the moved cell"

# the router stage's own check on the spare and ECO 2 levels, with the reports of the routers that laid their
# wires; the ECO 2 top's wires are release 1.3's
eco2-route-checks: $(ECO2_TILE)/6_final.odb $(ECO2_TOP)/6_final.odb $(SPARES_TILE)/6_final.odb $(SPARES_TOP)/6_final.odb
	$(call spares_router,track_tile,check_route,$(SPARES_TILE),CHECK_STAGE=6_final \
	  CHECK_DRC_REPORT=$(SPARES_TILE)/reports/spares_drc.rpt,)
	$(call spares_router,primula_enc,check_route,$(SPARES_TOP),CHECK_STAGE=6_final \
	  CHECK_DRC_REPORT=$(SPARES_TOP)/reports/spares_drc.rpt,)
	$(call eco2_router,track_tile,check_route,$(ECO2_TILE),CHECK_STAGE=6_final \
	  CHECK_DRC_REPORT=$(ECO2_TILE)/reports/eco2_final_drc.rpt,)
	$(call eco2_router,primula_enc,check_route,$(ECO2_TOP),CHECK_STAGE=6_final \
	  CHECK_DRC_REPORT=$(SPARES_TOP)/reports/spares_drc.rpt,)
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(SPARES_TILE)/check_route.log \
	  $(SPARES_TOP)/check_route.log $(ECO2_TILE)/check_route.log $(ECO2_TOP)/check_route.log

eco2-equiv: $(ECO2_TILE)/6_final.odb $(ECO2_TOP)/6_final.odb $(ECO2_SRC)/patched
	$(MAKE) equiv-tile EQUIV_TILE_FILES="$(ECO2_TILE_FILES)" EQUIV_TILE_NETLIST=$(ECO2_TILE)/6_final.v \
	  EQUIV_TILE_LAYOUT=$(ECO2_TILE)/6_final.odb EQUIV=$(ECO2)/equiv
	$(MAKE) equiv-top EQUIV_TOP_FILES="$(ECO2_TOP_FILES)" EQUIV_TOP_NETLIST=$(ECO2_TOP)/6_final.v \
	  EQUIV_TOP_LAYOUT=$(ECO2_TOP)/6_final.odb EQUIV=$(ECO2)/equiv

# own checks on the ECO 2 hierarchy: the top's layout and netlist unchanged since release 1.3, the spares, the
# mask list, the routed layouts against the floorplan, the release checks with ECO 2's netlists, parasitics and
# sign-off reports and the table loop held to 13, the router's own checks, then equivalence with the patched
# RTL and the four-state run
eco2-checks: $(ECO2_TILE)/6_final.odb $(ECO2_TOP)/6_final.odb $(ECO2_TILE)/track_tile.lef $(ECO2)/mask_list.txt
	cmp $(SPARES_TOP)/6_final.def $(ECO2_TOP)/6_final.def
	cmp $(SPARES_TOP)/6_final.v $(ECO2_TOP)/6_final.v
	$(ECO2_CHECK_FROZEN)
	$(MAKE) eco2-frozen-bad
	$(ECO2_CHECK_SPARES) --def $(ECO2_TILE)/6_final.def
	cat $(ECO2)/mask_list.txt
	$(MAKE) eco2-masks-bad
	python3 scripts/check_floorplan.py --level track_tile --routed --def $(ECO2_TILE)/6_final.def --reference $(TILE)/3_place.def
	python3 scripts/check_floorplan.py --level primula_enc --routed --def $(ECO2_TOP)/6_final.def \
	  --block-lef $(ECO2_TILE)/track_tile.lef
	$(MAKE) -k checks CHECKS=$(ECO2)/checks CHECKS_TILE=$(ECO2_TILE) CHECKS_TOP=$(ECO2_TOP) \
	  SLICES_PLACED_DEF=$(TILE)/3_place.def IR_TILE=track_tile_eco2 IR_TOP=primula_enc_eco2 TABLE_LOOP_FLAGS="--expect 13"
	$(MAKE) eco2-route-checks eco2-equiv
	$(MAKE) -f tools/sim.mk xcheck SIM_DIR=$(ECO2)/tb SIM_RTL="$(ECO2_TOP_FILES)"

.PHONY: eco2-masks-bad eco2-frozen-bad eco2-route-checks eco2-equiv eco2-checks

# every case written again by the patched model into a scratch folder: the locked cases, ECO 1's lms_speed and
# live_resets must come out byte-equal, and fault_latch equal to the patch's vectors
eco2-cases: $(ECO2_SRC)/patched
	rm -rf $(ECO2)/cases
	mkdir -p $(ECO2)/cases/tests/cases
	cp -r $(ECO2_SRC)/model $(ECO2)/cases/
	python3 $(ECO2)/cases/model/gen_cases.py > $(ECO2)/cases/gen_cases.log 2>&1 || (tail -n 20 $(ECO2)/cases/gen_cases.log; exit 1)
	python3 $(ECO2)/cases/model/gen_reset_cases.py live_resets > $(ECO2)/cases/gen_reset_cases.log 2>&1 \
	  || (tail -n 20 $(ECO2)/cases/gen_reset_cases.log; exit 1)
	python3 $(ECO2)/cases/model/gen_fault_cases.py fault_latch > $(ECO2)/cases/gen_fault_cases.log 2>&1 \
	  || (tail -n 20 $(ECO2)/cases/gen_fault_cases.log; exit 1)
	for case in $(notdir $(wildcard tests/cases/*)); do diff -r $(ECO2)/cases/tests/cases/$$case tests/cases/$$case || exit 1; done
	diff -r $(ECO2)/cases/tests/cases/lms_speed $(ECO1_SRC)/tests/cases/lms_speed
	diff -r $(ECO2)/cases/tests/cases/fault_latch $(ECO2_SRC)/tests/cases/fault_latch
	@echo "every case regenerates equal under ECO 2's model"

.PHONY: eco2-cases

# CI: the ECO 2 bench of both levels with fault_latch, beside the tile's stage on release 1.3's routed tile, then
# its frozen check against the stage's list of changed nets and the spare check; the GDS, views, the top's stage,
# sign-off, the mask list, case regeneration and the own checks of the hierarchy are left to make signoff
ECO2_CI_CHECKS := lock,design,bench,coverage
ci-eco2-bench-tile: $(ECO2_SRC)/patched
	$(SIGNOFF) run signoff/track_tile_eco2.toml --only $(ECO2_CI_CHECKS) --out $(SIGNOFF_CI)/track_tile_eco2
ci-eco2-bench-top: $(ECO2_SRC)/patched
	$(SIGNOFF) run signoff/primula_enc_eco2.toml --only $(ECO2_CI_CHECKS) --out $(SIGNOFF_CI)/primula_enc_eco2
ci-eco2: $(ECO2_SRC)/patched
	$(MAKE) -j3 ci-eco2-bench-tile ci-eco2-bench-top $(ECO2_TILE)/6_final.odb
	$(SIGNOFF) run signoff/track_tile_eco2.toml --only frozen --out $(SIGNOFF_CI)/track_tile_eco2_frozen
	$(ECO2_CHECK_FROZEN)
	$(ECO2_CHECK_SPARES) --def $(ECO2_TILE)/6_final.def

.PHONY: ci-eco2 ci-eco2-bench-tile ci-eco2-bench-top

# picture of the ECO 2 tile: the used spares labelled with their gates, the new nets highlighted
doc/track_tile_eco2.png: $(ECO2_TILE)/6_final.odb flow/eco2_picture.tcl eco/eco2/gates.txt
	LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" DEF=$(ECO2_TILE)/6_final.def \
	  GATES=eco/eco2/gates.txt IMAGE=$@ RESOLUTION=0.9 LABEL_SIZE=12 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init flow/eco2_picture.tcl > $(ECO2_TILE)/picture.log 2>&1 || (tail -n 5 $(ECO2_TILE)/picture.log; exit 1)
