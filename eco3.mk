# ECO 3 on release 1.4's routed top, made in metal only on its spare cells, included by the Makefile after
# mends.mk: make eco3

ECO3 := $(BUILD_ROOT)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_TOP := $(ECO3)/primula_enc
ECO3_PATCHES := eco/mends/rtl_14.patch eco/mends/model_tests.patch
ECO3_TOP_FILES := $(addprefix $(ECO3_SRC)/,$(TOP_FILES))

.PHONY: eco3 eco3-src

eco3-src: $(ECO3_SRC)/patched

# release 1.4's sources with the mends' RTL, model and cases
$(ECO3_SRC)/patched: $(ECO2_SRC)/patched $(ECO3_PATCHES) scripts/eco_design.py
	rm -rf $(ECO3)/src.new
	mkdir -p $(ECO3)/src.new
	tar -cf - -C $(ECO2_SRC) --exclude ./patched . | tar -xf - -C $(ECO3)/src.new
	for patch in $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3)/src.new < $$patch || exit 1; done
	mkdir -p $(ECO3_SRC)
	rsync -rc --delete --exclude /patched $(ECO3)/src.new/ $(ECO3_SRC)/
	rm -rf $(ECO3)/src.new
	python3 scripts/eco_design.py $(ECO3_SRC)/designs/track_tile.json $(ECO3_SRC) $(ECO3)/track_tile.json
	python3 scripts/eco_design.py $(ECO3_SRC)/design.json $(ECO3_SRC) $(ECO3)/primula_enc.json
	touch $@

$(sort $(ECO3_TOP_FILES)): $(ECO3_SRC)/patched ;

# a router stage of ECO 3 on the top, with release 1.4's tile views: stage script, extra environment, log suffix
define eco3_router
	@mkdir -p $(ECO3_TOP)
	LEVEL=primula_enc BUILD=$(ECO3_TOP) SDC=constraints/primula_enc.sdc BLOCK_VIEWS=$(ECO2_TILE) $(2) $(ROUTER_RUN) \
	  flow/$(1).tcl > $(ECO3_TOP)/$(1)$(3).log 2>&1 || (tail -n 25 $(ECO3_TOP)/$(1)$(3).log; exit 1)
endef

eco3: $(ECO3_SRC)/patched $(ECO3_TOP)/synth.v $(ECO3_TOP)/final.gds $(ECO3_TOP)/scan_chains.txt

# the change as connections on release 1.4's top: the gate list on spares and the core reset tree split
$(ECO3_TOP)/plan.txt: $(ECO2_TOP)/6_final.odb eco/eco3/gates.txt eco/eco3/edge_registers.txt scripts/eco3_plan.py
	@mkdir -p $(ECO3_TOP)
	python3 scripts/eco3_plan.py --netlist $(ECO2_TOP)/6_final.v --def $(ECO2_TOP)/6_final.def \
	  --gates eco/eco3/gates.txt --edge eco/eco3/edge_registers.txt --out $@.new --report $(ECO3_TOP)/mapping.txt \
	  > $(ECO3_TOP)/plan.log 2>&1 || (tail -n 30 $(ECO3_TOP)/plan.log; exit 1)
	mv $@.new $@

$(ECO3_TOP)/eco3_edit.def: $(ECO3_TOP)/plan.txt flow/eco3_edit.tcl flow/eco3_apply.tcl
	$(call eco3_router,eco3_edit,ECO3_START=$(ECO2_TOP) ECO3_PLAN=$(ECO3_TOP)/plan.txt,)

# the edit and its routes in one session of the router, on release 1.4's final top
$(ECO3_TOP)/eco3_route.def: $(ECO3_TOP)/plan.txt flow/eco3_route.tcl flow/eco3_apply.tcl
	$(call eco3_router,eco3_route,ECO3_START=$(ECO2_TOP) ECO3_PLAN=$(ECO3_TOP)/plan.txt,)

# the release nets whose wiring differs from release 1.4's; the new nets are eco3_*
$(ECO3_TOP)/eco3_rewired_nets.txt: $(ECO3_TOP)/eco3_route.def scripts/changed_wiring.py
	python3 scripts/changed_wiring.py $(ECO2_TOP)/6_final.def $(ECO3_TOP)/eco3_route.def > $@.all
	grep -v '^eco3_' $@.all > $@.new
	mv $@.new $@

