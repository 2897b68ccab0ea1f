# ------------------------------------------------------------------------
# window.mk
# Logic power over the workload's beats alone
# ------------------------------------------------------------------------

# Each level's final netlist runs the workload in the top's testbench, and
# its wires are counted over the whole run and over the dwells' beats. The
# power of each count follows sign-off's own check: the same database, TT
# parasitics, port constraints, libraries and macro views of the run in
# POWER_RUN. The whole run must give back sign-off's logic power.
# WINDOW_DRAIN=results stretches each dwell's window to its last result
# word; the counts are not remade when it alone changes.
WINDOW_OUT                   ?= $(BUILD)/power/window
WINDOW_DRAIN                 ?= none
WINDOW_TOLERANCE             ?= 1.0
WINDOW_LEVELS                := pac_slice pac_top_metal pac_slice_lp pac_top_lp

WINDOW_ROOT_pac_slice        := .
WINDOW_ROOT_pac_top_metal    := $(METAL_SRC)
WINDOW_ROOT_pac_slice_lp     := $(LP_SLICE_SRC)
WINDOW_ROOT_pac_top_lp       := $(LP_TOP_SRC)
WINDOW_DESIGN_pac_slice      := designs/pac_slice.json
WINDOW_DESIGN_pac_top_metal  := $(METAL_SRC)/design.json
WINDOW_DESIGN_pac_slice_lp   := $(LP_SLICE_SRC)/designs/pac_slice.json
WINDOW_DESIGN_pac_top_lp     := $(LP_TOP_SRC)/design.json
WINDOW_SOURCES_pac_top_metal := $(METAL_SRC)/applied
WINDOW_SOURCES_pac_slice_lp  := $(LP_SLICE_SRC)/applied
WINDOW_SOURCES_pac_top_lp    := $(LP_TOP_SRC)/applied
WINDOW_MODULE_pac_slice      := pac_slice
WINDOW_MODULE_pac_slice_lp   := pac_slice
WINDOW_MODULE_pac_top_metal  := pac_top
WINDOW_MODULE_pac_top_lp     := pac_top
WINDOW_SCOPE_pac_slice       := slice
WINDOW_SCOPE_pac_slice_lp    := slice
WINDOW_SCOPE_pac_top_metal   := top
WINDOW_SCOPE_pac_top_lp      := top

# The netlist takes the place of its module's RTL file, and the kit's
# models of the cells replace the bench's own clock gate model, which would
# define the cell twice.
window_files = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print("\n".join(f for f in d["files"] + d["bench"]["files"] \
    if not f.endswith(("/" + sys.argv[2] + ".sv", "/ICGx1_ASAP7_75t_L.v"))))'

# ------------------------------------------------------------------------
# Activity of one level
# ------------------------------------------------------------------------

# The dump is large (about 400 MB a level), so it is counted in the rule
# that writes it and then deleted.
# $(call window_rules,LEVEL)
define window_rules
$(WINDOW_OUT)/$(1)/whole.tcl $(WINDOW_OUT)/$(1)/window.tcl $(WINDOW_OUT)/$(1)/summary.txt &: \
    $(POWER_RUN)/$(1)/layout/final.v $(CELL_MODELS) scripts/window_probe.sv scripts/window_activity.py \
    $(WINDOW_SOURCES_$(1))
	@mkdir -p $(WINDOW_OUT)/$(1)
	$(window_files) $(WINDOW_DESIGN_$(1)) $(WINDOW_MODULE_$(1)) > $(WINDOW_OUT)/$(1)/sim.f
	$(SIM_NETLIST) pac_top_tb $(CELL_MODELS) -f $(WINDOW_OUT)/$(1)/sim.f $(POWER_RUN)/$(1)/layout/final.v \
	  scripts/window_probe.sv +test=workload +cases=$(WINDOW_ROOT_$(1))/tests/cases/workload +period_ns=0.8903 \
	  +window_scope=$(WINDOW_SCOPE_$(1)) +window_vcd=$(WINDOW_OUT)/$(1)/dump.vcd \
	  > $(WINDOW_OUT)/$(1)/sim.log 2>&1 && grep -q 'BENCH PASS' $(WINDOW_OUT)/$(1)/sim.log \
	  || { tail -5 $(WINDOW_OUT)/$(1)/sim.log; echo "window: FAIL, the workload of $(1) did not pass"; exit 1; }
	$(PYTHON) scripts/window_activity.py --vcd $(WINDOW_OUT)/$(1)/dump.vcd --log $(WINDOW_OUT)/$(1)/sim.log \
	  --case $(WINDOW_ROOT_$(1))/tests/cases/workload --drain $(WINDOW_DRAIN) \
	  --whole $(WINDOW_OUT)/$(1)/whole.tcl --window $(WINDOW_OUT)/$(1)/window.tcl \
	  --summary $(WINDOW_OUT)/$(1)/summary.txt
	rm -f $(WINDOW_OUT)/$(1)/dump.vcd
