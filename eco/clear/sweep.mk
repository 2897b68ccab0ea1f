# ------------------------------------------------------------------------
# sweep.mk
# CLEAR sequence sweep of the status transfer
# ------------------------------------------------------------------------

# The bench takes the link resets from the top's reset block.
# $(call clear_sweep_files,COPY)
clear_sweep_files = $(1)/rtl/common/sync_cell.sv $(1)/rtl/common/clock_gate.sv \
                    $(1)/tb/models/ICGx1_ASAP7_75t_L.v $(1)/rtl/top/pac_reset_ctrl.sv \
                    $(1)/rtl/top/pac_status_transfer.sv eco/clear/clear_sweep_tb.sv

# The jitter run puts a synchronizer model that takes 2 or 3 edges, at
# random, in place of the cell, and repeats the sweep on its draws.
CLEAR_SWEEP_SEED ?= 1

clear_sweep_jitter = eco/clear/sync_cell_jitter.sv $(filter-out %/sync_cell.sv,$(call clear_sweep_files,$(1))) \
                     +sync_jitter +sweep_passes=4 +sync_seed=$(CLEAR_SWEEP_SEED)

# Each run has two parts, the clear runs alone and with a reset in them,
# and one summary line for each.
# $(call clear_sweep_pass,FILES,LOG,SUMMARY)
define clear_sweep_pass
	@$(SIM_FOUR_STATE) clear_sweep_tb $(1) > $(2) 2>&1 \
	  || { grep -E '^$(3)( reset)?:|rror|FATAL' $(2) | tail -12; \
	       grep -m5 -E '^clear (reset )?case FAIL' $(2); \
	       echo "$(3): FAIL on the change's RTL"; exit 1; }
	@grep -Eq '^$(3): [0-9]+ combinations, 0 failures' $(2) \
	  && grep -Eq '^$(3) reset: [0-9]+ combinations, 0 failures' $(2) \
	  || { tail -5 $(2); echo "$(3): no summary on the change's RTL"; exit 1; }
	@grep -E '^$(3)( reset)?( rule)?:' $(2)
endef

# The bench ends on its failure count only once every other end check has
# passed, so that message shows that the whole sweep ran.
# $(call clear_sweep_fail,FILES,LOG,SUMMARY)
define clear_sweep_fail
	@if $(SIM_FOUR_STATE) clear_sweep_tb $(1) > $(2) 2>&1; then \
	  grep '^$(3):' $(2); \
	  echo "$(3) selftest: release 1.4's RTL passes"; exit 1; \
	fi
	@grep -Eq '^$(3): [0-9]+ combinations, [1-9][0-9]* failures' $(2) \
	  && grep -Eq '^$(3) reset: [0-9]+ combinations, [0-9]+ failures' $(2) \
	  && grep -Eq '$(3): [0-9]+ failures$$' $(2) \
	  && grep -q '^clear case FAIL: .* reads 1 on pclk edge' $(2) \
	  || { grep -E '^$(3)( reset)?:|rror|FATAL' $(2) | tail -8; \
	       echo "$(3) selftest: release 1.4's RTL does not fail on a cleared flag"; exit 1; }
	@grep -E '^$(3)( reset)?:' $(2)
	@grep -m3 '^clear case FAIL' $(2)
	@grep -m3 '^clear reset case FAIL' $(2) || true
endef

.PHONY: check-clear-sweep clear-sweep-selftest

# Every case must pass on the change's RTL, with either synchronizer
check-clear-sweep: $(CLEAR_SRC)/applied
	$(call clear_sweep_pass,$(call clear_sweep_files,$(CLEAR_SRC)),$(CLEAR)/sweep.log,clear sweep)
	$(call clear_sweep_pass,$(call clear_sweep_jitter,$(CLEAR_SRC)),$(CLEAR)/sweep_jitter.log,clear sweep jitter)

# Release 1.4's RTL must fail the full sweep, and on a cleared flag that
# reads 1 (erratum 2)
clear-sweep-selftest: $(CLEAR_OLD)/applied
	$(call clear_sweep_fail,$(call clear_sweep_files,$(CLEAR_OLD)),$(CLEAR)/sweep_old.log,clear sweep)
	$(call clear_sweep_fail,$(call clear_sweep_jitter,$(CLEAR_OLD)),$(CLEAR)/sweep_jitter_old.log,clear sweep jitter)