$(ECO3_TOP)/6_final.odb: $(ECO3_TOP)/eco3_route.def $(ECO3_TOP)/eco3_rewired_nets.txt flow/eco3_final.tcl
	$(call eco3_router,eco3_final,,)

$(ECO3_TOP)/final.gds: $(ECO3_TOP)/6_final.odb $(ECO2_TILE)/final.gds flow/stream_gds.py
	$(STREAM) --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	  --lef $(ECO2_TILE)/track_tile.lef --def $(ECO3_TOP)/6_final.def --gds $(ECO2_TILE)/final.gds --gds $(CELL_GDS) \
	  $(addprefix --gds ,$(SRAM_GDS)) --out $@ > $(ECO3_TOP)/stream.log 2>&1 || (cat $(ECO3_TOP)/stream.log; exit 1)

$(ECO3_TOP)/scan_chains.txt: $(ECO3_TOP)/6_final.odb flow/eco_chains.tcl
	$(call eco3_router,eco_chains,CHAINS_FROM=$< CHAINS_OUT=$(ECO3_TOP)/chains.txt CHAINS_SUMMARY=$@,_final)

# the edit's netlist, which equivalence can take before the wires are laid
$(ECO3_TOP)/eco3_edit.v: $(ECO3_TOP)/eco3_edit.def flow/stage_netlist.tcl
	$(call eco3_router,stage_netlist,NETLIST_STAGE=eco3_edit,_edit)

# the ECO's netlist against release 1.4's RTL with the mends: the edit's before routing, the final one after
eco3-equiv-edit: $(ECO3_TOP)/eco3_edit.v $(ECO3_SRC)/patched
	$(MAKE) equiv-top EQUIV_TOP_FILES="$(ECO3_TOP_FILES)" EQUIV_TOP_NETLIST=$(ECO3_TOP)/eco3_edit.v \
	  EQUIV_TOP_LAYOUT=$(ECO3_TOP)/eco3_edit.def EQUIV=$(ECO3)/equiv_edit

.PHONY: eco3-equiv-edit

# synthesis of the mended top, with the release's script and constraints: the netlist that sign-off's equivalence
# compares the metal-only layout with
$(ECO3_TOP)/synth.v: $(ECO3_TOP_FILES) tools/synth.tcl tools/tools.mk constraints/primula_enc.sdc
	@mkdir -p $(ECO3_TOP)
	SYNTH_TOP=primula_enc SYNTH_FILES="$(ECO3_TOP_FILES)" SYNTH_SDC=constraints/primula_enc.sdc SYNTH_OUT=$(ECO3_TOP) \
	SYNTH_BLACKBOX=track_tile SYNTH_THREADS=$(SYNTH_THREADS) $(call SYNTH_RUN,$(ECO3_TOP)) > $(ECO3_TOP)/synth.log 2>&1 \
	  || (tail -n 25 $(ECO3_TOP)/synth.log; exit 1)

# own checks of the mends on release 1.4's sources: make eco3-before | eco3-skew
ECO3_BEFORE_SRC := $(ECO3)/before
ECO3_BEFORE_FILES := $(addprefix $(ECO3_BEFORE_SRC)/,$(TOP_FILES))

.PHONY: eco3-before eco3-skew

# release 1.4's sources with the mends' cases and bench but not their RTL
$(ECO3_BEFORE_SRC)/patched: $(ECO2_SRC)/patched eco/mends/model_tests.patch
	rm -rf $(ECO3_BEFORE_SRC)
	mkdir -p $(ECO3_BEFORE_SRC)
	tar -cf - -C $(ECO2_SRC) --exclude ./patched . | tar -xf - -C $(ECO3_BEFORE_SRC)
	patch -p1 -s -d $(ECO3_BEFORE_SRC) < eco/mends/model_tests.patch
	touch $@

# the reset skew bench on release 1.4's RTL with the mends
eco3-skew: $(ECO3_SRC)/patched
	$(MAKE) -f tools/sim.mk sim-reset-skew SIM_DIR=$(ECO3)/skew SIM_RTL="$(ECO3_TOP_FILES)" \
	  SKEW_PLAN=$(ECO3_SRC)/tests/cases/reset_skew/trials.txt

