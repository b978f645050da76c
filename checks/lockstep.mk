# LOCKSTEP OF THE BASELINE AND THE CURRENT RTL
# Release 1.4's power changes must leave every port of che_top and of its four partitions as the
# merged baseline has it, on every cycle in mode func. The baseline's RTL comes from git at run
# time, so a clone without that commit fails here.

LOCKSTEP_BASE ?= 894bad9
LOCKSTEP_DIR = $(BUILD)/checks/lockstep
# the folder of the current RTL, the "new" side
LOCKSTEP_RTL ?= rtl
LOCKSTEP_DESIGN = designs/che_top.json
# the locked bench's behavioural clock gate (tb/che_tb.f); it stands over the kit's model in both copies
LOCKSTEP_BENCH_MODELS = tb/models/sg13g2_slgcp_1.v
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_CYCLES ?= 200000
LOCKSTEP_WATCHDOG_CYCLES = 400000
LOCKSTEP_PYTHON = $(or $(PYTHON_EXE),python3)
LOCKSTEP_BAD_PATCH = tests/cases/lockstep_changed_cycle.patch
LOCKSTEP_BAD_DIR = $(BUILD)/checks/lockstep_bad
# the planted change and its port; the bad run takes the first bench runs and one seed
LOCKSTEP_BAD_PORT = u_branch[0-3][.]out_data
LOCKSTEP_BAD_BENCH_RUNS = 2
LOCKSTEP_BAD_SEEDS = 1

.PHONY: check-lockstep check-lockstep-bad

