# ------------------------------------------------------------------------
# metal.mk
# Release 1.3 change: erratum 1 in metal on spare cells
# ------------------------------------------------------------------------

METAL         := $(BUILD)/pac_top_metal
METAL_SRC     := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-src synth-metal eco-metal gds-metal signoff-run-metal

metal-src: $(METAL_SRC)/applied
synth-metal: $(METAL)/synth.v
eco-metal: $(METAL)/eco.odb
gds-metal: $(METAL)/final.gds
signoff-run-metal: signoff-run-pac_top_metal

# ------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------

# Release 1.1's patches first, then the change's own
$(METAL)/src.stamp: FORCE
	@mkdir -p $(METAL)
	@$(PYTHON) flow/stamp.py $@ --files eco/floor/relocate.py $(FLOOR_PATCHES) $(METAL_PATCHES) \
	  $(FLOOR_FILES)

$(METAL_SRC)/applied: $(METAL)/src.stamp
	$(call patched_copy,$(METAL_SRC),$(FLOOR_PATCHES) $(METAL_PATCHES),design.json)

# ------------------------------------------------------------------------
# Synthesis of the change
# ------------------------------------------------------------------------

# The reference of the equivalence proof; the layout takes none of it.
pac_top_metal_MODULE    := pac_top
pac_top_metal_RTL       := $(addprefix $(METAL_SRC)/,$(pac_top_RTL))
pac_top_metal_SDC       := $(pac_top_SDC)
pac_top_metal_BLACKBOX  := $(pac_top_BLACKBOX)
pac_top_metal_MACROS    := $(pac_top_MACROS)
pac_top_metal_LEFS      := $(pac_top_LEFS)
pac_top_metal_GDS       := $(pac_top_GDS)
pac_top_metal_GDS_EMPTY := $(pac_top_GDS_EMPTY)

$(eval $(call synthesis_rules,pac_top_metal))
$(METAL)/synth.stamp: $(METAL_SRC)/applied
$(METAL)/synth.v: export SYNTH_TOP = pac_top

# ------------------------------------------------------------------------
# Spares and wiring
# ------------------------------------------------------------------------

# The change's logic on named spares and on nets of the base, from the
# base's routed layout
$(METAL)/patch.tcl: $(SPARE)/eco.odb eco/metal/plan.py eco/metal/change.txt eco/floor/cones.py flow/check_floorplan.py
	@mkdir -p $(METAL)
	$(PYTHON) eco/metal/plan.py --def $(SPARE)/eco.def --lefs $(pac_top_LEFS) --libs $(STD_LIBS) \
	  --change eco/metal/change.txt --used $(METAL)/used.txt -o $@ > $(METAL)/plan.log \
	  || { tail -3 $(METAL)/plan.log; exit 1; }
	@tail -1 $(METAL)/plan.log

# The planner must find no net for a clear command decoded from a wrong
# offset (STATUS's bit 5 inverted)
.PHONY: metal-selftest
metal-selftest: $(SPARE)/eco.odb
	@mkdir -p $(METAL)/selftest
	sed '/^match clear/s/& paddr5 &/\& ~paddr5 \&/' eco/metal/change.txt > $(METAL)/selftest/wrong_offset.txt
	@if $(PYTHON) eco/metal/plan.py --def $(SPARE)/eco.def --lefs $(pac_top_LEFS) --libs $(STD_LIBS) \
	    --change $(METAL)/selftest/wrong_offset.txt --used $(METAL)/selftest/used.txt \
	    -o $(METAL)/selftest/patch.tcl > $(METAL)/selftest/wrong_offset.log 2>&1; then \
	  echo "selftest: wrong_offset passed a bad input"; exit 1; \
	elif ! grep -q 'no net is proved' $(METAL)/selftest/wrong_offset.log; then \
	  echo "selftest: wrong_offset failed, but not on the proof"; exit 1; \
	else \
	  echo "selftest: wrong_offset fails: $$(grep -m1 'no net is proved' $(METAL)/selftest/wrong_offset.log | cut -c1-100)"; \
	fi

$(METAL)/eco.stamp: FORCE $(METAL)/patch.tcl
	@$(PYTHON) flow/stamp.py $@ \
	  --settings $(pac_top_spare_SETTINGS) --groups design detail_route \
	  --files eco/metal/metal.tcl flow/scripts/load.tcl $(METAL)/patch.tcl $(pac_top_LEFS) \
	          $(BUILD)/pac_top_spare/flow.sdc $(pac_top_FAST_LIBS) \
	  --upstream $(SPARE)/eco.stamp --values "threads=$(THREADS)"