# each case of the mends must fail on release 1.4's RTL at its period, ack_reset on the bench's acknowledge
# check and the others on a compare or a deadline, and the reset skew bench on a write that differs
eco3-before: $(ECO3_BEFORE_SRC)/patched
	$(MAKE) -f tools/sim.mk $(ECO3)/before_sim/verilator/primula_tb SIM_DIR=$(ECO3)/before_sim \
	  SIM_RTL="$(ECO3_BEFORE_FILES)"
	for case in $(MEND_CASES); do \
	  log=$(ECO3)/before_sim/$$case.log; \
	  if $(ECO3)/before_sim/verilator/primula_tb +test=$$case +period_ns=6.45 \
	      +cases=$(ECO3_BEFORE_SRC)/tests/cases > $$log 2>&1; then \
	    echo "$$case passes on release 1.4's RTL"; exit 1; fi; \
	  grep -qx 'BENCH FAIL' $$log || { echo "$$case gave no verdict"; exit 1; }; \
	  if [ $$case = ack_reset ]; then verdict='reg_ack rose after a core reset'; else verdict='register operation'; fi; \
	  grep -m 1 -E "^cycle [0-9]+: $$verdict" $$log \
	    || { echo "$$case failed otherwise"; tail -n 3 $$log; exit 1; }; \
	done
	! $(MAKE) -f tools/sim.mk sim-reset-skew SIM_DIR=$(ECO3)/before_skew SIM_RTL="$(ECO3_BEFORE_FILES)" \
	  SKEW_PLAN=$(ECO3_BEFORE_SRC)/tests/cases/reset_skew/trials.txt
	grep -m 1 'device writes' $(ECO3)/before_skew/logs/reset_skew.log
	@echo "every case of the mends and the reset skew bench fail on release 1.4's RTL"

# the spares that the plan connects, in the gate list form that the spare check reads
$(ECO3_TOP)/spares_used.txt: $(ECO3_TOP)/plan.txt
	awk '$$1 ~ /^spare_g/ && $$1 !~ /_tie_/ { print "gate used " $$1 }' $< | sort -u > $@

# the configuration's [frozen] table, written from the stage's lists; it is committed, and make eco3-checks holds
# it to the stage
ECO3_FROZEN_NETS := --nets $(ECO3_TOP)/eco3_changed_nets.txt --nets $(ECO3_TOP)/eco3_rewired_nets.txt
eco3-frozen-table: $(ECO3_TOP)/6_final.odb
	python3 scripts/frozen_table.py --start build/eco2/primula_enc/6_final.def \
	  --keep ports,pins,pin_order,outline,placement,base_layers \
	  --layers Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5 $(ECO3_FROZEN_NETS) --pattern 'eco3_*' \
	  --reason "ECO 3 is made in metal only on release 1.4's top: spare inputs move from their tie nets to logic nets and spare outputs drive new nets, the held registers' resets move to tie-high nets, the reset pins of the core reset tree are regrouped among its buffers so that the registers that feed the SRAM pin registers take the edge-aligned reset from a tree of spares, and only the top's signal metals and vias change; except names the stage's nets: eco3_* are the new nets, the others are release nets whose pins changed, tie nets left without loads, nets left without pins, and nets whose wires the router moved to make room, as the stage lists them against release 1.4's DEF and scripts/check_frozen_except.py holds them" \
	  --out signoff/primula_enc_eco3_frozen.toml

ECO3_CHECK_FROZEN = python3 scripts/check_frozen_except.py --config signoff/primula_enc_eco3_frozen.toml \
  $(ECO3_FROZEN_NETS) --pattern 'eco3_*'
eco3-frozen-bad: $(ECO3_TOP)/6_final.odb
	@mkdir -p $(ECO3)/bad
	echo u_reg_file.cfg_wdata\\[0\\] > $(ECO3)/bad/extra_net.txt
	! $(ECO3_CHECK_FROZEN) --nets $(ECO3)/bad/extra_net.txt > $(ECO3)/bad/frozen_except.log 2>&1
	grep -q 'changed but is not listed' $(ECO3)/bad/frozen_except.log

# the spares after ECO 3: the used ones drive logic, the rest stay tied. The change takes 46 spares, mostly
# buffers, multiplexers and inverters along the band; the functions that it leaves short of reach are listed, and the
# limits stay
ECO3_SPARES_LEFT := --groups 82 --count reg=29,cplx=28,simple=76,mux=15,inv=19,buf=9 --group-reach 150 --function-reach 300
ECO3_SPARES_SHORT := group,reg,mux,inv,buf
ECO3_CHECK_SPARES = python3 scripts/check_spares.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  --lef $(ECO2_TILE)/track_tile.lef $(ECO3_SPARES_LEFT) --used $(ECO3_TOP)/spares_used.txt --short $(ECO3_SPARES_SHORT)

