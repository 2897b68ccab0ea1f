# ------------------------------------------------------------------------
# power.mk
# Release 1.4: slice and top laid out again for power
# ------------------------------------------------------------------------

LP_SLICE      := $(BUILD)/pac_slice_lp
LP_TOP        := $(BUILD)/pac_top_lp
LP_SLICE_SRC  := $(LP_SLICE)/src
LP_TOP_SRC    := $(LP_TOP)/src
POWER_PATCHES := eco/power/slice.patch eco/power/top.patch

# The workload prints the span of its beats, the window of sign-off's
# power and drop checks
ACTIVITY_PATCHES := eco/activity/bench.patch

.PHONY: power-src synth-slice-lp synth-top-lp place-slice-lp place-top-lp route-slice-lp route-top-lp \
        gds-slice-lp gds-top-lp views-slice-lp check-spares-lp

power-src: $(LP_SLICE_SRC)/applied $(LP_TOP_SRC)/applied
synth-slice-lp: $(LP_SLICE)/synth.v
synth-top-lp: $(LP_TOP)/synth.v
route-slice-lp: $(LP_SLICE)/eco.odb
route-top-lp: $(LP_TOP)/eco.odb
gds-slice-lp: $(LP_SLICE)/final.gds
gds-top-lp: $(LP_TOP)/final.gds

place-slice-lp: $(LP_SLICE)/detail_place.odb
	$(MAKE) --no-print-directory check-floorplan-pac_slice_lp

place-top-lp: $(LP_TOP)/detail_place.odb
	$(MAKE) --no-print-directory check-floorplan-pac_top_lp
	$(MAKE) --no-print-directory check-spares-lp

# ------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------

# The slice: release 1.0's sources with the slice's gates. The top:
# release 1.3's change (release 1.1's patches, then the metal change's),
# with both power patches, so that its bench runs the new slice too.
$(LP_SLICE)/src.stamp: FORCE
	@mkdir -p $(LP_SLICE)
	@$(PYTHON) flow/stamp.py $@ --files eco/floor/relocate.py eco/power/slice.patch $(ACTIVITY_PATCHES) \
	  $(FLOOR_FILES)

$(LP_SLICE_SRC)/applied: $(LP_SLICE)/src.stamp
	$(call patched_copy,$(LP_SLICE_SRC),eco/power/slice.patch $(ACTIVITY_PATCHES),designs/pac_slice.json)

$(LP_TOP)/src.stamp: FORCE
	@mkdir -p $(LP_TOP)
	@$(PYTHON) flow/stamp.py $@ --files eco/floor/relocate.py $(FLOOR_PATCHES) $(METAL_PATCHES) $(POWER_PATCHES) \
	  $(FLOOR_FILES)

$(LP_TOP_SRC)/applied: $(LP_TOP)/src.stamp
	$(call patched_copy,$(LP_TOP_SRC),$(FLOOR_PATCHES) $(METAL_PATCHES) $(POWER_PATCHES),design.json)

# ------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------

# Release 1.0's outline, pins and settings, with the tree of its own
# settings over them
pac_slice_lp_MODULE        := pac_slice
pac_slice_lp_SETTINGS      := flow/pac_slice.tcl flow/pac_slice_lp.tcl
pac_slice_lp_RTL           := $(addprefix $(LP_SLICE_SRC)/,$(pac_slice_RTL))
pac_slice_lp_SDC           := $(pac_slice_SDC)
pac_slice_lp_BLACKBOX      := $(pac_slice_BLACKBOX)
pac_slice_lp_MACROS        := $(pac_slice_MACROS)
pac_slice_lp_LEFS          := $(pac_slice_LEFS)
pac_slice_lp_LIBS          := $(pac_slice_LIBS)
pac_slice_lp_FAST_LIBS     := $(pac_slice_FAST_LIBS)
pac_slice_lp_GDS           := $(pac_slice_GDS)
pac_slice_lp_GDS_EMPTY     := $(pac_slice_GDS_EMPTY)
pac_slice_lp_RESOLUTION    := $(pac_slice_RESOLUTION)
pac_slice_lp_ROUTED_RESOLUTION := $(pac_slice_ROUTED_RESOLUTION)

