# ------------------------------------------------------------------------
# checks.mk
# The project's own checks of both levels
# ------------------------------------------------------------------------

include tools/sim.mk

CHECKS        := $(or $(BUILD),build)/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := timeout 900

# Level checked as the top, and the folder of its checks
CHECK_TOP_LEVEL   := pac_top
CHECK_OUT          = $(CHECKS)
CHECK_FLOOR_LEVEL := pac_top_floor
CHECK_COMPACT_LEVEL := pac_top_compact
CHECK_SPARE_LEVEL   := pac_top_spare
CHECK_METAL_LEVEL   := pac_top_metal
CHECK_LP_LEVEL      := pac_top_lp
CHECK_CLEAR_LEVEL   := pac_top_lp_metal
CHECK_WIDE_LEVEL    := pac_top_wide

# Profile macro of the checked top and its model
CHECK_PROFILE_MACRO ?= fakeram7_256x32
CHECK_PROFILE_MODEL ?= tb/models/fakeram7_256x32.v

# Slice level placed in the checked top, with its settings
CHECK_SLICE_LEVEL    := pac_slice
CHECK_SLICE_SETTINGS  = $(call level_settings,$(CHECK_SLICE_LEVEL))

# The last stage that both levels have reached, unless one is named
CHECK_STAGE ?= $(lastword $(foreach stage,$(STAGES),$(if $(and \
                 $(wildcard $(BUILD)/pac_slice/$(stage).odb),$(wildcard $(BUILD)/pac_top/$(stage).odb)),$(stage))))

STAGE_DIR     = $(CHECK_OUT)/$(or $(CHECK_STAGE),none)
CELL_MODELS  := $(CHECKS)/models/cells.v
MACRO_MODELS := tb/models/fakeregfile_32x46.v $(CHECK_PROFILE_MODEL)
RESET_MODELS := tb/models/ICGx1_ASAP7_75t_L.v $(MACRO_MODELS)

SHARE_LEFS    = $(STD_LEFS) $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(LEF_DIR)/fakeregfile_32x46.lef $(LEF_DIR)/$(CHECK_PROFILE_MACRO).lef $(BUILD)/$(CHECK_SLICE_LEVEL)/pac_slice.lef

# RVT joins for the cells that hold repair may add
FLAT_LIBS_ss  = $(STD_LIBS) $(call vt_logic,RVT) \
                $(MACRO_DIR)/$(CHECK_PROFILE_MACRO).lib $(MACRO_DIR)/fakeregfile_32x46.lib
FLAT_LIBS_ff  = $(subst _SS_,_FF_,$(FLAT_LIBS_ss))

OWN_CHECKS   := check-scan check-reset check-shares check-flat

# The ECO top and the compact top at their last stage, with release 1.0's
# slice in each copy and the slice's own sign-off run. The slice is not
# rebuilt, so its own checks are not repeated. The results of each top go
# to a folder of their own.
TOP_CHECKS       := check-scan-top check-reset-top check-shares check-flat

# The delivered slice alone: its scan shift on its final layout and its
# four-state reset on its own RTL
SLICE_CHECKS     := check-scan-slice check-reset-slice
FLOOR_SETTINGS    = CHECK_STAGE=eco CHECK_TOP_LEVEL=$(CHECK_FLOOR_LEVEL) CHECK_OUT=$(CHECKS)/floor
COMPACT_SETTINGS  = CHECK_STAGE=eco CHECK_TOP_LEVEL=$(CHECK_COMPACT_LEVEL) CHECK_OUT=$(CHECKS)/compact
SPARE_SETTINGS    = CHECK_STAGE=eco CHECK_TOP_LEVEL=$(CHECK_SPARE_LEVEL) CHECK_OUT=$(CHECKS)/spare
METAL_SETTINGS    = CHECK_STAGE=eco CHECK_TOP_LEVEL=$(CHECK_METAL_LEVEL) CHECK_OUT=$(CHECKS)/metal
LP_SETTINGS       = CHECK_STAGE=eco CHECK_TOP_LEVEL=$(CHECK_LP_LEVEL) CHECK_SLICE_LEVEL=pac_slice_lp \
                    CHECK_OUT=$(CHECKS)/lp
