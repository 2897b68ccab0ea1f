# ------------------------------------------------------------------------
# proof.mk
# Release 1.6 top outside the profile store against 1.5
# ------------------------------------------------------------------------

# Release 1.6's top, synthesized with the slices and the profile stores
# as black boxes, is proved equal to release 1.5's RTL with the new ID,
# the register file's reset mend and the same black boxes. The stores keep their port list, so one box
# file serves both designs. The checker takes no path through a link and
# no input in its own folder, so the proof runs in the real build folder
# with its inputs in in/.
WIDE_PROOF        := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/pac_top_wide/top_proof
WIDE_PROOF_BAD    := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/pac_top_wide/top_proof_selftest
WIDE_PROOF_BOXES  := pac_slice pac_profile_store
WIDE_PROOF_CLOCKS := clk pclk
WIDE_PROOF_LIBS    = $(STD_LIBS)
WIDE_ID_OLD       := 32'h5041_4303
WIDE_ID_NEW       := 32'h5041_4304
WIDE_REGS_OLD      = $(CLEAR_SRC)/rtl/top/pac_apb_regs.sv
WIDE_REFERENCE_RTL = $(filter-out %/pac_apb_regs.sv,$(pac_top_lp_metal_RTL)) $(WIDE_PROOF)/rtl/pac_apb_regs.sv

.PHONY: check-wide-top-proof wide-top-proof-selftest
check-wide-top-proof: $(WIDE_PROOF)/pass

# ------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------

$(WIDE_PROOF)/pass: $(WIDE_SRC)/applied $(CLEAR_SRC)/applied $(TOOLS_DIR)/synth.tcl \
                    $(TOOLS_DIR)/equivalence/wide.yaml eco/reset/rtl.patch
	rm -rf $(WIDE_PROOF) && mkdir -p $(WIDE_PROOF)/in $(WIDE_PROOF)/rtl $(WIDE_PROOF)/synth
	sed "s/ID_VALUE = $(WIDE_ID_OLD);/ID_VALUE = $(WIDE_ID_NEW);/" $(WIDE_REGS_OLD) > $(WIDE_PROOF)/rtl/id.sv
	@diff $(WIDE_REGS_OLD) $(WIDE_PROOF)/rtl/id.sv > $(WIDE_PROOF)/rtl/id.diff; \
	  if [ "$$(grep -c '^[<>]' $(WIDE_PROOF)/rtl/id.diff)" -ne 2 ] \
	      || [ "$$(grep -c "^> .*ID_VALUE = $(WIDE_ID_NEW);" $(WIDE_PROOF)/rtl/id.diff)" -ne 1 ]; then \
	    cat $(WIDE_PROOF)/rtl/id.diff; echo "wide proof: FAIL, the ID edit is not exactly one line"; exit 1; \
	  fi
	patch --batch --quiet -o $(WIDE_PROOF)/rtl/pac_apb_regs.sv $(WIDE_PROOF)/rtl/id.sv < eco/reset/rtl.patch
	$(call run_boxed_reference,pac_top,$(WIDE_PROOF_LIBS),$(WIDE_PROOF_BOXES),$(WIDE_PROOF)/in/ref.v,$(WIDE_REFERENCE_RTL))
	$(call run_boxed_reference,pac_top,$(WIDE_PROOF_LIBS),$(WIDE_PROOF_BOXES),$(WIDE_PROOF)/rtl/wide.v,$(pac_top_wide_RTL))
	@cmp -s $(WIDE_PROOF)/in/ref.v.boxes $(WIDE_PROOF)/rtl/wide.v.boxes \
	  || { diff $(WIDE_PROOF)/in/ref.v.boxes $(WIDE_PROOF)/rtl/wide.v.boxes | head -10; \
	       echo "wide proof: FAIL, the black boxes' ports differ between releases"; exit 1; }
	$(call run_synthesis,$(WIDE_PROOF)/synth)
	@grep -E '^(cells|registers)' $(WIDE_PROOF)/synth/synth_results.txt
	cp $(WIDE_PROOF)/synth/synth.v $(WIDE_PROOF)/in/net.v
	cp -r $(WIDE_PROOF)/synth/stages $(WIDE_PROOF)/in/stages
	sed -e "s|@LIBERTY@|$(call quoted,$(WIDE_PROOF_LIBS))|" -e "s|@CLOCKS@|$(call quoted,$(WIDE_PROOF_CLOCKS))|" \
	  $(TOOLS_DIR)/equivalence/wide.yaml > $(WIDE_PROOF)/job.yaml
	$(call run_equivalence,$(WIDE_PROOF))
	touch $@

