# ------------------------------------------------------------------------
# ci.mk
# Checks run on every landing
# ------------------------------------------------------------------------

CI_OUT      := $(BUILD)/ci
CI_STEPS    := ci-model ci-function-slice ci-function-top ci-flow ci-early-slice ci-early-top ci-cases-top
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_PARALLEL := 4
CI_JOBS     := 4

# Everything that the steps build, made first and in order, so that no
# two steps build the same file at once
CI_BUILDS    = $(LP_SLICE_SRC)/applied $(LP_SLICE)/scan_stitch.odb $(WIDE_SRC)/applied $(RESET_OLD)/applied \
               $(WIDE)/synth.v

.PHONY: ci ci-steps ci-builds $(CI_STEPS)

# Tests write no byte code or cache beside the sources
PYTEST := python3 -m pytest -q -p no:cacheprovider
ci-model ci-function-top: export PYTHONDONTWRITEBYTECODE := 1

ci-builds:
	$(MAKE) --no-print-directory $(CI_BUILDS)

# The steps then run four at a time, each into a log of its own, which
# is printed whole once all have ended. Every step runs, and the closing
# line counts them. One run at a time in a checkout (flow/run_lock.sh).
ci:
	@flow/run_lock.sh $(MAKE) --no-print-directory ci-steps

ci-steps:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-builds > $(CI_OUT)/ci-builds.log 2>&1 \
	  || { tail -30 $(CI_OUT)/ci-builds.log; echo "=== ci-builds FAILED"; exit 1; }
	@printf '%s\n' $(CI_STEPS) | xargs -P $(CI_PARALLEL) -I STEP sh -c \
	  '$(MAKE) --no-print-directory STEP > $(CI_OUT)/STEP.log 2>&1; echo $$? > $(CI_OUT)/STEP.status'
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; cat $(CI_OUT)/$$step.log; \
	  if [ "$$(cat $(CI_OUT)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	$(PYTEST) tests

# The delivered slice and top: each level's bench with coverage and
# mutants, the top's model tests first
ci-function-slice: $(LP_SLICE_SRC)/applied
	signoff run signoff/pac_slice_lp.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/function_pac_slice_lp

ci-function-top: $(WIDE_SRC)/applied
	$(PYTEST) $(WIDE_SRC)/tests
	signoff run signoff/pac_top_wide.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/function_pac_top_wide

# Constraints and taps of the placed slice, and of the top's netlist
ci-early-slice: $(LP_SLICE)/scan_stitch.odb
	signoff run signoff/pac_slice_lp.toml --early $(LP_SLICE)/scan_stitch.def --out $(CI_OUT)/early_pac_slice_lp

ci-early-top: $(WIDE)/synth.v
	signoff run signoff/pac_top_wide.toml --early $(WIDE)/synth.v --out $(CI_OUT)/early_pac_top_wide

# The top's own cases: the first transfer after an APB reset, failing on
# release 1.6's register file, and the store's property and directed
# simulation, each with its check on a bad store; then the patched
# copies' own check and its selftest
ci-cases-top: $(WIDE_SRC)/applied $(RESET_OLD)/applied
	$(MAKE) --no-print-directory check-apb-reset-case
	$(MAKE) --no-print-directory check-store-property
	$(MAKE) --no-print-directory store-property-selftest
	$(MAKE) --no-print-directory check-store-window
	$(MAKE) --no-print-directory store-window-selftest
	$(MAKE) --no-print-directory check-src-copy
	$(MAKE) --no-print-directory src-copy-selftest
