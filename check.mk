# CHECKS OF EVERY LANDING
# Bench, coverage and mutants at both levels, the count mutants, the lockstep of the baseline and
# the current RTL with its planted change, the partition through global placement with its spares
# and equivalence proof, the bad inputs of the constraint check, the used-spare list and the mask
# tools, and the early constraint checks of both levels. Every step runs, even after a failure.
CHECK_STEPS = function-che_top function-che_branch count-mutants lockstep lockstep-bad ci-flow unclocked-bad spares-used-stitched \
  early-branch early-top masks-tools

.PHONY: check check-function-che_top check-spares-used-stitched \
  check-function-che_branch check-ci-flow check-early-branch check-early-top
check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory check-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "check-$$step failed"; fi; \
	done; \
	echo "check: $$passed passed, $$failed failed"; \
	test $$failed = 0

check-function-che_top check-function-che_branch: check-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/check-$* -j $(THREADS)

# The used-spare list's bad inputs that need only the stitched partition
check-spares-used-stitched: $(B)/scan_stitch.odb
	$(MAKE) --no-print-directory check-spares-used-bad CHECK_BRANCH_STAGE=scan_stitch

check-ci-flow: ci-flow
check-early-branch: early-branch
check-early-top: early-top
