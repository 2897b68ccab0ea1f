# ------------------------------------------------------------------------
# compact.mk
# Release 1.2: release 1.1's top on the compact outline
# ------------------------------------------------------------------------

COMPACT := $(BUILD)/pac_top_compact

.PHONY: synth-compact place-compact route-compact gds-compact signoff-run-compact compact-selftest

synth-compact: $(COMPACT)/synth.v
route-compact: $(COMPACT)/eco.odb
gds-compact: $(COMPACT)/final.gds
signoff-run-compact: signoff-run-pac_top_compact

place-compact: $(COMPACT)/detail_place.odb
	$(MAKE) --no-print-directory check-floorplan-pac_top_compact

# ------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------

# The patched copy's RTL, with the function of release 1.1, synthesized
# and laid out in full. The module keeps the name pac_top, and the level
# takes release 1.0's top settings with its own outline over them.
pac_top_compact_MODULE        := pac_top
pac_top_compact_SETTINGS      := flow/pac_top.tcl flow/pac_top_compact.tcl
pac_top_compact_RTL           := $(pac_top_floor_RTL)
pac_top_compact_SDC           := $(pac_top_SDC)
pac_top_compact_LAYOUT_SDC    := flow/pac_top_flow.sdc
pac_top_compact_BLACKBOX      := $(pac_top_BLACKBOX)
pac_top_compact_MACROS        := $(pac_top_MACROS)
pac_top_compact_LEFS          := $(pac_top_LEFS)
pac_top_compact_LIBS          := $(pac_top_LIBS)
pac_top_compact_FAST_LIBS     := $(pac_top_FAST_LIBS)
pac_top_compact_BLOCK_LATENCY := $(pac_top_BLOCK_LATENCY)
pac_top_compact_GDS           := $(pac_top_GDS)
pac_top_compact_GDS_EMPTY     := $(pac_top_GDS_EMPTY)
pac_top_compact_RESOLUTION    := $(pac_top_RESOLUTION)
pac_top_compact_ROUTED_RESOLUTION := $(pac_top_ROUTED_RESOLUTION)

$(eval $(call synthesis_rules,pac_top_compact))
$(COMPACT)/synth.stamp: $(FLOOR_SRC)/applied
$(COMPACT)/synth.v: export SYNTH_TOP = pac_top

$(foreach stage,$(STAGES),$(eval $(call stage_rules,pac_top_compact,$(stage))))

# The compact top reads the slice abstract from its first stage on
$(COMPACT)/floorplan.stamp: | $(SLICE_VIEWS)

$(COMPACT)/final.gds: $(BUILD)/pac_slice/final.gds

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

signoff-run-pac_top_compact: $(COMPACT)/final.gds $(SLICE_VIEWS) $(FLOOR_SRC)/applied

pictures: $(IMAGES)/pac_top_compact_placed.png $(IMAGES)/pac_top_compact_routed.png

# ------------------------------------------------------------------------
# Checks on bad inputs
# ------------------------------------------------------------------------

# The outline's own targets are each seen to fail once: a profile macro
# moved 20 um east of its dump pins, a die area goal under the die, a
# strip under blocks that the layout does not hold, and a strip without
# rows.
COMPACT_SELFTEST := $(COMPACT)/selftest
COMPACT_CHECK     = $(PYTHON) flow/check_floorplan.py --level pac_top_compact --build $(BUILD) \
                      --lefs $(pac_top_compact_LEFS)

# $(call compact_fails,CASE,OPTIONS,TARGET): the check must fail, and on
# the target named
define compact_fails
	@if $(COMPACT_CHECK) $(2) > $(COMPACT_SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed a bad input"; exit 1; \
	elif ! grep -q 'MISS.*$(3)' $(COMPACT_SELFTEST)/$(1).log; then \
	  echo "selftest: $(1) failed, but not on '$(3)'"; exit 1; \
	else \
	  echo "selftest: $(1) fails: $$(grep -m1 'MISS.*$(3)' $(COMPACT_SELFTEST)/$(1).log | cut -c1-140)"; \
	fi
endef

compact-selftest: $(COMPACT)/detail_place.odb
	rm -rf $(COMPACT_SELFTEST) && mkdir -p $(COMPACT_SELFTEST)
	awk '$$3 == "fakeram7_256x32" && $$2 ~ /profile..0/ { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 20000; break } } { print }' \
	  $(COMPACT)/detail_place.def > $(COMPACT_SELFTEST)/moved.def
	sed '/^ROW /d' $(COMPACT)/detail_place.def > $(COMPACT_SELFTEST)/rowless.def
	sed '$$a set targets(die_area_max) 45000' flow/pac_top_compact.tcl > $(COMPACT_SELFTEST)/small.tcl
	sed '$$a set targets(strip_master) no_such_block' flow/pac_top_compact.tcl > $(COMPACT_SELFTEST)/strip.tcl
	$(call compact_fails,macro_moved,--def $(COMPACT_SELFTEST)/moved.def --settings $(pac_top_compact_SETTINGS),stands below)
	$(call compact_fails,die_area,--settings flow/pac_top.tcl $(COMPACT_SELFTEST)/small.tcl,die area)
	$(call compact_fails,strip_blocks,--settings flow/pac_top.tcl $(COMPACT_SELFTEST)/strip.tcl,above the strip)
	$(call compact_fails,strip_rows,--def $(COMPACT_SELFTEST)/rowless.def --settings $(pac_top_compact_SETTINGS),strip has rows)
