# PROJECT'S OWN CHECKS
# Scan shift, reset from unknown state, idle power, floorplan and clock targets, flat timing, the
# partition's port budgets at the routed top, latency on the flat routed netlist, and the spare
# cells, with bad inputs for the last four.
# Each reads what the flow has already built and ends with one line that ends in PASS or FAIL.
include tools/simulate.mk
include checks/gate_latency.mk
include checks/antenna.mk

CHECKS = check-scan-shift check-reset-x check-idle-power check-targets check-flat-timing check-port-budgets \
  check-port-budgets-bad check-gate-latency check-spares check-spares-bad check-clock-spread-bad check-floorplan-bad \
  check-spares-used-bad check-clock-spread-used-bad check-floorplan-used-bad
CHECK_DIR = $(BUILD)/checks
# the stage of each level whose netlist the checks read
CHECK_BRANCH_STAGE ?= place
CHECK_TOP_STAGE ?= place
SIGNOFF_OUT = $(BUILD)/signoff
# The top that the checks read, by its build folder and sign-off run, with the sources of its
# RTL, model and bench.
CHECK_TOP ?= che_top
CHECK_SOURCES ?= .
CT = $(BUILD)/$(CHECK_TOP)
BENCH_SOURCES = $(CHECK_SOURCES)/model/che_model_pkg.sv $(CHECK_SOURCES)/tb/che_tb.sv
# the top whose floorplan the floorplan targets read
CHECK_FLOORPLAN_TOP ?= $(CHECK_TOP)
# The list of the top's spares that a fix has used, empty for a top without any. The clock spread,
# the floorplan check's chain count and the spare check of the top judge a listed spare as the
# functional cell that it now is. The checks in the layout tool read it with the spare check's
# reader, so they get its Python.
SPARES_USED ?=
$(CHECKS): export PYTHON_EXE := $(PYTHON_EXE)

.PHONY: checks $(CHECKS)
$(CHECKS): THREADS = $(CHECK_THREADS)

checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed = 0

# $(call need,FILES): fails, naming the first missing file
need = for file in $(1); do test -e $$file || { echo "missing $$file FAIL"; exit 1; }; done

# $(call verdict,NAME,LOG,PATTERN,STATUS): the log's last line that matches PATTERN, after NAME;
# fails unless it ends in PASS, the run's exit status is 0 and the log reports no failed assertion
# or $error
verdict = line=$$(grep -h -E '$(3)' $(2) | tail -1); \
  test -n "$$line" || line="no result in $(2) FAIL"; \
  errors=$$(grep -c -E '$(SIMULATOR_ERROR)' $(2)); \
  test "$(4):$$errors" = 0:0 || case "$$line" in *PASS) line="$${line%PASS}FAIL (exit $(4), $$errors error lines)";; esac; \
  echo "$(1): $$line"; case "$$line" in *PASS) ;; *) exit 1;; esac

# $(call bench_verdict,NAME,LOG,STATUS): a run of che_tb passes with exit status 0, no failed
# assertion or $error in its log and BENCH PASS as its last line
bench_verdict = last=$$(tail -1 $(2)); errors=$$(grep -c -E '$(SIMULATOR_ERROR)' $(2)); \
  if [ "$(3):$$errors:$$last" = "0:0:BENCH PASS" ]; then echo "$(1): BENCH PASS, exit 0, no error lines PASS"; \
  else echo "$(1): last line '$$last', exit $(3), $$errors error lines FAIL"; exit 1; fi

# SCAN SHIFT
# Every chain shifts a pattern in mode shift and gives it back after exactly the length that the
# stitch reported. The top runs with the partition's netlist under its four instances, so chains
# 0 to 7 are shifted through the partitions and 8 to 11 through the top.
SCAN_LENGTHS_che_branch = $$(awk '/^chain/ {printf "+length%d=%d ", $$2, $$5}' $(B)/reports/scan_chains.rpt)
SCAN_LENGTHS_che_top = $$(awk '/^chain/ {n = $$3; gsub(/[^0-9]/, "", n); \
  if (FILENAME ~ /che_branch/) for (b = 0; b < 4; b++) printf "+length%d=%d ", 2 * b + n, $$5; \
  else printf "+length%d=%d ", n, $$5}' $(B)/reports/scan_chains.rpt $(CT)/reports/scan_chains.rpt)
SCAN_NETLISTS_che_branch = $(B)/$(CHECK_BRANCH_STAGE).v
SCAN_NETLISTS_che_top = $(CT)/$(CHECK_TOP_STAGE).v $(B)/$(CHECK_BRANCH_STAGE).v

check-scan-shift: check-scan-shift-che_branch check-scan-shift-che_top
check-scan-shift-%:
	@mkdir -p $(CHECK_DIR)
	@$(call need,$(SCAN_NETLISTS_$*) $(B)/reports/scan_chains.rpt $(CT)/reports/scan_chains.rpt)
	@$(call simulate_netlist,checks/scan_shift_$(subst che_,,$*)_tb.sv $(SCAN_NETLISTS_$*),\
	  scan_shift_$(subst che_,,$*)_tb,$(CHECK_DIR)/scan_shift_$*.log,$(SCAN_LENGTHS_$*)); status=$$?; \
	  $(call verdict,scan-shift $*,$(CHECK_DIR)/scan_shift_$*.log,^SCAN ,$$status)

