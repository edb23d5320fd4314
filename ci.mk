# CONTINUOUS INTEGRATION
# Each step runs on its own, so that one failure does not hide the others, and the last line
# counts them.
CI_OUT := $(BUILD)/ci
CI_STEPS := ci-signoff ci-model ci-flow check-floorplan test-check-floorplan test-check-handoff xcheck-rtl xcheck-netlist \
    test-xcheck-fails scan-shift test-scan-shift-fails gate-check test-gate-check-fails test-check-clock-tree \
    test-delay-cells test-power-split equivalence ci-early

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The sign-off command's own checks of the sources: the lock, design.json, every bench run, coverage
# and the mutants.
ci-signoff:
	signoff run signoff/sfb.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff

ci-model:
	python3 -m pytest -q model/test_model.py

# Constraints and the placed design before routing, in every mode and corner.
ci-early: $(call checkpoint,scan_stitch)
	signoff run signoff/sfb.toml --early $(BUILD)/scan_stitch/$(TOP).def --out $(CI_OUT)/early
