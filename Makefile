include tools/tools.mk

BUILD ?= build
FREQ_TAPS ?= 5

# KIT
KIT ?= $(PDK_ROOT)/ihp-sg13g2
CELL_LIBS = $(KIT)/libs.ref/sg13g2_stdcell/lib
TECH_LEF = $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF = $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_DIR = $(KIT)/libs.ref/sg13g2_sram
SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_LIB_SLOW = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_FAST = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# DESIGN
RTL ?= $(wildcard rtl/*.sv)
BRANCH_RTL = $(filter-out %/che_top.sv,$(RTL))
BRANCH_SDC = constraints/che_branch.func.sdc constraints/che_branch.ports.sdc
TOP_SDC = constraints/che_top.func.sdc constraints/che_top.ports.sdc
B = $(BUILD)/che_branch
T = $(BUILD)/che_top
BRANCH_VIEWS = $(B)/views/che_branch.lef $(B)/views/che_branch_slow.lib $(B)/views/che_branch_fast.lib \
  $(B)/views/che_branch_typ.lib

FLOW_COMMON = flow/common.tcl flow/spare_cells.tcl

# RELEASE
RELEASE = 1.4
HT = $(T)
HANDOFF_TOP = che_top

.PHONY: scan-wires all synth-branch place-branch cts-branch route-branch final-branch gds-branch views-branch views-top handoff signoff synth-top place-top ci-flow prove-branch \
  cts-top route-top repair-branch repair-top final-top gds-top bus-layers strip-top images figures check-floorplan early-branch early-top clean-branch clean-top FORCE
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
all: handoff

# $(call stamp,FILES,WORDS): writes a hash of the files' content and the words to the target, and
# leaves the target untouched when it is unchanged, so that stages rebuild by content, not date.
stamp = mkdir -p $(@D)/logs && { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth_environment = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) SYNTH_CELL_LIB=$(CELL_LIB_SLOW) \
  SYNTH_MACRO_LIBS='$(3)' SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_MACRO_LEFS='$(4)' \
  SYNTH_PARAMETERS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_RTL='$(7)' SYNTH_SDC='$(8)' SYNTH_SDC_DIR=/opt/signoff

synth-branch: $(B)/synth.v
$(B)/synth.hash: FORCE
	@$(call stamp,$(BRANCH_RTL) $(BRANCH_SDC) tools/synthesis.tcl $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW),FREQ_TAPS=$(FREQ_TAPS))
$(B)/synth.v: $(B)/synth.hash
	$(call synth_environment,che_branch,$(B),$(SRAM_LIB_SLOW),$(SRAM_LEF),FREQ_TAPS=$(FREQ_TAPS),,$(BRANCH_RTL),$(BRANCH_SDC)) \
	  $(SYNTHESIZE) > $(B)/logs/synth.log 2>&1 || { tail -20 $(B)/logs/synth.log; exit 1; }
	@cat $(B)/synth_counts.rpt

synth-top: $(T)/synth.v
$(T)/synth.hash: $(B)/views.hash FORCE
	@$(call stamp,$(RTL) $(TOP_SDC) tools/synthesis.tcl $(CELL_LIB_SLOW) $(B)/views.hash,)
$(T)/synth.v: $(T)/synth.hash | $(BRANCH_VIEWS)
	$(call synth_environment,che_top,$(T),$(B)/views/che_branch_slow.lib,$(B)/views/che_branch.lef,,che_branch,$(RTL),$(TOP_SDC)) \
	  $(SYNTHESIZE) > $(T)/logs/synth.log 2>&1 || { tail -20 $(T)/logs/synth.log; exit 1; }
	@cat $(T)/synth_counts.rpt

# LAYOUT
# Each stage reads the database of the stage before (FLOW_PREVIOUS) and saves its own (.odb, .def
# and .v). Its hash covers the hash of the stage before, its script and the level's settings.
$(B)/%.odb: export FLOW_LEVEL = che_branch
$(B)/%.odb: export FLOW_BUILD = $(B)
$(B)/%.odb: export FLOW_NETLIST = $(B)/synth.v
$(B)/%.odb: export FLOW_SDC = $(BRANCH_SDC)
$(B)/%.odb: export FLOW_MACRO_LEFS = $(SRAM_LEF)
$(B)/%.odb: export FLOW_MACRO_LIBS_SLOW = $(SRAM_LIB_SLOW)
$(B)/%.odb: export FLOW_MACRO_LIBS_FAST = $(SRAM_LIB_FAST)
$(T)/%.odb: export FLOW_LEVEL = che_top
$(T)/%.odb: export FLOW_BUILD = $(T)
$(T)/%.odb: export FLOW_NETLIST = $(T)/synth.v
$(T)/%.odb: export FLOW_SDC = $(TOP_SDC)
$(T)/%.odb: export FLOW_MACRO_LEFS = $(B)/views/che_branch.lef
$(T)/%.odb: export FLOW_MACRO_LIBS_SLOW = $(B)/views/che_branch_slow.lib
$(T)/%.odb: export FLOW_MACRO_LIBS_FAST = $(B)/views/che_branch_fast.lib

# the same settings for recipes outside the stages
ENV_che_branch = FLOW_LEVEL=che_branch FLOW_BUILD=$(B) FLOW_NETLIST=$(B)/synth.v FLOW_SDC='$(BRANCH_SDC)' \
  FLOW_MACRO_LEFS=$(SRAM_LEF) FLOW_MACRO_LIBS_SLOW=$(SRAM_LIB_SLOW) FLOW_MACRO_LIBS_FAST=$(SRAM_LIB_FAST)
ENV_che_top = FLOW_LEVEL=che_top FLOW_BUILD=$(T) FLOW_NETLIST=$(T)/synth.v FLOW_SDC='$(TOP_SDC)' \
  FLOW_MACRO_LEFS=$(B)/views/che_branch.lef FLOW_MACRO_LIBS_SLOW=$(B)/views/che_branch_slow.lib \
  FLOW_MACRO_LIBS_FAST=$(B)/views/che_branch_fast.lib
DIR_che_branch = $(B)
DIR_che_top = $(T)

stage_script = $(or $(wildcard flow/$(1)/$(2).tcl),flow/$(2).tcl)

# $(call layout_stage,DIR,LEVEL,STAGE,PREVIOUS)
define layout_stage
$(1)/$(3).hash: $(1)/$(4).hash FORCE
	@$$(call stamp,$(1)/$(4).hash $(call stage_script,$(2),$(3)) flow/$(2)/settings.tcl $(FLOW_COMMON) $$(FLOW_SDC_$(2)),)
$(1)/$(3).odb: $(1)/$(3).hash | $(1)/$(4).odb
	@start=$$$$(date +%s); FLOW_PREVIOUS=$(4) $$(call layout,$(call stage_script,$(2),$(3)),$(1)/logs/$(3).log) || \
	  { tail -20 $(1)/logs/$(3).log; exit 1; }; echo "$(2): $(3) took $$$$(( $$$$(date +%s) - start )) s"
endef

FLOW_SDC_che_branch = $(BRANCH_SDC)
FLOW_SDC_che_top = $(TOP_SDC)

# The floorplan hashes the netlist itself, so that a synthesis with the same result stops here.
$(B)/floorplan.hash: $(B)/synth.v FORCE
	@$(call stamp,$(B)/synth.v flow/che_branch/floorplan.tcl flow/che_branch/settings.tcl $(FLOW_COMMON) $(BRANCH_SDC),)
$(T)/floorplan.hash: $(T)/synth.v FORCE
	@$(call stamp,$(T)/synth.v $(BRANCH_VIEWS) flow/che_top/floorplan.tcl flow/che_top/settings.tcl $(FLOW_COMMON) $(TOP_SDC),)
$(B)/floorplan.odb: $(B)/floorplan.hash
	@start=$$(date +%s); $(call layout,flow/che_branch/floorplan.tcl,$(B)/logs/floorplan.log) || \
	  { tail -20 $(B)/logs/floorplan.log; exit 1; }; echo "che_branch: floorplan took $$(( $$(date +%s) - start )) s"
$(T)/floorplan.odb: $(T)/floorplan.hash
	@start=$$(date +%s); $(call layout,flow/che_top/floorplan.tcl,$(T)/logs/floorplan.log) || \
	  { tail -20 $(T)/logs/floorplan.log; exit 1; }; echo "che_top: floorplan took $$(( $$(date +%s) - start )) s"

$(eval $(call layout_stage,$(B),che_branch,macros,floorplan))
$(eval $(call layout_stage,$(B),che_branch,pins,macros))
$(eval $(call layout_stage,$(B),che_branch,grid,pins))
$(eval $(call layout_stage,$(B),che_branch,spares,grid))
$(eval $(call layout_stage,$(B),che_branch,scan_swap,spares))
$(eval $(call layout_stage,$(B),che_branch,global_place,scan_swap))
$(eval $(call layout_stage,$(B),che_branch,scan_stitch,global_place))
$(eval $(call layout_stage,$(B),che_branch,place,scan_stitch))
$(eval $(call layout_stage,$(B),che_branch,cts,place))
$(eval $(call layout_stage,$(B),che_branch,global_route,cts))
$(eval $(call layout_stage,$(B),che_branch,route,global_route))
$(eval $(call layout_stage,$(B),che_branch,repair,route))
$(eval $(call layout_stage,$(B),che_branch,final,repair))
$(eval $(call layout_stage,$(T),che_top,macros,floorplan))
$(eval $(call layout_stage,$(T),che_top,pins,macros))
$(eval $(call layout_stage,$(T),che_top,grid,pins))
$(eval $(call layout_stage,$(T),che_top,spares,grid))
$(eval $(call layout_stage,$(T),che_top,scan_swap,spares))
$(eval $(call layout_stage,$(T),che_top,global_place,scan_swap))
$(eval $(call layout_stage,$(T),che_top,scan_stitch,global_place))
$(eval $(call layout_stage,$(T),che_top,place,scan_stitch))
$(eval $(call layout_stage,$(T),che_top,cts,place))
$(eval $(call layout_stage,$(T),che_top,antennas,cts))
$(eval $(call layout_stage,$(T),che_top,global_route,antennas))
$(eval $(call layout_stage,$(T),che_top,route,global_route))
$(eval $(call layout_stage,$(T),che_top,repair,route))
$(eval $(call layout_stage,$(T),che_top,final,repair))

place-branch: $(B)/place.odb
cts-branch: $(B)/cts.odb
route-branch: $(B)/route.odb
repair-branch: $(B)/repair.odb
final-branch: $(B)/final.odb
place-top: $(T)/place.odb
cts-top: $(T)/cts.odb
route-top: $(T)/route.odb
repair-top: $(T)/repair.odb
final-top: $(T)/final.odb

strip-top: $(T)/place.odb
	$(ENV_che_top) $(call layout,scripts/strip_quarters.tcl,$(T)/logs/strip_quarters.log) || \
	  { tail -20 $(T)/logs/strip_quarters.log; exit 1; }
	@sed -n '/^quarter /,$$p' $(T)/logs/strip_quarters.log
	@# The report counts each overflowing gcell once, the router each layer, so the two totals differ
	@# but must both be zero or both not.
	@router=$$(awk '/^Total /{total = $$NF} END {print total}' $(T)/logs/strip_quarters.log); \
	  table=$$(sed -n 's/^overflow: \([0-9]*\) tracks.*/\1/p' $(T)/logs/strip_quarters.log); \
	  echo "router's total overflow: $$router tracks"; \
	  test -n "$$router" && test -n "$$table" && test $$(( router > 0 )) = $$(( table > 0 )) || \
	  { echo "strip-top: the router counted '$$router' tracks of overflow, the report '$$table'"; exit 1; }

# BUS LAYERS
# Wire of each hop of every long bus by layer, from the routed DEF of the top.
bus-layers: $(HT)/final.odb scripts/bus_layers.py
	$(PYTHON_EXE) scripts/bus_layers.py $(HT)/final.def > $(HT)/reports/bus_layers.rpt || \
	  { cat $(HT)/reports/bus_layers.rpt; exit 1; }
	@cat $(HT)/reports/bus_layers.rpt

# GDS
# The routed DEF streamed with the kit's cell and SRAM layouts.
PYTHON_EXE ?= python3
LAYER_MAP = $(KIT)/libs.tech/klayout/tech/sg13g2.map
CELL_GDS = $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
# Metal and active fill on the kit's filler layers follows in the top cell, for the density
# rules. The partition fills every layer that it draws, and never TopMetal2, which the top owns.
# Fill keeps off the SRAMs and the partitions on every layer that they draw.
LAYER_NAMES = $(KIT)/libs.tech/klayout/tech/sg13g2.lyp
FILL_THREADS ?= 4
BRANCH_FILL_LAYERS = Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
TOP_FILL_LAYERS = $(BRANCH_FILL_LAYERS) TopMetal2
gds-branch: $(B)/final.gds
$(B)/final.gds: $(B)/final.odb scripts/def_to_gds.py scripts/metal_fill.py
	$(PYTHON_EXE) scripts/def_to_gds.py $(B)/final.def $(B)/streamed.gds che_branch $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --cells $(CELL_GDS) $(SRAM_GDS) > $(B)/logs/gds.log 2>&1 || \
	  { tail -20 $(B)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/metal_fill.py $(B)/streamed.gds $@ --layer-names $(LAYER_NAMES) --layers $(BRANCH_FILL_LAYERS) \
	  --block $(SRAM) --threads $(FILL_THREADS) > $(B)/logs/fill.log 2>&1 || { tail -20 $(B)/logs/fill.log; exit 1; }
	@tail -1 $(B)/logs/gds.log; tail -1 $(B)/logs/fill.log
# The top takes the routed partition's filled GDS for its four instances, and keeps its own fill
# off them.
gds-top: $(T)/final.gds
$(T)/final.gds: $(T)/final.odb $(B)/final.gds scripts/def_to_gds.py scripts/metal_fill.py
	$(PYTHON_EXE) scripts/def_to_gds.py $(T)/final.def $(T)/streamed.gds che_top $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(B)/views/che_branch.lef --cells $(CELL_GDS) $(B)/final.gds > $(T)/logs/gds.log 2>&1 || \
	  { tail -20 $(T)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/metal_fill.py $(T)/streamed.gds $@ --layer-names $(LAYER_NAMES) --layers $(TOP_FILL_LAYERS) \
	  --block che_branch --threads $(FILL_THREADS) > $(T)/logs/fill.log 2>&1 || { tail -20 $(T)/logs/fill.log; exit 1; }
	@tail -1 $(T)/logs/gds.log; tail -1 $(T)/logs/fill.log

# PICTURES
# A small picture of each placed level, drawn from its DEF and cut down to 32 colours.
OPENROAD ?= openroad
IMAGE_WIDTH ?= 800
IMAGES = doc/images/che_branch_placed.png doc/images/che_top_placed.png
images: $(IMAGES)
doc/images/che_branch_placed.png: $(B)/place.odb
doc/images/che_top_placed.png: $(T)/place.odb
doc/images/%_placed.png:
	@mkdir -p $(@D) $(BUILD)/images
	IMAGE_DEF=$(DIR_$*)/place.def IMAGE_LEFS='$(TECH_LEF) $(CELL_LEF) $(LEFS_$*)' IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  IMAGE_PNG=$(BUILD)/images/$*_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_image.tcl > $(BUILD)/images/$*.log 2>&1 || \
	  { tail -20 $(BUILD)/images/$*.log; exit 1; }
	convert $(BUILD)/images/$*_placed.png -strip -colors 32 PNG8:$@
LEFS_che_branch = $(SRAM_LEF)
LEFS_che_top = $(B)/views/che_branch.lef

# The routed levels from their GDS, the top with the partitions merged, each placed cell drawn as
# its outline so that SRAMs, logic and filler cells can be told apart at this size, and the
# level's own spare cells in magenta.
LAYER_PROPERTIES = $(KIT)/libs.tech/klayout/tech/sg13g2.lyp
IMAGES += doc/images/che_branch_routed.png doc/images/che_top_routed.png
doc/images/che_branch_routed.png: $(B)/final.gds $(B)/final.def
doc/images/che_top_routed.png: $(T)/final.gds $(T)/final.def
doc/images/%_routed.png: scripts/layout_picture.py
	@mkdir -p $(@D) $(BUILD)/images
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(DIR_$*)/final.gds $* \
	  $(BUILD)/images/$*_routed.png $(IMAGE_WIDTH) --layers $(LAYER_PROPERTIES) \
	  --spares $(DIR_$*)/final.def --lef $(CELL_LEF) > $(BUILD)/images/$*_routed.log 2>&1 || \
	  { tail -20 $(BUILD)/images/$*_routed.log; exit 1; }
	convert $(BUILD)/images/$*_routed.png -strip -colors 32 PNG8:$@


# PARTITION VIEWS
# One session for each corner, since a session with several corners writes the slow
# clock-to-output into every view. The views come from the routed partition, whose clock latency
# the top's tree allows for; BRANCH_VIEWS_FROM=place lets the top start from a placed partition.
BRANCH_VIEWS_FROM ?= final
views-branch: $(BRANCH_VIEWS)
$(B)/views.hash: $(B)/$(BRANCH_VIEWS_FROM).hash FORCE
	@$(call stamp,$(B)/$(BRANCH_VIEWS_FROM).hash flow/views.tcl $(FLOW_COMMON) $(BRANCH_SDC),$(BRANCH_VIEWS_FROM))
$(BRANCH_VIEWS) &: $(B)/views.hash | $(B)/$(BRANCH_VIEWS_FROM).odb
	@mkdir -p $(B)/views
	for corner in slow fast typ; do \
	  $(ENV_che_branch) FLOW_MACRO_LIBS_TYP=$(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib FLOW_VIEW_CORNER=$$corner \
	  FLOW_VIEW_STAGE=$(BRANCH_VIEWS_FROM) \
	  $(call layout,flow/views.tcl,$(B)/logs/views_$$corner.log) || { tail -20 $(B)/logs/views_$$corner.log; exit 1; }; \
	done

# CONSTRAINTS OF EACH MODE
# Written from each routed level for the hand-off, as the timer holds them after the tree.
SDC_VIEWS = $(foreach mode,func shift,$(B)/views/che_branch_$(mode).sdc $(HT)/views/che_top_$(mode).sdc)
$(B)/views/che_branch_%.sdc: $(B)/final.odb constraints/che_branch.%.sdc constraints/che_branch.ports.sdc flow/write_constraints.tcl
	@mkdir -p $(@D)
	$(ENV_che_branch) FLOW_SDC='constraints/che_branch.$*.sdc constraints/che_branch.ports.sdc' FLOW_SDC_MODE=$* \
	  $(call layout,flow/write_constraints.tcl,$(B)/logs/constraints_$*.log) || { tail -20 $(B)/logs/constraints_$*.log; exit 1; }
$(T)/views/che_top_%.sdc: $(T)/final.odb constraints/che_top.%.sdc constraints/che_top.ports.sdc flow/write_constraints.tcl
	@mkdir -p $(@D)
	$(ENV_che_top) FLOW_SDC='constraints/che_top.$*.sdc constraints/che_top.ports.sdc' FLOW_SDC_MODE=$* \
	  $(call layout,flow/write_constraints.tcl,$(T)/logs/constraints_$*.log) || { tail -20 $(T)/logs/constraints_$*.log; exit 1; }


# TOP VIEWS
# The routed top as one hard block, written as the partition's are.
TOP_VIEWS = $(T)/views/che_top.lef $(T)/views/che_top_slow.lib $(T)/views/che_top_fast.lib $(T)/views/che_top_typ.lib
views-top: $(TOP_VIEWS)
$(TOP_VIEWS) &: $(T)/final.odb flow/views.tcl
	@mkdir -p $(T)/views
	for corner in slow fast typ; do \
	  $(ENV_che_top) FLOW_MACRO_LIBS_TYP=$(B)/views/che_branch_typ.lib FLOW_VIEW_CORNER=$$corner FLOW_VIEW_STAGE=final \
	  $(call layout,flow/views.tcl,$(T)/logs/views_$$corner.log) || { tail -20 $(T)/logs/views_$$corner.log; exit 1; }; \
	done

# HAND-OFF
# Both routed levels as chip integration takes them: GDS (the top's with the partitions merged),
# netlist, DEF, abstract, timing views and SPEF of each corner, and the constraints of both modes
# as timed, with their sources and the reasons for their exceptions in constraints/. Beside them
# the partition's port budgets with their derivation, the long buses of the routed top, and flat
# timing of both levels on the flow's extracted parasitics, in both modes.
HANDOFF = $(BUILD)/handoff
HANDOFF_TOP_VIEWS = $(TOP_VIEWS)
handoff: $(HT)/final.gds $(HANDOFF_TOP_VIEWS) $(BRANCH_VIEWS) $(SDC_VIEWS) bus-layers
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints $(HANDOFF)/timing
	echo "release $(RELEASE)" > $(HANDOFF)/release
	$(PYTHON_EXE) scripts/port_budgets.py signoff/che_branch.toml doc/plan.rst > $(HANDOFF)/che_branch_port_budgets.rst
	cp $(HT)/reports/bus_layers.rpt $(HANDOFF)/che_top_long_buses.rpt
	$(MAKE) --no-print-directory check-flat-timing FLAT_PARASITICS=views CHECK_TOP=$(HANDOFF_TOP) CHECK_DIR=$(HANDOFF)/timing
	for level in che_branch che_top; do \
	  dir=$$(if [ $$level = che_top ]; then echo $(HT); else echo $(B); fi); \
	  cp $$dir/final.gds $(HANDOFF)/$$level.gds && cp $$dir/final.v $(HANDOFF)/$$level.v && \
	  cp $$dir/final.def $(HANDOFF)/$$level.def && \
	  cp $$dir/views/$$level.lef $$dir/views/$${level}_*.lib $$dir/views/$${level}_*.spef $(HANDOFF)/ && \
	  cp $$dir/views/$${level}_*.sdc $(HANDOFF)/ && cp constraints/$$level.*.sdc $(HANDOFF)/constraints/ || exit 1; \
	done
	@ls $(HANDOFF)

# CI
# The partition through global placement and scan stitching, held to its constraints, floorplan,
# scan and spare-cell targets, then proved equal to the RTL.
ci-flow: $(B)/scan_stitch.odb
	$(MAKE) check-floorplan STAGE=scan_stitch
	$(MAKE) --no-print-directory check-spares-che_branch CHECK_BRANCH_STAGE=scan_stitch
	$(MAKE) prove-branch

LEVEL ?= che_branch
STAGE ?= place
check-floorplan: $(DIR_$(LEVEL))/$(STAGE).odb
	$(ENV_$(LEVEL)) FLOW_CHECK_STAGE=$(STAGE) \
	  $(call layout,scripts/check_floorplan.tcl,$(DIR_$(LEVEL))/logs/check_floorplan_$(STAGE).log) || \
	  { grep -E '^(PASS|FAIL|NOTE|FLOW|Error)' $(DIR_$(LEVEL))/logs/check_floorplan_$(STAGE).log; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE)' $(DIR_$(LEVEL))/logs/check_floorplan_$(STAGE).log

# Timing, size and utilization of one saved stage, for the table in runs/.
# scan path of each chain, by Manhattan hops, and the driver of each scan output
scan-wires: $(DIR_$(LEVEL))/$(STAGE).odb
	$(ENV_$(LEVEL)) FLOW_CHECK_STAGE=$(STAGE) \
	  $(call layout,scripts/scan_wires.tcl,$(DIR_$(LEVEL))/logs/scan_wires_$(STAGE).log) || \
	  { grep -E '^(SCAN|FAIL|Error)' $(DIR_$(LEVEL))/logs/scan_wires_$(STAGE).log; exit 1; }
	@grep '^SCAN' $(DIR_$(LEVEL))/logs/scan_wires_$(STAGE).log

figures: $(DIR_$(LEVEL))/$(STAGE).odb
	$(ENV_$(LEVEL)) FLOW_CHECK_STAGE=$(STAGE) \
	  $(call layout,scripts/stage_figures.tcl,$(DIR_$(LEVEL))/logs/figures_$(STAGE).log) || \
	  { tail -20 $(DIR_$(LEVEL))/logs/figures_$(STAGE).log; exit 1; }
	@grep '^FIGURES' $(DIR_$(LEVEL))/logs/figures_$(STAGE).log

# Equivalence of the stitched netlist (or, with PROOF_STAGE=final, the routed one) with the RTL, in
# functional mode, with the synthesis stages as hints.
PROOF_STAGE ?= scan_stitch
PROOF = $(B)/proof_$(PROOF_STAGE)
prove-branch: $(B)/$(PROOF_STAGE).odb
	rm -rf $(PROOF) && mkdir -p $(PROOF)/in
	cp -r $(B)/stages $(PROOF)/in/stages
	$(call reference,che_branch,$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW),scan_out,$(PROOF)/in/reference.v,$(BRANCH_RTL)) \
	  > $(PROOF)/reference.log 2>&1 || { tail -20 $(PROOF)/reference.log; exit 1; }
	$(ENV_che_branch) FLOW_PROOF_STAGE=$(PROOF_STAGE) FLOW_PROOF_NETLIST=$(PROOF)/in/netlist.v \
	  $(call layout,flow/proof_netlist.tcl,$(PROOF)/netlist.log) || { tail -20 $(PROOF)/netlist.log; exit 1; }
	( $(call prove,$(PROOF),che_branch,$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)) ) > $(PROOF)/proof.log 2>&1 || \
	  { tail -30 $(PROOF)/proof.log; exit 1; }
	@tail -3 $(PROOF)/proof.log

# SIGN-OFF, EARLY
early-branch: $(B)/scan_stitch.odb
	signoff run signoff/che_branch.toml --early $(B)/scan_stitch.def
early-top: $(T)/synth.v
	signoff run signoff/che_top.toml --early $(T)/synth.v

# SIGN-OFF
# Both levels from a clean build to GDS, the partition and its routed views first. Then a whole
# sign-off run of each, one at a time, the equivalence proof of the routed partition beside the
# top's run, the tightened antenna deck on the top's GDS beside the first run, and the project's
# own checks on the routed top once its sign-off has written the parasitics that they read.
# Every step after the build runs, even after a failure. The sign-off configurations read build/,
# so this target keeps BUILD at its default.
OWN_CHECKS ?= checks
OWN_CHECK_ARGS ?= CHECK_BRANCH_STAGE=final CHECK_TOP_STAGE=final CHECK_POWER_FROM=signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS = che_branch che_top
SIGNOFF_STEPS = 5
signoff:
	test "$(BUILD)" = build
	rm -rf $(B) $(T) $(BUILD)/checks
	$(MAKE) gds-branch views-branch
	$(MAKE) gds-top views-top
	@mkdir -p $(BUILD)/checks; failed=0; \
	{ $(MAKE) --no-print-directory check-antenna-strict > $(BUILD)/checks/antenna_che_top.out 2>&1; \
	  echo $$? > $(BUILD)/checks/antenna_che_top.status; } & \
	for level in $(SIGNOFF_LEVELS); do \
	  if [ $$level = che_top ]; then \
	    { $(MAKE) --no-print-directory prove-branch PROOF_STAGE=final > $(BUILD)/checks/proof.out 2>&1; \
	      echo $$? > $(BUILD)/checks/proof.status; } & \
	  fi; \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$level -j $(SIGNOFF_JOBS) || \
	    { failed=$$((failed + 1)); echo "signoff: $$level failed"; }; \
	done; \
	$(MAKE) --no-print-directory $(OWN_CHECKS) $(OWN_CHECK_ARGS) > $(BUILD)/checks/che_top.out 2>&1; \
	echo $$? > $(BUILD)/checks/che_top.status; \
	wait; \
	for step in proof che_top antenna_che_top; do \
	  cat $(BUILD)/checks/$$step.out; \
	  test "$$(cat $(BUILD)/checks/$$step.status 2>/dev/null)" = 0 || { failed=$$((failed + 1)); echo "signoff: $$step failed"; }; \
	done; \
	echo "signoff: $$failed of $(SIGNOFF_STEPS) steps failed"; \
	test $$failed = 0

# COUNT MUTANTS
# Sign-off's draw of mutants holds none in the count logic, so five hand-made breaks of it
# (tests/cases/count_*.patch) each run on a copy of the sources: the registers run, which ends
# with the count sequence, must fail on each, and pass on the RTL itself.
COUNT_MUTANTS = $(patsubst tests/cases/count_%.patch,%,$(wildcard tests/cases/count_*.patch))
COUNT_MUTANT_DIR = $(BUILD)/checks/count_mutants
.PHONY: check-count-mutants count-mutant-run
check-count-mutants:
	@rm -rf $(COUNT_MUTANT_DIR) && mkdir -p $(COUNT_MUTANT_DIR)
	@failed=0; \
	for mutant in none $(COUNT_MUTANTS); do \
	  copy=$(COUNT_MUTANT_DIR)/$$mutant; log=$(COUNT_MUTANT_DIR)/$$mutant.log; mkdir -p $$copy; \
	  cp -r rtl model tb $$copy/ && \
	  { [ $$mutant = none ] || patch -s -p1 -d $$copy < tests/cases/count_$$mutant.patch; } || \
	    { echo "count-mutants: $$mutant does not apply FAIL"; failed=$$((failed + 1)); continue; }; \
	  $(MAKE) --no-print-directory count-mutant-run COUNT_COPY=$$copy COUNT_LOG=$$log; status=$$?; \
	  result=$$(tail -1 $$log); \
	  case "$$mutant:$$status:$$result" in \
	    "none:0:BENCH PASS") echo "count-mutants: the RTL passes";; \
	    none:*) echo "count-mutants: the RTL fails (exit $$status, '$$result') FAIL"; failed=$$((failed + 1));; \
	    *:0:"BENCH PASS") echo "count-mutants: $$mutant survives FAIL"; failed=$$((failed + 1));; \
	    *) echo "count-mutants: $$mutant caught, $$(grep -m1 -i mismatch $$log | cut -c1-100)";; \
	  esac; \
	done; \
	if [ $$failed = 0 ]; then echo "count-mutants: $(words $(COUNT_MUTANTS)) of $(words $(COUNT_MUTANTS)) caught PASS"; \
	else echo "count-mutants: $$failed failed FAIL"; exit 1; fi