$(eval $(call synthesis_rules,pac_slice_lp))
$(LP_SLICE)/synth.stamp: $(LP_SLICE_SRC)/applied
$(LP_SLICE)/synth.v: export SYNTH_TOP = pac_slice

$(foreach stage,$(STAGES),$(eval $(call stage_rules,pac_slice_lp,$(stage))))

# Views of the routed slice for the top, one corner a session, as for
# release 1.0's slice
LP_ABSTRACT    := $(LP_SLICE)/abstract
LP_SLICE_VIEWS := $(LP_SLICE)/pac_slice.lef $(foreach corner,ss tt ff,$(LP_SLICE)/pac_slice_$(corner).lib)

views-slice-lp: $(LP_SLICE_VIEWS)

$(LP_ABSTRACT)/abstract.stamp: FORCE | $(LP_SLICE)/$(VIEW_STAGE).odb
	@$(PYTHON) flow/stamp.py $@ \
	  --files flow/scripts/abstract.tcl flow/scripts/load.tcl $(wildcard $(TOOLS_DIR)/hooks/parasitics.tcl) \
	  --upstream $(LP_SLICE)/$(VIEW_STAGE).stamp

$(LP_SLICE_VIEWS) &: $(LP_ABSTRACT)/abstract.stamp
	@mkdir -p $(LP_ABSTRACT)
	grep -v -E 'set_driving_cell|set_timing_derate|set_clock_uncertainty' \
	  $(LP_SLICE)/flow.sdc > $(LP_ABSTRACT)/abstract.sdc
	@$(foreach corner,ss tt ff,echo "views: pac_slice_lp $(corner)"; \
	  FLOW_LIBS="$(call CORNER_LIBS_$(corner)) $(MACRO_DIR)/fakeregfile_32x46.lib" \
	  FLOW_OUTPUT=$(LP_ABSTRACT)/pac_slice_$(corner) \
	  $(LAYOUT_RUN) flow/scripts/abstract.tcl > $(LP_ABSTRACT)/abstract_$(corner).log 2>&1 \
	  || { grep -E 'FLOW-FAIL|ERROR' $(LP_ABSTRACT)/abstract_$(corner).log; exit 1; };)
	cp $(LP_ABSTRACT)/pac_slice_ss.lef $(LP_SLICE)/pac_slice.lef
	$(foreach corner,ss tt ff,cp $(LP_ABSTRACT)/pac_slice_$(corner).lib $(LP_SLICE)/;)

$(LP_SLICE_VIEWS): export FLOW_SETTINGS = flow/pac_slice_lp.tcl
$(LP_SLICE_VIEWS): export FLOW_THREADS  = $(THREADS)
$(LP_SLICE_VIEWS): export FLOW_PLATFORM = $(PLATFORM)
$(LP_SLICE_VIEWS): export FLOW_HOOKS    = $(TOOLS_DIR)/hooks
$(LP_SLICE_VIEWS): export FLOW_DONT_USE = $(DONT_USE)
$(LP_SLICE_VIEWS): export FLOW_SDC      = $(LP_ABSTRACT)/abstract.sdc
$(LP_SLICE_VIEWS): export FLOW_INPUT    = $(LP_SLICE)/$(VIEW_STAGE).odb

# ------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------