# RESET FROM UNKNOWN STATE
# From all flip-flops and inputs unknown, a reset of minimum length leaves no control output
# unknown: out_valid of the partition, cmb_valid and reg_ack of the top. RTL, synthesized and
# placed netlists, the top's with the partition's netlist of the same stage.
RESET_RUNS = che_branch-rtl che_branch-synth che_branch-stage che_top-rtl che_top-synth che_top-stage
RESET_NETLISTS_che_branch-synth = $(B)/synth.v
RESET_NETLISTS_che_branch-stage = $(B)/$(CHECK_BRANCH_STAGE).v
RESET_NETLISTS_che_top-synth = $(CT)/synth.v $(B)/synth.v
RESET_NETLISTS_che_top-stage = $(CT)/$(CHECK_TOP_STAGE).v $(B)/$(CHECK_BRANCH_STAGE).v
reset_bench = checks/reset_x_$(subst che_,,$(firstword $(subst -, ,$(1))))_tb

check-reset-x: $(addprefix check-reset-x-,$(RESET_RUNS))
check-reset-x-%-rtl:
	@mkdir -p $(CHECK_DIR)
	@$(call simulate_rtl,$(call reset_bench,$*).sv,$(notdir $(call reset_bench,$*)),$(CHECK_DIR)/reset_x_$*-rtl.log,); \
	  status=$$?; $(call verdict,reset-x $* rtl,$(CHECK_DIR)/reset_x_$*-rtl.log,^RESET ,$$status)
check-reset-x-%:
	@mkdir -p $(CHECK_DIR)
	@$(call need,$(RESET_NETLISTS_$*))
	@$(call simulate_netlist,$(call reset_bench,$*).sv $(RESET_NETLISTS_$*),$(notdir $(call reset_bench,$*)),\
	  $(CHECK_DIR)/reset_x_$*.log,); status=$$?; \
	  $(call verdict,reset-x $(firstword $(subst -, ,$*)) $(notdir $(firstword $(RESET_NETLISTS_$*))),$(CHECK_DIR)/reset_x_$*.log,^RESET ,$$status)

# IDLE POWER
# Standard-cell power in the workload's idle window over that in its sustained load window, at the
# typical corner, on the flat netlist. The windows come from the bench's FIGURE lines. Until both
# levels are routed (CHECK_POWER_FROM = signoff), the placed netlists stand in with wires estimated
# from the placement and an ideal clock, and the figure is an estimate.
CHECK_POWER_FROM ?= place
POWER_DIR = $(CHECK_DIR)/power
POWER_LIMIT_PCT = 15
ifeq ($(CHECK_POWER_FROM),signoff)
POWER_NETLISTS = $(SIGNOFF_OUT)/$(CHECK_TOP)/layout/final.v $(SIGNOFF_OUT)/che_branch/layout/final.v
POWER_SPEF_che_top = $(SIGNOFF_OUT)/$(CHECK_TOP)/parasitics/typ_1p20V_25C.spef
POWER_SPEF_che_branch = $(SIGNOFF_OUT)/che_branch/parasitics/typ_1p20V_25C.spef
POWER_CLOCK_TREE = 1
POWER_KIND = routed, extracted
else
POWER_NETLISTS = $(CT)/$(CHECK_TOP_STAGE).v $(B)/$(CHECK_BRANCH_STAGE).v
POWER_SPEF_che_top = $(POWER_DIR)/che_top_typ.spef
POWER_SPEF_che_branch = $(POWER_DIR)/che_branch_typ.spef
POWER_CLOCK_TREE = 0
POWER_KIND = estimate on the $(CHECK_TOP_STAGE) and $(CHECK_BRANCH_STAGE) netlists with wires from the placement
endif
POWER_ENV = CHECK_CORNERS=typ CHECK_TOP_NETLIST=$(word 1,$(POWER_NETLISTS)) CHECK_BRANCH_NETLIST=$(word 2,$(POWER_NETLISTS)) \
  CHECK_TOP_SPEF_TYP=$(POWER_SPEF_che_top) CHECK_BRANCH_SPEF_TYP=$(POWER_SPEF_che_branch) \
  CHECK_CLOCK_TREE=$(POWER_CLOCK_TREE) CHECK_SDC='$(TOP_SDC)'
POWER_SAIF_load = $(POWER_DIR)/load.saif
POWER_SAIF_idle = $(POWER_DIR)/idle.saif
POWER_WINDOW_load = $(POWER_DIR)/load.window
POWER_WINDOW_idle = $(POWER_DIR)/idle.window
# $(call figure,LOG,NAME): a FIGURE line's value
figure = $$(awk -v name="$(2)" '$$1 == "FIGURE" && $$2 == name {print $$3}' $(1))

.PHONY: check-idle-power-windows check-idle-power-ratio
check-idle-power:
	@mkdir -p $(POWER_DIR)
	@$(call need,$(POWER_NETLISTS))
	@$(MAKE) --no-print-directory check-idle-power-windows
