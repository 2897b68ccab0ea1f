# ------------------------------------------------------------------------
# ci.mk
# Checks run on every landing
# ------------------------------------------------------------------------

CI_OUT      := $(BUILD)/ci
CI_STEPS    := ci-model ci-function-slice ci-function-top ci-function-floor ci-flow ci-early-slice ci-early-top \
               ci-floorplan-compact ci-early-compact ci-spare ci-function-metal ci-function-lp ci-function-clear \
               ci-function-wide
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_PARALLEL := 4
CI_JOBS     := 4

# Everything that the steps build, made first and in order, so that no
# two steps build the same file at once
CI_BUILDS    = $(BUILD)/pac_slice/eco.odb $(SLICE_VIEWS) $(BUILD)/pac_slice/final.odb \
               $(BUILD)/pac_top/synth.v $(COMPACT)/scan_stitch.odb $(COMPACT)/detail_place.odb \
               $(SPARE)/detail_place.odb $(FLOOR_SRC)/applied $(METAL_SRC)/applied $(METAL_OLD)/applied \
               $(LP_SLICE)/synth.v $(LP_TOP)/synth.v $(CLEAR_SRC)/applied $(CLEAR_OLD)/applied \
               $(WIDE_SRC)/applied

.PHONY: ci ci-builds $(CI_STEPS)

ci-builds:
	$(MAKE) --no-print-directory $(CI_BUILDS)

# The steps then run four at a time, each into a log of its own, which
# is printed whole once all have ended. Every step runs, and the closing
# line counts them.
ci:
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
	python3 -m pytest -q tests

ci-function-slice:
	signoff run signoff/pac_slice.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/function_pac_slice

ci-function-top:
	signoff run signoff/pac_top.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/function_pac_top

# Release 1.1: the patched copy's model tests, then its bench at the bars
# of release 1.0
ci-function-floor: $(FLOOR_SRC)/applied
	python3 -m pytest -q $(FLOOR_SRC)/tests
	signoff run signoff/pac_top_floor.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/function_pac_top_floor

# Constraints and taps of the placed slice, and of the top's netlist
ci-early-slice: $(BUILD)/pac_slice/scan_stitch.odb
	signoff run signoff/pac_slice.toml --early $(BUILD)/pac_slice/scan_stitch.def --out $(CI_OUT)/early_pac_slice

ci-early-top: $(BUILD)/pac_top/synth.v
	signoff run signoff/pac_top.toml --early $(BUILD)/pac_top/synth.v --out $(CI_OUT)/early_pac_top

# Release 1.2's function is release 1.1's, whose checks run above. Its
# outline is checked on the placed compact top, which reads the views of
# the routed slice, and the check is seen to fail on bad inputs.
ci-floorplan-compact: $(COMPACT)/detail_place.odb
	$(MAKE) --no-print-directory check-floorplan-pac_top_compact
	$(MAKE) --no-print-directory compact-selftest

ci-early-compact: $(COMPACT)/scan_stitch.odb
	signoff run signoff/pac_top_compact.toml --early $(COMPACT)/scan_stitch.def --out $(CI_OUT)/early_pac_top_compact

# Release 1.3: the spare check on the base's placement, seen to fail on
# bad inputs; the change's model tests and design check; its results run,
# which holds the DETECTED and ID checks, failing on release 1.2's RTL and
# passing on the change's; and the erratum 2 probe. The change's whole
# bench, with coverage and mutants, runs in make signoff.
ci-spare: $(SPARE)/detail_place.odb
	$(MAKE) --no-print-directory check-spares
	$(MAKE) --no-print-directory spare-selftest

ci-function-metal: $(METAL_SRC)/applied
	python3 -m pytest -q $(METAL_SRC)/tests
	signoff run signoff/pac_top_metal.toml --only lock,design --out $(CI_OUT)/function_pac_top_metal
	$(MAKE) --no-print-directory check-metal-case
	$(MAKE) --no-print-directory check-clear-pair

# Release 1.4: the design and bench checks of both patched levels, and
# the proofs that each patch keeps its released design's function
ci-function-lp: $(LP_SLICE_SRC)/applied $(LP_TOP_SRC)/applied
	signoff run signoff/pac_slice_lp.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/function_pac_slice_lp
	signoff run signoff/pac_top_lp.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/function_pac_top_lp
	$(MAKE) --no-print-directory check-power-proof
	$(MAKE) --no-print-directory power-proof-selftest

# Release 1.5: the change's model tests and design check; its CLEAR case
# failing on release 1.4's RTL and passing on the change's; the FIRST_SEQ
# check passing on release 1.4's RTL and failing with mutant 11; and the
# exhaustive CLEAR sweep of the status transfer on both RTLs. The
# change's whole bench, with coverage and mutants, runs in make signoff.
ci-function-clear: $(CLEAR_SRC)/applied $(CLEAR_OLD)/applied
	python3 -m pytest -q $(CLEAR_SRC)/tests
	signoff run signoff/pac_top_lp_metal.toml --only lock,design --out $(CI_OUT)/function_pac_top_lp_metal
	$(MAKE) --no-print-directory check-clear-case
	$(MAKE) --no-print-directory check-first-seq-mutant
	$(MAKE) --no-print-directory check-clear-sweep
	$(MAKE) --no-print-directory clear-sweep-selftest

# Release 1.6: the new level's model tests and design check, the bench's
# results, workload and boundary runs on the new RTL, the store's
# property and its directed simulation, each with its check on a bad
# store. The whole bench, with coverage and mutants, runs in make
# signoff.
ci-function-wide: $(WIDE_SRC)/applied
	python3 -m pytest -q $(WIDE_SRC)/tests
	signoff run signoff/pac_top_wide.toml --only lock,design --out $(CI_OUT)/function_pac_top_wide
	$(MAKE) --no-print-directory check-wide-runs
	$(MAKE) --no-print-directory check-store-property
	$(MAKE) --no-print-directory store-property-selftest
	$(MAKE) --no-print-directory check-store-window
	$(MAKE) --no-print-directory store-window-selftest