# Release 1.3's spare top, its plan and settings, on the new slice's
# views, with the tree of its own settings over them
pac_top_lp_MODULE        := pac_top
pac_top_lp_SETTINGS      := flow/pac_top.tcl flow/pac_top_compact.tcl flow/pac_top_spare.tcl flow/pac_top_lp.tcl
pac_top_lp_RTL           := $(addprefix $(LP_TOP_SRC)/,$(pac_top_RTL))
pac_top_lp_SDC           := $(pac_top_SDC)
pac_top_lp_LAYOUT_SDC    := flow/pac_top_flow.sdc
pac_top_lp_BLACKBOX      := $(pac_top_BLACKBOX)
pac_top_lp_MACROS        := $(pac_top_MACROS)
pac_top_lp_LEFS          := $(STD_LEFS) $(LEF_DIR)/fakeram7_256x32.lef $(LP_SLICE)/pac_slice.lef
pac_top_lp_LIBS          := $(STD_LIBS) $(MACRO_DIR)/fakeram7_256x32.lib $(MACRO_DIR)/fakeregfile_32x46.lib \
                            $(LP_SLICE)/pac_slice_ss.lib
pac_top_lp_FAST_LIBS     := $(FAST_LIBS) $(MACRO_DIR)/fakeram7_256x32.lib $(MACRO_DIR)/fakeregfile_32x46.lib \
                            $(LP_SLICE)/pac_slice_ff.lib
pac_top_lp_BLOCK_LATENCY := pac_slice $(LP_SLICE)/clock_latency.txt
pac_top_lp_GDS           := $(CELL_GDS) $(LP_SLICE)/final.gds
pac_top_lp_GDS_EMPTY     := $(pac_top_GDS_EMPTY)
pac_top_lp_RESOLUTION    := $(pac_top_RESOLUTION)
pac_top_lp_ROUTED_RESOLUTION := $(pac_top_ROUTED_RESOLUTION)
pac_top_lp_scan_stitch_BEFORE := spares

$(eval $(call synthesis_rules,pac_top_lp))
$(LP_TOP)/synth.stamp: $(LP_TOP_SRC)/applied
$(LP_TOP)/synth.v: export SYNTH_TOP = pac_top

$(foreach stage,$(STAGES) spares,$(eval $(call stage_rules,pac_top_lp,$(stage))))

$(LP_TOP)/floorplan.stamp: | $(LP_SLICE_VIEWS)

$(LP_TOP)/final.gds: $(LP_SLICE)/final.gds

# The spare plan of release 1.3 holds on the routed new top, every spare
# free
LP_SPARE_CHECK = $(PYTHON) flow/check_spares.py --settings $(pac_top_lp_SETTINGS) --lefs $(pac_top_lp_LEFS)

check-spares-lp: $(LP_TOP)/eco.odb
	$(LP_SPARE_CHECK) --def $(LP_TOP)/eco.def

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

signoff-run-pac_slice_lp: $(LP_SLICE)/final.gds $(LP_SLICE_SRC)/applied
signoff-run-pac_top_lp: $(LP_TOP)/final.gds $(LP_SLICE_VIEWS) $(LP_TOP_SRC)/applied

# ------------------------------------------------------------------------
# Power analysis of a sign-off run
# ------------------------------------------------------------------------

# Each level's power on the workload by class, unit, gate and tree, with
# its leakage at SS and 100 C on the same netlist and parasitics. The
# run's folder is sign-off's own; the tables go to POWER_OUT.
POWER_RUN   ?= $(SIGNOFF_OUT)
POWER_OUT   ?= $(BUILD)/power
POWER_LEFS   = $(STD_LEFS) $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
vt_all       = $(foreach vt,RVT LVT SLVT,$(subst _SS_,_$(1)_,$(call vt_logic,$(vt)) \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib))
POWER_CLOCKS_pac_slice  := clk
POWER_CLOCKS_pac_top    := clk pclk

