# ------------------------------------------------------------------------
# Makefile
# Synthesis and layout of Rajkot-PAC
# ------------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk
include eco/floor/floor.mk
include flow/compact.mk
include flow/spare.mk
include eco/metal/metal.mk
include eco/power/power.mk
include eco/clear/clear.mk
include eco/clear/sweep.mk
include eco/clear/case.mk
include eco/clear/proof.mk
include eco/wide/wide.mk
include eco/wide/proof.mk
include eco/wide/storesim.mk
include eco/wide/store.mk
include eco/reset/reset.mk
include flow/handoff.mk
include scripts/checks.mk
include eco/power/window.mk
include ci.mk

.PHONY: synth-slice synth-top place-slice place-top abstract-slice views-slice route-slice route-top \
        gds-slice gds-top signoff-run-slice signoff-run-top ci-flow flow-selftest handoff pictures versions clean

synth-slice: $(BUILD)/pac_slice/synth.v
synth-top: $(BUILD)/pac_top/synth.v

place-slice: $(BUILD)/pac_slice/detail_place.odb
	$(MAKE) --no-print-directory check-floorplan-pac_slice

abstract-slice views-slice: $(SLICE_VIEWS)

place-top: $(BUILD)/pac_top/detail_place.odb
	$(MAKE) --no-print-directory check-floorplan-pac_top

route-slice: $(BUILD)/pac_slice/eco.odb
route-top: $(BUILD)/pac_top/eco.odb

gds-slice: $(BUILD)/pac_slice/final.gds
gds-top: $(BUILD)/pac_top/final.gds

signoff-run-slice: signoff-run-pac_slice
signoff-run-top: signoff-run-pac_top

# Slice through global placement and scan stitching, its floorplan and
# chains checked, the stitched netlist proved against the RTL, and each of
# the flow's checks seen to fail on a bad input, those of the routing
# stages on the routed slice
ci-flow: $(BUILD)/$(FLOW_CHECK)/scan_stitch.odb
	$(PYTHON) flow/check_floorplan.py --level $(FLOW_CHECK) --stage scan_stitch \
	  --build $(BUILD) --settings $(call level_settings,$(FLOW_CHECK)) --lefs $($(FLOW_CHECK)_LEFS)
	$(MAKE) --no-print-directory $(EQUIVALENCE)/pass
	$(MAKE) --no-print-directory flow-selftest

pictures: $(IMAGES)/pac_slice_placed.png $(IMAGES)/pac_top_placed.png \
          $(IMAGES)/pac_slice_routed.png $(IMAGES)/pac_top_routed.png

versions:
	$(tool_versions)

clean:
	rm -rf $(BUILD)/pac_slice $(BUILD)/pac_top $(BUILD)/macros

# The delivered levels to GDS first: release 1.4's slice and release
# 1.6's top with the register file's reset mend. Then the slice's
# sign-off, since the top's check of its levels needs the slice's passing
# run, and the top's, each with its own folder and log. Then the own
# checks of both levels, the spare check, the store's property and
# simulations, the proofs of the top and of the slice's power patch, the
# APB reset case, the chip's logic power and the patched copies' own
# check. Every step runs, and the closing line counts them. The levels of
# releases 1.0 to 1.5 keep their rules and configurations, and are built
# and signed off by commit 971f652's make signoff.
SLICE_LEVELS     := pac_slice_lp
TOP_LEVELS       := pac_top_wide
TOPS_AT_ONCE     := 1
SIGNOFF_CORES    := 8
SLICE_CORES      := 8

# A development run whose levels' figures move writes them to the run log
# with SIGNOFF_FLAGS=--record; the clean run compares against them.
SIGNOFF_FLAGS    ?=
OWN_STEPS        := own-checks-slice-lp own-checks-wide flat-summary-selftest-wide check-spares-wide \
                    check-store-property store-property-selftest check-wide-top-proof wide-top-proof-selftest \
                    check-wide-rtl-proof wide-rtl-proof-selftest check-store-window store-window-selftest \
                    check-dump-spacing dump-spacing-selftest check-apb-reset-case check-slice-power-proof \
                    power-proof-selftest check-chip-power-wide chip-power-selftest check-src-copy src-copy-selftest
SLICE_INPUTS      = $(LP_SLICE)/final.gds $(LP_SLICE_VIEWS) $(LP_SLICE_SRC)/applied
TOP_INPUTS        = $(WIDE)/final.gds $(WIDE_SRC)/applied
SIGNOFF_INPUTS    = $(SLICE_INPUTS) $(TOP_INPUTS)

.PHONY: signoff signoff-steps signoff-inputs signoff-slice signoff-tops

signoff-inputs: $(SIGNOFF_INPUTS)

# Each level's sign-off makes what it reads first, so that it starts only
# on a whole build; a build that fails stops it with its own message.
signoff-slice: $(SLICE_INPUTS)
	@mkdir -p $(SIGNOFF_OUT)
	@printf '%s\n' $(SLICE_LEVELS) | xargs -P 2 -I LEVEL sh -c \
	  'signoff run signoff/LEVEL.toml -j $(SLICE_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/LEVEL > $(SIGNOFF_OUT)/LEVEL.log 2>&1'; \
	status=$$?; \
	for level in $(SLICE_LEVELS); do echo "$$level: $$(tail -1 $(SIGNOFF_OUT)/$$level.log)"; done; \
	test $$status -eq 0

signoff-tops: $(SLICE_INPUTS) $(TOP_INPUTS)
	@mkdir -p $(SIGNOFF_OUT)
	@printf '%s\n' $(TOP_LEVELS) | xargs -P $(TOPS_AT_ONCE) -I LEVEL sh -c \
	  'signoff run signoff/LEVEL.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/LEVEL > $(SIGNOFF_OUT)/LEVEL.log 2>&1'; \
	status=$$?; \
	for level in $(TOP_LEVELS); do echo "$$level: $$(tail -1 $(SIGNOFF_OUT)/$$level.log)"; done; \
	test $$status -eq 0

# One run at a time in a checkout (flow/run_lock.sh): a second make
# signoff, make ci or .ci/run waits for the first.
signoff:
	@flow/run_lock.sh $(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@passed=0; failed=0; \
	for step in signoff-inputs signoff-slice signoff-tops $(OWN_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
