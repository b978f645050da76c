# Command lines of the synthesis, layout, simulation and equivalence tools. The Makefile includes
# this file and names no tool itself.

THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# synthesis: tools/synthesis.tcl reads its settings from SYNTH_* in the environment
SYNTHESIZE = $(GATESYN) tools/synthesis.tcl

# layout: one stage script, with its log
# $(call layout,SCRIPT,LOG)
layout = $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# equivalence: the RTL as a flat reference with its macros as boxes, then the job
# $(call reference,TOP,LIBS,REMOVED_PORTS,OUT,RTL)
reference = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
  --threads $(THREADS) -o $(4) $(5)
# $(call prove,FOLDER,JOB): run in the real folder, with the inputs one folder below
prove = cd $(1) && $(EQCHECK) --config $(2)
