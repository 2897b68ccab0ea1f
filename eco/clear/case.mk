# ------------------------------------------------------------------------
# case.mk
# Release 1.5 bench cases on both RTLs
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Clear sequences
# ------------------------------------------------------------------------

# The results run, which holds the clear sequences, must fail on release
# 1.4's RTL with a spurious flag, not only on the ID, and pass on the
# change's RTL.
.PHONY: check-clear-case
check-clear-case: $(CLEAR_SRC)/applied $(CLEAR_OLD)/applied
	$(call bench_files,$(CLEAR_OLD)/design.json,$(CLEAR)/case_old.f)
	$(call bench_files,$(CLEAR_SRC)/design.json,$(CLEAR)/case_new.f)
	@$(SIM_FOUR_STATE) pac_top_tb -f $(CLEAR)/case_old.f +test=results +seed=1 +period_ns=0.8903 \
	  > $(CLEAR)/case_old.log 2>&1; true
	@grep -q 'BENCH FAIL' $(CLEAR)/case_old.log && grep -q '^ERROR [^:]*: CLEAR:' $(CLEAR)/case_old.log \
	  || { tail -5 $(CLEAR)/case_old.log; echo "clear case: release 1.4's RTL does not fail on a cleared flag"; exit 1; }
	@echo "clear case: release 1.4's RTL fails $$(grep -c '^ERROR [^:]*: CLEAR:' $(CLEAR)/case_old.log) sequences, first: $$(grep -m1 '^ERROR [^:]*: CLEAR:' $(CLEAR)/case_old.log | cut -c1-200)"
	@$(SIM_FOUR_STATE) pac_top_tb -f $(CLEAR)/case_new.f +test=results +seed=1 +period_ns=0.8903 \
	  > $(CLEAR)/case_new.log 2>&1 && grep -q 'BENCH PASS' $(CLEAR)/case_new.log \
	  && ! grep -q 'BENCH FAIL' $(CLEAR)/case_new.log \
	  || { tail -5 $(CLEAR)/case_new.log; echo "clear case: FAIL on the change's RTL"; exit 1; }
	@echo "clear case: the change's RTL passes: $$(grep -m1 'clear sequences:' $(CLEAR)/case_new.log | cut -c1-150)"

# ------------------------------------------------------------------------
# FIRST_SEQ over dwell starts
# ------------------------------------------------------------------------

# The floor run, which reads FIRST_SEQ after dwell starts that find no set
# waiting, must pass on release 1.4's RTL and fail on a copy of it whose
# dwell control clears FIRST_SEQ bit 1 at such a start (mutant 11 of
# release 1.4's draw).
FIRST_SEQ_MUTANT := $(CLEAR)/first_seq_mutant

.PHONY: check-first-seq-mutant
check-first-seq-mutant: $(CLEAR_OLD)/applied
	@rm -rf $(FIRST_SEQ_MUTANT) && mkdir -p $(FIRST_SEQ_MUTANT)
	sed '76s/^\( *\)first_seq <= next_seq;$$/&\n\1else\n\1  first_seq[1] <= 1'"'"'b0;/' \
	  $(CLEAR_OLD)/rtl/top/pac_dwell_ctrl.sv > $(FIRST_SEQ_MUTANT)/pac_dwell_ctrl.sv
	@! cmp -s $(CLEAR_OLD)/rtl/top/pac_dwell_ctrl.sv $(FIRST_SEQ_MUTANT)/pac_dwell_ctrl.sv \
	  || { echo "first-seq mutant: the sed changed nothing"; exit 1; }
	$(call bench_files,$(CLEAR_OLD)/design.json,$(CLEAR)/first_seq_old.f)
	sed 's#^.*/rtl/top/pac_dwell_ctrl.sv$$#$(FIRST_SEQ_MUTANT)/pac_dwell_ctrl.sv#' $(CLEAR)/first_seq_old.f \
	  > $(CLEAR)/first_seq_mutant.f
	@grep -qx '$(FIRST_SEQ_MUTANT)/pac_dwell_ctrl.sv' $(CLEAR)/first_seq_mutant.f \
	  || { echo "first-seq mutant: the file list does not take the mutant"; exit 1; }
	@$(SIM_FOUR_STATE) pac_top_tb -f $(CLEAR)/first_seq_old.f +test=floor +seed=1 +period_ns=0.8903 \
	  > $(CLEAR)/first_seq_old.log 2>&1 && grep -q 'BENCH PASS' $(CLEAR)/first_seq_old.log \
	  && ! grep -q 'BENCH FAIL' $(CLEAR)/first_seq_old.log \
	  || { tail -5 $(CLEAR)/first_seq_old.log; echo "first-seq mutant: FAIL on release 1.4's RTL"; exit 1; }
	@echo "first-seq mutant: release 1.4's RTL passes: $$(grep -o 'FIRST_SEQ [0-9]* read after dwell [0-9]*' $(CLEAR)/first_seq_old.log | paste -sd';' -)"
	@$(SIM_FOUR_STATE) pac_top_tb -f $(CLEAR)/first_seq_mutant.f +test=floor +seed=1 +period_ns=0.8903 \
	  > $(CLEAR)/first_seq_mutant.log 2>&1; true
	@grep -q 'BENCH FAIL' $(CLEAR)/first_seq_mutant.log && grep -q '^ERROR [^:]*: FIRST_SEQ:' $(CLEAR)/first_seq_mutant.log \
	  || { tail -5 $(CLEAR)/first_seq_mutant.log; echo "first-seq mutant: the mutant does not fail on FIRST_SEQ"; exit 1; }
	@echo "first-seq mutant: the mutant fails: $$(grep -m1 '^ERROR [^:]*: FIRST_SEQ:' $(CLEAR)/first_seq_mutant.log | cut -c1-150)"