CLEAR_SETTINGS    = CHECK_STAGE=eco CHECK_TOP_LEVEL=$(CHECK_CLEAR_LEVEL) CHECK_SLICE_LEVEL=pac_slice_lp \
                    CHECK_OUT=$(CHECKS)/lp_metal
SLICE_LP_SETTINGS = CHECK_STAGE=eco CHECK_SLICE_LEVEL=pac_slice_lp CHECK_OUT=$(CHECKS)/slice_lp
WIDE_SETTINGS     = CHECK_STAGE=eco CHECK_TOP_LEVEL=$(CHECK_WIDE_LEVEL) CHECK_SLICE_LEVEL=pac_slice_lp \
                    CHECK_PROFILE_MACRO=fakeram7_128x64 \
                    CHECK_PROFILE_MODEL=$(BUILD)/pac_top_wide/src/tb/models/fakeram7_128x64.v \
                    CHECK_OUT=$(CHECKS)/wide

.PHONY: own-checks own-checks-floor own-checks-compact own-checks-spare own-checks-metal own-checks-lp own-checks-lp-metal own-checks-wide own-checks-slice-lp own-checks-selftest $(OWN_CHECKS) \
        check-scan-slice check-scan-top check-reset-slice check-reset-top

# The layout commands of these targets run on fewer threads than the flow
own-checks own-checks-floor own-checks-compact own-checks-spare own-checks-metal own-checks-lp own-checks-lp-metal own-checks-wide own-checks-slice-lp own-checks-selftest \
  $(OWN_CHECKS) check-scan-slice check-scan-top: \
  THREADS = $(CHECK_THREADS)

# ------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------

# Every check runs even when one before it fails, all with the same
# settings, and the counts come last.
own-checks:       CHECK_SERIES   = $(OWN_CHECKS)
own-checks:       CHECK_SETTINGS = CHECK_STAGE=$(CHECK_STAGE)
own-checks-floor: CHECK_SERIES   = $(TOP_CHECKS)
own-checks-floor: CHECK_SETTINGS = $(FLOOR_SETTINGS)
own-checks-compact: CHECK_SERIES   = $(TOP_CHECKS)
own-checks-compact: CHECK_SETTINGS = $(COMPACT_SETTINGS)
own-checks-spare:   CHECK_SERIES   = $(TOP_CHECKS)
own-checks-spare:   CHECK_SETTINGS = $(SPARE_SETTINGS)
own-checks-metal:   CHECK_SERIES   = $(TOP_CHECKS)
own-checks-metal:   CHECK_SETTINGS = $(METAL_SETTINGS)
own-checks-lp:      CHECK_SERIES   = $(TOP_CHECKS)
own-checks-lp:      CHECK_SETTINGS = $(LP_SETTINGS)
own-checks-lp-metal: CHECK_SERIES   = $(TOP_CHECKS)
own-checks-lp-metal: CHECK_SETTINGS = $(CLEAR_SETTINGS)
own-checks-wide:     CHECK_SERIES   = $(TOP_CHECKS)
own-checks-wide:     CHECK_SETTINGS = $(WIDE_SETTINGS)
own-checks-slice-lp: CHECK_SERIES   = $(SLICE_CHECKS)
own-checks-slice-lp: CHECK_SETTINGS = $(SLICE_LP_SETTINGS)

