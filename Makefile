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
ci-flow: $(BUILD)/pac_slice/scan_stitch.odb
	$(PYTHON) flow/check_floorplan.py --level pac_slice --stage scan_stitch \
	  --build $(BUILD) --lefs $(pac_slice_LEFS)
	$(MAKE) --no-print-directory $(EQUIVALENCE)/pass
	$(MAKE) --no-print-directory flow-selftest

pictures: $(IMAGES)/pac_slice_placed.png $(IMAGES)/pac_top_placed.png \
          $(IMAGES)/pac_slice_routed.png $(IMAGES)/pac_top_routed.png

versions:
	$(tool_versions)

clean:
	rm -rf $(BUILD)/pac_slice $(BUILD)/pac_top $(BUILD)/macros

# Every level to GDS first, one build after the other: releases 1.0 and
# 1.1, release 1.2's compact top, release 1.3's spare top and its
# metal-only change, release 1.4's slice and top, release 1.5's
# metal-only change and release 1.6's wide-store top. Then the two
# slices' sign-offs side by side, since each top's check of its levels
# needs its slice's passing run, and then the eight tops' on three cores
# each, five at a time (five tops peaked at 39.9 GB of the machine's 47),
# releases 1.6, 1.5 and 1.4 first, each with its own folder and log. Then
# the own checks of the eight tops, the spare checks, the store's
# property, the proof of release 1.6's top outside the store, the cases
# of release 1.5, the proofs of the power patches and the chip's logic
# power of releases 1.4, 1.5 and 1.6. Every step runs, and the closing
# line counts them.
SLICE_LEVELS     := pac_slice_lp pac_slice
TOP_LEVELS       := pac_top_wide pac_top_lp_metal pac_top_lp pac_top_metal pac_top_spare pac_top_compact pac_top_floor pac_top
TOPS_AT_ONCE     := 5
SIGNOFF_CORES    := 3
SLICE_CORES      := 6
OWN_STEPS        := own-checks own-checks-floor own-checks-compact own-checks-spare own-checks-metal own-checks-lp \
                    own-checks-lp-metal own-checks-wide check-spares-lp check-spares-clear check-spares-wide \
                    check-store-property store-property-selftest check-wide-top-proof wide-top-proof-selftest check-wide-rtl-proof wide-rtl-proof-selftest \
                    check-store-window store-window-selftest check-dump-spacing dump-spacing-selftest check-clear-case \
                    check-first-seq-mutant check-clear-sweep clear-sweep-selftest clear-selftest check-clear-rtl-proof \
                    clear-rtl-proof-selftest check-power-proof \
                    check-chip-power check-chip-power-clear check-chip-power-wide chip-power-selftest
SIGNOFF_INPUTS    = $(BUILD)/pac_slice/final.gds $(BUILD)/pac_top/final.gds $(SLICE_VIEWS) \
                    $(FLOOR)/final.gds $(FLOOR_SRC)/applied $(COMPACT)/final.gds $(SPARE)/final.gds \
                    $(METAL)/final.gds $(METAL)/synth.v $(METAL_SRC)/applied \
                    $(LP_SLICE)/final.gds $(LP_SLICE_VIEWS) $(LP_SLICE_SRC)/applied \
                    $(LP_TOP)/final.gds $(LP_TOP_SRC)/applied \
                    $(CLEAR)/final.gds $(CLEAR)/synth.v $(CLEAR_SRC)/applied \
                    $(WIDE)/final.gds $(WIDE_SRC)/applied

.PHONY: signoff signoff-inputs signoff-slice signoff-tops

signoff-inputs: $(SIGNOFF_INPUTS)

signoff-slice:
	@mkdir -p $(SIGNOFF_OUT)
	@printf '%s\n' $(SLICE_LEVELS) | xargs -P 2 -I LEVEL sh -c \
	  'signoff run signoff/LEVEL.toml -j $(SLICE_CORES) --out $(SIGNOFF_OUT)/LEVEL > $(SIGNOFF_OUT)/LEVEL.log 2>&1'; \
	status=$$?; \
	for level in $(SLICE_LEVELS); do echo "$$level: $$(tail -1 $(SIGNOFF_OUT)/$$level.log)"; done; \
	test $$status -eq 0

signoff-tops:
	@mkdir -p $(SIGNOFF_OUT)
	@printf '%s\n' $(TOP_LEVELS) | xargs -P $(TOPS_AT_ONCE) -I LEVEL sh -c \
	  'signoff run signoff/LEVEL.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/LEVEL > $(SIGNOFF_OUT)/LEVEL.log 2>&1'; \
	status=$$?; \
	for level in $(TOP_LEVELS); do echo "$$level: $$(tail -1 $(SIGNOFF_OUT)/$$level.log)"; done; \
	test $$status -eq 0

signoff:
	@passed=0; failed=0; \
	for step in signoff-inputs signoff-slice signoff-tops $(OWN_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
