# ------------------------------------------------------------------------
# proof.mk
# Release 1.5 synthesized top against its RTL
# ------------------------------------------------------------------------

# The change's synthesized netlist is proved equal to its own RTL, with
# the slices as black boxes and the memories compared at their pins. The
# netlist has no stitched chains yet, so its scan outputs are compared as
# they stand, with scan_en held at 0. The checker takes no path through a
# link and no input in its own folder, so the proof runs in the real
# build folder with its inputs in in/.
CLEAR_PROOF        := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/pac_top_lp_metal/rtl_proof
CLEAR_PROOF_BAD    := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/pac_top_lp_metal/rtl_proof_selftest
CLEAR_PROOF_CLOCKS := clk pclk
CLEAR_PROOF_LIBS    = $(STD_LIBS) $(foreach macro,$(pac_top_lp_metal_MACROS),$(abspath $(MACRO_DIR)/$(macro).lib))

.PHONY: check-clear-rtl-proof clear-rtl-proof-selftest
check-clear-rtl-proof: $(CLEAR_PROOF)/pass

# ------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------

# The netlist is the released one, so the proof never synthesizes it
# again. Its synthesis stamp must hold the sources' own hashes instead.
$(CLEAR_PROOF)/pass: FORCE $(CLEAR_SRC)/applied $(TOOLS_DIR)/equivalence/clear.yaml
	rm -rf $(CLEAR_PROOF) && mkdir -p $(CLEAR_PROOF)/in
	@test -f $(CLEAR)/synth.v && test -d $(CLEAR)/stages && test $(CLEAR)/synth.v -nt $(CLEAR)/synth.stamp \
	  || { echo "clear rtl proof: FAIL, no finished synthesis in $(CLEAR)"; exit 1; }
	@sha256sum $(pac_top_lp_metal_RTL) > $(CLEAR_PROOF)/sources.txt
	@grep -vxF -f $(CLEAR)/synth.stamp $(CLEAR_PROOF)/sources.txt; \
	  if [ $$? -ne 1 ]; then echo "clear rtl proof: FAIL, $(CLEAR)/synth.v is not synthesized from these sources"; exit 1; fi
	$(call run_boxed_reference,pac_top,$(CLEAR_PROOF_LIBS),$(pac_top_lp_metal_BLACKBOX),$(CLEAR_PROOF)/in/ref.v,$(pac_top_lp_metal_RTL))
	cp $(CLEAR)/synth.v $(CLEAR_PROOF)/in/net.v
	cp -r $(CLEAR)/stages $(CLEAR_PROOF)/in/stages
	sed -e "s|@LIBERTY@|$(call quoted,$(CLEAR_PROOF_LIBS))|" -e "s|@CLOCKS@|$(call quoted,$(CLEAR_PROOF_CLOCKS))|" \
	  $(TOOLS_DIR)/equivalence/clear.yaml > $(CLEAR_PROOF)/job.yaml
	$(call run_equivalence,$(CLEAR_PROOF))
	touch $@

# ------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------

# One AND2 of the sum behind beat_energy[6] to [11] (in the fan-in of bit
# 9) is made an OR2, and the proof must then fail as a difference (the
# checker's exit 1), not as a refusal or a crash. The name is the
# release's own, so another synthesis makes the test fail until the gate
# is chosen again.
CLEAR_PROOF_GATE := _12983_

clear-rtl-proof-selftest: $(CLEAR_PROOF)/pass
	rm -rf $(CLEAR_PROOF_BAD) && mkdir -p $(CLEAR_PROOF_BAD)
	cp -r $(CLEAR_PROOF)/in $(CLEAR_PROOF)/job.yaml $(CLEAR_PROOF_BAD)/
	@grep -q '^ *AND2x2_ASAP7_75t_L $(CLEAR_PROOF_GATE) ($$' $(CLEAR_PROOF_BAD)/in/net.v \
	  || { echo "selftest: no AND2 $(CLEAR_PROOF_GATE) to change"; exit 1; }
	sed -i 's/^\( *\)AND2x2_ASAP7_75t_L $(CLEAR_PROOF_GATE) ($$/\1OR2x2_ASAP7_75t_L $(CLEAR_PROOF_GATE) (/' \
	  $(CLEAR_PROOF_BAD)/in/net.v
	@grep -q '^ *OR2x2_ASAP7_75t_L $(CLEAR_PROOF_GATE) ($$' $(CLEAR_PROOF_BAD)/in/net.v \
	  || { echo "selftest: $(CLEAR_PROOF_GATE) was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory -s equivalence-rerun EQ_DIR=$(CLEAR_PROOF_BAD) > $(CLEAR_PROOF_BAD)/selftest.log 2>&1; then \
	  echo "selftest: the release 1.5 RTL proof passed a changed netlist"; exit 1; \
	elif ! grep -q 'equivalence: exit 1,' $(CLEAR_PROOF_BAD)/selftest.log; then \
	  tail -5 $(CLEAR_PROOF_BAD)/selftest.log; echo "selftest: the release 1.5 RTL proof failed, but not on a difference"; exit 1; \
	else \
	  echo "selftest: the release 1.5 RTL proof fails with $(CLEAR_PROOF_GATE) an OR2: $$(grep -m1 'equivalence:' $(CLEAR_PROOF_BAD)/selftest.log)"; \
	fi