own-checks own-checks-floor own-checks-compact own-checks-spare own-checks-metal own-checks-lp own-checks-lp-metal \
  own-checks-wide own-checks-slice-lp:
	@passed=0; failed=0; \
	for check in $(CHECK_SERIES); do \
	  if $(MAKE) --no-print-directory $$check $(CHECK_SETTINGS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$@: $$check failed"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------
# Netlists of the stage
# ------------------------------------------------------------------------

# $(call stage_layout,LEVEL)
define stage_layout
	@test -n "$(CHECK_STAGE)" -a -f $(BUILD)/$(1)/$(CHECK_STAGE).odb \
	  || { echo "check: FAIL, no layout of $(1) at stage '$(CHECK_STAGE)'"; exit 1; }
	@mkdir -p $(STAGE_DIR)
endef

# $(call stage_netlist,LEVEL)
define stage_netlist
	$(call stage_layout,$(1))
	@CHECK_ODB=$(BUILD)/$(1)/$(CHECK_STAGE).odb CHECK_NETLIST=$(STAGE_DIR)/$(1).v \
	  $(CHECK_TIMEOUT) $(LAYOUT_RUN) scripts/netlist.tcl > $(STAGE_DIR)/$(1).v.log 2>&1 \
	  || { tail -5 $(STAGE_DIR)/$(1).v.log; echo "check: FAIL, no netlist of $(1)"; exit 1; }
	@echo "check: $(1) netlist of stage $(CHECK_STAGE)"
endef

# ------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --models $(PLATFORM)/verilog/stdcell -o $@

# $(call scan_check,LEVEL,BENCH,NETLISTS,OUT_DIR): the chains are traced in
# the netlist, then each is shifted in simulation and must give back its
# stream after exactly its traced length, inverted as traced.
define scan_check
	@mkdir -p $(4)
	$(PYTHON) scripts/scan_chains.py trace --top $(1) --netlists $(3) -o $(4)/$(1).json
	@$(CHECK_TIMEOUT) $(SIM_NETLIST) $(2) $(CELL_MODELS) $(MACRO_MODELS) $(3) scripts/scan_tb.sv \
	  +cycles=$$($(PYTHON) scripts/scan_chains.py cycles --expected $(4)/$(1).json) \
	  +trace=$(4)/$(1).trace > $(4)/$(1).sim.log 2>&1 \
	  || { tail -5 $(4)/$(1).sim.log; echo "scan: FAIL, the shift of $(1) did not run"; exit 1; }
	$(PYTHON) scripts/scan_chains.py judge --expected $(4)/$(1).json --trace $(4)/$(1).trace \
	  -o $(4)/$(1).txt
endef

check-scan: check-scan-slice check-scan-top

check-scan-slice: $(CELL_MODELS)
	$(call stage_netlist,$(CHECK_SLICE_LEVEL))
	$(call scan_check,pac_slice,slice_scan_tb,$(STAGE_DIR)/$(CHECK_SLICE_LEVEL).v,$(CHECK_OUT)/scan)

# The top runs with the slice netlist of the same stage inside each copy
check-scan-top: $(CELL_MODELS)
	$(call stage_netlist,$(CHECK_SLICE_LEVEL))
	$(call stage_netlist,$(CHECK_TOP_LEVEL))
	$(call scan_check,pac_top,top_scan_tb,$(STAGE_DIR)/$(CHECK_SLICE_LEVEL).v $(STAGE_DIR)/$(CHECK_TOP_LEVEL).v,$(CHECK_OUT)/scan)

# ------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------

# $(call reset_check,BENCH,SOURCES,PLUSARGS,LOG): only the bench's own
# PASS line passes, so a run that stops early fails.
define reset_check
	@mkdir -p $(dir $(4))
	@$(CHECK_TIMEOUT) $(SIM_FOUR_STATE) $(1) $(RESET_MODELS) $(2) scripts/reset_tb.sv $(3) > $(4) 2>&1; \
	  status=$$?; grep -E '^reset:|ERROR' $(4) | tee $(basename $(4)).txt; \
	  if [ $$status -ne 0 ] || ! grep -q '^reset: PASS' $(4); then \
	    echo "reset: FAIL, $(1) exit $$status"; exit 1; fi
endef

check-reset: check-reset-slice check-reset-top

check-reset-slice: $($(CHECK_SLICE_LEVEL)_RTL)
	$(call reset_check,slice_reset_tb,$($(CHECK_SLICE_LEVEL)_RTL),,$(CHECK_OUT)/reset/slice.log)

# The sources are prerequisites, so that a patched copy that is not there
# stops the check by name.
check-reset-top: $($(CHECK_TOP_LEVEL)_RTL)
	$(call reset_check,top_reset_tb,$($(CHECK_TOP_LEVEL)_RTL),,$(CHECK_OUT)/reset/top.log)

# ------------------------------------------------------------------------
# Utilization, hold buffers and SLVT
# ------------------------------------------------------------------------

# $(call share_check,SLICE_DEF,TOP_DEF,SETTINGS,OUT)
define share_check
	$(PYTHON) scripts/area_shares.py --slice-def $(1) --top-def $(2) --lefs $(SHARE_LEFS) \
	  --slice-settings $(3) --slice-netlist $(BUILD)/$(CHECK_SLICE_LEVEL)/synth.v -o $(4)
endef

check-shares:
	@echo "check: stage $(CHECK_STAGE)$(if $(filter eco,$(CHECK_STAGE)),, (the final layout is not there yet))"
	@mkdir -p $(CHECK_OUT)
	$(call share_check,$(BUILD)/$(CHECK_SLICE_LEVEL)/$(CHECK_STAGE).def,$(BUILD)/$(CHECK_TOP_LEVEL)/$(CHECK_STAGE).def,$(firstword $(CHECK_SLICE_SETTINGS)),$(CHECK_OUT)/shares.txt)

# ------------------------------------------------------------------------
# Flat timing, insertion and skew
# ------------------------------------------------------------------------

# The flat check reads what sign-off timed: each level's netlist and its
# SPEF of the corner from the level's sign-off run folder.
CHECK_SIGNOFF := $(BUILD)/signoff
FLAT_SPEF_ss  := SS
FLAT_SPEF_ff  := FF
FLAT_INPUTS    = $(foreach level,$(CHECK_SLICE_LEVEL) $(CHECK_TOP_LEVEL),$(addprefix $(CHECK_SIGNOFF)/$(level)/, \
                   layout/final.v parasitics/SS.spef parasitics/FF.spef report.json)) \
                 $(BUILD)/$(CHECK_SLICE_LEVEL)/pac_slice_ss.lib $(BUILD)/$(CHECK_SLICE_LEVEL)/pac_slice_ff.lib

# $(call flat_run,CORNER,MODE,SDC,OUT_DIR,VIEW): VIEW is flat, or liberty
# for the top with the slice's Liberty view in each copy
define flat_run
	@echo "flat: $(1) $(2) $(5)"
	@CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_VIEW=$(5) CHECK_SDC=$(3) \
	  CHECK_OUTPUT=$(4)/$(1)_$(2)$(if $(filter liberty,$(5)),_liberty) \
	  CHECK_LIBS="$(FLAT_LIBS_$(1))" CHECK_TOP=pac_top CHECK_SLICE_MASTER=pac_slice \
	  CHECK_TOP_NETLIST=$(CHECK_SIGNOFF)/$(CHECK_TOP_LEVEL)/layout/final.v \
	  CHECK_SLICE_NETLIST=$(CHECK_SIGNOFF)/$(CHECK_SLICE_LEVEL)/layout/final.v \
	  CHECK_TOP_SPEF=$(CHECK_SIGNOFF)/$(CHECK_TOP_LEVEL)/parasitics/$(FLAT_SPEF_$(1)).spef \
	  CHECK_SLICE_SPEF=$(CHECK_SIGNOFF)/$(CHECK_SLICE_LEVEL)/parasitics/$(FLAT_SPEF_$(1)).spef \
	  CHECK_SLICE_LIBERTY=$(BUILD)/$(CHECK_SLICE_LEVEL)/pac_slice_$(1).lib \
	  $(CHECK_TIMEOUT) $(LAYOUT_RUN) scripts/flat_timing.tcl > $(4)/$(1)_$(2)_$(5).log 2>&1 \
	  || { grep -E 'FAIL|Error|ERROR' $(4)/$(1)_$(2)_$(5).log | tail -5; echo "flat: FAIL, $(1) $(2) $(5) did not finish"; exit 1; }
endef

# $(call flat_summary,RUN_DIR,SIGNOFF_DIR,SUMMARY)
define flat_summary
$(PYTHON) scripts/flat_summary.py --runs $(1) --signoff $(2) --top-level $(CHECK_TOP_LEVEL) \
  --slice-level $(CHECK_SLICE_LEVEL) -o $(3)
endef

# $(call flat_check,FUNC_SDC,SHIFT_SDC,OUT_DIR,SUMMARY): a missing input
# fails, since no other netlist or parasitics may stand in for sign-off's
define flat_check
	@for file in $(FLAT_INPUTS); do \
	  test -f $$file || { echo "flat: FAIL, no $$file"; exit 1; }; \
	done
	@rm -rf $(3) && mkdir -p $(3)
	$(call flat_run,ss,func,$(1),$(3),flat)
	$(call flat_run,ss,func,$(1),$(3),liberty)
	$(call flat_run,ss,shift,$(2),$(3),flat)
	$(call flat_run,ss,shift,$(2),$(3),liberty)
	$(call flat_run,ff,func,$(1),$(3),flat)
	$(call flat_run,ff,func,$(1),$(3),liberty)
	$(call flat_run,ff,shift,$(2),$(3),flat)
	$(call flat_run,ff,shift,$(2),$(3),liberty)
	$(call flat_summary,$(3),$(CHECK_SIGNOFF),$(4))
endef

check-flat:
	$(call flat_check,constraints/pac_top_func.sdc,constraints/pac_top_shift.sdc,$(CHECK_OUT)/flat,$(CHECK_OUT)/flat_timing.txt)

# ------------------------------------------------------------------------
# Checks on bad inputs
# ------------------------------------------------------------------------

# Each check runs once on an input spoilt on purpose and must fail there.
BAD        := $(CHECKS)/selftest
CHECK_MAKE  = $(MAKE) --no-print-directory -s CHECK_STAGE=$(CHECK_STAGE)

# $(call check_fails,CASE,COMMAND,SHOWN): SHOWN picks the line of the
# log that tells the failure
define check_fails
	@if $(2) > $(BAD)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed a bad input"; exit 1; \
	else \
	  echo "selftest: $(1) fails: $$(grep -m1 -E '$(or $(strip $(3)),FAIL|MISS)' $(BAD)/$(1).log | sed 's/^ *//' | cut -c1-150)"; \
	fi
endef

# $(call spoil_rtl,FILE,PATTERN,REPLACEMENT): a copy of the RTL with one
# line changed, refused if the pattern no longer matches. The copy follows
# links and is written anew, never edited in place, so that a linked
# source folder cannot be changed through it.
define spoil_rtl
	@rm -rf $(BAD)/rtl && mkdir -p $(BAD)/rtl && cp -rL rtl/. $(BAD)/rtl/
	@test -z "$$(find $(BAD)/rtl -type l)" || { echo "selftest: links in the RTL copy"; exit 1; }
	@grep -q '$(2)' $(1) || { echo "selftest: '$(2)' not in $(1)"; exit 1; }
	@sed 's/$(2)/$(3)/' $(1) > $(BAD)/$(1).spoilt && mv $(BAD)/$(1).spoilt $(BAD)/$(1)
endef

# $(call flat_fails,CASE,FUNC_SDC,SHIFT_SDC,LIMIT): a flat case fails only
# where the summary misses the limit named, because the real inputs may
# already miss another one
define flat_fails
	$(call check_fails,$(1),{ $(CHECK_MAKE) flat-rerun FUNC_SDC=$(2) SHIFT_SDC=$(3) OUT=$(BAD)/$(1); \
	  ! grep -q '^MISS.*$(4)' $(BAD)/$(1)/summary.txt; },MISS.*$(4))
endef

own-checks-selftest: $(CELL_MODELS)
	@rm -rf $(BAD) && mkdir -p $(BAD)
	$(call stage_netlist,pac_slice)
	$(call stage_netlist,pac_top)

	@$(PYTHON) scripts/spoil_netlist.py $(STAGE_DIR)/pac_slice.v --rewire-si -o $(BAD)/rewired.v
	@$(PYTHON) scripts/spoil_netlist.py $(STAGE_DIR)/pac_slice.v --tie-se -o $(BAD)/enable.v
	$(call check_fails,scan_rewired_si,\
	  $(CHECK_MAKE) scan-rerun LEVEL=pac_slice BENCH=slice_scan_tb NETLISTS=$(BAD)/rewired.v OUT=$(BAD)/scan_rewired)
	$(call check_fails,scan_enable_low,\
	  $(CHECK_MAKE) scan-rerun LEVEL=pac_slice BENCH=slice_scan_tb NETLISTS=$(BAD)/enable.v OUT=$(BAD)/scan_enable)

	$(call check_fails,reset_short_slice,\
	  $(CHECK_MAKE) reset-rerun BENCH=slice_reset_tb SOURCES="$(pac_slice_RTL)" PLUSARGS=+reset_clk=1 LOG=$(BAD)/reset_short_slice.sim,\
	  unknown at)
	$(call check_fails,reset_short_top,\
	  $(CHECK_MAKE) reset-rerun BENCH=top_reset_tb SOURCES="$(pac_top_RTL)" PLUSARGS=+reset_pclk=1 LOG=$(BAD)/reset_short_top.sim,\
	  unknown at)
	$(call spoil_rtl,rtl/slice/pac_target_gen.sv,(start | !rst_n),(start))
	$(call check_fails,reset_gate_slice,\
	  $(CHECK_MAKE) reset-rerun BENCH=slice_reset_tb SOURCES="$(subst rtl/,$(BAD)/rtl/,$(pac_slice_RTL))" LOG=$(BAD)/reset_gate_slice.sim,\
	  unknown at)
	$(call check_fails,reset_gate_top,\
	  $(CHECK_MAKE) reset-rerun BENCH=top_reset_tb SOURCES="$(subst rtl/,$(BAD)/rtl/,$(pac_top_RTL))" LOG=$(BAD)/reset_gate_top.sim,\
	  unknown at)

	@sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' \
	  $(BUILD)/pac_slice/$(CHECK_STAGE).def > $(BAD)/slvt.def
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/s/^( *- )(\S+ (AO|OA)[0-9]+x)/\1hold_\2/' \
	  $(BUILD)/pac_slice/$(CHECK_STAGE).def > $(BAD)/hold.def
	@sed 's/^set targets(utilization) .*/set targets(utilization)           0.50/' flow/pac_slice.tcl > $(BAD)/utilization.tcl
	$(call check_fails,shares_slvt,\
	  $(call share_check,$(BAD)/slvt.def,$(BUILD)/pac_top/$(CHECK_STAGE).def,flow/pac_slice.tcl,$(BAD)/shares_slvt.txt))
	$(call check_fails,shares_hold,\
	  $(call share_check,$(BAD)/hold.def,$(BUILD)/pac_top/$(CHECK_STAGE).def,flow/pac_slice.tcl,$(BAD)/shares_hold.txt))
	$(call check_fails,shares_utilization,\
	  $(call share_check,$(BUILD)/pac_slice/$(CHECK_STAGE).def,$(BUILD)/pac_top/$(CHECK_STAGE).def,$(BAD)/utilization.tcl,$(BAD)/shares_utilization.txt))

	@sed '$$a set_clock_uncertainty -hold 500 [get_clocks clk]' constraints/pac_top_func.sdc > $(BAD)/hold_func.sdc
	@sed '$$a set_clock_uncertainty -hold 500 [get_clocks clk]' constraints/pac_top_shift.sdc > $(BAD)/hold_shift.sdc
	$(call flat_fails,flat_hold,$(BAD)/hold_func.sdc,$(BAD)/hold_shift.sdc,hold -[0-9])
	@sed '$$a set_clock_latency -source 700 [get_clocks clk]' constraints/pac_top_func.sdc > $(BAD)/late_func.sdc
	@sed '$$a set_clock_latency -source 700 [get_clocks clk]' constraints/pac_top_shift.sdc > $(BAD)/late_shift.sdc
	$(call flat_fails,flat_insertion,$(BAD)/late_func.sdc,$(BAD)/late_shift.sdc,insertion [0-9.]* ps)
	@grep -q '^set_output_delay .* -max 400 \[get_ports {res_valid res_data\[\*\]}\]' constraints/pac_top_func.sdc \
	  || { echo "selftest: the result port's output delay is not in the func SDC"; exit 1; }
	@sed '/^set_output_delay .* -max 400 \[get_ports {res_valid res_data\[\*\]}\]/d' \
	  constraints/pac_top_func.sdc > $(BAD)/open_func.sdc
	$(call flat_fails,flat_unconstrained,$(BAD)/open_func.sdc,constraints/pac_top_shift.sdc,unconstrained endpoints [1-9])

.PHONY: scan-rerun reset-rerun flat-rerun
scan-rerun flat-rerun: THREADS = $(CHECK_THREADS)

scan-rerun:
	$(call scan_check,$(LEVEL),$(BENCH),$(NETLISTS),$(OUT))

reset-rerun:
	$(call reset_check,$(BENCH),$(SOURCES),$(PLUSARGS),$(LOG))

flat-rerun:
	$(call flat_check,$(FUNC_SDC),$(SHIFT_SDC),$(OUT),$(OUT)/summary.txt)

# ------------------------------------------------------------------------
# Flat summary on spoilt figures
# ------------------------------------------------------------------------

# The summary is judged again on copies of the checked top's flat runs and
# of both levels' sign-off reports, each copy with a few figures spoilt.
# Nothing is timed again, so the real runs of check-flat must be there.
SUMMARY_BAD    = $(BAD)/summary
SUMMARY_RUNS   = $(foreach run,ss_func ss_shift ff_func ff_shift,$(run).txt $(run)_liberty.txt $(run).unconstrained) \
                 ss_func.arrivals ff_func.arrivals
SUMMARY_LEVELS = $(CHECK_TOP_LEVEL) $(CHECK_SLICE_LEVEL)

# Sign-off report without its slack figures
DROP_SLACK = import json, sys; report = json.load(open(sys.argv[1])); \
  report["figures"] = {name: value for name, value in report["figures"].items() if "_slack_" not in name}; \
  json.dump(report, open(sys.argv[2], "w"), indent=2)

# $(call summary_copy,CASE): the files that the summary reads
define summary_copy
	@rm -rf $(SUMMARY_BAD)/$(1) && mkdir -p $(SUMMARY_BAD)/$(1)/runs
	@cp $(addprefix $(CHECK_OUT)/flat/,$(SUMMARY_RUNS)) $(SUMMARY_BAD)/$(1)/runs/
	@for level in $(SUMMARY_LEVELS); do \
	  mkdir -p $(SUMMARY_BAD)/$(1)/signoff/$$level && \
	  cp $(CHECK_SIGNOFF)/$$level/report.json $(SUMMARY_BAD)/$(1)/signoff/$$level/ || exit 1; \
	done
endef

# $(call summary_spoil,CASE,RUN,SED): one run's summary in the copy
# rewritten from the real one, refused where the script changes nothing
define summary_spoil
	@sed -E '$(3)' $(CHECK_OUT)/flat/$(2).txt > $(SUMMARY_BAD)/$(1)/runs/$(2).txt
	@! cmp -s $(CHECK_OUT)/flat/$(2).txt $(SUMMARY_BAD)/$(1)/runs/$(2).txt \
	  || { echo "selftest: $(1) changes nothing in $(2).txt"; exit 1; }
endef

# $(call summary_fails,CASE,SHOWN,ALSO): the summary must fail on the copy
# with a MISS line that matches SHOWN, and one that matches ALSO if given
define summary_fails
	$(call check_fails,summary/$(1),{ \
	  $(call flat_summary,$(SUMMARY_BAD)/$(1)/runs,$(SUMMARY_BAD)/$(1)/signoff,$(SUMMARY_BAD)/$(1)/summary.txt) \
	  || ! grep -qE '^MISS.*$(2)' $(SUMMARY_BAD)/$(1)/summary.txt \
	  $(if $(3),|| ! grep -qE '^MISS.*$(3)' $(SUMMARY_BAD)/$(1)/summary.txt); },MISS.*$(2))
endef

.PHONY: flat-summary-selftest

flat-summary-selftest:
	@rm -rf $(SUMMARY_BAD) && mkdir -p $(SUMMARY_BAD)
	@$(call flat_summary,$(CHECK_OUT)/flat,$(CHECK_SIGNOFF),$(SUMMARY_BAD)/real.txt) > $(SUMMARY_BAD)/real.log 2>&1 \
	  || grep -q '^flat: FAIL, [0-9]* limits missed' $(SUMMARY_BAD)/real.log \
	  || { grep '^flat: FAIL' $(SUMMARY_BAD)/real.log; echo "selftest: the real flat runs cannot be read"; exit 1; }

	$(call summary_copy,worst_setup)
	$(call summary_spoil,worst_setup,ss_func,s/^worst setup \S+/worst setup -150.0/)
	$(call summary_fails,worst_setup,ss func: worst setup -150\.0 ps)

	$(call summary_copy,worst_hold)
	$(call summary_spoil,worst_hold,ff_func,s/^worst hold \S+/worst hold -40.0/)
	$(call summary_fails,worst_hold,ff func: worst hold -40\.0 ps)

	$(call summary_copy,crossing_setup)
	$(call summary_spoil,crossing_setup,ss_func,\
	  /^crossing u_slice0 broadcast /s/ setup \S+/ setup -150.0/; /^crossing u_slice1 dump /s/ setup \S+/ setup -90.0/)
	$(call summary_fails,crossing_setup,ss func u_slice0 broadcast: setup -150\.0 ps,ss func u_slice1 dump: setup -90\.0 ps)

	$(call summary_copy,region_setup)
	$(call summary_spoil,region_setup,ff_func,s/^(region u_slice2 setup )\S+/\1-25.0/)
	$(call summary_fails,region_setup,ff func region u_slice2: setup -25\.0 ps)

	$(call summary_copy,region_hold)
	$(call summary_spoil,region_hold,ss_shift,s/^(region top setup \S+ end \S+ hold )\S+/\1-5.0/)
	$(call summary_fails,region_hold,ss shift region top: hold -5\.0 ps)

	$(call summary_copy,level_slack)
	@for level in $(SUMMARY_LEVELS); do \
	  $(PYTHON) -c '$(DROP_SLACK)' $(CHECK_SIGNOFF)/$$level/report.json $(SUMMARY_BAD)/level_slack/signoff/$$level/report.json \
	  || exit 1; \
	done
	$(call summary_fails,level_slack,$(CHECK_TOP_LEVEL) sign-off setup slack missing,$(CHECK_SLICE_LEVEL) sign-off hold slack missing)

	@echo "selftest: real flat runs, $$(grep -E '^flat: (PASS|FAIL)' $(SUMMARY_BAD)/real.log)"
	@grep -qx 'flat: PASS' $(SUMMARY_BAD)/real.log || { grep '^MISS' $(SUMMARY_BAD)/real.log; exit 1; }

# The delivered top, on the runs of own-checks-wide
.PHONY: flat-summary-selftest-wide
flat-summary-selftest-wide:
	@$(MAKE) --no-print-directory flat-summary-selftest $(WIDE_SETTINGS)