ifneq ($(CHECK_POWER_FROM),signoff)
	@$(ENV_che_branch) FLOW_MACRO_LIBS_TYP=$(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib CHECK_STAGE=$(CHECK_BRANCH_STAGE) \
	  CHECK_SPEF=$(POWER_DIR)/che_branch.spef $(call layout,checks/estimate_wires.tcl,$(POWER_DIR)/wires_che_branch.log) || \
	  { tail -5 $(POWER_DIR)/wires_che_branch.log; echo "idle-power: wire estimate of che_branch failed FAIL"; exit 1; }
	@$(ENV_$(CHECK_TOP)) FLOW_MACRO_LIBS_TYP=$(B)/views/che_branch_typ.lib CHECK_STAGE=$(CHECK_TOP_STAGE) \
	  CHECK_SPEF=$(POWER_DIR)/che_top.spef $(call layout,checks/estimate_wires.tcl,$(POWER_DIR)/wires_che_top.log) || \
	  { tail -5 $(POWER_DIR)/wires_che_top.log; echo "idle-power: wire estimate of che_top failed FAIL"; exit 1; }
endif
	@for window in load idle; do \
	  from=$(call figure,$(POWER_DIR)/windows.log,$${window}_start_ns); to=$(call figure,$(POWER_DIR)/windows.log,$${window}_end_ns); \
	  test -n "$$from" -a -n "$$to" || { echo "idle-power: no $$window window in $(POWER_DIR)/windows.log FAIL"; exit 1; }; \
	  echo "$$from $$to" > $(POWER_DIR)/$$window.window; \
	done
	@$(call simulate_activity,$(BENCH_SOURCES) $(POWER_NETLISTS),che_tb,$(POWER_DIR)/load.log,\
	  +test=workload +seed=1,$(POWER_DIR)/load.saif,$$(awk '{print $$1 "000"}' $(POWER_DIR)/load.window),\
	  $$(awk '{print $$2 "000"}' $(POWER_DIR)/load.window)) & \
	$(call simulate_activity,$(BENCH_SOURCES) $(POWER_NETLISTS),che_tb,$(POWER_DIR)/idle.log,\
	  +test=workload +seed=1,$(POWER_DIR)/idle.saif,$$(awk '{print $$1 "000"}' $(POWER_DIR)/idle.window),\
	  $$(awk '{print $$2 "000"}' $(POWER_DIR)/idle.window)) & \
	wait
	@$(MAKE) --no-print-directory check-idle-power-ratio

# The workload run on RTL that gives the windows
check-idle-power-windows:
	@mkdir -p $(POWER_DIR)
	@$(call simulate_rtl,$(BENCH_SOURCES),che_tb,$(POWER_DIR)/windows.log,+test=workload +seed=1); status=$$?; \
	  $(call bench_verdict,idle-power windows,$(POWER_DIR)/windows.log,$$status)

# The power of each window from its activity, and their ratio.
check-idle-power-ratio:
	@for window in load idle; do \
	  case $$window in load) saif=$(POWER_SAIF_load); span=$(POWER_WINDOW_load);; *) saif=$(POWER_SAIF_idle); span=$(POWER_WINDOW_idle);; esac; \
	  $(POWER_ENV) CHECK_SAIF=$$saif CHECK_WINDOW="$$(cat $$span)" \
	    $(call layout,checks/idle_power.tcl,$(POWER_DIR)/power_$$window.log) || \
	    { grep -E '^(FAIL|Error)' $(POWER_DIR)/power_$$window.log; echo "idle-power: no power of the $$window window FAIL"; exit 1; }; \
	done
	@load=$$(awk '/^POWER / {print $$2}' $(POWER_DIR)/power_load.log); idle=$$(awk '/^POWER / {print $$2}' $(POWER_DIR)/power_idle.log); \
	  awk -v load="$$load" -v idle="$$idle" -v limit=$(POWER_LIMIT_PCT) 'BEGIN { \
	    if (load == "" || idle == "" || load <= 0) { print "idle-power: no power figures FAIL"; exit 1 } \
	    ratio = 100 * idle / load; verdict = ratio <= limit ? "PASS" : "FAIL"; \
	    printf "idle-power: standard cells %.3f mW idle over %.3f mW under load, %.1f%% ($(POWER_KIND)), limit %d%% %s\n", \
	      idle, load, ratio, limit, verdict; exit verdict == "FAIL" }'

# FLOORPLAN AND CLOCK TARGETS
# The partition's aspect ratio and the channels between partitions come from the floorplan check
# of the flow. Utilization by the plan's definition is held to its start figure once the macros
# are placed. The clock spread is measured on the routed levels with their extracted parasitics,
# the partition alone and the top flat with the partition under its instances, at each corner.
TARGET_STAGES = che_branch:macros $(CHECK_FLOORPLAN_TOP):macros
SPREAD_ENV = CHECK_CLOCK_TREE=1 CHECK_TOP_NETLIST=$(CT)/final.v CHECK_BRANCH_NETLIST=$(B)/final.v \
  CHECK_TOP_SPEF_SLOW=$(CT)/views/che_top_slow.spef CHECK_TOP_SPEF_FAST=$(CT)/views/che_top_fast.spef \
  CHECK_BRANCH_SPEF_SLOW=$(B)/views/che_branch_slow.spef CHECK_BRANCH_SPEF_FAST=$(B)/views/che_branch_fast.spef
