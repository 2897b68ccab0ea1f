# ------------------------------------------------------------------------
# handoff.mk
# Views of each level for chip integration
# ------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_STAGE   ?= eco
# The delivered levels; those of releases 1.0 to 1.5 keep their rules
# below and are handed off by commit 971f652's make handoff
HANDOFF_LEVELS  := pac_slice_lp pac_top_wide
HANDOFF_SLICES  := pac_slice_lp
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_THREADS := 4

# Fill, tap and decap cells, which the logical netlist leaves out
PHYSICAL_CELLS  := FILLER* TAPCELL* DECAP*

# Hardened blocks that a level's GDS must hold, as often as its netlist
# places them
pac_top_GDS_BLOCKS       := pac_slice
pac_top_floor_GDS_BLOCKS := pac_slice
pac_top_compact_GDS_BLOCKS := pac_slice
pac_top_spare_GDS_BLOCKS := pac_slice
pac_top_metal_GDS_BLOCKS := pac_slice
pac_top_lp_GDS_BLOCKS    := pac_slice
pac_top_lp_metal_GDS_BLOCKS := pac_slice
pac_top_wide_GDS_BLOCKS  := pac_slice

# The slice level whose views a top was built with
pac_top_lp_SLICE         := pac_slice_lp
pac_top_lp_metal_SLICE   := pac_slice_lp
pac_top_wide_SLICE       := pac_slice_lp
handoff_slice             = $(or $($(1)_SLICE),pac_slice)

# Release 1.1's top is release 1.0's top with a patch, so it keeps the
# module name, layout settings and constraints of pac_top. Release 1.2's
# compact top and release 1.3's spare top and change keep the module name
# and constraints too, and their views are written with release 1.0's
# settings, whose outline they do not read.
pac_top_floor_MODULE := pac_top
handoff_module        = $(or $($(1)_MODULE),$(1))

# Sign-off names its corners in capitals
signoff_corner = $(subst f,F,$(subst t,T,$(subst s,S,$(1))))

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _physical.v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc _$(mode)_resolved.sdc))

.PHONY: $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# The layout sessions of these targets run on fewer threads than the flow
handoff $(addprefix handoff-,$(HANDOFF_LEVELS)): THREADS = $(HANDOFF_THREADS)

# ------------------------------------------------------------------------
# Stage outputs
# ------------------------------------------------------------------------

# The rules read the stage's DEF and netlist, which have no rule of their
# own, and never the stage's database or stamp, whose rules would rerun
# the stage. The DEF is rewritten whenever the stage runs. Files that the
# flow makes from the stage (GDS, slice views) are checked to be newer
# than that DEF, and are copied only on a change.

# $(call check_newer,FILE,DEF)
define check_newer
test $(1) -nt $(2) || { echo "handoff: $(1) is missing or older than $(2)"; exit 1; }
endef

# $(call deliver,SOURCE,TARGET): a copy with the old date where nothing
# changed, so that the manifest is kept
define deliver
cmp -s $(1) $(2) || cp $(1) $(2)
endef

# ------------------------------------------------------------------------
# GDS check
# ------------------------------------------------------------------------

# The GDS must have the level as its one top cell, and every hardened
# block inside it, not empty, as often as the netlist places it.
define GDS_QUERY
import re
import sys
import klayout.db as db

gds, level, netlist, blocks = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    sys.exit(f"handoff: {gds} has the top cells {tops}, not {level}")
top = layout.cell(level).cell_index()
with open(netlist) as source:
    text = source.read()
for block in blocks:
    wanted = len(re.findall(rf"^\s*{block}\s", text, re.M))
    cell = layout.cell(block)
    placed = 0
    inner = 0
    if cell is not None:
        placed = sum(parent.inst().size() for parent in cell.each_parent_inst()
                     if parent.parent_cell_index() == top)
        inner = 0 if cell.bbox().empty() else cell.child_cells()
    print(f"gds: {level} places {block} {placed} times ({wanted} in the netlist), {inner} child cells in {block}")
    if wanted == 0 or placed != wanted or inner == 0:
        sys.exit(f"handoff: {gds} does not hold the {wanted} {block} layouts of the netlist")
print(f"gds: {gds} top cell {level}")
endef

$(HANDOFF)/%.gds: export GDS_QUERY := $(GDS_QUERY)

# ------------------------------------------------------------------------
# Views of each level
# ------------------------------------------------------------------------

# $(call handoff_rules,LEVEL,MODULE)
define handoff_rules
handoff-$(1): $(HANDOFF)/$(1)/manifest.txt