# $(call power_analysis,LEVEL,MODULE)
define power_analysis
	@mkdir -p $(POWER_OUT)
	@for file in layout/final.odb layout/final.v parasitics/SS.spef power/instances.tsv power/ports.sdc \
	    activity/activity.tcl; do \
	  test -f $(POWER_RUN)/$(1)/$$file || { echo "power: FAIL, no $(POWER_RUN)/$(1)/$$file"; exit 1; }; \
	done
	POWER_ODB=$(POWER_RUN)/$(1)/layout/final.odb POWER_TREE=$(POWER_OUT)/$(1).tree.tsv \
	  POWER_CLOCKS="$(POWER_CLOCKS_$(2))" POWER_ROUTED=1 \
	  openroad -no_init -no_splash -exit scripts/power_tree.tcl > $(POWER_OUT)/$(1).tree.log 2>&1 \
	  || { tail -3 $(POWER_OUT)/$(1).tree.log; exit 1; }
	POWER_LIBS="$(call vt_all,SS) $(wildcard $(POWER_RUN)/$(1)/power/macro*.lib)" \
	  POWER_ODB=$(POWER_RUN)/$(1)/layout/final.odb POWER_SPEF=$(POWER_RUN)/$(1)/parasitics/SS.spef \
	  POWER_SDC=$(POWER_RUN)/$(1)/power/ports.sdc POWER_ACTIVITY=$(POWER_RUN)/$(1)/activity/activity.tcl \
	  POWER_OUT=$(POWER_OUT)/$(1).ss.tsv \
	  openroad -no_init -no_splash -exit scripts/power_instances.tcl > $(POWER_OUT)/$(1).ss.log 2>&1 \
	  && grep -q 'power: table written' $(POWER_OUT)/$(1).ss.log \
	  || { grep -v STA-1212 $(POWER_OUT)/$(1).ss.log | tail -3; exit 1; }
	$(PYTHON) scripts/power_analysis.py --level $(1) --instances $(POWER_RUN)/$(1)/power/instances.tsv \
	  --tree $(POWER_OUT)/$(1).tree.tsv --activity $(POWER_RUN)/$(1)/activity/activity.tcl \
	  --netlist $(POWER_RUN)/$(1)/layout/final.v --leakage $(POWER_OUT)/$(1).ss.tsv \
	  --out $(POWER_OUT)/$(1).txt
endef

.PHONY: power-analysis power-analysis-13 power-analysis-14 power-analysis-slice-lp power-analysis-top-lp

power-analysis-13:
	$(call power_analysis,pac_slice,pac_slice)
	$(call power_analysis,pac_top_metal,pac_top)

power-analysis-slice-lp:
	$(call power_analysis,pac_slice_lp,pac_slice)

power-analysis-top-lp:
	$(call power_analysis,pac_top_lp,pac_top)

power-analysis-14: power-analysis-slice-lp power-analysis-top-lp

power-analysis: power-analysis-13 power-analysis-14

# ------------------------------------------------------------------------
# The power patches against the released designs
# ------------------------------------------------------------------------

