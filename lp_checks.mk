# own checks of release 2.1 beside sign-off, included by the Makefile after lp.mk: make lp-equiv-14 | lp-equiv-bad

LP_EQUIV := $(LP)/equiv
LP_EQUIV_TILE_NETLIST ?= $(LP)/track_tile/6_final.v
LP_EQUIV_TOP_NETLIST ?= $(LP)/primula_enc/6_final.v
LP_EQUIV_TILE_FILES ?= $(ECO2_TILE_FILES)
# the top is proved against release 1.4's RTL with the same mends as the revision's RTL
LP_REF14 := $(LP)/ref14
LP_EQUIV_TOP_FILES ?= $(addprefix $(LP_REF14)/,$(TOP_FILES))
LP_EQUIV_CHANGED ?= eco/lp/changed_registers.txt

# the gates whose enable loses a term in the bad copies: the top's settings and the tile's coefficients. A term
# of the write data's enable is no good, because data loaded without a write is never read
LP_BAD_TOP_GATE ?= u_reg_file.u_setting_gate.u_cell
LP_BAD_TILE_GATE ?= harmonics.u_lms.u_coefficient_gate.u_cell

.PHONY: lp-equiv-14 lp-equiv-14-tile lp-equiv-bad
.NOTPARALLEL: lp-equiv-14 lp-equiv-14-tile lp-equiv-bad

$(LP_REF14)/patched: $(ECO2_SRC)/patched eco/mends/rtl_14.patch
	rm -rf $(LP_REF14)
	mkdir -p $(LP_REF14)
	tar -cf - -C $(ECO2_SRC) --exclude ./patched . | tar -xf - -C $(LP_REF14)
	patch -p1 -s -d $(LP_REF14) < eco/mends/rtl_14.patch
	touch $@

# The top's netlist is proved against release 1.4's RTL with the mends, directly. The tile's direct proof ends in
# no answer, because its multipliers are built otherwise than those of release 1.4's RTL (lp-equiv-14-tile, a
# listed miss), so the tile stands on two proofs that decide: release 1.4's routed tile against the revision's
# RTL here, and the revision's routed tile against the revision's RTL in lp-equiv and sign-off
lp-equiv-14: $(ECO2_SRC)/patched $(LP_REF14)/patched $(LP_SRC)/patched $(ECO2_TILE)/6_final.odb
	$(LP_EQUIV_TOP_CHECK)
	$(MAKE) equiv-tile EQUIV_TILE_FILES="$(LP_TILE_FILES)" EQUIV_TILE_NETLIST=$(ECO2_TILE)/6_final.v \
	  EQUIV_TILE_LAYOUT=$(ECO2_TILE)/6_final.odb EQUIV=$(LP)/equiv_release_tile

lp-equiv-14-tile: $(ECO2_SRC)/patched
	$(LP_EQUIV_TILE_CHECK)

# each level with one term taken out of a clock gate's enable must fail
lp-equiv-bad: $(ECO2_SRC)/patched $(LP_REF14)/patched
	$(LP_EQUIV_TILE_BAD)
	$(LP_EQUIV_TOP_BAD)