$(HANDOFF)/$(1)/manifest.txt: $(call handoff_views,$(1))
	@printf '%-28s %12s  %s\n' "stage $(HANDOFF_STAGE)" bytes sha256 > $$@.part
	@cd $(HANDOFF)/$(1) && for view in $$(notdir $$^); do \
	  printf '%-28s %12s  %s\n' $$$$view $$$$(stat -c %s $$$$view) $$$$(sha256sum $$$$view | cut -c1-64); \
	done >> $$(abspath $$@).part
	@mv $$@.part $$@
	@cat $$@

# GDS
$(HANDOFF)/$(1)/$(1).gds: FORCE $(BUILD)/$(1)/$(HANDOFF_STAGE).def $(BUILD)/$(1)/$(HANDOFF_STAGE).v
	@mkdir -p $$(@D)
	@$$(call check_newer,$(BUILD)/$(1)/final.gds,$(BUILD)/$(1)/$(HANDOFF_STAGE).def)
	@cmp -s $(BUILD)/$(1)/final.gds $$@ || { \
	  $(PYTHON) -c "$$$$GDS_QUERY" $(BUILD)/$(1)/final.gds $(2) $(BUILD)/$(1)/$(HANDOFF_STAGE).v $($(1)_GDS_BLOCKS) \
	  && cp $(BUILD)/$(1)/final.gds $$@; }

# Netlists, with and without physical cells
$(HANDOFF)/$(1)/$(1)_physical.v: $(BUILD)/$(1)/$(HANDOFF_STAGE).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/$(HANDOFF_STAGE).def flow/scripts/netlist.tcl flow/scripts/load.tcl flow/$(2).tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	@echo "handoff: $(1) netlist"
	$$(call run_layout,flow/scripts/netlist.tcl,$(HANDOFF_WORK)/$(1)/netlist.log)

$(HANDOFF)/$(1)/$(1).v: export FLOW_LIBS         = $(or $($(1)_LIBS),$($(2)_LIBS))
$(HANDOFF)/$(1)/$(1).v: export FLOW_REMOVE_PORTS =
$(HANDOFF)/$(1)/$(1).v: export FLOW_REMOVE_CELLS = $(PHYSICAL_CELLS)
$(HANDOFF)/$(1)/$(1).v: export FLOW_NETLIST_OUT  = $(HANDOFF)/$(1)/$(1).v

# Parasitics of sign-off's own extraction, from a passing run on this
# stage's DEF alone
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: \
    FORCE $(BUILD)/$(1)/$(HANDOFF_STAGE).def flow/scripts/handoff_signoff.tcl
	@mkdir -p $$(@D)
	@tclsh flow/scripts/handoff_signoff.tcl $(SIGNOFF_OUT)/$(1)/report.json $(1) \
	  $(BUILD)/$(1)/$(HANDOFF_STAGE).def $$$$(sha256sum $(BUILD)/$(1)/$(HANDOFF_STAGE).def | cut -c1-64)
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  test -f $(SIGNOFF_OUT)/$(1)/parasitics/$(call signoff_corner,$(corner)).spef \
	  || { echo "handoff: sign-off of $(1) left no $(call signoff_corner,$(corner)).spef"; exit 1; }; \
	  $(call deliver,$(SIGNOFF_OUT)/$(1)/parasitics/$(call signoff_corner,$(corner)).spef,$(HANDOFF)/$(1)/$(1)_$(corner).spef);)

# Constraints as written, and resolved on the final layout
$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(2)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%_resolved.sdc: constraints/$(2)_%.sdc $(BUILD)/$(1)/$(HANDOFF_STAGE).def \
    flow/scripts/handoff.tcl flow/scripts/load.tcl flow/$(2).tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	@echo "handoff: $(1) $$* constraints"
	FLOW_SDC=$$< FLOW_SDC_OUT=$$@ $$(call run_layout,flow/scripts/handoff.tcl,$(HANDOFF_WORK)/$(1)/$$*.log)
	@grep '^handoff:' $(HANDOFF_WORK)/$(1)/$$*.log

$(HANDOFF)/$(1)/$(1)_%_resolved.sdc: export FLOW_LIBS      = $(or $($(1)_LIBS),$($(2)_LIBS))
$(HANDOFF)/$(1)/$(1)_%_resolved.sdc: export FLOW_FAST_LIBS = $(or $($(1)_FAST_LIBS),$($(2)_FAST_LIBS))

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_%_resolved.sdc: export FLOW_SETTINGS = flow/$(2).tcl
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_%_resolved.sdc: export FLOW_THREADS  = $(THREADS)
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_%_resolved.sdc: export FLOW_PLATFORM = $(PLATFORM)
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_%_resolved.sdc: export FLOW_HOOKS    = $(TOOLS_DIR)/hooks
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_%_resolved.sdc: export FLOW_DONT_USE = $(DONT_USE)
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_%_resolved.sdc: export FLOW_INPUT    = $(BUILD)/$(1)/$(HANDOFF_STAGE).odb
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level),$(call handoff_module,$(level)))))