# Each level's synthesized netlist is proved equal to its released RTL,
# register by name, with the new gates read as enables and scan off:
# the slice against release 1.0's, the top against release 1.3's change.
# The checker takes no path through a link and no input in its own
# folder, so each proof runs in the real build folder, inputs in in/.
LP_PROOF_SLICE := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/pac_slice_lp/proof
LP_PROOF_TOP   := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/pac_top_lp/proof
LP_PROOF_LIBS   = $(STD_LIBS) $(abspath $(MACRO_DIR)/fakeregfile_32x46.lib)
LP_PROOF_TOP_LIBS = $(LP_PROOF_LIBS) $(abspath $(MACRO_DIR)/fakeram7_256x32.lib)
quoted          = $(shell echo $(1) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")

# $(call power_job,DIR,TOP,LIBS,CLOCKS,CONTROL)
define power_job
	sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$(call quoted,$(3))|" -e "s|@CLOCKS@|$(call quoted,$(4))|" \
	  -e "s|@CONTROL@|$(5)|" $(TOOLS_DIR)/equivalence/power.yaml > $(1)/job.yaml
endef

.PHONY: check-power-proof
check-power-proof: $(LP_PROOF_SLICE)/pass $(LP_PROOF_TOP)/pass

$(LP_PROOF_SLICE)/pass: $(LP_SLICE)/synth.v $(TOOLS_DIR)/equivalence/power.yaml
	rm -rf $(LP_PROOF_SLICE) && mkdir -p $(LP_PROOF_SLICE)/in
	$(call run_reference,pac_slice,$(LP_PROOF_LIBS),,$(LP_PROOF_SLICE)/in/ref.v,$(pac_slice_RTL))
	cp $(LP_SLICE)/synth.v $(LP_PROOF_SLICE)/in/net.v
	cp -r $(LP_SLICE)/stages $(LP_PROOF_SLICE)/in/stages
	$(call power_job,$(LP_PROOF_SLICE),pac_slice,$(LP_PROOF_LIBS),clk,on)
	$(call run_equivalence,$(LP_PROOF_SLICE))
	touch $@

$(LP_PROOF_TOP)/pass: $(LP_TOP)/synth.v $(METAL_SRC)/applied $(TOOLS_DIR)/equivalence/power.yaml
	rm -rf $(LP_PROOF_TOP) && mkdir -p $(LP_PROOF_TOP)/in
	$(call run_boxed_reference,pac_top,$(LP_PROOF_TOP_LIBS),pac_slice,$(LP_PROOF_TOP)/in/ref.v,$(pac_top_metal_RTL))
	cp $(LP_TOP)/synth.v $(LP_PROOF_TOP)/in/net.v
	cp -r $(LP_TOP)/stages $(LP_PROOF_TOP)/in/stages
	$(call power_job,$(LP_PROOF_TOP),pac_top,$(LP_PROOF_TOP_LIBS),clk pclk,off)
	$(call run_equivalence,$(LP_PROOF_TOP))
	touch $@

# ------------------------------------------------------------------------
# The chip's logic power
# ------------------------------------------------------------------------

# Four slices and the top, each at its own sign-off run's logic power
# over the beats of the workload, against the target of release 1.4:
# 15 % under release 1.3 over the same beats, whose four slices and top
# drew 50.90 mW by the project's own count (Rajkot-PAC run log, record
# R29), so at most 43.2 mW.
CHIP_POWER_MAX := 43.2
CHIP_POWER      = $(PYTHON) scripts/chip_power.py --max $(CHIP_POWER_MAX)

.PHONY: check-chip-power chip-power-selftest

check-chip-power:
	$(CHIP_POWER) --slice $(SIGNOFF_OUT)/pac_slice_lp/report.json --top $(SIGNOFF_OUT)/pac_top_lp/report.json

# Release 1.5: four of release 1.4's slices and the change's top
.PHONY: check-chip-power-clear
check-chip-power-clear:
	$(CHIP_POWER) --slice $(SIGNOFF_OUT)/pac_slice_lp/report.json --top $(SIGNOFF_OUT)/pac_top_lp_metal/report.json

# Release 1.6: four of release 1.4's slices and the wide store's top
.PHONY: check-chip-power-wide
check-chip-power-wide:
	$(CHIP_POWER) --slice $(SIGNOFF_OUT)/pac_slice_lp/report.json --top $(SIGNOFF_OUT)/pac_top_wide/report.json

# The check must fail on a copy of the top's report whose power is
# raised past the limit, as a figure over the limit and not as a refusal
CHIP_POWER_BAD := $(BUILD)/chip_power_selftest

chip-power-selftest:
	@rm -rf $(CHIP_POWER_BAD) && mkdir -p $(CHIP_POWER_BAD)
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["power_mw"] = float(report["figures"]["power_mw"]) + float(sys.argv[3]); \
	  json.dump(report, open(sys.argv[2], "w"), indent=2)' \
	  $(SIGNOFF_OUT)/pac_top_wide/report.json $(CHIP_POWER_BAD)/top.json $(CHIP_POWER_MAX)
	@if $(CHIP_POWER) --slice $(SIGNOFF_OUT)/pac_slice_lp/report.json --top $(CHIP_POWER_BAD)/top.json \
	    > $(CHIP_POWER_BAD)/selftest.log 2>&1; then \
	  echo "selftest: chip power passed a top that draws the whole limit more"; exit 1; \
	elif ! grep -q 'FAIL, [0-9.]* mW over' $(CHIP_POWER_BAD)/selftest.log; then \
	  echo "selftest: chip power failed, but not on the figure"; cat $(CHIP_POWER_BAD)/selftest.log; exit 1; \
	else \
	  echo "selftest: chip power fails on a top that draws $(CHIP_POWER_MAX) mW more: $$(grep -m1 'FAIL,' $(CHIP_POWER_BAD)/selftest.log)"; \
	fi

# The delivered slice's proof alone
.PHONY: check-slice-power-proof
check-slice-power-proof: $(LP_PROOF_SLICE)/pass

# The slice's proof is seen to fail once on a netlist with one gate of
# its logic changed (an AND2 made an OR2)
LP_PROOF_BAD := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/pac_slice_lp/proof_selftest

.PHONY: power-proof-selftest
power-proof-selftest: $(LP_PROOF_SLICE)/pass
	rm -rf $(LP_PROOF_BAD) && cp -r $(LP_PROOF_SLICE) $(LP_PROOF_BAD) && rm -f $(LP_PROOF_BAD)/pass
	@grep -q 'AND2x2_ASAP7_75t_L ' $(LP_PROOF_BAD)/in/net.v || { echo "selftest: no AND2 to change"; exit 1; }
	sed -i '0,/AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' $(LP_PROOF_BAD)/in/net.v
	@if $(MAKE) --no-print-directory -s equivalence-rerun EQ_DIR=$(LP_PROOF_BAD) > $(LP_PROOF_BAD)/selftest.log 2>&1; then \
	  echo "selftest: the power proof passed a changed netlist"; exit 1; \
	else \
	  echo "selftest: the power proof fails: $$(grep -m1 'equivalence:' $(LP_PROOF_BAD)/selftest.log)"; \
	fi

# ------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------

# Each slice's routed clock tree, the branches that toggle every cycle in
# green and those behind gates in yellow
TREE_LEFS = $(pac_slice_LEFS) $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

$(BUILD)/%/tree.tsv: $(BUILD)/%/eco.odb scripts/power_tree.tcl
	POWER_LEFS="$(TREE_LEFS)" POWER_DEF=$(BUILD)/$*/eco.def POWER_TREE=$@ POWER_CLOCKS=clk POWER_ROUTED=1 \
	  openroad -no_init -no_splash -exit scripts/power_tree.tcl > $(BUILD)/$*/tree.log 2>&1 \
	  || { tail -3 $(BUILD)/$*/tree.log; exit 1; }

$(IMAGES)/%_tree.png: $(BUILD)/%/tree.tsv scripts/tree_picture.tcl
	@mkdir -p $(IMAGES)
	FLOW_LEFS="$(TREE_LEFS)" FLOW_DEF=$(BUILD)/$*/eco.def POWER_TREE=$< FLOW_RESOLUTION=0.08 FLOW_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/tree_picture.tcl \
	  > $(BUILD)/$*/tree_picture.log 2>&1 || { tail -5 $(BUILD)/$*/tree_picture.log; exit 1; }

pictures: $(IMAGES)/pac_slice_lp_tree.png $(IMAGES)/pac_slice_tree.png \
          $(IMAGES)/pac_slice_lp_placed.png $(IMAGES)/pac_slice_lp_routed.png \
          $(IMAGES)/pac_top_lp_placed.png $(IMAGES)/pac_top_lp_routed.png

# ------------------------------------------------------------------------
# Power foretold after the clock tree
# ------------------------------------------------------------------------

# A stage's power on placement wires, with the activity of the reference
# sign-off run's workload by name. Gates that the reference lacks take the
# share of cycles in which they open from a run of the bench on the
# level's RTL, and pass it down their tree. The same estimate on the
# reference's own stage gives the factor to sign-off.
ESTIMATE_LEFS = $(STD_LEFS) $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/fakeregfile_32x46.lef \
                $(LEF_DIR)/fakeram7_256x32.lef
ESTIMATE_STAGE ?= clock_tree
ESTIMATE_OUT    = $(BUILD)/power/estimate

# $(call gate_duty,DESIGN_JSON,CASES,LOG)
define gate_duty
	@mkdir -p $(ESTIMATE_OUT)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  $(1) > $(3).f
	$(SIM_FOUR_STATE) pac_top_tb -f $(3).f scripts/gate_duty.sv +test=workload +cases=$(2) +period_ns=0.8903 \
	  > $(3) 2>&1 && grep -q 'BENCH PASS' $(3) || { tail -5 $(3); exit 1; }
endef

# $(call estimate,LEVEL,REFERENCE,SLICE_LEF,GATES)
define estimate
	POWER_LIBS="$(call vt_all,TT) $(wildcard $(POWER_RUN)/$(2)/power/macro*.lib)" \
	  POWER_LEFS="$(ESTIMATE_LEFS) $(3)" POWER_DEF=$(BUILD)/$(1)/$(ESTIMATE_STAGE).def \
	  POWER_SDC=$(POWER_RUN)/$(2)/power/ports.sdc POWER_ACTIVITY=$(POWER_RUN)/$(2)/activity/activity.tcl \
	  POWER_GATES="$(4)" POWER_OUT=$(ESTIMATE_OUT)/$(1).tsv FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit scripts/power_instances.tcl > $(ESTIMATE_OUT)/$(1).log 2>&1 \
	  && grep -q 'power: table written' $(ESTIMATE_OUT)/$(1).log \
	  || { grep -v STA-1212 $(ESTIMATE_OUT)/$(1).log | tail -3; exit 1; }
	@awk -F'\t' 'NR > 1 && $$2 !~ /^(fake|pac_slice)/ { total += $$6 } \
	  END { printf "estimate: $(1) at $(ESTIMATE_STAGE), logic %.3f mW\n", total * 1000 }' $(ESTIMATE_OUT)/$(1).tsv
endef

.PHONY: power-estimate
power-estimate: $(LP_SLICE)/$(ESTIMATE_STAGE).odb $(LP_TOP)/$(ESTIMATE_STAGE).odb
	$(call gate_duty,$(LP_SLICE_SRC)/designs/pac_slice.json,$(LP_SLICE_SRC)/tests/cases/workload,$(ESTIMATE_OUT)/slice_duty.log)
	$(call gate_duty,$(LP_TOP_SRC)/design.json,$(LP_TOP_SRC)/tests/cases/workload,$(ESTIMATE_OUT)/top_duty.log)
	$(PYTHON) scripts/gate_duty.py --log $(ESTIMATE_OUT)/slice_duty.log --scope pac_top_tb.dut.u_slice0 \
	  --activity $(POWER_RUN)/pac_slice/activity/activity.tcl -o $(ESTIMATE_OUT)/slice_gates.tsv
	$(PYTHON) scripts/gate_duty.py --log $(ESTIMATE_OUT)/top_duty.log --scope pac_top_tb.dut --skip 'u_slice[0-9]\.' \
	  --activity $(POWER_RUN)/pac_top_metal/activity/activity.tcl -o $(ESTIMATE_OUT)/top_gates.tsv
	$(call estimate,pac_slice,pac_slice,,)
	$(call estimate,pac_top_spare,pac_top_metal,$(BUILD)/pac_slice/pac_slice.lef,)
	$(call estimate,pac_slice_lp,pac_slice,,$(ESTIMATE_OUT)/slice_gates.tsv)
	$(call estimate,pac_top_lp,pac_top_metal,$(LP_SLICE)/pac_slice.lef,$(ESTIMATE_OUT)/top_gates.tsv)