# the mask list: release 1.4's top GDS against ECO 3's, layer by layer
$(ECO3)/mask_list.txt: $(ECO2_TOP)/final.gds $(ECO3_TOP)/final.gds scripts/mask_list.py
	$(PYTHON_EXE) scripts/mask_list.py $(ECO2_TOP)/final.gds $(ECO3_TOP)/final.gds > $@.new 2>&1 \
	  || (cat $@.new; rm -f $@.new; exit 1)
	mv $@.new $@

eco3-equiv: $(ECO3_TOP)/6_final.odb $(ECO3_SRC)/patched
	$(MAKE) equiv-top EQUIV_TOP_FILES="$(ECO3_TOP_FILES)" EQUIV_TOP_NETLIST=$(ECO3_TOP)/6_final.v \
	  EQUIV_TOP_LAYOUT=$(ECO3_TOP)/6_final.odb EQUIV=$(ECO3)/equiv

# own checks on the ECO 3 hierarchy: the frozen table against the stage, the spares, the mask list, the routed top
# against the floorplan, the release checks with ECO 3's netlist, parasitics and sign-off reports and the table
# loop held to 13, the router's own check, equivalence with the mended RTL, the four-state run and the cases of
# the mends against release 1.4's RTL
eco3-checks: $(ECO3_TOP)/6_final.odb $(ECO3_TOP)/spares_used.txt $(ECO3)/mask_list.txt
	$(ECO3_CHECK_FROZEN)
	$(MAKE) eco3-frozen-bad
	$(ECO3_CHECK_SPARES) --def $(ECO3_TOP)/6_final.def
	cat $(ECO3)/mask_list.txt
	python3 scripts/check_floorplan.py --level primula_enc --routed --def $(ECO3_TOP)/6_final.def \
	  --block-lef $(ECO2_TILE)/track_tile.lef
	$(MAKE) -k checks CHECKS=$(ECO3)/checks CHECKS_TILE=$(ECO2_TILE) CHECKS_TOP=$(ECO3_TOP) \
	  SLICES_PLACED_DEF=$(TILE)/3_place.def IR_TILE=track_tile_eco2 IR_TOP=primula_enc_eco3 TABLE_LOOP_FLAGS="--expect 13"
	$(call eco3_router,check_route,CHECK_STAGE=6_final CHECK_DRC_REPORT=$(ECO3_TOP)/reports/eco3_final_drc.rpt,)
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(ECO3_TOP)/check_route.log
	$(MAKE) eco3-equiv
	$(MAKE) -f tools/sim.mk xcheck SIM_DIR=$(ECO3)/tb SIM_RTL="$(ECO3_TOP_FILES)"
	$(MAKE) eco3-before eco3-skew

.PHONY: eco3-frozen-table eco3-frozen-bad eco3-equiv eco3-checks

# CI: the ECO 3 bench with the cases of the mends, and those cases and the reset skew bench against release 1.4's
# RTL and the mended one; the plan, the layout, sign-off and the own checks of the hierarchy are left to make signoff
ECO3_CI_CHECKS := lock,design,bench,coverage
ci-eco3: $(ECO3_SRC)/patched
	$(SIGNOFF) run signoff/primula_enc_eco3.toml --only $(ECO3_CI_CHECKS) --out $(SIGNOFF_CI)/primula_enc_eco3
	$(MAKE) eco3-before eco3-skew

.PHONY: ci-eco3

# picture of the ECO 3 top for the documents
doc/primula_enc_eco3.png: $(ECO3_TOP)/6_final.odb flow/top_picture.tcl
	LEFS="$(PICTURE_LEFS) $(ECO2_TILE)/track_tile.lef" DEF=$(ECO3_TOP)/6_final.def IMAGE=$@ RESOLUTION=3 \
	QT_QPA_PLATFORM=offscreen openroad -no_init flow/top_picture.tcl > $(ECO3_TOP)/top_picture.log 2>&1 \
	  || (tail -n 5 $(ECO3_TOP)/top_picture.log; exit 1)