# ------------------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------------------

# A slice's views are those that the top was built with
# (release 1.4's under its level's name)
slice_handoff = $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)

# $(call slice_view_rules,LEVEL)
define slice_view_rules
$(call slice_handoff,$(1)) &: FORCE $(BUILD)/$(1)/$(HANDOFF_STAGE).def
	@mkdir -p $(HANDOFF)/$(1)
	@$$(foreach view,.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib),\
	  $$(call check_newer,$(BUILD)/$(1)/pac_slice$$(view),$(BUILD)/$(1)/$(HANDOFF_STAGE).def); \
	  $$(call deliver,$(BUILD)/$(1)/pac_slice$$(view),$(HANDOFF)/$(1)/$(1)$$(view));)
endef

$(foreach level,$(HANDOFF_SLICES),$(eval $(call slice_view_rules,$(level))))

# The tops' are written as the slice's are, one corner a session, from
# the layout constraints without driving cells, derates or uncertainty.
# Release 1.1's top is repaired on release 1.0's layout constraints, so
# its views are written from those too, and release 1.2's layout
# constraints are the same file.
top_abstract = $(HANDOFF_WORK)/$(1)/abstract
top_handoff  = $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)

# Release 1.6's layout constraints are release 1.0's, from its own build
pac_top_wide_HANDOFF_SDC := $(BUILD)/pac_top_wide/flow.sdc
handoff_sdc               = $(or $($(1)_HANDOFF_SDC),$(BUILD)/$(2)/flow.sdc)

# $(call top_view_rules,LEVEL,MODULE)
define top_view_rules
$(call top_handoff,$(1)) &: $(BUILD)/$(1)/$(HANDOFF_STAGE).def $(call handoff_sdc,$(1),$(2)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(call handoff_slice,$(1))/$(call handoff_slice,$(1))_$(corner).lib) \
    flow/scripts/abstract.tcl flow/scripts/load.tcl flow/$(2).tcl
	@mkdir -p $(call top_abstract,$(1))
	grep -v -E 'set_driving_cell|set_timing_derate|set_clock_uncertainty' \
	  $(call handoff_sdc,$(1),$(2)) > $(call top_abstract,$(1))/abstract.sdc
	@$(foreach corner,$(HANDOFF_CORNERS),echo "handoff: $(1) views $(corner)"; \
	  FLOW_LIBS="$(call CORNER_LIBS_$(corner)) $(addprefix $(MACRO_DIR)/,$(addsuffix .lib,$(or $($(1)_MACROS),$($(2)_MACROS)))) \
	             $(HANDOFF)/$(call handoff_slice,$(1))/$(call handoff_slice,$(1))_$(corner).lib" \
	  FLOW_OUTPUT=$(call top_abstract,$(1))/$(1)_$(corner) \
	  $$(LAYOUT_RUN) flow/scripts/abstract.tcl > $(call top_abstract,$(1))/abstract_$(corner).log 2>&1 \
	  || { grep -E 'FLOW-FAIL|ERROR' $(call top_abstract,$(1))/abstract_$(corner).log; exit 1; };)
	cp $(call top_abstract,$(1))/$(1)_ss.lef $(HANDOFF)/$(1)/$(1).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call top_abstract,$(1))/$(1)_$(corner).lib $(HANDOFF)/$(1)/;)

$(call top_handoff,$(1)): export FLOW_SETTINGS  = flow/$(2).tcl
$(call top_handoff,$(1)): export FLOW_THREADS   = $$(THREADS)
$(call top_handoff,$(1)): export FLOW_PLATFORM  = $(PLATFORM)
$(call top_handoff,$(1)): export FLOW_HOOKS     = $(TOOLS_DIR)/hooks
$(call top_handoff,$(1)): export FLOW_DONT_USE  = $(DONT_USE)
$(call top_handoff,$(1)): export FLOW_FAST_LIBS =
$(call top_handoff,$(1)): export FLOW_SDC       = $(call top_abstract,$(1))/abstract.sdc
$(call top_handoff,$(1)): export FLOW_INPUT     = $(BUILD)/$(1)/$(HANDOFF_STAGE).odb
endef