SPREAD_SDC_che_branch = constraints/che_branch.func.sdc constraints/che_branch.ports.sdc
SPREAD_SDC_che_top = constraints/che_top.func.sdc constraints/che_top.ports.sdc
SPREAD_RUNS = che_branch:slow che_branch:fast che_top:slow che_top:fast
# With a list of used spares, the top's chain count is judged too.
TARGET_FLOORPLAN = che_branch:aspect $(CHECK_TOP):channels$(if $(SPARES_USED),+scan_chains)
TARGET_STEPS = $(words $(subst +, ,$(TARGET_FLOORPLAN)) $(TARGET_STAGES) $(SPREAD_RUNS))
check-targets:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for item in $(TARGET_FLOORPLAN); do \
	  level=$${item%%:*}; names=$$(echo $${item#*:} | tr + ' '); stage=$$(if [ $$level = che_branch ]; then echo $(CHECK_BRANCH_STAGE); else echo $(CHECK_TOP_STAGE); fi); \
	  log=$(CHECK_DIR)/floorplan_$$level.log; used=; \
	  if [ ! -e $(BUILD)/$$level/$$stage.odb ]; then echo "$$names $$level: missing $(BUILD)/$$level/$$stage.odb FAIL"; failed=$$((failed + 1)); continue; fi; \
	  case $$level in che_branch) export $(ENV_che_branch);; *) export $(ENV_$(CHECK_TOP)); used='$(SPARES_USED)';; esac; \
	  FLOW_CHECK_STAGE=$$stage FLOW_CHECK_SPARES_USED=$$used $(call layout,scripts/check_floorplan.tcl,$$log); \
	  for name in $$names; do \
	    line=$$(sed -n "s/^\(PASS\|FAIL\) $$name: \(.*\)/$$name $$level $$stage: \2 \1/p" $$log); \
	    echo "$${line:-$$name $$level: no result in $$log FAIL}"; \
	    case "$$line" in *PASS) ;; *) failed=$$((failed + 1));; esac; \
	  done; \
	done; \
	for item in $(TARGET_STAGES); do \
	  level=$${item%%:*}; stage=$${item#*:}; log=$(CHECK_DIR)/targets_$${level}_$$stage.log; \
	  if [ ! -e $(BUILD)/$$level/$$stage.odb ]; then echo "targets $$level: missing $(BUILD)/$$level/$$stage.odb FAIL"; failed=$$((failed + 1)); continue; fi; \
	  case $$level in che_branch) export $(ENV_che_branch);; *) export $(ENV_che_top);; esac; \
	  CHECK_STAGE=$$stage $(call layout,checks/targets.tcl,$$log); \
	  grep -E '(PASS|FAIL)$$' $$log || echo "targets $$level $$stage: no result in $$log FAIL"; \
	  grep -q -E '^targets .*: all passed' $$log || failed=$$((failed + 1)); \
	done; \
	for item in $(SPREAD_RUNS); do \
	  level=$${item%%:*}; corner=$${item#*:}; log=$(CHECK_DIR)/clock_spread_$${level}_$$corner.log; \
	  used=$$(if [ $$level = che_top ]; then echo '$(SPARES_USED)'; fi); \
	  $(SPREAD_ENV) CHECK_LEVEL=$$level CHECK_CORNERS=$$corner CHECK_SPARES_USED=$$used \
	    CHECK_SDC="$$(if [ $$level = che_top ]; then echo $(SPREAD_SDC_che_top); else echo $(SPREAD_SDC_che_branch); fi)" \
	    $(call layout,checks/clock_spread.tcl,$$log); \
	  line=$$(grep -h -E '^(SPREAD|FAIL) ' $$log | tail -1); \
	  echo "clock-spread $$level $$corner: $${line:-no result in $$log FAIL}"; \
	  case "$$line" in *PASS) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	if [ $$failed = 0 ]; then echo "targets: every target met PASS"; else echo "targets: $$failed of $(TARGET_STEPS) steps missed FAIL"; exit 1; fi

# BAD INPUTS OF THE CLOCK SPREAD AND SCAN COUNT
# The clock spread leaves out spare flip-flops, whose clock pins are tied, and the floorplan check
# leaves them out of its chain count. A register that is not a spare must still fail both: one with
# no clock (tests/cases/unclocked_register.sdc), and one scan flip-flop taken off its chain in a
# copy of the partition's stitched database. The copy also holds an unused spare flip-flop, and the
# copy with the spare alone must pass the chain count.
.PHONY: check-clock-spread-bad check-floorplan-bad
check-clock-spread-bad:
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/clock_spread_unclocked.log; \
	  $(SPREAD_ENV) CHECK_LEVEL=che_branch CHECK_CORNERS=slow \
	    CHECK_SDC="$(SPREAD_SDC_che_branch) tests/cases/unclocked_register.sdc" $(call layout,checks/clock_spread.tcl,$$log); \
	  status=$$?; line=$$(grep -h -E '^(SPREAD|FAIL) ' $$log | tail -1); echo "$${line:-no result in $$log}"; \
	  case "$$status:$$line" in \
	    "1:FAIL clock spread slow: 1 unclocked register "*) echo "clock-spread-bad: the unclocked register fails the check PASS";; \
	    *) echo "clock-spread-bad: exit $$status, one unclocked register expected FAIL"; exit 1;; \
	  esac

FLOORPLAN_BAD_STAGE ?= scan_stitch
FLOORPLAN_BAD_DIR = $(CHECK_DIR)/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	@$(call need,$(B)/$(FLOORPLAN_BAD_STAGE).odb)
	@for off in 0 1; do \
	  database=$(FLOORPLAN_BAD_DIR)/off_chain_$$off.odb; log=$(FLOORPLAN_BAD_DIR)/check_$$off.log; \
	  $(ENV_che_branch) CHECK_SOURCE_DB=$(B)/$(FLOORPLAN_BAD_STAGE).odb CHECK_OFF_CHAIN=$$off CHECK_BAD_DB=$$database \
	    $(call layout,tests/cases/scan_flop_off_chain.tcl,$(FLOORPLAN_BAD_DIR)/make_$$off.log) || \
	    { tail -5 $(FLOORPLAN_BAD_DIR)/make_$$off.log; echo "floorplan-bad: the bad database was not made FAIL"; exit 1; }; \
	  grep -h '^OFF CHAIN' $(FLOORPLAN_BAD_DIR)/make_$$off.log; \
	  $(ENV_che_branch) FLOW_CHECK_STAGE=$(FLOORPLAN_BAD_STAGE) FLOW_CHECK_DB=$$database \
	    $(call layout,scripts/check_floorplan.tcl,$$log); status=$$?; \
	  line=$$(grep -h -E '^(PASS|FAIL) scan_chains' $$log); echo "$${line:-no scan_chains result in $$log}"; \
	  case "$$off:$$status:$$line" in \
	    0:*:"PASS scan_chains"*", "[1-9]*" unused spares left out") ;; \
	    1:1:"FAIL scan_chains"*", "[1-9]*" unused spares left out") ;; \
	    *) echo "floorplan-bad: exit $$status with $$off flip-flop off its chain FAIL"; exit 1;; \
	  esac; \
	done; \
	echo "floorplan-bad: the unused spares are left out and the flip-flop off its chain fails the count PASS"