$(METAL)/eco.odb: $(METAL)/eco.stamp
	@echo "layout: pac_top_metal wiring"
	$(call run_layout,eco/metal/metal.tcl,$(METAL)/eco.log)
	@grep -E '^(metal|drc|antenna|worst slack)' $(METAL)/eco.log | tail -12

$(METAL)/eco.odb: export FLOW_SETTINGS = flow/pac_top_spare.tcl
$(METAL)/eco.odb: export FLOW_SCRIPTS  = flow/scripts
$(METAL)/eco.odb: export FLOW_THREADS  = $(THREADS)
$(METAL)/eco.odb: export FLOW_PLATFORM = $(PLATFORM)
$(METAL)/eco.odb: export FLOW_HOOKS    = $(TOOLS_DIR)/hooks
$(METAL)/eco.odb: export FLOW_LEFS     = $(pac_top_LEFS)
$(METAL)/eco.odb: export FLOW_LIBS     = $(pac_top_LIBS)
$(METAL)/eco.odb: export FLOW_FAST_LIBS = $(pac_top_FAST_LIBS)
$(METAL)/eco.odb: export FLOW_BLOCK_LATENCY = $(pac_top_BLOCK_LATENCY)
$(METAL)/eco.odb: export FLOW_DONT_USE = $(DONT_USE)
$(METAL)/eco.odb: export FLOW_SDC      = $(BUILD)/pac_top_spare/flow.sdc
$(METAL)/eco.odb: export FLOW_INPUT    = $(SPARE)/eco.odb
$(METAL)/eco.odb: export FLOW_OUTPUT   = $(METAL)/eco
$(METAL)/eco.odb: export METAL_PATCH   = $(METAL)/patch.tcl

# The spares that the change takes, checked against the plan with the
# rest still free
check-spares-metal: $(METAL)/eco.odb
	cut -d' ' -f1 $(METAL)/used.txt > $(METAL)/used.names
	$(SPARE_CHECK) --def $(METAL)/eco.def --used $(METAL)/used.names

$(METAL)/final.gds: $(METAL)/eco.odb $(BUILD)/pac_slice/final.gds flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --tech $(KLAYOUT_TECH) --def $(METAL)/eco.def --top pac_top \
	  --lefs $(pac_top_LEFS) --gds $(pac_top_GDS) --allow-empty '$(pac_top_GDS_EMPTY)' --out $@.part \
	  > $(METAL)/gds.log 2>&1 || { tail -5 $(METAL)/gds.log; exit 1; }
	mv $@.part $@
	@tail -1 $(METAL)/gds.log

# ------------------------------------------------------------------------
# New paths
# ------------------------------------------------------------------------

# Worst setup and hold of the paths into every pin that the change wired
# and out of the spare flops that it took, on the netlist and parasitics
# of the change's sign-off run, at SS and FF
.PHONY: metal-paths
metal-paths:
	@for file in $(SIGNOFF_OUT)/pac_top_metal/layout/final.v $(SIGNOFF_OUT)/pac_top_metal/parasitics/SS.spef \
	             $(SIGNOFF_OUT)/pac_top_metal/parasitics/FF.spef; do \
	  test -f $$file || { echo "paths: FAIL, no $$file"; exit 1; }; \
	done
	@$(foreach corner,ss ff,rm -f $(METAL)/paths_$(corner).txt.paths; \
	  PATHS_LIBS="$(FLAT_LIBS_$(corner)) $(BUILD)/pac_slice/pac_slice_$(corner).lib" \
	  PATHS_NETLIST=$(SIGNOFF_OUT)/pac_top_metal/layout/final.v \
	  PATHS_SPEF=$(SIGNOFF_OUT)/pac_top_metal/parasitics/$(FLAT_SPEF_$(corner)).spef \
	  PATHS_SDC=constraints/pac_top_func.sdc PATHS_USED=$(METAL)/used.txt \
	  PATHS_OUTPUT=$(METAL)/paths_$(corner).txt \
	  $(LAYOUT_RUN) eco/metal/paths.tcl > $(METAL)/paths_$(corner).log 2>&1 \
	  || { tail -5 $(METAL)/paths_$(corner).log; exit 1; }; \
	  sed 's/^paths:/paths: $(corner)/' $(METAL)/paths_$(corner).txt;)