# $(call lockstep_prepare,DIR,RTL): the baseline's rtl/*.sv from git and RTL/*.sv, each copy kept in
# DIR/src and renamed into DIR/base and DIR/new
lockstep_prepare = rm -rf $(1)/base $(1)/new $(1)/src && mkdir -p $(1)/base $(1)/new $(1)/src/base $(1)/src/new && \
  { git cat-file -e '$(LOCKSTEP_BASE)^{commit}' 2> /dev/null || \
    { echo "lockstep: the baseline commit $(LOCKSTEP_BASE) is not in this clone (shallow?); fetch it, e.g. git fetch --unshallow FAIL"; exit 1; }; } && \
  { git archive '$(LOCKSTEP_BASE)' rtl | tar -x -C $(1)/src/base && ls $(1)/src/base/rtl/*.sv > /dev/null 2>&1 || \
    { echo "lockstep: no rtl/*.sv at $(LOCKSTEP_BASE) FAIL"; exit 1; }; } && \
  { ls $(2)/*.sv > /dev/null 2>&1 && cp $(2)/*.sv $(1)/src/new/ || { echo "lockstep: no $(2)/*.sv FAIL"; exit 1; }; } && \
  { $(LOCKSTEP_PYTHON) checks/lockstep_rename.py base_ $(1)/base $(1)/src/base/rtl/*.sv && \
    $(LOCKSTEP_PYTHON) checks/lockstep_rename.py new_ $(1)/new $(1)/src/new/*.sv || \
    { echo "lockstep: renaming failed FAIL"; exit 1; }; }

# $$(call lockstep_judge,NAME,OWN): judges the run in $$log with exit $$status: it passes with exit 0,
# no error line, OWN (the bench's own last result line) ending in PASS and the lockstep summary
# ending in PASS; prints one line and counts it in passed or failed
lockstep_judge = errors=$$(grep -c -E '$(SIMULATOR_ERROR)' $$log); own=$$(grep -E '$(2)' $$log | tail -1); \
  summary=$$(grep '^LOCKSTEP ' $$log | tail -1); verdict=FAIL; \
  case "$$status:$$errors:$$own:$$summary" in 0:0:*PASS:*PASS) verdict=PASS;; esac; \
  echo "lockstep $(1): $${summary:-no LOCKSTEP summary}; $${own:-no result line}; exit $$status, $$errors error lines, $$(($$(date +%s) - start)) s $$verdict" \
    | tee -a $$DIR/results.txt; \
  grep -m 3 'LOCKSTEP mismatch' $$log; \
  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi

# $(call lockstep_runs,DIR,BENCH_RUNS,SEEDS): the first BENCH_RUNS (0 for all) bench runs of the
# design file and the random runs of SEEDS, on the copies in DIR; fails unless every run passes
lockstep_runs = DIR=$(1); : > $(1)/results.txt; \
  $(LOCKSTEP_PYTHON) -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; count = int(sys.argv[2]) or None; \
    assert bench["top"] == "che_tb" and bench["plusargs"]; print(" ".join(bench["files"])); print("\n".join(bench["plusargs"][:count]))' \
    $(LOCKSTEP_DESIGN) $(2) > $(1)/bench_runs.txt || { echo "lockstep: no bench runs read from $(LOCKSTEP_DESIGN) FAIL"; exit 1; }; \
  files=$$(head -1 $(1)/bench_runs.txt); tail -n +2 $(1)/bench_runs.txt > $(1)/bench_args.txt; passed=0; failed=0; run=0; \
  while IFS= read -r args; do \
    run=$$((run + 1)); log=$(1)/bench_$$run.log; start=$$(date +%s); \
    $(call simulate_rtl_folders,$(LOCKSTEP_BENCH_MODELS) checks/lockstep_top.sv $$files,che_tb,$$log,$$args,$(1)/base $(1)/new) < /dev/null; \
    status=$$?; $(call lockstep_judge,bench $$args,^BENCH (PASS|FAIL)$$); \
  done < $(1)/bench_args.txt; \
  for seed in $(3); do \
    log=$(1)/random_$$seed.log; start=$$(date +%s); \
    $(call simulate_rtl_folders,$(LOCKSTEP_BENCH_MODELS) checks/lockstep_top.sv checks/lockstep_random_tb.sv,lockstep_random_tb,$$log,\
      +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) +watchdog_cycles=$(LOCKSTEP_WATCHDOG_CYCLES),$(1)/base $(1)/new) < /dev/null; \
    status=$$?; $(call lockstep_judge,random +seed=$$seed,^RANDOM seed .*(PASS|FAIL)$$); \
  done; \
  echo "lockstep: $$passed runs passed, $$failed failed, $(LOCKSTEP_RTL) against $(LOCKSTEP_BASE)"; \
  test $$passed -gt 0 -a $$failed = 0

check-lockstep:
	@mkdir -p $(LOCKSTEP_DIR)
	@$(call lockstep_prepare,$(LOCKSTEP_DIR),$(LOCKSTEP_RTL))
	@$(call lockstep_runs,$(LOCKSTEP_DIR),0,$(LOCKSTEP_SEEDS)) && \
	  echo "check-lockstep: every port of che_top and u_branch0 to u_branch3 equal to $(LOCKSTEP_BASE)'s in every run PASS" || \
	  { echo "check-lockstep: ports differ from $(LOCKSTEP_BASE)'s or a run failed, see $(LOCKSTEP_DIR) FAIL"; exit 1; }

# The planted change must make the lockstep fail, every failed run with mismatches, and on the
# planted port alone.
check-lockstep-bad:
	@rm -rf $(LOCKSTEP_BAD_DIR) && mkdir -p $(LOCKSTEP_BAD_DIR)/changed && cp -r $(LOCKSTEP_RTL) $(LOCKSTEP_BAD_DIR)/changed/rtl
	@patch -s -p1 -d $(LOCKSTEP_BAD_DIR)/changed < $(LOCKSTEP_BAD_PATCH) || \
	  { echo "lockstep-bad: $(LOCKSTEP_BAD_PATCH) does not apply to $(LOCKSTEP_RTL) FAIL"; exit 1; }
	@$(call lockstep_prepare,$(LOCKSTEP_BAD_DIR),$(LOCKSTEP_BAD_DIR)/changed/rtl)
	@( $(call lockstep_runs,$(LOCKSTEP_BAD_DIR),$(LOCKSTEP_BAD_BENCH_RUNS),$(LOCKSTEP_BAD_SEEDS)) ) > $(LOCKSTEP_BAD_DIR)/runs.log 2>&1; \
	  status=$$?; cat $(LOCKSTEP_BAD_DIR)/results.txt; \
	  failed=$$(grep -c 'FAIL$$' $(LOCKSTEP_BAD_DIR)/results.txt); silent=0; \
	  for log in $(LOCKSTEP_BAD_DIR)/bench_*.log $(LOCKSTEP_BAD_DIR)/random_*.log; do \
	    if grep -q '^LOCKSTEP .*FAIL$$' $$log && ! grep -q 'LOCKSTEP mismatch: port' $$log; then silent=$$((silent + 1)); fi; \
	  done; \
	  ports=$$(grep -h -o 'LOCKSTEP mismatch: port [^,]*' $(LOCKSTEP_BAD_DIR)/*.log | sed 's/.* port //' | sort -u | tr '\n' ' ' | sed 's/ $$//'); \
	  others=$$(echo "$$ports" | tr ' ' '\n' | grep -v -c -E '^($(LOCKSTEP_BAD_PORT))?$$'); \
	  if [ $$status != 0 ] && [ $$failed -gt 0 ] && [ $$silent = 0 ] && [ -n "$$ports" ] && [ $$others = 0 ]; then \
	    echo "lockstep-bad: the planted change fails $$failed runs, with mismatches on $$ports only PASS"; \
	  else echo "lockstep-bad: exit $$status, $$failed failed runs, $$silent failed without a mismatch, ports differing: $${ports:-none} FAIL"; exit 1; fi