$(WIDE_PROOF)/pass: export SYNTH_TOP        = pac_top
$(WIDE_PROOF)/pass: export SYNTH_OUT        = $(WIDE_PROOF)/synth
$(WIDE_PROOF)/pass: export SYNTH_THREADS    = $(THREADS)
$(WIDE_PROOF)/pass: export SYNTH_EFFORT    := $(SYNTH_EFFORT)
$(WIDE_PROOF)/pass: export SYNTH_RTL        = $(pac_top_wide_RTL)
$(WIDE_PROOF)/pass: export SYNTH_SDC        = $(pac_top_wide_SDC)
$(WIDE_PROOF)/pass: export SYNTH_SDC_DIR    = $(SIGNOFF_HELPERS)
$(WIDE_PROOF)/pass: export SYNTH_BLACKBOX   = $(WIDE_PROOF_BOXES)
$(WIDE_PROOF)/pass: export SYNTH_LIBS       = $(STD_LIBS)
$(WIDE_PROOF)/pass: export SYNTH_MACRO_LIBS =
$(WIDE_PROOF)/pass: export SYNTH_DONT_USE   = $(SYNTH_BARRED)

# ------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------

# The same netlist and job against release 1.5's own RTL must fail as a
# difference (the checker's exit 1), not as a refusal or a crash.
wide-top-proof-selftest: $(WIDE_PROOF)/pass
	rm -rf $(WIDE_PROOF_BAD) && mkdir -p $(WIDE_PROOF_BAD)/in
	@grep -q "ID_VALUE = $(WIDE_ID_OLD);" $(WIDE_REGS_OLD) || { echo "selftest: release 1.5's ID is not $(WIDE_ID_OLD)"; exit 1; }
	$(call run_boxed_reference,pac_top,$(WIDE_PROOF_LIBS),$(WIDE_PROOF_BOXES),$(WIDE_PROOF_BAD)/in/ref.v,$(pac_top_lp_metal_RTL))
	cp -r $(WIDE_PROOF)/in/net.v $(WIDE_PROOF)/in/stages $(WIDE_PROOF_BAD)/in/
	cp $(WIDE_PROOF)/job.yaml $(WIDE_PROOF_BAD)/job.yaml
	@if $(MAKE) --no-print-directory -s equivalence-rerun EQ_DIR=$(WIDE_PROOF_BAD) > $(WIDE_PROOF_BAD)/selftest.log 2>&1; then \
	  echo "selftest: the wide top proof passed release 1.5's ID"; exit 1; \
	elif ! grep -q 'equivalence: exit 1,' $(WIDE_PROOF_BAD)/selftest.log; then \
	  tail -5 $(WIDE_PROOF_BAD)/selftest.log; echo "selftest: the wide top proof failed, but not on a difference"; exit 1; \
	else \
	  echo "selftest: the wide top proof fails on release 1.5's ID: $$(grep -m1 'equivalence:' $(WIDE_PROOF_BAD)/selftest.log)"; \
	fi

# ------------------------------------------------------------------------
# The new top's synthesized netlist against its RTL
# ------------------------------------------------------------------------

# Sign-off's RTL check rests three compare points of the new top on random
# cycles, as in every release, and its equivalence check proves the final
# netlist equal to the synthesized one. This proves that synthesized
# netlist equal to the new RTL, the slices as black boxes and the macros
# compared at their pins, as release 1.5's RTL proof does, and is seen to
# fail against the same RTL with release 1.5's ID.
WIDE_RTL_PROOF     := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/pac_top_wide/rtl_proof
WIDE_RTL_PROOF_BAD := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/pac_top_wide/rtl_proof_selftest
WIDE_RTL_LIBS       = $(STD_LIBS) $(foreach macro,$(pac_top_wide_MACROS),$(abspath $(MACRO_DIR)/$(macro).lib))