count-mutant-run: CHECK_SOURCES = $(COUNT_COPY)
count-mutant-run:
	@$(call simulate_rtl,$(COUNT_COPY)/model/che_model_pkg.sv $(COUNT_COPY)/tb/models/sg13g2_slgcp_1.v \
	  $(COUNT_COPY)/tb/che_tb.sv,che_tb,$(COUNT_LOG),+test=registers +seed=9)

# UNCLOCKED REGISTERS
# The flow's constraint check lets only the spares' tied clock pins go without a clock. A
# functional flip-flop with its clock pin open must fail it.
.PHONY: check-unclocked-bad
check-unclocked-bad: $(B)/scan_stitch.odb
	@$(ENV_che_branch) $(call layout,tests/cases/unclocked_register.tcl,$(B)/logs/unclocked_bad.log); status=$$?; \
	  if [ $$status != 0 ] && grep -q 'FLOW FAIL: check_setup is not clean' $(B)/logs/unclocked_bad.log; then \
	    echo "unclocked-bad: the open clock pin fails the constraint check PASS"; \
	  else echo "unclocked-bad: exit $$status, the open clock pin passed FAIL"; exit 1; fi

# SPARE-CELL TRIAL
# One spare cluster added to a copy of release 1.1's routed partition, legalized among its cells
# and routed, for sign-off's logic checks and LVS in a folder of their own. Release 1.1's
# partition is built from its commit in a work tree of its own.
TRIAL = $(BUILD)/spare_trial
TRIAL_COMMIT = b7ce9a4
TRIAL_FROM ?= $(BUILD)/release_1.1
TRIAL_START = $(TRIAL_FROM)/build/che_branch/repair.odb
TRIAL_CHECKS = structure,equiv,rtl,gatesim,lvs,electrical,constrained
.PHONY: spare-trial spare-trial-signoff
spare-trial: $(TRIAL)/final.gds
$(TRIAL_START):
	test -d $(TRIAL_FROM) || git worktree add --detach $(TRIAL_FROM) $(TRIAL_COMMIT)
	$(MAKE) -C $(TRIAL_FROM) build/che_branch/repair.odb THREADS=$(THREADS)
