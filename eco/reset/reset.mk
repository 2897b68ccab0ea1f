# ------------------------------------------------------------------------
# reset.mk
# Register file reset mend and its bench case
# ------------------------------------------------------------------------

RESET_PATCHES := $(sort $(wildcard eco/reset/*.patch))
RESET_OLD     := $(BUILD)/pac_top_wide/old

.PHONY: reset-src check-apb-reset-case

reset-src: $(RESET_OLD)/applied

# ------------------------------------------------------------------------
# Release 1.6's RTL with the new bench
# ------------------------------------------------------------------------

# The old copy takes every patch of the top but the mend, so that the
# case can be seen to fail on the register file that release 1.6 shipped.
$(RESET_OLD)/applied: $(WIDE)/src.stamp
	$(call patched_copy,$(RESET_OLD),$(filter-out eco/reset/rtl.patch,$(WIDE_CHAIN)),design.json)

# ------------------------------------------------------------------------
# First transfer after an APB reset
# ------------------------------------------------------------------------

# The resets run must fail on release 1.6's register file with the case's
# own messages and pass on the mended one.
check-apb-reset-case: $(WIDE_SRC)/applied $(RESET_OLD)/applied
	$(call bench_files,$(RESET_OLD)/design.json,$(WIDE)/reset_case_old.f)
	$(call bench_files,$(WIDE_SRC)/design.json,$(WIDE)/reset_case_new.f)
	@$(SIM_FOUR_STATE) pac_top_tb -f $(WIDE)/reset_case_old.f +test=resets +seed=1 +period_ns=0.8903 \
	  > $(WIDE)/reset_case_old.log 2>&1; true
	@grep -q 'BENCH FAIL' $(WIDE)/reset_case_old.log && grep -q '^ERROR [^:]*: APB_RESET:' $(WIDE)/reset_case_old.log \
	  || { tail -5 $(WIDE)/reset_case_old.log; echo "apb reset case: release 1.6's RTL does not fail on the first transfer"; exit 1; }
	@echo "apb reset case: release 1.6's RTL fails $$(grep -c '^ERROR [^:]*: APB_RESET:' $(WIDE)/reset_case_old.log) checks, first: $$(grep -m1 '^ERROR [^:]*: APB_RESET:' $(WIDE)/reset_case_old.log | cut -c1-200)"
	@$(SIM_FOUR_STATE) pac_top_tb -f $(WIDE)/reset_case_new.f +test=resets +seed=1 +period_ns=0.8903 \
	  > $(WIDE)/reset_case_new.log 2>&1 && grep -q 'BENCH PASS' $(WIDE)/reset_case_new.log \
	  && ! grep -q 'BENCH FAIL' $(WIDE)/reset_case_new.log \
	  || { tail -5 $(WIDE)/reset_case_new.log; echo "apb reset case: FAIL on the mended RTL"; exit 1; }
	@echo "apb reset case: the mended RTL passes the resets run"
