# ------------------------------------------------------------------------
# wide.mk
# Release 1.6: the profile store on 128x64 macros, a shorter top
# ------------------------------------------------------------------------

WIDE          := $(BUILD)/pac_top_wide
WIDE_SRC      := $(WIDE)/src
WIDE_PATCHES  := $(sort $(wildcard eco/wide/*.patch))
WIDE_MACRO    := fakeram7_128x64

.PHONY: wide-src synth-wide place-wide route-wide gds-wide signoff-run-wide check-spares-wide

wide-src: $(WIDE_SRC)/applied
synth-wide: $(WIDE)/synth.v
route-wide: $(WIDE)/eco.odb
gds-wide: $(WIDE)/final.gds
signoff-run-wide: signoff-run-pac_top_wide

place-wide: $(WIDE)/detail_place.odb
	$(MAKE) --no-print-directory check-floorplan-pac_top_wide
	$(MAKE) --no-print-directory check-spares-wide-placed

# ------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------

# Release 1.5's top (release 1.4's patched top with the clear patches)
# with the wide store's patches, the register file's reset mend and the
# workload's power window
WIDE_CHAIN    = $(LP_PATCHES) $(CLEAR_PATCHES) $(WIDE_PATCHES) $(RESET_PATCHES) $(ACTIVITY_PATCHES)

$(WIDE)/src.stamp: FORCE
	@mkdir -p $(WIDE)
	@$(PYTHON) flow/stamp.py $@ --files eco/floor/relocate.py $(WIDE_CHAIN) \
	  $(FLOOR_FILES)

$(WIDE_SRC)/applied: $(WIDE)/src.stamp
	$(call patched_copy,$(WIDE_SRC),$(WIDE_CHAIN),design.json)

# ------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------

# Release 1.4's plan, slice row and spare kinds on a shorter outline with
# the new macros, the grid, spare rows and tree of its own settings
pac_top_wide_MODULE        := pac_top
pac_top_wide_SETTINGS      := flow/pac_top.tcl flow/pac_top_compact.tcl flow/pac_top_spare.tcl flow/pac_top_lp.tcl \
                              flow/pac_top_wide.tcl
pac_top_wide_RTL           := $(addprefix $(WIDE_SRC)/,$(pac_top_RTL))
pac_top_wide_SDC           := $(pac_top_SDC)
pac_top_wide_LAYOUT_SDC    := flow/pac_top_flow.sdc
pac_top_wide_BLACKBOX      := $(pac_top_BLACKBOX)
pac_top_wide_MACROS        := $(WIDE_MACRO) fakeregfile_32x46
pac_top_wide_LEFS          := $(STD_LEFS) $(LEF_DIR)/$(WIDE_MACRO).lef $(LP_SLICE)/pac_slice.lef
pac_top_wide_LIBS          := $(STD_LIBS) $(MACRO_DIR)/$(WIDE_MACRO).lib $(MACRO_DIR)/fakeregfile_32x46.lib \
                              $(LP_SLICE)/pac_slice_ss.lib
pac_top_wide_FAST_LIBS     := $(FAST_LIBS) $(MACRO_DIR)/$(WIDE_MACRO).lib $(MACRO_DIR)/fakeregfile_32x46.lib \
                              $(LP_SLICE)/pac_slice_ff.lib
pac_top_wide_BLOCK_LATENCY := pac_slice $(LP_SLICE)/clock_latency.txt
pac_top_wide_GDS           := $(CELL_GDS) $(LP_SLICE)/final.gds
pac_top_wide_GDS_EMPTY     := $(pac_top_GDS_EMPTY)
pac_top_wide_RESOLUTION    := $(pac_top_RESOLUTION)
pac_top_wide_ROUTED_RESOLUTION := $(pac_top_ROUTED_RESOLUTION)
pac_top_wide_scan_stitch_BEFORE := spares

$(eval $(call synthesis_rules,pac_top_wide))
$(WIDE)/synth.stamp: $(WIDE_SRC)/applied
$(WIDE)/synth.v: export SYNTH_TOP = pac_top

$(foreach stage,$(STAGES) spares,$(eval $(call stage_rules,pac_top_wide,$(stage))))

$(WIDE)/floorplan.stamp: | $(LP_SLICE_VIEWS)

$(WIDE)/final.gds: $(LP_SLICE)/final.gds

# The other outline candidates of the choice, the least strip and one 8
# rows taller (eco/wide/outlines/), each a level of its own built as far
# as global routing
WIDE_CANDIDATES := pac_top_wide_a pac_top_wide_b

# $(call wide_candidate,LEVEL,OUTLINE)
define wide_candidate
$(1)_MODULE        := pac_top
$(1)_SETTINGS      := $(pac_top_wide_SETTINGS) eco/wide/outlines/$(2).tcl
$(1)_RTL           := $(pac_top_wide_RTL)
$(1)_SDC           := $(pac_top_wide_SDC)
$(1)_LAYOUT_SDC    := $(pac_top_wide_LAYOUT_SDC)
$(1)_BLACKBOX      := $(pac_top_wide_BLACKBOX)
$(1)_MACROS        := $(pac_top_wide_MACROS)
$(1)_LEFS          := $(pac_top_wide_LEFS)
$(1)_LIBS          := $(pac_top_wide_LIBS)
$(1)_FAST_LIBS     := $(pac_top_wide_FAST_LIBS)
$(1)_BLOCK_LATENCY := $(pac_top_wide_BLOCK_LATENCY)
$(1)_scan_stitch_BEFORE := spares
$(BUILD)/$(1)/synth.stamp: $(WIDE_SRC)/applied
$(BUILD)/$(1)/floorplan.stamp: | $(LP_SLICE_VIEWS)
endef

$(eval $(call wide_candidate,pac_top_wide_a,a))
$(eval $(call wide_candidate,pac_top_wide_b,b))
$(foreach level,$(WIDE_CANDIDATES),$(eval $(call synthesis_rules,$(level))))
$(foreach level,$(WIDE_CANDIDATES),$(eval $(BUILD)/$(level)/synth.v: export SYNTH_TOP = pac_top))
$(foreach level,$(WIDE_CANDIDATES),$(foreach stage,$(STAGES) spares,$(eval $(call stage_rules,$(level),$(stage)))))

.PHONY: wide-candidates
wide-candidates: $(foreach level,pac_top_wide $(WIDE_CANDIDATES),$(BUILD)/$(level)/global_route.odb)

# ------------------------------------------------------------------------
# Spare plan
# ------------------------------------------------------------------------

# Release 1.3's plan placed anew for the shorter strip, every spare free
WIDE_SPARE_CHECK = $(PYTHON) flow/check_spares.py --settings $(pac_top_wide_SETTINGS) --lefs $(pac_top_wide_LEFS)

.PHONY: check-spares-wide-placed
check-spares-wide-placed: $(WIDE)/detail_place.odb
	$(WIDE_SPARE_CHECK) --def $(WIDE)/detail_place.def

check-spares-wide: $(WIDE)/eco.odb
	$(WIDE_SPARE_CHECK) --def $(WIDE)/eco.def

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

signoff-run-pac_top_wide: $(WIDE)/final.gds $(LP_SLICE_VIEWS) $(WIDE_SRC)/applied

# ------------------------------------------------------------------------
# Bench runs for CI
# ------------------------------------------------------------------------

# The bench's results run (ID and the CLEAR case), the workload run, the
# only one that reads back every cell of every profile through the
# window, and the boundary run, on the new RTL
WIDE_CI_RUNS := results:+test=results,+seed=1 \
                workload:+test=workload,+cases=$(WIDE_SRC)/tests/cases/workload \
                boundary:+test=boundary,+seed=1

.PHONY: check-wide-runs
check-wide-runs: $(WIDE_SRC)/applied
	$(call bench_files,$(WIDE_SRC)/design.json,$(WIDE)/runs.f)
	@for run in $(WIDE_CI_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  $(SIM_FOUR_STATE) pac_top_tb -f $(WIDE)/runs.f $$args +period_ns=0.8903 > $(WIDE)/run_$$name.log 2>&1 \
	    && grep -q 'BENCH PASS' $(WIDE)/run_$$name.log && ! grep -q 'BENCH FAIL' $(WIDE)/run_$$name.log \
	    || { tail -5 $(WIDE)/run_$$name.log; echo "wide runs: $$name FAIL on the new RTL"; exit 1; }; \
	  echo "wide runs: $$name passes: $$(grep -m1 'BENCH PASS' $(WIDE)/run_$$name.log)"; \
	done

# ------------------------------------------------------------------------
# Power foretold after the clock tree
# ------------------------------------------------------------------------

# The new top's logic power on the tree's placement, with release 1.5's
# sign-off activity by name and the clock gates' duty from a run of the
# bench on the new RTL, scaled by release 1.5's sign-off over the same
# estimate on its own tree (release 1.4's layout)
WIDE_ESTIMATE_LEFS = $(filter-out %fakeram7_256x32.lef,$(ESTIMATE_LEFS)) $(LEF_DIR)/$(WIDE_MACRO).lef

.PHONY: power-estimate-wide
power-estimate-wide: $(WIDE)/$(ESTIMATE_STAGE).odb $(LP_TOP)/$(ESTIMATE_STAGE).odb
	$(call gate_duty,$(WIDE_SRC)/design.json,$(WIDE_SRC)/tests/cases/workload,$(ESTIMATE_OUT)/wide_duty.log)
	$(PYTHON) scripts/gate_duty.py --log $(ESTIMATE_OUT)/wide_duty.log --scope pac_top_tb.dut --skip 'u_slice[0-9]\.' \
	  --activity $(POWER_RUN)/pac_top_lp_metal/activity/activity.tcl -o $(ESTIMATE_OUT)/wide_gates.tsv
	$(call estimate,pac_top_lp,pac_top_lp_metal,$(LP_SLICE)/pac_slice.lef,)
	$(MAKE) --no-print-directory ESTIMATE_LEFS="$(WIDE_ESTIMATE_LEFS)" power-estimate-wide-level
	@awk -F'\t' 'NR > 1 && $$2 !~ /^(fake|pac_slice)/ { total += $$6 } \
	  END { printf "estimate: release 1.5 sign-off over its estimate %.3f / %.3f\n", $(WIDE_REFERENCE_MW), total * 1000 }' \
	  $(ESTIMATE_OUT)/pac_top_lp.tsv

.PHONY: power-estimate-wide-level
power-estimate-wide-level:
	$(call estimate,pac_top_wide,pac_top_lp_metal,$(LP_SLICE)/pac_slice.lef,$(ESTIMATE_OUT)/wide_gates.tsv)

# Release 1.5's logic power on the workload (runs/signoff.csv)
WIDE_REFERENCE_MW := 3.77937

# ------------------------------------------------------------------------
# Floorplan check on a stale setting
# ------------------------------------------------------------------------

# The floorplan check must fail when a macro rule still names the old
# profile macro, which the new top does not place
.PHONY: wide-floorplan-selftest
wide-floorplan-selftest: $(WIDE)/detail_place.odb
	@mkdir -p $(WIDE)/selftest
	sed 's/fakeram7_128x64/fakeram7_256x32/' flow/pac_top_wide.tcl > $(WIDE)/selftest/stale.tcl
	@grep -q 'fakeram7_256x32 any R0 west' $(WIDE)/selftest/stale.tcl || { echo "selftest: the stale setting was not made"; exit 1; }
	@if $(PYTHON) flow/check_floorplan.py --level pac_top_wide --build $(BUILD) \
	    --settings $(filter-out flow/pac_top_wide.tcl,$(pac_top_wide_SETTINGS)) $(WIDE)/selftest/stale.tcl \
	    --lefs $(pac_top_wide_LEFS) > $(WIDE)/selftest/stale.log 2>&1; then \
	  echo "selftest: the floorplan check passed a stale macro name"; exit 1; \
	elif ! grep -q 'MISS  the rule for fakeram7_256x32' $(WIDE)/selftest/stale.log; then \
	  echo "selftest: the floorplan check failed, but not on the stale rule"; tail -3 $(WIDE)/selftest/stale.log; exit 1; \
	else \
	  echo "selftest: the floorplan check fails: $$(grep -c '^MISS' $(WIDE)/selftest/stale.log) targets missed, first: $$(grep -m1 '^MISS' $(WIDE)/selftest/stale.log | cut -c1-90)"; \
	fi

# ------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------

pictures: $(IMAGES)/pac_top_wide_placed.png $(IMAGES)/pac_top_wide_routed.png

# ------------------------------------------------------------------------
# The patched copies' own check
# ------------------------------------------------------------------------

# Caches beside the sources leave the listing alone, while a new source
# changes it; a copy of the top, remade while its design.json is polled,
# is never seen without it, and equals the top's own copy. The selftest
# lists every file beside the caches, which the listing must tell apart,
# and remakes the copy as it was made before (removed, then copied and
# patched in place), which the watch must see without design.json.
COPY_CHECK  := $(BUILD)/copy_check
COPY_WATCH   = $(PYTHON) flow/watch_file.py --path $(COPY_CHECK)/src/design.json --
COPY_CACHES := tests/__pycache__/test_model.cpython-311.pyc model/__pycache__/pac_model.cpython-311.pyc \
               tests/.pytest_cache/v/cache/nodeids .pytest_cache/README.md tb/obj_dir/Vpac_top_tb model/stray.pyc

.PHONY: check-src-copy src-copy-selftest

$(COPY_CHECK)/src/applied: FORCE $(WIDE_SRC)/applied
	$(call patched_copy,$(COPY_CHECK)/src,$(WIDE_CHAIN),design.json)

check-src-copy: $(WIDE_SRC)/applied
	@rm -rf $(COPY_CHECK) && mkdir -p $(COPY_CHECK)/tree
	@cp --parents $(FLOOR_FILES) $(COPY_CHECK)/tree
	@cd $(COPY_CHECK)/tree && $(PYTHON) $(CURDIR)/flow/floor_files.py $(FLOOR_COPY) > ../clean.txt
	@cd $(COPY_CHECK)/tree && for file in $(COPY_CACHES); do mkdir -p $$(dirname $$file) && echo cache > $$file; done
	@cd $(COPY_CHECK)/tree && $(PYTHON) $(CURDIR)/flow/floor_files.py $(FLOOR_COPY) > ../cached.txt
	@cmp -s $(COPY_CHECK)/clean.txt $(COPY_CHECK)/cached.txt \
	  || { echo "src copy: FAIL, caches beside the sources change the listing:"; diff $(COPY_CHECK)/clean.txt $(COPY_CHECK)/cached.txt; exit 1; }
	@echo "// new source" > $(COPY_CHECK)/tree/rtl/top/pac_extra.sv
	@cd $(COPY_CHECK)/tree && $(PYTHON) $(CURDIR)/flow/floor_files.py $(FLOOR_COPY) > ../added.txt
	@! cmp -s $(COPY_CHECK)/clean.txt $(COPY_CHECK)/added.txt \
	  || { echo "src copy: FAIL, a new source does not change the listing"; exit 1; }
	@$(MAKE) --no-print-directory $(COPY_CHECK)/src/applied
	@$(COPY_WATCH) $(MAKE) --no-print-directory $(COPY_CHECK)/src/applied
	@diff -r -x applied -x design.json -x __pycache__ -x .pytest_cache $(COPY_CHECK)/src $(WIDE_SRC) \
	  || { echo "src copy: FAIL, the remade copy differs from $(WIDE_SRC)"; exit 1; }
	@sed 's|$(COPY_CHECK)/src/|$(WIDE_SRC)/|g' $(COPY_CHECK)/src/design.json | cmp -s - $(WIDE_SRC)/design.json \
	  || { echo "src copy: FAIL, the remade copy's design.json differs from $(WIDE_SRC)'s"; exit 1; }
	@echo "src copy: PASS, $$(wc -l < $(COPY_CHECK)/clean.txt) sources listed with or without $(words $(COPY_CACHES)) caches," \
	  "a new source listed, the top's copy remade in place with design.json present throughout"

src-copy-selftest: check-src-copy
	@cd $(COPY_CHECK)/tree && rm -f rtl/top/pac_extra.sv && find $(FLOOR_COPY) -type f | LC_ALL=C sort > ../every.txt
	@if cmp -s $(COPY_CHECK)/clean.txt $(COPY_CHECK)/every.txt; then \
	  echo "src copy selftest: FAIL, a listing of every file beside the caches was not told apart"; exit 1; fi
	@if $(COPY_WATCH) sh -c 'rm -rf $(COPY_CHECK)/src && mkdir -p $(COPY_CHECK)/src \
	    && cp -r --parents $(FLOOR_COPY) $(COPY_CHECK)/src \
	    && $(foreach patch,$(WIDE_CHAIN),patch -d $(COPY_CHECK)/src -p1 --batch --quiet < $(patch) &&) true \
	    && $(PYTHON) eco/floor/relocate.py $(COPY_CHECK)/src/design.json --prefix $(COPY_CHECK)/src' \
	    > $(COPY_CHECK)/selftest.log 2>&1; then \
	  echo "src copy selftest: FAIL, a copy removed and made again in place was not seen missing"; exit 1; fi
	@grep -q "was missing at" $(COPY_CHECK)/selftest.log \
	  || { echo "src copy selftest: FAIL, the watch failed for another reason:"; cat $(COPY_CHECK)/selftest.log; exit 1; }
	@echo "src copy selftest: PASS, a listing of every file differs by $$(diff $(COPY_CHECK)/clean.txt $(COPY_CHECK)/every.txt | grep -c '^>') files," \
	  "and the copy made as before was seen $$(grep -o 'missing at.*' $(COPY_CHECK)/selftest.log)"
