# tool command lines, included by the Makefile

SYNTH_THREADS ?= 8
ROUTER_THREADS ?= 8

SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) --run-record $(1)/synth_record.json tools/synth.tcl

ROUTER = laypnr
ROUTER_RUN = $(ROUTER) -threads $(ROUTER_THREADS) -exit -no_init

SIGNOFF = signoff

include tools/eqcheck.mk
include tools/lp_eqcheck.mk
