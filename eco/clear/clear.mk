# ------------------------------------------------------------------------
# clear.mk
# Release 1.5 change: erratum 2 in metal on release 1.4's top
# ------------------------------------------------------------------------

CLEAR         := $(BUILD)/pac_top_lp_metal
CLEAR_SRC     := $(CLEAR)/src
CLEAR_OLD     := $(CLEAR)/old
CLEAR_PATCHES := $(sort $(wildcard eco/clear/*.patch))
LP_PATCHES    := $(FLOOR_PATCHES) $(METAL_PATCHES) $(POWER_PATCHES)

.PHONY: clear-src synth-clear eco-clear gds-clear signoff-run-clear

clear-src: $(CLEAR_SRC)/applied $(CLEAR_OLD)/applied
synth-clear: $(CLEAR)/synth.v
eco-clear: $(CLEAR)/eco.odb
gds-clear: $(CLEAR)/final.gds
signoff-run-clear: signoff-run-pac_top_lp_metal

# ------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------

# Release 1.4's top with the change's patches. The old copy has the
# change's bench on release 1.4's RTL, so that its cases can be seen to
# fail there.
$(CLEAR)/src.stamp: FORCE
	@mkdir -p $(CLEAR)
	@$(PYTHON) flow/stamp.py $@ --files eco/floor/relocate.py $(LP_PATCHES) $(CLEAR_PATCHES) \
	  $(FLOOR_FILES)

$(CLEAR_SRC)/applied: $(CLEAR)/src.stamp
	$(call patched_copy,$(CLEAR_SRC),$(LP_PATCHES) $(CLEAR_PATCHES),design.json)

$(CLEAR_OLD)/applied: $(CLEAR)/src.stamp
	$(call patched_copy,$(CLEAR_OLD),$(LP_PATCHES) $(filter-out %rtl.patch,$(CLEAR_PATCHES)),design.json)

# ------------------------------------------------------------------------
# Synthesis of the change
# ------------------------------------------------------------------------

# The reference of the equivalence proof; the layout takes none of it.
pac_top_lp_metal_MODULE    := pac_top
pac_top_lp_metal_RTL       := $(addprefix $(CLEAR_SRC)/,$(pac_top_RTL))
pac_top_lp_metal_SDC       := $(pac_top_SDC)
pac_top_lp_metal_BLACKBOX  := $(pac_top_BLACKBOX)
pac_top_lp_metal_MACROS    := $(pac_top_MACROS)
pac_top_lp_metal_LEFS      := $(pac_top_lp_LEFS)
pac_top_lp_metal_GDS       := $(pac_top_lp_GDS)
pac_top_lp_metal_GDS_EMPTY := $(pac_top_GDS_EMPTY)

$(eval $(call synthesis_rules,pac_top_lp_metal))
$(CLEAR)/synth.stamp: $(CLEAR_SRC)/applied
$(CLEAR)/synth.v: export SYNTH_TOP = pac_top

# ------------------------------------------------------------------------
# Spares and wiring
# ------------------------------------------------------------------------

# The change's logic on named spares and on nets of the base, from
# release 1.4's routed layout
$(CLEAR)/patch.tcl: $(LP_TOP)/eco.odb eco/metal/plan.py eco/clear/change.txt eco/floor/cones.py flow/check_floorplan.py
	@mkdir -p $(CLEAR)
	$(PYTHON) eco/metal/plan.py --def $(LP_TOP)/eco.def --lefs $(pac_top_lp_LEFS) --libs $(STD_LIBS) \
	  --change eco/clear/change.txt --used $(CLEAR)/used.txt -o $@ > $(CLEAR)/plan.log \
	  || { tail -3 $(CLEAR)/plan.log; exit 1; }
	@tail -1 $(CLEAR)/plan.log

# The planner must refuse a base net found behind a net that the change
# redrives: here the flags' keep term, which follows the load condition
.PHONY: clear-selftest
clear-selftest: $(LP_TOP)/eco.odb
	@mkdir -p $(CLEAR)/selftest
	sed 's/^gate inv   take_new      take_new_n/gate inv   take_new      take_new_n\ngate inv   keep_old      take/' \
	  eco/clear/change.txt > $(CLEAR)/selftest/behind.txt
	@grep -q keep_old $(CLEAR)/selftest/behind.txt || { echo "selftest: the bad input was not made"; exit 1; }
	@if $(PYTHON) eco/metal/plan.py --def $(LP_TOP)/eco.def --lefs $(pac_top_lp_LEFS) --libs $(STD_LIBS) \
	    --change $(CLEAR)/selftest/behind.txt --used $(CLEAR)/selftest/used.txt \
	    -o $(CLEAR)/selftest/patch.tcl > $(CLEAR)/selftest/behind.log 2>&1; then \
	  echo "selftest: behind passed a bad input"; exit 1; \
	elif ! grep -q 'lies behind a redriven net' $(CLEAR)/selftest/behind.log; then \
	  echo "selftest: behind failed, but not on the redrive"; tail -2 $(CLEAR)/selftest/behind.log; exit 1; \
	else \
	  echo "selftest: behind fails: $$(grep -m1 'lies behind' $(CLEAR)/selftest/behind.log | cut -c1-100)"; \
	fi

$(CLEAR)/eco.stamp: FORCE $(CLEAR)/patch.tcl
	@$(PYTHON) flow/stamp.py $@ \
	  --settings $(pac_top_lp_SETTINGS) --groups design detail_route \
	  --files eco/metal/metal.tcl flow/scripts/load.tcl $(CLEAR)/patch.tcl $(pac_top_lp_LEFS) \
	          $(LP_TOP)/flow.sdc $(pac_top_lp_FAST_LIBS) \
	  --upstream $(LP_TOP)/eco.stamp --values "threads=$(THREADS)"

$(CLEAR)/eco.odb: $(CLEAR)/eco.stamp
	@echo "layout: pac_top_lp_metal wiring"
	$(call run_layout,eco/metal/metal.tcl,$(CLEAR)/eco.log)
	@grep -E '^(metal|drc|antenna|worst slack)' $(CLEAR)/eco.log | tail -12

$(CLEAR)/eco.odb: export FLOW_SETTINGS = flow/pac_top_lp.tcl
$(CLEAR)/eco.odb: export FLOW_SCRIPTS  = flow/scripts
$(CLEAR)/eco.odb: export FLOW_THREADS  = $(THREADS)
$(CLEAR)/eco.odb: export FLOW_PLATFORM = $(PLATFORM)
$(CLEAR)/eco.odb: export FLOW_HOOKS    = $(TOOLS_DIR)/hooks
$(CLEAR)/eco.odb: export FLOW_LEFS     = $(pac_top_lp_LEFS)
$(CLEAR)/eco.odb: export FLOW_LIBS     = $(pac_top_lp_LIBS)
$(CLEAR)/eco.odb: export FLOW_FAST_LIBS = $(pac_top_lp_FAST_LIBS)
$(CLEAR)/eco.odb: export FLOW_BLOCK_LATENCY = $(pac_top_lp_BLOCK_LATENCY)
$(CLEAR)/eco.odb: export FLOW_DONT_USE = $(DONT_USE)
$(CLEAR)/eco.odb: export FLOW_SDC      = $(LP_TOP)/flow.sdc
$(CLEAR)/eco.odb: export FLOW_INPUT    = $(LP_TOP)/eco.odb
$(CLEAR)/eco.odb: export FLOW_OUTPUT   = $(CLEAR)/eco
$(CLEAR)/eco.odb: export METAL_PATCH   = $(CLEAR)/patch.tcl

# The spares that the change takes, checked against the plan with the
# rest still free
.PHONY: check-spares-clear
check-spares-clear: $(CLEAR)/eco.odb
	cut -d' ' -f1 $(CLEAR)/used.txt > $(CLEAR)/used.names
	$(LP_SPARE_CHECK) --def $(CLEAR)/eco.def --used $(CLEAR)/used.names

$(CLEAR)/final.gds: $(CLEAR)/eco.odb $(LP_SLICE)/final.gds flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --tech $(KLAYOUT_TECH) --def $(CLEAR)/eco.def --top pac_top \
	  --lefs $(pac_top_lp_LEFS) --gds $(pac_top_lp_GDS) --allow-empty '$(pac_top_GDS_EMPTY)' --out $@.part \
	  > $(CLEAR)/gds.log 2>&1 || { tail -5 $(CLEAR)/gds.log; exit 1; }
	mv $@.part $@
	@tail -1 $(CLEAR)/gds.log

# ------------------------------------------------------------------------
# New paths
# ------------------------------------------------------------------------

# Worst setup and hold of the paths into every pin that the change wired
# and out of the spare flops that it took, on the netlist and parasitics
# of the change's sign-off run, at SS and FF
CLEAR_PATH_REGISTERS := u_status_transfer.status_overflow* u_status_transfer.status_overrun* \
                        u_status_transfer.status_realign* u_status_transfer.status_detected*

.PHONY: clear-paths
clear-paths:
	@for file in $(SIGNOFF_OUT)/pac_top_lp_metal/layout/final.v $(SIGNOFF_OUT)/pac_top_lp_metal/parasitics/SS.spef \
	             $(SIGNOFF_OUT)/pac_top_lp_metal/parasitics/FF.spef; do \
	  test -f $$file || { echo "paths: FAIL, no $$file"; exit 1; }; \
	done
	@$(foreach corner,ss ff,rm -f $(CLEAR)/paths_$(corner).txt.paths; \
	  PATHS_LIBS="$(FLAT_LIBS_$(corner)) $(LP_SLICE)/pac_slice_$(corner).lib" \
	  PATHS_NETLIST=$(SIGNOFF_OUT)/pac_top_lp_metal/layout/final.v \
	  PATHS_SPEF=$(SIGNOFF_OUT)/pac_top_lp_metal/parasitics/$(FLAT_SPEF_$(corner)).spef \
	  PATHS_SDC=constraints/pac_top_func.sdc PATHS_USED=$(CLEAR)/used.txt \
	  PATHS_BITS=0 PATHS_REGISTERS="$(CLEAR_PATH_REGISTERS)" \
	  PATHS_OUTPUT=$(CLEAR)/paths_$(corner).txt \
	  $(LAYOUT_RUN) eco/metal/paths.tcl > $(CLEAR)/paths_$(corner).log 2>&1 \
	  || { tail -5 $(CLEAR)/paths_$(corner).log; exit 1; }; \
	  sed 's/^paths:/paths: $(corner)/' $(CLEAR)/paths_$(corner).txt;)

# ------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------

# The strip's west and middle, where every spare that the change took
# lies, with those spares highlighted
CLEAR_PICTURE_AREA := 0 0 120 46

pac_top_lp_metal_ROUTED_RESOLUTION := $(pac_top_ROUTED_RESOLUTION)

pictures: $(IMAGES)/pac_top_lp_metal_region.png $(IMAGES)/pac_top_lp_metal_routed.png

$(IMAGES)/pac_top_lp_metal_region.png: $(CLEAR)/eco.odb eco/floor/picture.tcl
	@mkdir -p $(IMAGES)
	cut -d' ' -f1 $(CLEAR)/used.txt > $(CLEAR)/used.names
	FLOW_LEFS="$(pac_top_lp_LEFS)" FLOW_DEF=$(CLEAR)/eco.def FLOOR_ADDED=$(CLEAR)/used.names \
	  FLOW_RESOLUTION=0.08 FLOOR_AREA="$(CLEAR_PICTURE_AREA)" FLOW_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/floor/picture.tcl \
	  > $(CLEAR)/picture.log 2>&1 || { tail -5 $(CLEAR)/picture.log; exit 1; }

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

signoff-run-pac_top_lp_metal: $(CLEAR)/final.gds $(CLEAR)/synth.v $(LP_SLICE_VIEWS) $(CLEAR_SRC)/applied
