# Hoorn-DMP tools

SYNTH := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIV := eqcheck

# Synthesis: the script reads its settings from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_SUMMARY = grep -E "FLOW-04[0-2]"

# Router: one stage script a run, its log beside the stage's database
ROUTER_RUN = $(ROUTER) -exit -no_init -no_splash -threads $(THREADS)

# Equivalence of a flow netlist with the RTL: the script writes the reference, the job and runs the check
EQUIV_RUN = tools/equiv.sh
EQUIV_SECONDS ?= 900

# Simulator: sources and options follow it on the command line
SIMULATE = $(SIMULATOR) sim

# Scan shift and four-state simulations
include tools/scan.mk
include tools/xstate.mk

# Post-route repair options
include tools/eco.mk
