# CHECKS OF EVERY LANDING
# Bench, coverage and mutants at both levels, the partition through global placement with its
# spares and equivalence proof, the constraint check's bad input, and the early constraint checks
# of both levels. Every step runs, even after a failure.
CHECK_STEPS = function-che_top function-che_branch ci-flow unclocked-bad early-branch early-top

.PHONY: check check-function-che_top check-function-che_branch check-ci-flow check-early-branch check-early-top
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

check-ci-flow: ci-flow
check-early-branch: early-branch
check-early-top: early-top
