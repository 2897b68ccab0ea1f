# ------------------------------------------------------------------------
# flow.mk
# Synthesis and layout steps of both levels, keyed on input content
# ------------------------------------------------------------------------

BUILD       := build
THREADS     := 8
PYTHON      := python3
PLATFORM    := $(FLOW_HOME)/platforms/asap7
LIB_DIR     := $(PLATFORM)/lib/NLDM
LEF_DIR     := $(PLATFORM)/lef
STAGES      := floorplan scan_swap macros_pins power_grid global_place scan_stitch detail_place \
               clock_tree global_route detail_route final eco

# The slice views come from the routed slice
VIEW_STAGE  := eco

# ------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT. SLVT adds logic
# cells only, and RVT waits for hold repair, which comes with the clock tree.
CORNER      := SS
vt_logic     = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(CORNER)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(CORNER)_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(CORNER)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(CORNER)_nldm_211120.lib.gz
STD_LIBS    := $(call vt_logic,LVT) \
               $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(CORNER)_nldm_220123.lib \
               $(call vt_logic,SLVT)
STD_LEFS    := $(LEF_DIR)/asap7_tech_1x_201209.lef \
               $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
               $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Flops without a scan twin are barred, so that every flop can become
# an SDFH later. The scan flops themselves wait for the swap.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
SYNTH_BARRED := $(DONT_USE) SDFH*

# Hold is repaired at the fast corner too. The memories have a typical
# view only, which serves both corners.
FAST_LIBS   := $(subst _SS_,_FF_,$(STD_LIBS))

# Macro views without internal power, since power counts each macro at
# its budget
MACRO_DIR   := $(BUILD)/macros
$(MACRO_DIR)/%.lib: $(LIB_DIR)/%.lib flow/strip_macro_power.py
	@mkdir -p $(@D)
	$(PYTHON) flow/strip_macro_power.py $< $@

# ------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------

pac_slice_RTL        := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
pac_slice_SDC        ?= constraints/pac_slice_func.sdc
pac_slice_BLACKBOX   :=
pac_slice_MACROS     := fakeregfile_32x46
pac_slice_LEFS       := $(STD_LEFS) $(LEF_DIR)/fakeregfile_32x46.lef
pac_slice_LIBS       := $(STD_LIBS) $(MACRO_DIR)/fakeregfile_32x46.lib
pac_slice_FAST_LIBS  := $(FAST_LIBS) $(MACRO_DIR)/fakeregfile_32x46.lib
pac_slice_RESOLUTION := 0.06
pac_slice_ROUTED_RESOLUTION := 0.12
pac_slice_GDS_EMPTY  := fakeregfile_.*