# SPARE CELLS
# Each level's clusters in its DEF, held to the cluster count of its flow settings, the mix, the
# 250 um reach from every site, tied inputs, open outputs and no clock or scan net. The bad DEF
# holds two clusters with twelve planted faults, and every one must be found.
SPARE_DEF_che_branch = $(B)/$(CHECK_BRANCH_STAGE).def
SPARE_DEF_che_top = $(CT)/$(CHECK_TOP_STAGE).def
SPARE_LEFS_che_branch = $(CELL_LEF) $(SRAM_LEF)
SPARE_LEFS_che_top = $(CELL_LEF) $(B)/views/che_branch.lef
SPARE_USED_che_top = $(if $(SPARES_USED),--used $(SPARES_USED))
SPARE_BAD_FINDINGS = 12
.PHONY: check-spares-bad
check-spares: check-spares-che_branch check-spares-che_top
check-spares-%:
	@mkdir -p $(CHECK_DIR)
	@$(call need,$(SPARE_DEF_$*) $(SPARE_LEFS_$*))
	@log=$(CHECK_DIR)/spare_cells_$*.log; \
	  $(PYTHON_EXE) checks/spare_cells.py $(SPARE_DEF_$*) --lef $(SPARE_LEFS_$*) $(SPARE_USED_$*) > $$log; status=$$?; \
	  grep -h -E '^(spares|sites|whole|reach|miss)' $$log; \
	  $(call verdict,spare-cells $* $(notdir $(basename $(SPARE_DEF_$*))),$$log,^SPARES ,$$status)
check-spares-bad:
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/spare_cells_bad.log; \
	  $(PYTHON_EXE) checks/spare_cells.py tests/cases/spare_cells_bad.def --lef $(CELL_LEF) > $$log; status=$$?; \
	  grep -h '^miss' $$log; count=$$(grep -c '^miss' $$log); missing=0; \
	  for finding in 'no spare_0_mux2' 'spare_0_buf4 X: drives' 'spare_0_nand2_0 A: on net n_and' 'farther than 250 um'; do \
	    grep -q "^miss: .*$$finding" $$log || missing=$$((missing + 1)); \
	  done; \
	  if [ $$status = 1 ] && [ $$count = $(SPARE_BAD_FINDINGS) ] && [ $$missing = 0 ]; then \
	    echo "spare-cells-bad: all $(SPARE_BAD_FINDINGS) planted faults found PASS"; \
	  else echo "spare-cells-bad: exit $$status, $$count findings, $(SPARE_BAD_FINDINGS) expected FAIL"; exit 1; fi

# BAD INPUTS OF THE USED-SPARE LIST
# A small top in which a fix has used two spare flip-flops (one renamed), an XOR and a buffer
# passes the spare check with all four listed and fails it with a flip-flop left off the list. A
# spare flip-flop of the partition listed while still tied fails the spare check and the clock
# spread. Copies of the partition with that spare wired by tests/cases/spare_flop_in_use.tcl pass
# the clock spread and the chain count when it is clocked and chained, and fail the chain count
# when it is off the chains or chained but not listed. A list with a line that cannot be parsed,
# or with a name that the design does not hold, fails each check.
USED_BAD_DIR = $(CHECK_DIR)/spares_used_bad
USED_BAD_LIST = tests/cases/spares_used_branch.tsv
USED_BAD_SPARE = $$(awk '!/^\#/ && NF {print $$3; exit}' $(USED_BAD_LIST))
.PHONY: check-spares-used-bad check-clock-spread-used-bad check-floorplan-used-bad
check-spares-used-bad:
	@mkdir -p $(USED_BAD_DIR)
	@$(call need,$(SPARE_DEF_che_branch) $(SPARE_LEFS_che_branch))
	@spare=$(USED_BAD_SPARE); failed=0; \
	for run in full short branch unparsed unknown; do \
	  log=$(USED_BAD_DIR)/spares_$$run.log; \
	  if [ $$run = branch ]; then design="$(SPARE_DEF_che_branch) --lef $(SPARE_LEFS_che_branch)"; \
	  else design="tests/cases/spares_used.def --lef $(CELL_LEF) --settings tests/cases/spares_used_settings.tcl"; fi; \
	  $(PYTHON_EXE) checks/spare_cells.py $$design --used tests/cases/spares_used_$$run.tsv > $$log; status=$$?; \
	  line=$$(grep -h '^SPARES ' $$log); misses=$$(grep -c '^miss' $$log); \
	  case $$run in short) name=spare_0_sdfrbp_1; key="$$name CLK: on clock net";; *) name=$$spare; key="$$name CLK: used, but not clocked";; esac; \
	  foreign=$$(grep '^miss' $$log | grep -c -v -F "$$name"); keyed=$$(grep -c -F "miss: $$key" $$log); \
	  echo "$$run: $${line:-no result in $$log}"; \
	  case "$$run:$$status:$$misses:$$foreign:$$keyed:$$line" in \
	    full:0:0:0:0:*" 0 findings PASS") ;; \
	    short:1:[1-9]*:0:1:*FAIL | branch:1:[1-9]*:0:1:*FAIL) ;; \
	    unparsed:1:0:0:0:*"cannot check, "*"unparsed"*FAIL | unknown:1:0:0:0:*"cannot check, "*"is not in"*FAIL) ;; \
	    *) echo "spares-used-bad: $$run exit $$status, $$misses findings, $$foreign not on $$name FAIL"; failed=1;; \
	  esac; \
	done; \
	test $$failed = 0 || exit 1; \
	echo "spares-used-bad: the listed spares pass as functional cells, and the unlisted spare in use, the tied spare listed and the bad lists fail PASS"