endef

# Every net of the database must take an activity from the count
# $(call window_power,LEVEL,COUNT)
define window_power
$(WINDOW_OUT)/$(1)/$(2).tsv: $(WINDOW_OUT)/$(1)/$(2).tcl scripts/power_instances.tcl \
    $(addprefix $(POWER_RUN)/$(1)/,layout/final.odb parasitics/TT.spef power/ports.sdc)
	POWER_LIBS="$(call vt_all,TT) $(wildcard $(POWER_RUN)/$(1)/power/macro*.lib)" \
	  POWER_ODB=$(POWER_RUN)/$(1)/layout/final.odb POWER_SPEF=$(POWER_RUN)/$(1)/parasitics/TT.spef \
	  POWER_SDC=$(POWER_RUN)/$(1)/power/ports.sdc POWER_ACTIVITY=$$< POWER_OUT=$$@.part \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power_instances.tcl > $(WINDOW_OUT)/$(1)/$(2).log 2>&1 \
	  && grep -q 'power: table written' $(WINDOW_OUT)/$(1)/$(2).log \
	  && grep -q '^window: [0-9]* pins annotated, 0 nets without activity' $(WINDOW_OUT)/$(1)/$(2).log \
	  || { grep -v STA-1212 $(WINDOW_OUT)/$(1)/$(2).log | tail -5; echo "window: FAIL, power of $$@"; exit 1; }
	mv $$@.part $$@
endef

$(foreach level,$(WINDOW_LEVELS),$(eval $(call window_rules,$(level))) \
  $(foreach count,whole window,$(eval $(call window_power,$(level),$(count)))))

# ------------------------------------------------------------------------
# Tables and check
# ------------------------------------------------------------------------

WINDOW_TABLE = $(PYTHON) scripts/window_table.py --run $(POWER_RUN) --tolerance $(WINDOW_TOLERANCE) \
  --release 1.3 pac_slice pac_top_metal --release 1.4 pac_slice_lp pac_top_lp

.PHONY: power-window power-window-selftest

power-window: $(foreach level,$(WINDOW_LEVELS),$(WINDOW_OUT)/$(level)/whole.tsv $(WINDOW_OUT)/$(level)/window.tsv)
	$(WINDOW_TABLE) --folder $(WINDOW_OUT)

# The check is seen to fail on a copy of the results with the top of
# release 1.4 made 2 % dearer, and on one without the slice's window table
WINDOW_BAD := $(WINDOW_OUT)/selftest

power-window-selftest: power-window
	rm -rf $(WINDOW_BAD) && mkdir -p $(WINDOW_BAD)
	$(foreach level,$(WINDOW_LEVELS),mkdir -p $(WINDOW_BAD)/$(level) && \
	  cp $(WINDOW_OUT)/$(level)/*.tsv $(WINDOW_OUT)/$(level)/summary.txt $(WINDOW_BAD)/$(level)/ &&) true
	awk -F'\t' -v OFS='\t' 'NR > 1 { $$6 *= 1.02 } { print }' $(WINDOW_OUT)/pac_top_lp/whole.tsv \
	  > $(WINDOW_BAD)/pac_top_lp/whole.tsv
	@if $(WINDOW_TABLE) --folder $(WINDOW_BAD) > $(WINDOW_BAD)/dearer.log 2>&1; then \
	  echo "selftest: the window check passed a whole run 2 % off"; exit 1; \
	elif ! grep -q 'FAIL, pac_top_lp: whole run .* misses' $(WINDOW_BAD)/dearer.log; then \
	  echo "selftest: the window check failed, but not on the figure"; cat $(WINDOW_BAD)/dearer.log; exit 1; \
	fi
	cp $(WINDOW_OUT)/pac_top_lp/whole.tsv $(WINDOW_BAD)/pac_top_lp/
	rm $(WINDOW_BAD)/pac_slice/window.tsv
	@if $(WINDOW_TABLE) --folder $(WINDOW_BAD) > $(WINDOW_BAD)/missing.log 2>&1; then \
	  echo "selftest: the window check passed without a table"; exit 1; \
	elif ! grep -q 'FAIL, missing .*pac_slice/window.tsv' $(WINDOW_BAD)/missing.log; then \
	  echo "selftest: the window check failed, but not on the missing table"; cat $(WINDOW_BAD)/missing.log; exit 1; \
	fi
	@echo "selftest: the window check fails on $$(grep -m1 -o 'pac_top_lp: whole run .*' $(WINDOW_BAD)/dearer.log)"
	@echo "selftest: the window check fails on $$(grep -m1 -o 'missing .*' $(WINDOW_BAD)/missing.log)"
