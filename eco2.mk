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