# $(call wide_rtl_proof,FOLDER,RTL,LIBS)
define wide_rtl_proof
	rm -rf $(1) && mkdir -p $(1)/in
	@test -f $(WIDE)/synth.v && test -d $(WIDE)/stages && test $(WIDE)/synth.v -nt $(WIDE)/synth.stamp \
	  || { echo "wide rtl proof: FAIL, no finished synthesis in $(WIDE)"; exit 1; }
	$(call run_boxed_reference,pac_top,$(3),$(pac_top_wide_BLACKBOX),$(1)/in/ref.v,$(2))
	cp $(WIDE)/synth.v $(1)/in/net.v
	cp -r $(WIDE)/stages $(1)/in/stages
	sed -e "s|@LIBERTY@|$(call quoted,$(3))|" -e "s|@CLOCKS@|$(call quoted,$(CLEAR_PROOF_CLOCKS))|" \
	  $(TOOLS_DIR)/equivalence/clear.yaml > $(1)/job.yaml
endef

.PHONY: check-wide-rtl-proof wide-rtl-proof-selftest
check-wide-rtl-proof: $(WIDE_SRC)/applied $(TOOLS_DIR)/equivalence/clear.yaml
	$(call wide_rtl_proof,$(WIDE_RTL_PROOF),$(pac_top_wide_RTL),$(WIDE_RTL_LIBS))
	@sha256sum $(pac_top_wide_RTL) > $(WIDE_RTL_PROOF)/sources.txt
	@grep -vxF -f $(WIDE)/synth.stamp $(WIDE_RTL_PROOF)/sources.txt; \
	  if [ $$? -ne 1 ]; then echo "wide rtl proof: FAIL, $(WIDE)/synth.v is not synthesized from these sources"; exit 1; fi
	$(call run_equivalence,$(WIDE_RTL_PROOF))

WIDE_RTL_BAD_REGS = $(WIDE_RTL_PROOF_BAD)/rtl/pac_apb_regs.sv

wide-rtl-proof-selftest: $(WIDE_SRC)/applied $(TOOLS_DIR)/equivalence/clear.yaml
	rm -rf $(WIDE_RTL_PROOF_BAD) && mkdir -p $(WIDE_RTL_PROOF_BAD)/rtl
	sed "s/ID_VALUE = $(WIDE_ID_NEW);/ID_VALUE = $(WIDE_ID_OLD);/" $(WIDE_SRC)/rtl/top/pac_apb_regs.sv > $(WIDE_RTL_BAD_REGS)
	@! cmp -s $(WIDE_SRC)/rtl/top/pac_apb_regs.sv $(WIDE_RTL_BAD_REGS) || { echo "selftest: the ID was not changed"; exit 1; }
	mv $(WIDE_RTL_BAD_REGS) $(WIDE_RTL_PROOF_BAD).regs.sv
	$(call wide_rtl_proof,$(WIDE_RTL_PROOF_BAD),$(filter-out %/pac_apb_regs.sv,$(pac_top_wide_RTL)) $(WIDE_RTL_PROOF_BAD).regs.sv,$(WIDE_RTL_LIBS))
	@if $(MAKE) --no-print-directory -s equivalence-rerun EQ_DIR=$(WIDE_RTL_PROOF_BAD) > $(WIDE_RTL_PROOF_BAD)/selftest.log 2>&1; then \
	  echo "selftest: the new top's RTL proof passed against the RTL with release 1.5's ID"; exit 1; \
	elif ! grep -q 'equivalence: exit 1,' $(WIDE_RTL_PROOF_BAD)/selftest.log; then \
	  tail -5 $(WIDE_RTL_PROOF_BAD)/selftest.log; echo "selftest: the new top's RTL proof failed, but not on a difference"; exit 1; \
	else \
	  echo "selftest: the new top's RTL proof fails against the RTL with release 1.5's ID: $$(grep -m1 'equivalence:' $(WIDE_RTL_PROOF_BAD)/selftest.log)"; \
	fi
