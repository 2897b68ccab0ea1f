# ------------------------------------------------------------------------
# floor.mk
# Release 1.1: the noise floor as an ECO on release 1.0
# ------------------------------------------------------------------------

FLOOR         := $(BUILD)/pac_top_floor
FLOOR_SRC     := $(FLOOR)/src
FLOOR_PATCHES := $(sort $(wildcard eco/floor/*.patch))
FLOOR_COPY    := rtl tb model tests design.json designs doc/spec.rst doc/interface.rst

# The source files of FLOOR_COPY, without what runs of Python, pytest or a
# simulator leave beside them; a patched copy and its stamp take these.
FLOOR_FILES    = $(shell $(PYTHON) flow/floor_files.py $(FLOOR_COPY))

# $(call patched_copy,FOLDER,PATCHES,DESIGN)
# A patched copy of the sources, made beside FOLDER, with DESIGN (its
# design description, from the copy's root) pointed at FOLDER, then
# exchanged with the old copy in one step, so that a run reading FOLDER
# finds every file at every moment.
define patched_copy
	rm -rf $(1).new && mkdir -p $(1).new
	cp --parents $(FLOOR_FILES) $(1).new
	$(foreach patch,$(2),patch -d $(1).new -p1 --batch --quiet < $(patch) &&) true
	$(PYTHON) eco/floor/relocate.py $(1).new/$(3) --prefix $(1) --staged $(1).new
	touch $(1).new/applied
	if [ -d $(1) ]; then mv -T --exchange $(1).new $(1) && rm -rf $(1).new; else mv -T $(1).new $(1); fi
endef

.PHONY: floor-src synth-floor eco-floor gds-floor signoff-run-floor

floor-src: $(FLOOR_SRC)/applied
synth-floor: $(FLOOR)/synth.v
eco-floor: $(FLOOR)/eco.odb
gds-floor: $(FLOOR)/final.gds
signoff-run-floor: signoff-run-pac_top_floor

# ------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------

# The release's sources stay as they are; the patch applies to a copy.
$(FLOOR)/src.stamp: FORCE
	@mkdir -p $(FLOOR)
	@$(PYTHON) flow/stamp.py $@ --files eco/floor/relocate.py $(FLOOR_PATCHES) $(FLOOR_FILES)

$(FLOOR_SRC)/applied: $(FLOOR)/src.stamp
	$(call patched_copy,$(FLOOR_SRC),$(FLOOR_PATCHES),design.json)

# ------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------

pac_top_floor_RTL       := $(addprefix $(FLOOR_SRC)/,$(pac_top_RTL))
pac_top_floor_SDC       := $(pac_top_SDC)
pac_top_floor_BLACKBOX  := $(pac_top_BLACKBOX)
pac_top_floor_MACROS    := $(pac_top_MACROS)
pac_top_floor_LEFS      := $(pac_top_LEFS)
pac_top_floor_GDS       := $(pac_top_GDS)
pac_top_floor_GDS_EMPTY := $(pac_top_GDS_EMPTY)

$(eval $(call synthesis_rules,pac_top_floor))
$(FLOOR)/synth.stamp: $(FLOOR_SRC)/applied
$(FLOOR)/synth.v: export SYNTH_TOP = pac_top

# ------------------------------------------------------------------------
# Patch of the released layout
# ------------------------------------------------------------------------

# Cones of the changed registers, from the released synthesis, the
# patched synthesis and the released layout's netlist
$(FLOOR)/patch.tcl: $(FLOOR)/synth.v $(BUILD)/pac_top/eco.odb eco/floor/cones.py eco/floor/registers.txt
	$(PYTHON) eco/floor/cones.py --top pac_top --old $(BUILD)/pac_top/synth.v --new $(FLOOR)/synth.v \
	  --routed $(BUILD)/pac_top/eco.v --lefs $(pac_top_LEFS) $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	  --libs $(STD_LIBS) --registers eco/floor/registers.txt -o $@ > $(FLOOR)/cones.log \
	  || { tail -3 $(FLOOR)/cones.log; exit 1; }
	@head -1 $(FLOOR)/cones.log

$(FLOOR)/floor.stamp: FORCE $(FLOOR)/patch.tcl
	@$(PYTHON) flow/stamp.py $@ \
	  --settings flow/pac_top.tcl --groups design final detail_route \
	  --files eco/floor/floor.tcl flow/scripts/load.tcl $(FLOOR)/patch.tcl $(pac_top_LEFS) \
	  --upstream $(BUILD)/pac_top/eco.stamp --values "threads=$(THREADS)"

$(FLOOR)/floor.odb: $(FLOOR)/floor.stamp
	@echo "layout: pac_top_floor patch"
	$(call run_layout,eco/floor/floor.tcl,$(FLOOR)/floor.log)
	@grep -E '^(floor|drc|antenna)' $(FLOOR)/floor.log | tail -20

$(FLOOR)/floor.odb: export FLOW_SETTINGS = flow/pac_top.tcl
$(FLOOR)/floor.odb: export FLOW_SCRIPTS  = flow/scripts
$(FLOOR)/floor.odb: export FLOW_THREADS  = $(THREADS)
$(FLOOR)/floor.odb: export FLOW_PLATFORM = $(PLATFORM)
$(FLOOR)/floor.odb: export FLOW_HOOKS    = $(TOOLS_DIR)/hooks
$(FLOOR)/floor.odb: export FLOW_LEFS     = $(pac_top_LEFS)
$(FLOOR)/floor.odb: export FLOW_LIBS     = $(pac_top_LIBS)
$(FLOOR)/floor.odb: export FLOW_DONT_USE = $(DONT_USE)
$(FLOOR)/floor.odb: export FLOW_INPUT    = $(BUILD)/pac_top/eco.odb
$(FLOOR)/floor.odb: export FLOW_OUTPUT   = $(FLOOR)/floor
$(FLOOR)/floor.odb: export FLOOR_PATCH   = $(FLOOR)/patch.tcl

# The release's repair stage, on sign-off's parasitics of the patched
# layout, with the release's cells held by a hook of its own
$(FLOOR)/eco.stamp: FORCE | $(FLOOR)/floor.odb
	@$(PYTHON) flow/stamp.py $@ \
	  --settings flow/pac_top.tcl --groups design $(eco_GROUPS) \
	  --files eco/floor/settings.tcl flow/scripts/eco.tcl flow/scripts/load.tcl $(call eco_FILES,pac_top) \
	          $(wildcard eco/floor/hooks/*.tcl $(TOOLS_DIR)/hooks/parasitics.tcl) \
	  --upstream $(FLOOR)/floor.stamp --values "barred=$(DONT_USE)" "threads=$(THREADS)"

$(FLOOR)/eco.odb: $(FLOOR)/eco.stamp
	@echo "layout: pac_top_floor eco"
	$(call run_layout,flow/scripts/eco.tcl,$(FLOOR)/eco.log)
	@grep -E '^(hold|threshold|eco|drc|antenna)' $(FLOOR)/eco.log | tail -16 || true

$(FLOOR)/eco.odb: export FLOW_SETTINGS = eco/floor/settings.tcl
$(FLOOR)/eco.odb: export FLOW_THREADS  = $(THREADS)
$(FLOOR)/eco.odb: export FLOW_PLATFORM = $(PLATFORM)
$(FLOOR)/eco.odb: export FLOW_HOOKS    = eco/floor/hooks
$(FLOOR)/eco.odb: export FLOOR_RELEASE_HOOKS = $(TOOLS_DIR)/hooks
$(FLOOR)/eco.odb: export FLOOR_ADDED   = $(FLOOR)/floor.added.txt
$(FLOOR)/eco.odb: export FLOW_LEFS     = $(pac_top_LEFS)
$(FLOOR)/eco.odb: export FLOW_LIBS     = $(pac_top_LIBS)
$(FLOOR)/eco.odb: export FLOW_FAST_LIBS = $(pac_top_FAST_LIBS)
$(FLOOR)/eco.odb: export FLOW_BLOCK_LATENCY = $(pac_top_BLOCK_LATENCY)
$(FLOOR)/eco.odb: export FLOW_DONT_USE = $(DONT_USE)
$(FLOOR)/eco.odb: export FLOW_SDC      = $(BUILD)/pac_top/flow.sdc
$(FLOOR)/eco.odb: export FLOW_INPUT    = $(FLOOR)/floor.odb
$(FLOOR)/eco.odb: export FLOW_OUTPUT   = $(FLOOR)/eco

# Every cell and net that the patch and its repair changed, against the
# release's routed top
$(FLOOR)/changes.txt: $(FLOOR)/eco.odb eco/floor/changes.py
	$(PYTHON) eco/floor/changes.py --release $(BUILD)/pac_top/eco.def --patched $(FLOOR)/eco.def -o $@

# The patched top keeps the module name pac_top
$(FLOOR)/final.gds: $(FLOOR)/eco.odb $(FLOOR)/changes.txt $(BUILD)/pac_slice/final.gds flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --tech $(KLAYOUT_TECH) --def $(FLOOR)/eco.def --top pac_top \
	  --lefs $(pac_top_LEFS) --gds $(pac_top_GDS) --allow-empty '$(pac_top_GDS_EMPTY)' --out $@.part \
	  > $(FLOOR)/gds.log 2>&1 || { tail -5 $(FLOOR)/gds.log; exit 1; }
	mv $@.part $@
	@tail -1 $(FLOOR)/gds.log

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

signoff-run-pac_top_floor: $(FLOOR)/final.gds $(SLICE_VIEWS) $(FLOOR_SRC)/applied

# ------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------

# The strip under the slices, with the patch's cells highlighted
FLOOR_PICTURE_AREA := 0 0 200 72

pictures: $(IMAGES)/pac_top_floor_region.png $(IMAGES)/pac_top_floor_routed.png

$(IMAGES)/pac_top_floor_region.png: $(FLOOR)/eco.odb eco/floor/picture.tcl
	@mkdir -p $(IMAGES)
	FLOW_LEFS="$(pac_top_LEFS)" FLOW_DEF=$(FLOOR)/eco.def FLOOR_ADDED=$(FLOOR)/floor.added.txt \
	  FLOW_RESOLUTION=0.08 FLOOR_AREA="$(FLOOR_PICTURE_AREA)" FLOW_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/floor/picture.tcl \
	  > $(FLOOR)/picture.log 2>&1 || { tail -5 $(FLOOR)/picture.log; exit 1; }

$(IMAGES)/pac_top_floor_routed.png: $(FLOOR)/eco.odb flow/scripts/picture.tcl
	@mkdir -p $(IMAGES)
	FLOW_LEFS="$(pac_top_LEFS)" FLOW_DEF=$(FLOOR)/eco.def FLOW_IMAGE=$@ \
	  FLOW_RESOLUTION=$(pac_top_ROUTED_RESOLUTION) FLOW_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl \
	  > $(FLOOR)/picture.log 2>&1 || { tail -5 $(FLOOR)/picture.log; exit 1; }