pac_top_RTL          := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
                        $(sort $(wildcard rtl/top/*.sv))
pac_top_SDC          ?= constraints/pac_top_func.sdc
pac_top_BLACKBOX     := pac_slice
pac_top_MACROS       := fakeram7_256x32 fakeregfile_32x46
pac_top_LEFS         := $(STD_LEFS) $(LEF_DIR)/fakeram7_256x32.lef $(BUILD)/pac_slice/pac_slice.lef
pac_top_LIBS         := $(STD_LIBS) $(MACRO_DIR)/fakeram7_256x32.lib $(MACRO_DIR)/fakeregfile_32x46.lib \
                        $(BUILD)/pac_slice/pac_slice_ss.lib
pac_top_FAST_LIBS    := $(FAST_LIBS) $(MACRO_DIR)/fakeram7_256x32.lib $(MACRO_DIR)/fakeregfile_32x46.lib \
                        $(BUILD)/pac_slice/pac_slice_ff.lib
pac_top_RESOLUTION   := 0.2
pac_top_ROUTED_RESOLUTION := 0.3
pac_top_BLOCK_LATENCY := pac_slice $(BUILD)/pac_slice/clock_latency.txt
pac_top_GDS_EMPTY    := fake(ram7|regfile)_.*

SYNTH_EFFORT         := high
SIGNOFF_HELPERS      := /opt/signoff

# A level's module, settings files (a base first, then its own) and layout
# additions to its constraints, where they are not named after the level
level_module         = $(or $($(1)_MODULE),$(1))
level_settings       = $(or $($(1)_SETTINGS),flow/$(1).tcl)
layout_sdc           = $(or $($(1)_LAYOUT_SDC),$(wildcard flow/$(1)_flow.sdc))

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

define synthesis_rules
$(BUILD)/$(1)/synth.stamp: FORCE $(addprefix $(MACRO_DIR)/,$(addsuffix .lib,$($(1)_MACROS)))
	@$(PYTHON) flow/stamp.py $$@ \
	  --files $$($(1)_RTL) $$($(1)_SDC) $(call layout_sdc,$(1)) $(TOOLS_DIR)/synth.tcl $(STD_LIBS) \
	          $(addprefix $(MACRO_DIR)/,$(addsuffix .lib,$($(1)_MACROS))) \
	  --values "top=$(1)" "blackbox=$($(1)_BLACKBOX)" "barred=$(SYNTH_BARRED)" \
	           "effort=$(SYNTH_EFFORT)" "threads=$(THREADS)"

# Layout reads the functional constraints with the scan enable left free,
# so that shift paths are timed too and the enable gets a buffer tree,
# and the level's own additions for layout where it has them.
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1) && rm -rf $(BUILD)/$(1)/stages
	cp $$($(1)_SDC) $(BUILD)/$(1)/synth.sdc
	sed '/set_case_analysis.*scan_en/d' $$($(1)_SDC) $(call layout_sdc,$(1)) > $(BUILD)/$(1)/flow.sdc
	$$(call run_synthesis,$(BUILD)/$(1))
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$(1)/synth_results.txt

$(BUILD)/$(1)/synth.v: export SYNTH_TOP        = $(1)
$(BUILD)/$(1)/synth.v: export SYNTH_OUT        = $(BUILD)/$(1)
$(BUILD)/$(1)/synth.v: export SYNTH_THREADS    = $(THREADS)
$(BUILD)/$(1)/synth.v: export SYNTH_EFFORT     = $(SYNTH_EFFORT)
$(BUILD)/$(1)/synth.v: export SYNTH_RTL        = $$($(1)_RTL)
$(BUILD)/$(1)/synth.v: export SYNTH_SDC        = $(BUILD)/$(1)/synth.sdc
$(BUILD)/$(1)/synth.v: export SYNTH_SDC_DIR    = $(SIGNOFF_HELPERS)
$(BUILD)/$(1)/synth.v: export SYNTH_BLACKBOX   = $($(1)_BLACKBOX)
$(BUILD)/$(1)/synth.v: export SYNTH_LIBS       = $(STD_LIBS)
$(BUILD)/$(1)/synth.v: export SYNTH_MACRO_LIBS = $(addprefix $(MACRO_DIR)/,$(addsuffix .lib,$($(1)_MACROS)))
$(BUILD)/$(1)/synth.v: export SYNTH_DONT_USE   = $(SYNTH_BARRED)
endef

$(foreach level,pac_slice pac_top,$(eval $(call synthesis_rules,$(level))))

# ------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------

# Settings groups and extra inputs of each stage
floorplan_GROUPS     := floorplan
scan_swap_GROUPS     := scan_swap
macros_pins_GROUPS   := macros pins
power_grid_GROUPS    := power_grid macros
global_place_GROUPS  := global_place
scan_stitch_GROUPS   := scan_stitch
detail_place_GROUPS  := detail_place
clock_tree_GROUPS    := clock_tree detail_place global_route
global_route_GROUPS  := global_route clock_tree detail_place
detail_route_GROUPS  := detail_route
final_GROUPS         := final clock_tree detail_place
eco_GROUPS           := eco final clock_tree detail_place detail_route

floorplan_FILES       = $($(1)_LEFS) $($(1)_LIBS) $(BUILD)/$(1)/synth.v
macros_pins_FILES     = flow/scripts/$(call level_module,$(1))_macros.tcl
global_place_FILES    = $(BUILD)/$(1)/flow.sdc
scan_stitch_FILES     = $(BUILD)/$(1)/flow.sdc
detail_place_FILES    = $(BUILD)/$(1)/flow.sdc
clock_tree_FILES      = $(BUILD)/$(1)/flow.sdc $($(1)_FAST_LIBS) $(lastword $($(1)_BLOCK_LATENCY))
global_route_FILES    = $(BUILD)/$(1)/flow.sdc $($(1)_FAST_LIBS)
detail_route_FILES    = $(BUILD)/$(1)/flow.sdc $($(1)_FAST_LIBS)
final_FILES           = $(BUILD)/$(1)/flow.sdc $($(1)_FAST_LIBS)
eco_FILES             = $(BUILD)/$(1)/flow.sdc $($(1)_FAST_LIBS) $($(1)_LEFS) $(lastword $($(1)_BLOCK_LATENCY))

floorplan_BEFORE     := synth
scan_swap_BEFORE     := floorplan
macros_pins_BEFORE   := scan_swap
power_grid_BEFORE    := macros_pins
global_place_BEFORE  := power_grid
scan_stitch_BEFORE   := global_place
detail_place_BEFORE  := scan_stitch
clock_tree_BEFORE    := detail_place
global_route_BEFORE  := clock_tree
detail_route_BEFORE  := global_route
final_BEFORE         := detail_route
eco_BEFORE           := final

# Stages timed at both corners
TWO_CORNERS          := clock_tree global_route detail_route final eco

# A level may put a stage of its own before another
stage_before         = $(or $($(1)_$(2)_BEFORE),$($(2)_BEFORE))

# $(call stage_rules,LEVEL,STAGE)
define stage_rules
$(BUILD)/$(1)/$(2).stamp: FORCE | $(BUILD)/$(1)/$(call stage_before,$(1),$(2)).$(if $(filter synth,$(call stage_before,$(1),$(2))),v,odb)
	@$(PYTHON) flow/stamp.py $$@ \
	  --settings $(call level_settings,$(1)) --groups design $($(2)_GROUPS) \
	  --files flow/scripts/$(2).tcl flow/scripts/load.tcl $(call $(2)_FILES,$(1)) \
	          $(wildcard $(TOOLS_DIR)/hooks/$(2).tcl $(TOOLS_DIR)/hooks/parasitics.tcl) \
	  --upstream $(BUILD)/$(1)/$(call stage_before,$(1),$(2)).stamp \
	  --values "barred=$(DONT_USE)" "threads=$(THREADS)"

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@echo "layout: $(1) $(2)"
	$$(call run_layout,flow/scripts/$(2).tcl,$(BUILD)/$(1)/$(2).log)
	@grep -E '^(floorplan|scan|supply|constraints|macros|threshold|clock|hold|route|drc|antenna|fill|eco|worst slack|tns)' $(BUILD)/$(1)/$(2).log | tail -16 || true

$(BUILD)/$(1)/$(2).odb: export FLOW_SETTINGS = $(lastword $(call level_settings,$(1)))
$(BUILD)/$(1)/$(2).odb: export FLOW_THREADS  = $(THREADS)
$(BUILD)/$(1)/$(2).odb: export FLOW_PLATFORM = $(PLATFORM)
$(BUILD)/$(1)/$(2).odb: export FLOW_HOOKS    = $(TOOLS_DIR)/hooks
$(BUILD)/$(1)/$(2).odb: export FLOW_LEFS     = $($(1)_LEFS)
$(BUILD)/$(1)/$(2).odb: export FLOW_LIBS     = $($(1)_LIBS)
$(BUILD)/$(1)/$(2).odb: export FLOW_FAST_LIBS = $(if $(filter $(2),$(TWO_CORNERS)),$($(1)_FAST_LIBS))
$(BUILD)/$(1)/$(2).odb: export FLOW_BLOCK_LATENCY = $($(1)_BLOCK_LATENCY)
$(BUILD)/$(1)/$(2).odb: export FLOW_DONT_USE = $(DONT_USE)
$(BUILD)/$(1)/$(2).odb: export FLOW_NETLIST  = $(BUILD)/$(1)/synth.v
$(BUILD)/$(1)/$(2).odb: export FLOW_SDC      = $(BUILD)/$(1)/flow.sdc
$(BUILD)/$(1)/$(2).odb: export FLOW_INPUT    = $(if $(filter synth,$(call stage_before,$(1),$(2))),,$(BUILD)/$(1)/$(call stage_before,$(1),$(2)).odb)
$(BUILD)/$(1)/$(2).odb: export FLOW_OUTPUT   = $(BUILD)/$(1)/$(2)
endef

$(foreach level,pac_slice pac_top,$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# The ECO stage has its DEF extracted by the open tool, as sign-off does:
# the router's own extraction read 11 % more capacitance on the same wires.
EXTRACT_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit
$(BUILD)/%/eco.odb: export FLOW_EXTRACT = $(EXTRACT_RUN)

# ------------------------------------------------------------------------
# Slice abstract
# ------------------------------------------------------------------------

# Views of the placed slice for the top, one corner a session. Their
# constraints have no driving cells, derates or uncertainty, since the
# top's own constraints add those to the view's arcs.
ABSTRACT        := $(BUILD)/pac_slice/abstract
CORNER_LIBS_ss   = $(STD_LIBS)
CORNER_LIBS_tt   = $(subst _SS_,_TT_,$(STD_LIBS))
CORNER_LIBS_ff   = $(subst _SS_,_FF_,$(STD_LIBS))
SLICE_VIEWS     := $(BUILD)/pac_slice/pac_slice.lef \
                   $(foreach corner,ss tt ff,$(BUILD)/pac_slice/pac_slice_$(corner).lib)

$(ABSTRACT)/abstract.stamp: FORCE | $(BUILD)/pac_slice/$(VIEW_STAGE).odb
	@$(PYTHON) flow/stamp.py $@ \
	  --files flow/scripts/abstract.tcl flow/scripts/load.tcl $(wildcard $(TOOLS_DIR)/hooks/parasitics.tcl) \
	  --upstream $(BUILD)/pac_slice/$(VIEW_STAGE).stamp

$(SLICE_VIEWS) &: $(ABSTRACT)/abstract.stamp
	@mkdir -p $(ABSTRACT)
	grep -v -E 'set_driving_cell|set_timing_derate|set_clock_uncertainty' \
	  $(BUILD)/pac_slice/flow.sdc > $(ABSTRACT)/abstract.sdc
	@$(foreach corner,ss tt ff,echo "views: pac_slice $(corner)"; \
	  FLOW_LIBS="$(call CORNER_LIBS_$(corner)) $(MACRO_DIR)/fakeregfile_32x46.lib" \
	  FLOW_OUTPUT=$(ABSTRACT)/pac_slice_$(corner) \
	  $(LAYOUT_RUN) flow/scripts/abstract.tcl > $(ABSTRACT)/abstract_$(corner).log 2>&1 \
	  || { grep -E 'FLOW-FAIL|ERROR' $(ABSTRACT)/abstract_$(corner).log; exit 1; };)
	cp $(ABSTRACT)/pac_slice_ss.lef $(BUILD)/pac_slice/pac_slice.lef
	$(foreach corner,ss tt ff,cp $(ABSTRACT)/pac_slice_$(corner).lib $(BUILD)/pac_slice/;)

$(SLICE_VIEWS): export FLOW_SETTINGS = flow/pac_slice.tcl
$(SLICE_VIEWS): export FLOW_THREADS  = $(THREADS)
$(SLICE_VIEWS): export FLOW_PLATFORM = $(PLATFORM)
$(SLICE_VIEWS): export FLOW_HOOKS    = $(TOOLS_DIR)/hooks
$(SLICE_VIEWS): export FLOW_DONT_USE = $(DONT_USE)
$(SLICE_VIEWS): export FLOW_SDC      = $(ABSTRACT)/abstract.sdc
$(SLICE_VIEWS): export FLOW_INPUT    = $(BUILD)/pac_slice/$(VIEW_STAGE).odb

# ------------------------------------------------------------------------
# Equivalence of the stitched slice
# ------------------------------------------------------------------------

# The delivered slice is the level that the flow's own checks run on.
# The checker takes no path through a link and no input in its own
# folder, so it runs in the real build folder with its inputs in in/.
FLOW_CHECK    := pac_slice_lp
FLOW_CHECK_SETTINGS = $(lastword $(call level_settings,$(FLOW_CHECK)))
EQUIVALENCE   := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/$(FLOW_CHECK)/equivalence
EQ_LIBS        = $(STD_LIBS) $(abspath $(MACRO_DIR)/fakeregfile_32x46.lib)

$(EQUIVALENCE)/pass: $(BUILD)/$(FLOW_CHECK)/scan_stitch.odb $(TOOLS_DIR)/equivalence/pac_slice.yaml
	rm -rf $(EQUIVALENCE) && mkdir -p $(EQUIVALENCE)/in
	$(call run_layout,flow/scripts/netlist.tcl,$(EQUIVALENCE)/netlist.log)
	$(call run_reference,pac_slice,$(EQ_LIBS),scan_out,$(EQUIVALENCE)/in/ref.v,$($(FLOW_CHECK)_RTL))
	cp -r $(BUILD)/$(FLOW_CHECK)/stages $(EQUIVALENCE)/in/stages
	sed "s|@LIBERTY@|$(shell echo $(EQ_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" \
	  $(TOOLS_DIR)/equivalence/pac_slice.yaml > $(EQUIVALENCE)/job.yaml
	$(call run_equivalence,$(EQUIVALENCE))
	touch $@

$(EQUIVALENCE)/pass: export FLOW_SETTINGS     = $(FLOW_CHECK_SETTINGS)
$(EQUIVALENCE)/pass: export FLOW_THREADS      = $(THREADS)
$(EQUIVALENCE)/pass: export FLOW_PLATFORM     = $(PLATFORM)
$(EQUIVALENCE)/pass: export FLOW_HOOKS        = $(TOOLS_DIR)/hooks
$(EQUIVALENCE)/pass: export FLOW_LIBS         = $($(FLOW_CHECK)_LIBS)
$(EQUIVALENCE)/pass: export FLOW_DONT_USE     = $(DONT_USE)
$(EQUIVALENCE)/pass: export FLOW_INPUT        = $(BUILD)/$(FLOW_CHECK)/scan_stitch.odb
$(EQUIVALENCE)/pass: export FLOW_REMOVE_PORTS = scan_out*
$(EQUIVALENCE)/pass: export FLOW_REMOVE_CELLS = TAPCELL*
$(EQUIVALENCE)/pass: export FLOW_NETLIST_OUT  = $(EQUIVALENCE)/in/net.v

# ------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------

# The routed DEF with the platform's cell layouts. The memories have
# abstract views alone, and the top takes the slice's own GDS.
KLAYOUT_TECH   := $(PLATFORM)/KLayout/asap7.lyt
CELL_GDS       := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
pac_slice_GDS  := $(CELL_GDS)
pac_top_GDS    := $(CELL_GDS) $(BUILD)/pac_slice/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/eco.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --tech $(KLAYOUT_TECH) --def $(BUILD)/$*/eco.def --top $(call level_module,$*) \
	  --lefs $($*_LEFS) --gds $($*_GDS) --allow-empty '$($*_GDS_EMPTY)' --out $@.part \
	  > $(BUILD)/$*/gds.log 2>&1 || { tail -5 $(BUILD)/$*/gds.log; exit 1; }
	mv $@.part $@
	@tail -1 $(BUILD)/$*/gds.log

$(BUILD)/pac_top/final.gds: $(BUILD)/pac_slice/final.gds

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff

signoff-run-pac_slice: $(BUILD)/pac_slice/final.gds
signoff-run-pac_top: $(BUILD)/pac_top/final.gds $(SLICE_VIEWS)

signoff-run-%:
	signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$*

# ------------------------------------------------------------------------
# Pictures and floorplan checks
# ------------------------------------------------------------------------

IMAGES := doc/images

$(IMAGES)/%_placed.png: $(BUILD)/%/detail_place.odb flow/scripts/picture.tcl
	@mkdir -p $(IMAGES)
	FLOW_LEFS="$($*_LEFS)" FLOW_DEF=$(BUILD)/$*/detail_place.def FLOW_IMAGE=$@ \
	  FLOW_RESOLUTION=$($*_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl \
	  > $(BUILD)/$*/picture.log 2>&1 || { tail -5 $(BUILD)/$*/picture.log; exit 1; }

$(IMAGES)/%_routed.png: $(BUILD)/%/eco.odb flow/scripts/picture.tcl
	@mkdir -p $(IMAGES)
	FLOW_LEFS="$($*_LEFS)" FLOW_DEF=$(BUILD)/$*/eco.def FLOW_IMAGE=$@ \
	  FLOW_RESOLUTION=$($*_ROUTED_RESOLUTION) FLOW_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl \
	  > $(BUILD)/$*/picture.log 2>&1 || { tail -5 $(BUILD)/$*/picture.log; exit 1; }

check-floorplan-%: $(BUILD)/%/detail_place.odb
	$(PYTHON) flow/check_floorplan.py --level $* --build $(BUILD) \
	  --settings $(call level_settings,$*) --lefs $($*_LEFS)

# The top reads the slice abstract from its first stage on
$(BUILD)/pac_top/floorplan.stamp: | $(SLICE_VIEWS)

# ------------------------------------------------------------------------
# Checks on bad inputs
# ------------------------------------------------------------------------

# Each of the flow's own checks is run on an input spoilt on purpose, and
# must fail there.
SELFTEST := $(BUILD)/$(FLOW_CHECK)/selftest
SLICE    := $(BUILD)/$(FLOW_CHECK)

# $(call spoil_settings,LINE,FILE): the level's settings with one line
# after them. The copy sources the settings file where it stands, because
# that file sources the settings it builds on from its own folder.
spoil_settings = printf 'source %s\n%s\n' $(FLOW_CHECK_SETTINGS) '$(1)' > $(2)

# $(call expect_failure,CASE,COMMAND)
define expect_failure
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed a bad input"; exit 1; \
	else \
	  echo "selftest: $(1) fails: $$(grep -m1 -E 'FLOW-FAIL|MISS|equivalence:' $(SELFTEST)/$(1).log | cut -c1-120)"; \
	fi
endef

flow-selftest: $(SLICE)/scan_stitch.odb $(SLICE)/detail_route.odb $(SLICE)/final.odb $(EQUIVALENCE)/pass
	rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	sed '$$a set_false_path -to [get_ports no_such_port]' $(SLICE)/flow.sdc > $(SELFTEST)/unmatched.sdc
	grep -v set_output_delay $(SLICE)/flow.sdc > $(SELFTEST)/unconstrained.sdc
	$(call spoil_settings,set macros(pitch) 10.8,$(SELFTEST)/overlap.tcl)
	$(call spoil_settings,set power_grid(fakeregfile_32x46,connects) {{M5 M6}},$(SELFTEST)/supply.tcl)
	sed '0,/\(fakeregfile_32x46 + FIXED .*\) FN ;/s//\1 N ;/' $(SLICE)/scan_stitch.def > $(SELFTEST)/flipped.def
	$(call spoil_settings,set detail_route(iterations) 0,$(SELFTEST)/unrouted.tcl)
	$(call spoil_settings,set clock_tree(hold_area_max) 0.01,$(SELFTEST)/hold.tcl)
	$(call spoil_settings,proc filler_placement {args} {},$(SELFTEST)/unfilled.tcl)
	$(call spoil_settings,set eco(setup_margin) 100,$(SELFTEST)/unreachable.tcl)
	$(call expect_failure,unmatched_constraint,\
	  env FLOW_SDC=$(SELFTEST)/unmatched.sdc FLOW_INPUT=$(SLICE)/power_grid.odb \
	  FLOW_OUTPUT=$(SELFTEST)/unmatched $(LAYOUT_RUN) flow/scripts/global_place.tcl)
	$(call expect_failure,unconstrained_endpoint,\
	  env FLOW_SDC=$(SELFTEST)/unconstrained.sdc FLOW_INPUT=$(SLICE)/power_grid.odb \
	  FLOW_OUTPUT=$(SELFTEST)/unconstrained $(LAYOUT_RUN) flow/scripts/global_place.tcl)
	$(call expect_failure,illegal_macro,\
	  env FLOW_SETTINGS=$(SELFTEST)/overlap.tcl FLOW_INPUT=$(SLICE)/scan_swap.odb \
	  FLOW_OUTPUT=$(SELFTEST)/overlap $(LAYOUT_RUN) flow/scripts/macros_pins.tcl)
	$(call expect_failure,unconnected_supply,\
	  env FLOW_SETTINGS=$(SELFTEST)/supply.tcl FLOW_INPUT=$(SLICE)/macros_pins.odb \
	  FLOW_OUTPUT=$(SELFTEST)/supply $(LAYOUT_RUN) flow/scripts/power_grid.tcl)
	$(call expect_failure,route_violations,\
	  env FLOW_SETTINGS=$(SELFTEST)/unrouted.tcl FLOW_INPUT=$(SLICE)/global_route.odb \
	  FLOW_FAST_LIBS="$($(FLOW_CHECK)_FAST_LIBS)" FLOW_OUTPUT=$(SELFTEST)/unrouted $(LAYOUT_RUN) flow/scripts/detail_route.tcl)
	$(call expect_failure,hold_ceiling,\
	  env FLOW_SETTINGS=$(SELFTEST)/hold.tcl FLOW_INPUT=$(SLICE)/detail_route.odb \
	  FLOW_FAST_LIBS="$($(FLOW_CHECK)_FAST_LIBS)" FLOW_OUTPUT=$(SELFTEST)/hold $(LAYOUT_RUN) flow/scripts/final.tcl)
	$(call expect_failure,row_gaps,\
	  env FLOW_SETTINGS=$(SELFTEST)/unfilled.tcl FLOW_INPUT=$(SLICE)/detail_route.odb \
	  FLOW_FAST_LIBS="$($(FLOW_CHECK)_FAST_LIBS)" FLOW_OUTPUT=$(SELFTEST)/unfilled $(LAYOUT_RUN) flow/scripts/final.tcl)
	$(call expect_failure,eco_unrepaired,\
	  env FLOW_SETTINGS=$(SELFTEST)/unreachable.tcl FLOW_INPUT=$(SLICE)/final.odb FLOW_EXTRACT="$(EXTRACT_RUN)" \
	  FLOW_FAST_LIBS="$($(FLOW_CHECK)_FAST_LIBS)" FLOW_OUTPUT=$(SELFTEST)/unreachable $(LAYOUT_RUN) flow/scripts/eco.tcl)
	$(call expect_failure,floorplan_check,\
	  $(PYTHON) flow/check_floorplan.py --level $(FLOW_CHECK) --stage scan_stitch --def $(SELFTEST)/flipped.def \
	  --build $(BUILD) --settings $(call level_settings,$(FLOW_CHECK)) --lefs $($(FLOW_CHECK)_LEFS))
	cp -r $(EQUIVALENCE) $(abspath $(SELFTEST))/equivalence
	sed -i '0,/AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' $(SELFTEST)/equivalence/in/net.v
	$(call expect_failure,equivalence,\
	  $(MAKE) --no-print-directory -s equivalence-rerun EQ_DIR=$(abspath $(SELFTEST))/equivalence)

equivalence-rerun:
	$(call run_equivalence,$(EQ_DIR))

flow-selftest: export FLOW_SETTINGS = $(FLOW_CHECK_SETTINGS)
flow-selftest: export FLOW_THREADS  = $(THREADS)
flow-selftest: export FLOW_PLATFORM = $(PLATFORM)
flow-selftest: export FLOW_HOOKS    = $(TOOLS_DIR)/hooks
flow-selftest: export FLOW_LEFS     = $($(FLOW_CHECK)_LEFS)
flow-selftest: export FLOW_LIBS     = $($(FLOW_CHECK)_LIBS)
flow-selftest: export FLOW_DONT_USE = $(DONT_USE)
flow-selftest: export FLOW_NETLIST  = $(SLICE)/synth.v
flow-selftest: export FLOW_SDC      = $(SLICE)/flow.sdc
