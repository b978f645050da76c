# Command lines of the synthesis, layout, simulation and equivalence tools. The Makefile includes
# this file and names no tool itself.

THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# synthesis: tools/synthesis.tcl reads its settings from SYNTH_* in the environment
SYNTHESIZE = $(GATESYN) tools/synthesis.tcl

# layout: one stage script, with its log; the scripts take laypnr's own steps from the hooks
# $(call layout,SCRIPT,LOG)
layout = FLOW_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# equivalence: the RTL as a flat reference with its macros as boxes, then the job
# $(call reference,TOP,LIBS,REMOVED_PORTS,OUT,RTL)
reference = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
  --threads $(THREADS) -o $(4) $(5)
# $(call prove,FOLDER,TOP,LIBS): the job from tools/eqcheck_job.yaml, run in the real folder of
# FOLDER with its inputs in FOLDER/in, since eqcheck refuses links and inputs in its working folder
prove = sed -e 's|@TOP@|$(2)|; s|@LIBS@|$(foreach lib,$(3),'\''$(lib)'\'',)|; s|,\]|]|' tools/eqcheck_job.yaml \
  > $(1)/job.yaml && cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml

# The machine's own tools that every flow step needs
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