# $(call spread_listed,NETLIST,LIST,LOG): the partition's clock spread at the slow corner with a list
spread_listed = $(SPREAD_ENV) CHECK_BRANCH_NETLIST=$(1) CHECK_SPARES_USED=$(2) CHECK_LEVEL=che_branch CHECK_CORNERS=slow \
  CHECK_SDC="$(SPREAD_SDC_che_branch)" $(call layout,checks/clock_spread.tcl,$(3))
check-clock-spread-used-bad:
	@mkdir -p $(USED_BAD_DIR)
	@$(call need,$(B)/final.odb $(B)/final.v)
	@$(ENV_che_branch) CHECK_SOURCE_DB=$(B)/final.odb CHECK_SPARE=$(USED_BAD_SPARE) CHECK_ON_CHAIN=1 \
	  CHECK_BAD_DB=$(USED_BAD_DIR)/clocked.odb CHECK_BAD_NETLIST=$(USED_BAD_DIR)/clocked.v \
	  $(call layout,tests/cases/spare_flop_in_use.tcl,$(USED_BAD_DIR)/make_clocked.log) || \
	  { tail -5 $(USED_BAD_DIR)/make_clocked.log; echo "clock-spread-used-bad: the copy with a used spare was not made FAIL"; exit 1; }
	@grep -h '^USED SPARE' $(USED_BAD_DIR)/make_clocked.log
	@spare=$(USED_BAD_SPARE); failed=0; \
	for run in clocked tied unknown; do \
	  log=$(USED_BAD_DIR)/spread_$$run.log; \
	  case $$run in clocked) netlist=$(USED_BAD_DIR)/clocked.v;; *) netlist=$(B)/final.v;; esac; \
	  case $$run in unknown) list=tests/cases/spares_used_unknown.tsv;; *) list=$(USED_BAD_LIST);; esac; \
	  $(call spread_listed,$$netlist,$$list,$$log); status=$$?; \
	  line=$$(grep -h -E '^(SPREAD|FAIL) ' $$log | tail -1); counted=$$(grep -h '^corner ' $$log); \
	  echo "$$run: $${line:-no result in $$log}"; \
	  case "$$run:$$status:$$line:$$counted" in \
	    clocked:0:"SPREAD "*PASS:*", 1 used spares counted, "*) ;; \
	    tied:1:"FAIL clock spread slow: 1 unclocked register ($$spare/CLK), of which 1 listed as used":) ;; \
	    unknown:1:"FAIL clock spread: "*" is not in the design":) ;; \
	    *) echo "clock-spread-used-bad: $$run exit $$status FAIL"; failed=1;; \
	  esac; \
	done; \
	test $$failed = 0 || exit 1; \
	echo "clock-spread-used-bad: the listed spare counts when clocked and fails unclocked, and an unknown name fails PASS"

check-floorplan-used-bad:
	@mkdir -p $(USED_BAD_DIR)
	@$(call need,$(B)/$(FLOORPLAN_BAD_STAGE).odb)
	@for on in 0 1; do \
	  $(ENV_che_branch) CHECK_SOURCE_DB=$(B)/$(FLOORPLAN_BAD_STAGE).odb CHECK_SPARE=$(USED_BAD_SPARE) CHECK_ON_CHAIN=$$on \
	    CHECK_BAD_DB=$(USED_BAD_DIR)/chain_$$on.odb $(call layout,tests/cases/spare_flop_in_use.tcl,$(USED_BAD_DIR)/make_chain_$$on.log) || \
	    { tail -5 $(USED_BAD_DIR)/make_chain_$$on.log; echo "floorplan-used-bad: the copy with a used spare was not made FAIL"; exit 1; }; \
	  grep -h '^USED SPARE' $(USED_BAD_DIR)/make_chain_$$on.log; \
	done
	@spare=$(USED_BAD_SPARE); failed=0; \
	for run in 1:branch 0:branch 1:none 1:unparsed; do \
	  on=$${run%%:*}; list=$${run#*:}; log=$(USED_BAD_DIR)/chain_$${on}_$$list.log; \
	  $(ENV_che_branch) FLOW_CHECK_STAGE=$(FLOORPLAN_BAD_STAGE) FLOW_CHECK_DB=$(USED_BAD_DIR)/chain_$$on.odb \
	    FLOW_CHECK_SPARES_USED=tests/cases/spares_used_$$list.tsv $(call layout,scripts/check_floorplan.tcl,$$log); status=$$?; \
	  line=$$(grep -h -E '^(PASS|FAIL) scan_chains' $$log); echo "$${line:-no scan_chains result in $$log}"; \
	  case "$$run:$$status:$$line" in \
	    1:branch:*:"PASS scan_chains"*", 1 used spares counted, "*) ;; \
	    0:branch:1:"FAIL scan_chains"*", used spares off the chains: $$spare, "*) ;; \
	    1:none:1:"FAIL scan_chains"*", chained spares not listed as used: $$spare, "*) ;; \
	    1:unparsed:1:"FAIL scan_chains: used spares not read, "*"unparsed"*) ;; \
	    *) echo "floorplan-used-bad: $$run exit $$status FAIL"; failed=1;; \
	  esac; \
	done; \
	test $$failed = 0 || exit 1; \
	echo "floorplan-used-bad: the listed spare counts on its chain and fails off it, and a chained spare not listed fails PASS"

