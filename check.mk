# CHECKS OF EVERY LANDING
# Bench, coverage and mutants at both levels and on the release 1.1 ECO's patched copy, the
# partition through global placement with its equivalence proof, and the early constraint checks
# of both levels. Every step runs, even after a failure.
CHECK_STEPS = function-che_top function-che_branch function-che_top_eco ci-flow early-branch early-top

.PHONY: check check-function-che_top check-function-che_branch check-function-che_top_eco check-ci-flow check-early-branch \
  check-early-top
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

# The release 1.1 ECO's configuration judges the patched copy, so the patch must apply and its
# bench pass on every landing.
check-function-che_top_eco: eco-source
	signoff run signoff/che_top_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/check-che_top_eco \
	  -j $(THREADS)

check-ci-flow: ci-flow
check-early-branch: early-branch
check-early-top: early-top
