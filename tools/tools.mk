# ------------------------------------------------------------------------
# tools.mk
# Command lines of the synthesis, layout and proof tools
# ------------------------------------------------------------------------

TOOLS_DIR := tools

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

# $(call run_synthesis,OUT_DIR): settings come in SYNTH_* variables
define run_synthesis
	gatesyn --run-record $(1)/synth.run.json $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
endef

# $(call run_reference,TOP,LIBS,REMOVED_PORTS,OUT,SOURCES)
define run_reference
	gatesyn ref --top $(1) $(addprefix --lib ,$(2)) --ignore-assertions \
	  $(addprefix --remove-port ,$(3)) -o $(4) --findings $(4).found $(5) > $(4).log 2>&1 \
	  || { tail -20 $(4).log; exit 1; }
endef

# $(call run_boxed_reference,TOP,LIBS,BOXES,OUT,SOURCES): the modules named
# in BOXES are black boxes
define run_boxed_reference
	gatesyn ref --top $(1) $(addprefix --lib ,$(2)) --ignore-assertions \
	  $(addprefix --blackbox ,$(3)) -o $(4) --findings $(4).found $(5) > $(4).log 2>&1 \
	  || { tail -20 $(4).log; exit 1; }
endef

# ------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------

LAYOUT_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit

# $(call run_layout,SCRIPT,LOG): settings come in FLOW_* variables
define run_layout
	$(LAYOUT_RUN) $(1) > $(2) 2>&1 \
	  || { grep -E 'FLOW-FAIL|ERROR|Error' $(2) | tail -20; exit 1; }
endef

# ------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------

# $(call run_equivalence,WORK_DIR): the job and its inputs lie in WORK_DIR,
# the inputs one folder below it; only a proof passes.
EQUIVALENCE_RUN = eqcheck --config job.yaml

define run_equivalence
	cd $(1) && $(EQUIVALENCE_RUN) > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, no proof"; exit 1; fi
endef

# ------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------

define tool_versions
	@gatesyn --version
	@laypnr -version
	@eqcheck --version
	@poppy --version
endef