# FLAT TIMING
# Both routed levels linked flat with each level's extracted parasitics, in each mode at the slow
# and fast corners: as sign-off wrote them, or with FLAT_PARASITICS=views as the flow wrote them
# for the hand-off.
FLAT_MODES = func shift
FLAT_PARASITICS ?= signoff
FLAT_ENV_signoff = CHECK_CORNERS='slow fast' CHECK_CLOCK_TREE=1 \
  CHECK_TOP_NETLIST=$(SIGNOFF_OUT)/$(CHECK_TOP)/layout/final.v CHECK_BRANCH_NETLIST=$(SIGNOFF_OUT)/che_branch/layout/final.v \
  CHECK_TOP_SPEF_SLOW=$(SIGNOFF_OUT)/$(CHECK_TOP)/parasitics/slow_1p08V_125C.spef \
  CHECK_TOP_SPEF_FAST=$(SIGNOFF_OUT)/$(CHECK_TOP)/parasitics/fast_1p32V_m40C.spef \
  CHECK_BRANCH_SPEF_SLOW=$(SIGNOFF_OUT)/che_branch/parasitics/slow_1p08V_125C.spef \
  CHECK_BRANCH_SPEF_FAST=$(SIGNOFF_OUT)/che_branch/parasitics/fast_1p32V_m40C.spef
FLAT_ENV_views = CHECK_CORNERS='slow fast' CHECK_CLOCK_TREE=1 $(SPREAD_ENV)
FLAT_ENV = $(FLAT_ENV_$(FLAT_PARASITICS))
# setup floor of each mode; func keeps 0.5 ns for a later speed grade
FLAT_FLOOR_func ?= 0.5
FLAT_FLOOR_shift ?= 0.0

check-flat-timing:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  log=$(CHECK_DIR)/flat_timing_$$mode.log; \
	  floor=$(FLAT_FLOOR_func); [ $$mode = func ] || floor=$(FLAT_FLOOR_shift); \
	  $(FLAT_ENV) CHECK_MODE=$$mode CHECK_SETUP_FLOOR=$$floor CHECK_SDC="constraints/che_top.$$mode.sdc constraints/che_top.ports.sdc" \
	    $(call layout,checks/flat_timing.tcl,$$log); \
	  line=$$(grep -h -E '^(FLAT|FAIL) ' $$log | tail -1); \
	  echo "flat-timing $$mode: $${line:-no result in $$log FAIL}"; \
	  case "$$line" in *PASS) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	test $$failed = 0

# PORT BUDGETS OF THE PARTITION
# What the routed top delivers at each partition pin, read flat like the flat timing: the arrival
# at every input and the required time at every output, from the mean clock arrival at that
# instance's flip-flops, against the budgets that the partition is closed to in its sign-off
# configuration. The functional ports are judged in func and the scan ports in shift, at both
# corners. The bad input is a budget list tighter than the design, which must fail.
BUDGET_RUNS = func:slow func:fast shift:slow shift:fast
BUDGET_PORTS_func = in_* out_* rst_n
BUDGET_PORTS_shift = scan_*
# scan_en is held by case analysis in both modes
BUDGET_CONSTANT = scan_en
BUDGET_LIST = $(CHECK_DIR)/port_budgets.txt
# $(call budget_env,MODE,CORNER,LIST): the flat design of one corner and the partition's own
# clock uncertainty in that mode, hold then setup
budget_env = $(FLAT_ENV) CHECK_CORNERS=$(2) CHECK_MODE=$(1) CHECK_BUDGETS=$(3) CHECK_BUDGET_CONSTANT='$(BUDGET_CONSTANT)' CHECK_BUDGET_PORTS="$$(case $(1) in func) echo '$(BUDGET_PORTS_func)';; shift) echo '$(BUDGET_PORTS_shift)';; esac)" \
  CHECK_SDC="constraints/che_top.$(1).sdc constraints/che_top.ports.sdc" \
  CHECK_UNCERTAINTY="$$(awk '$$1 == "set_clock_uncertainty" && $$2 == "-hold" {h = $$3} \
    $$1 == "set_clock_uncertainty" && $$2 == "-setup" {s = $$3} END {if (h != "" && s != "") print h, s}' \
    constraints/che_branch.$(1).sdc)"

.PHONY: check-port-budgets check-port-budgets-bad
check-port-budgets:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON_EXE) scripts/port_budgets.py signoff/che_branch.toml --entries > $(BUDGET_LIST) || \
	  { echo "port-budgets: no budget list from signoff/che_branch.toml FAIL"; exit 1; }
	@failed=0; \
	for run in $(BUDGET_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(CHECK_DIR)/port_budgets_$${mode}_$$corner.log; \
	  $(call budget_env,$$mode,$$corner,$(BUDGET_LIST)) $(call layout,checks/port_budgets.tcl,$$log); status=$$?; \
	  grep -h -E '^(BUDGET|FAIL) ' $$log; grep -h '^OVER ' $$log | head -8; \
	  line=$$(grep -h -E '^(PORT BUDGETS|FAIL) ' $$log | tail -1); \
	  test $$status = 0 || case "$$line" in *PASS) line="$${line%PASS}FAIL (exit $$status)";; esac; \
	  echo "port-budgets $$mode $$corner: $${line:-no result in $$log FAIL}"; \
	  case "$$line" in *PASS) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	test $$failed = 0

