# tool command lines, included by the Makefile

SYNTH_THREADS ?= 8
ROUTER_THREADS ?= 8

SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) --run-record $(1)/synth_record.json tools/synth.tcl

ROUTER = laypnr
ROUTER_RUN = $(ROUTER) -threads $(ROUTER_THREADS) -exit -no_init
# the 170 MHz grade's stages run at a fixed thread count, since the router's results repeat exactly only at one
HS_ROUTER_THREADS := 4
HS_ROUTER_RUN = $(ROUTER) -threads $(HS_ROUTER_THREADS) -exit -no_init
# synthesis of the 170 MHz grade at the highest effort, which met the clock in less area (doc/plan.rst, Release 3.0)
HS_SYNTH_OPTIONS ?= -effort max

SIGNOFF = signoff

include tools/eqcheck.mk
include tools/lp_eqcheck.mk