# ------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------

# The west half of the strip, where every spare that the change took
# lies, with those spares highlighted
METAL_PICTURE_AREA := 0 0 160 46

pac_top_metal_ROUTED_RESOLUTION := $(pac_top_ROUTED_RESOLUTION)

pictures: $(IMAGES)/pac_top_metal_region.png $(IMAGES)/pac_top_metal_routed.png

$(IMAGES)/pac_top_metal_region.png: $(METAL)/eco.odb eco/floor/picture.tcl
	@mkdir -p $(IMAGES)
	cut -d' ' -f1 $(METAL)/used.txt > $(METAL)/used.names
	FLOW_LEFS="$(pac_top_LEFS)" FLOW_DEF=$(METAL)/eco.def FLOOR_ADDED=$(METAL)/used.names \
	  FLOW_RESOLUTION=0.08 FLOOR_AREA="$(METAL_PICTURE_AREA)" FLOW_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/floor/picture.tcl \
	  > $(METAL)/picture.log 2>&1 || { tail -5 $(METAL)/picture.log; exit 1; }

# ------------------------------------------------------------------------
# The change's case on both RTLs
# ------------------------------------------------------------------------

# The results run, which holds the DETECTED and ID checks, must fail on
# release 1.2's RTL with the change's bench and pass on the change's RTL.
METAL_OLD := $(METAL)/old

$(METAL_OLD)/applied: $(METAL)/src.stamp
	$(call patched_copy,$(METAL_OLD),$(FLOOR_PATCHES) $(filter-out %rtl.patch,$(METAL_PATCHES)),design.json)

# $(call bench_files,DESIGN_JSON,LIST)
define bench_files
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $(1) > $(2)
endef

.PHONY: check-metal-case
check-metal-case: $(METAL_SRC)/applied $(METAL_OLD)/applied
	$(call bench_files,$(METAL_OLD)/design.json,$(METAL)/case_old.f)
	$(call bench_files,$(METAL_SRC)/design.json,$(METAL)/case_new.f)
	@$(SIM_FOUR_STATE) pac_top_tb -f $(METAL)/case_old.f +test=results +seed=1 +period_ns=0.8903 \
	  > $(METAL)/case_old.log 2>&1; true
	@grep -q 'BENCH FAIL' $(METAL)/case_old.log && grep -q 'ID: 0x000 reads 0x50414301' $(METAL)/case_old.log \
	  || { tail -5 $(METAL)/case_old.log; echo "metal case: release 1.2's RTL does not fail on the ID"; exit 1; }
	@echo "metal case: release 1.2's RTL fails: $$(grep -m2 ERROR $(METAL)/case_old.log | cut -c1-90 | tr '\n' ' ')"
	@$(SIM_FOUR_STATE) pac_top_tb -f $(METAL)/case_new.f +test=results +seed=1 +period_ns=0.8903 \
	  > $(METAL)/case_new.log 2>&1 && grep -q 'BENCH PASS' $(METAL)/case_new.log \
	  && ! grep -q 'BENCH FAIL' $(METAL)/case_new.log \
	  || { tail -5 $(METAL)/case_new.log; echo "metal case: FAIL on the change's RTL"; exit 1; }
	@echo "metal case: the change's RTL passes: $$(grep -m1 'BENCH PASS' $(METAL)/case_new.log)"

# ------------------------------------------------------------------------
# Erratum 2
# ------------------------------------------------------------------------

# Two CLEAR pulses against the change's status transfer, 2 to 6 pclk
# cycles apart: the published erratum holds if only 2 cycles apart fails
.PHONY: check-clear-pair
check-clear-pair: $(METAL_SRC)/applied
	@mkdir -p $(METAL)
	$(SIM_FOUR_STATE) clear_pair_tb $(METAL_SRC)/rtl/common/sync_cell.sv \
	  $(METAL_SRC)/rtl/top/pac_status_transfer.sv eco/metal/clear_pair_tb.sv +trials=64 \
	  > $(METAL)/clear_pair.log 2>&1 || { grep -E 'clear pair|rror' $(METAL)/clear_pair.log | tail -8; exit 1; }
	@grep 'clear pair:' $(METAL)/clear_pair.log

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

signoff-run-pac_top_metal: $(METAL)/final.gds $(METAL)/synth.v $(SLICE_VIEWS) $(METAL_SRC)/applied
