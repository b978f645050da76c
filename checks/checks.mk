# PROJECT'S OWN CHECKS
# Scan shift and reset from unknown state.
# Each reads what the flow has already built and ends with one line that ends in PASS or FAIL.
include tools/simulate.mk

CHECKS = check-scan-shift check-reset-x
CHECK_DIR = $(BUILD)/checks
# the stage of each level whose netlist the checks read
CHECK_BRANCH_STAGE ?= place
CHECK_TOP_STAGE ?= place
CHECK_CLOCK_STAGE_che_branch ?= $(if $(wildcard $(B)/final.odb),final,cts)
CHECK_CLOCK_STAGE_che_top ?= $(if $(wildcard $(T)/final.odb),final,cts)
SIGNOFF_OUT = $(BUILD)/signoff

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
# fails unless it ends in PASS and the run's exit status is 0
verdict = line=$$(grep -h -E '$(3)' $(2) | tail -1); \
  test -n "$$line" || line="no result in $(2) FAIL"; \
  test "$(4)" = 0 || case "$$line" in *PASS) line="$${line%PASS}FAIL (exit $(4))";; esac; \
  echo "$(1): $$line"; case "$$line" in *PASS) ;; *) exit 1;; esac

# SCAN SHIFT
# Every chain shifts a pattern in mode shift and gives it back after exactly the length that the
# stitch reported. The top runs with the partition's netlist under its four instances, so chains
# 0 to 7 are shifted through the partitions and 8 to 11 through the top.
SCAN_LENGTHS_che_branch = $$(awk '/^chain/ {printf "+length%d=%d ", $$2, $$5}' $(B)/reports/scan_chains.rpt)
SCAN_LENGTHS_che_top = $$(awk '/^chain/ {n = $$3; gsub(/[^0-9]/, "", n); \
  if (FILENAME ~ /che_branch/) for (b = 0; b < 4; b++) printf "+length%d=%d ", 2 * b + n, $$5; \
  else printf "+length%d=%d ", n, $$5}' $(B)/reports/scan_chains.rpt $(T)/reports/scan_chains.rpt)
SCAN_NETLISTS_che_branch = $(B)/$(CHECK_BRANCH_STAGE).v
SCAN_NETLISTS_che_top = $(T)/$(CHECK_TOP_STAGE).v $(B)/$(CHECK_BRANCH_STAGE).v

check-scan-shift: check-scan-shift-che_branch check-scan-shift-che_top
check-scan-shift-%:
	@mkdir -p $(CHECK_DIR)
	@$(call need,$(SCAN_NETLISTS_$*) $(B)/reports/scan_chains.rpt $(T)/reports/scan_chains.rpt)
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
RESET_NETLISTS_che_top-synth = $(T)/synth.v $(B)/synth.v
RESET_NETLISTS_che_top-stage = $(T)/$(CHECK_TOP_STAGE).v $(B)/$(CHECK_BRANCH_STAGE).v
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