$(TRIAL)/trial.hash: $(TRIAL_START) FORCE
	@$(call stamp,$(TRIAL_START) flow/spare_trial.tcl flow/spare_cells.tcl flow/common.tcl flow/che_branch/settings.tcl,)
$(TRIAL)/final.odb: $(TRIAL)/trial.hash
	$(ENV_che_branch) FLOW_BUILD=$(TRIAL) FLOW_START=$(TRIAL_START) \
	  $(call layout,flow/spare_trial.tcl,$(TRIAL)/logs/trial.log) || { tail -20 $(TRIAL)/logs/trial.log; exit 1; }
$(TRIAL)/final.gds: $(TRIAL)/final.odb
	$(PYTHON_EXE) scripts/def_to_gds.py $(TRIAL)/final.def $(TRIAL)/streamed.gds che_branch $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --cells $(CELL_GDS) $(SRAM_GDS) > $(TRIAL)/logs/gds.log 2>&1 || \
	  { tail -20 $(TRIAL)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/metal_fill.py $(TRIAL)/streamed.gds $@ --layer-names $(LAYER_NAMES) --layers $(BRANCH_FILL_LAYERS) \
	  --block $(SRAM) --threads $(FILL_THREADS) > $(TRIAL)/logs/fill.log 2>&1 || { tail -20 $(TRIAL)/logs/fill.log; exit 1; }
spare-trial-signoff: $(TRIAL)/final.gds
	cp $(TRIAL_FROM)/build/che_branch/synth.v $(TRIAL)/synth.v
	sed -e 's|^layout = .*|layout = "$(TRIAL)"|' signoff/che_branch.toml > $(TRIAL)/che_branch.toml
	signoff run $(TRIAL)/che_branch.toml --only $(TRIAL_CHECKS) --out $(BUILD)/signoff/spare_trial -j $(SIGNOFF_JOBS)

clean-branch:
	rm -rf $(B)
clean-top:
	rm -rf $(T)

include check.mk
-include checks/checks.mk
-include checks/masks.mk
-include checks/lockstep.mk