check-port-budgets-bad:
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for bad in tight unparsed; do \
	  log=$(CHECK_DIR)/port_budgets_$$bad.log; \
	  $(call budget_env,func,slow,tests/cases/port_budgets_$$bad.txt) $(call layout,checks/port_budgets.tcl,$$log); status=$$?; \
	  line=$$(grep -h -E '^(PORT BUDGETS|FAIL) ' $$log | tail -1); echo "$${line:-no result in $$log}"; \
	  case "$$bad:$$status:$$line" in \
	    "tight:1:PORT BUDGETS func slow: "[1-9]*" pins over their budget FAIL") ;; \
	    "unparsed:1:FAIL port budgets: unparsed budget line "*) ;; \
	    *) echo "port-budgets-bad: $$bad list gave exit $$status FAIL"; failed=1;; \
	  esac; \
	done; \
	test $$failed = 0 || exit 1; \
	echo "port-budgets-bad: a budget tighter than the top fails, and so does an unparsed list PASS"

# WRITE-QUEUE SWEEP
# The bench with a monitor on all twelve write queues, made by a patch, drives symbol boundaries
# of every kind that can make a write wait. Each sweep must end with no history write waiting and
# never two entries in a queue. Not one of the checks above: the ten sweeps take about three
# minutes.
QUEUE_SWEEPS = sweep_gaps_2k sweep_gaps_8k sweep_restart_2k sweep_restart_8k sweep_mode_2k sweep_mode_8k \
  sweep_load_2k sweep_load_8k sweep_cuts_2k sweep_cuts_8k
QUEUE_SWEEP_DIR = $(CHECK_DIR)/queue_sweep
.PHONY: queue-sweep
queue-sweep:
	@mkdir -p $(QUEUE_SWEEP_DIR)
	@patch -s -o $$(realpath $(QUEUE_SWEEP_DIR))/che_tb.sv tb/che_tb.sv tests/cases/write_queue_sweep.patch
	@failed=0; \
	for sweep in $(QUEUE_SWEEPS); do \
	  log=$(QUEUE_SWEEP_DIR)/$$sweep.log; \
	  $(call simulate_rtl,tb/models/sg13g2_slgcp_1.v model/che_model_pkg.sv $(QUEUE_SWEEP_DIR)/che_tb.sv,che_tb,$$log,\
	    +test=$$sweep +seed=1 +watchdog_cycles=200000000); status=$$?; \
	  line=$$(grep -h '^SWEEP ' $$log | tail -1); errors=$$(grep -c -E '$(SIMULATOR_ERROR)' $$log); \
	  case "$$status:$$errors:$$line:$$(tail -1 $$log)" in \
	    "0:0:"*"(0 history), peak entries "[01]":BENCH PASS") echo "$$line PASS";; \
	    *) echo "$${line:-$$sweep: no result in $$log} (exit $$status, $$errors error lines) FAIL"; failed=$$((failed + 1));; \
	  esac; \
	done; \
	test $$failed = 0

# The write queue alone, driven with requests that the bank schedule never makes: both queue
# assertions must fail, which shows that they are live.
.PHONY: queue-overfill
queue-overfill:
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/queue_overfill.log; \
	  $(call simulate_rtl,tests/cases/write_queue_overfill_tb.sv,write_queue_overfill_tb,$$log,); status=$$?; \
	  lines=$$(grep -o 'che_write_queue.sv:[0-9]*: $(ASSERTION_FAILED)' $$log | sort -u | wc -l); \
	  if [ $$status != 0 ] && [ $$lines -ge 2 ]; then echo "queue-overfill: $$lines queue assertions failed on the bad input, as they must PASS"; \
	  else echo "queue-overfill: exit $$status, $$lines queue assertions failed, 2 expected FAIL"; exit 1; fi

# ASSERTIONS IN A BENCH RUN
# A copy of the RTL whose bank 2 is read at every read of its pilot buffer. Sign-off's mutants run
# without assertions and keep this one, since every carrier still matches the model and the bench
# ends with BENCH PASS, but the queue assertion that a waiting entry is a noise write fails. The
# idle-power check's windows run must therefore fail on the copy.
ASSERTION_BAD_PATCH = tests/cases/pilot_buffer_bank2_read.patch
ASSERTION_BAD_DIR = $(CHECK_DIR)/assertion_bad
.PHONY: check-assertion-bad
check-assertion-bad:
	@rm -rf $(ASSERTION_BAD_DIR) && mkdir -p $(ASSERTION_BAD_DIR)/src && cp -r rtl model tb $(ASSERTION_BAD_DIR)/src/
	@patch -s -p1 -d $(ASSERTION_BAD_DIR)/src < $(ASSERTION_BAD_PATCH) || \
	  { echo "assertion-bad: $(ASSERTION_BAD_PATCH) does not apply FAIL"; exit 1; }
	@$(MAKE) --no-print-directory check-idle-power-windows CHECK_SOURCES=$(ASSERTION_BAD_DIR)/src POWER_DIR=$(ASSERTION_BAD_DIR); \
	  status=$$?; log=$(ASSERTION_BAD_DIR)/windows.log; last=$$(tail -1 $$log); \
	  fired=$$(grep -c 'che_write_queue.sv:[0-9]*: $(ASSERTION_FAILED)' $$log); \
	  if [ $$status != 0 ] && [ "$$fired" -gt 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "assertion-bad: BENCH PASS on the copy, and the run failed on $$fired failed queue assertions, as it must PASS"; \
	  else echo "assertion-bad: exit $$status, $$fired failed queue assertions, last line '$$last' FAIL"; exit 1; fi
