# CONTINUOUS INTEGRATION
# Each step runs on its own, so that one failure does not hide the others, and the last line
# counts them. Steps named t8-* run the same target on the eight-tap derivative, g135-* on the
# 135 MHz speed grade, whose RTL is the base's, and f150-* on the 150 MHz derivative.
CI_OUT := $(BUILD)/ci
T8_STEPS := ci-signoff ci-flow check-floorplan xcheck-rtl xcheck-netlist scan-shift gate-check test-gate-check-fails \
    equivalence ci-early sched-cases sched-bench
G135_STEPS := ci-signoff ci-flow check-floorplan ci-early
F150_STEPS := ci-signoff ci-flow check-floorplan equivalence ci-early
CI_STEPS := ci-signoff ci-model ci-flow check-floorplan test-check-floorplan test-check-handoff xcheck-rtl xcheck-netlist \
    test-xcheck-fails scan-shift test-scan-shift-fails gate-check test-gate-check-fails test-check-clock-tree \
    test-delay-cells test-power-split equivalence ci-early test-check-level ci-m1 status-bench test-status-bench-fails \
    test-handoff-table-fails test-check-abstract-fails sched-cases sched-bench \
    $(addprefix t8-,$(T8_STEPS)) $(addprefix g135-,$(G135_STEPS)) $(addprefix f150-,$(F150_STEPS))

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

$(addprefix t8-,$(T8_STEPS)):
	$(MAKE) --no-print-directory DESIGN=sfb_t8 CHECKS=build/checks-sfb_t8 $(patsubst t8-%,%,$@)

$(addprefix g135-,$(G135_STEPS)):
	$(MAKE) --no-print-directory DESIGN=sfb_135 CHECKS=build/checks-sfb_135 $(patsubst g135-%,%,$@)

$(addprefix f150-,$(F150_STEPS)):
	$(MAKE) --no-print-directory DESIGN=sfb_150 CHECKS=build/checks-sfb_150 $(patsubst f150-%,%,$@)

# The sign-off command's own checks of the sources: the lock, the design file, every bench run,
# coverage and the mutants. The speed grade's RTL and bench are the base's, whose coverage and
# mutants the base's step judges, so its step runs the lock, design and bench alone.
CI_SIGNOFF_CHECKS_sfb_135 := lock,design,bench
CI_SIGNOFF_SOURCES := lock,design,bench,coverage,mutants
CI_SIGNOFF_CHECKS := $(or $(CI_SIGNOFF_CHECKS_$(DESIGN)),$(CI_SIGNOFF_SOURCES))
ci-signoff:
	signoff run signoff/$(DESIGN).toml --only $(CI_SIGNOFF_CHECKS) --out $(CI_OUT)/signoff

# The metal revisions' design file, on the patched copy of the RTL.
ci-m1: rtl-m1
	signoff run signoff/sfb_m1.toml --only lock,design,bench --out $(CI_OUT)/signoff-m1

ci-model:
	python3 -m pytest -q model/test_model.py

# Constraints and the placed design before routing, in every mode and corner.
ci-early: $(call checkpoint,scan_stitch)
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/scan_stitch/$(TOP).def --out $(CI_OUT)/early