$(foreach level,$(filter-out $(HANDOFF_SLICES),$(HANDOFF_LEVELS)),\
  $(eval $(call top_view_rules,$(level),$(call handoff_module,$(level)))))

# ------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------

# Each spare of the release 1.3, 1.4 and 1.6 bases with its cluster,
# kind, cell and place, and on each change the spares that it took
handoff-pac_top_spare: $(HANDOFF)/pac_top_spare/pac_top_spare_spares.csv
handoff-pac_top_metal: $(HANDOFF)/pac_top_metal/pac_top_metal_spares.csv
handoff-pac_top_lp: $(HANDOFF)/pac_top_lp/pac_top_lp_spares.csv
handoff-pac_top_lp_metal: $(HANDOFF)/pac_top_lp_metal/pac_top_lp_metal_spares.csv
handoff-pac_top_wide: $(HANDOFF)/pac_top_wide/pac_top_wide_spares.csv

$(HANDOFF)/pac_top_spare/pac_top_spare_spares.csv: $(BUILD)/pac_top_spare/$(HANDOFF_STAGE).def flow/check_spares.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(SPARE_CHECK) --def $< --map $@ > $(HANDOFF_WORK)/pac_top_spare_spares.log \
	  || { tail -5 $(HANDOFF_WORK)/pac_top_spare_spares.log; exit 1; }

$(HANDOFF)/pac_top_lp/pac_top_lp_spares.csv: $(BUILD)/pac_top_lp/$(HANDOFF_STAGE).def flow/check_spares.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(LP_SPARE_CHECK) --def $< --map $@ > $(HANDOFF_WORK)/pac_top_lp_spares.log \
	  || { tail -5 $(HANDOFF_WORK)/pac_top_lp_spares.log; exit 1; }

$(HANDOFF)/pac_top_wide/pac_top_wide_spares.csv: $(BUILD)/pac_top_wide/$(HANDOFF_STAGE).def flow/check_spares.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(WIDE_SPARE_CHECK) --def $< --map $@ > $(HANDOFF_WORK)/pac_top_wide_spares.log \
	  || { tail -5 $(HANDOFF_WORK)/pac_top_wide_spares.log; exit 1; }

$(HANDOFF)/pac_top_metal/pac_top_metal_spares.csv: $(BUILD)/pac_top_metal/eco.def $(BUILD)/pac_top_metal/used.txt flow/check_spares.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	cut -d' ' -f1 $(BUILD)/pac_top_metal/used.txt > $(HANDOFF_WORK)/pac_top_metal_used.txt
	$(SPARE_CHECK) --def $< --used $(HANDOFF_WORK)/pac_top_metal_used.txt --map $@ \
	  > $(HANDOFF_WORK)/pac_top_metal_spares.log || { tail -5 $(HANDOFF_WORK)/pac_top_metal_spares.log; exit 1; }

$(HANDOFF)/pac_top_lp_metal/pac_top_lp_metal_spares.csv: $(BUILD)/pac_top_lp_metal/eco.def $(BUILD)/pac_top_lp_metal/used.txt flow/check_spares.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	cut -d' ' -f1 $(BUILD)/pac_top_lp_metal/used.txt > $(HANDOFF_WORK)/pac_top_lp_metal_used.txt
	$(LP_SPARE_CHECK) --def $< --used $(HANDOFF_WORK)/pac_top_lp_metal_used.txt --map $@ \
	  > $(HANDOFF_WORK)/pac_top_lp_metal_spares.log || { tail -5 $(HANDOFF_WORK)/pac_top_lp_metal_spares.log; exit 1; }

# ------------------------------------------------------------------------
# Power by class
# ------------------------------------------------------------------------

# Release 1.4's levels with their power on the workload by class, unit,
# gate and tree, from their sign-off runs
handoff-pac_slice_lp: $(HANDOFF)/pac_slice_lp/pac_slice_lp_power.txt
handoff-pac_top_lp: $(HANDOFF)/pac_top_lp/pac_top_lp_power.txt

$(HANDOFF)/pac_slice_lp/pac_slice_lp_power.txt: $(SIGNOFF_OUT)/pac_slice_lp/report.json scripts/power_analysis.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory power-analysis-slice-lp POWER_OUT=$(HANDOFF_WORK)/power
	cp $(HANDOFF_WORK)/power/pac_slice_lp.txt $@

$(HANDOFF)/pac_top_lp/pac_top_lp_power.txt: $(SIGNOFF_OUT)/pac_top_lp/report.json scripts/power_analysis.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory power-analysis-top-lp POWER_OUT=$(HANDOFF_WORK)/power
	cp $(HANDOFF_WORK)/power/pac_top_lp.txt $@
