# ------------------------------------------------------------------------
# storesim.mk
# Simulations of release 1.6's profile store
# ------------------------------------------------------------------------

STORESIM := $(WIDE)/storesim

# ------------------------------------------------------------------------
# Window reads
# ------------------------------------------------------------------------

# $(call store_window_files,STORE): the testbench on one copy of the store
store_window_files = $(WIDE_SRC)/rtl/common/clock_gate.sv $(WIDE_SRC)/rtl/common/profile_ram.sv $(1) \
                     $(WIDE_SRC)/tb/models/$(WIDE_MACRO).v $(WIDE_SRC)/tb/models/ICGx1_ASAP7_75t_L.v \
                     eco/wide/store_window_tb.sv

# Each mutant is one line of the store changed by sed: the arbiter lets a
# window read take the port beside a dump write, or a read keeps the other
# cell of its word.
STORESIM_MUTANT_arbiter := s/^\( *assign window_now = window_pending\) && !write_now\( && !cfar_read;\)$$/\1\2/
STORESIM_MUTANT_half    := s/^\( *read_data <= \)macro_half ?/\1!macro_half ?/

# $(call store_window_mutant,NAME)
define store_window_mutant
	@mkdir -p $(STORESIM)/$(1)
	sed '$(STORESIM_MUTANT_$(1))' $(WIDE_SRC)/rtl/top/pac_profile_store.sv > $(STORESIM)/$(1)/pac_profile_store.sv
	@diff $(WIDE_SRC)/rtl/top/pac_profile_store.sv $(STORESIM)/$(1)/pac_profile_store.sv > $(STORESIM)/$(1)/store.diff; \
	  if [ "$$(grep -c '^[<>]' $(STORESIM)/$(1)/store.diff)" -ne 2 ]; then \
	    cat $(STORESIM)/$(1)/store.diff; echo "store window selftest: the $(1) sed does not change exactly one line"; exit 1; \
	  fi
	@if $(SIM_FOUR_STATE) store_window_tb $(call store_window_files,$(STORESIM)/$(1)/pac_profile_store.sv) \
	    > $(STORESIM)/$(1)/window.log 2>&1; then \
	  tail -3 $(STORESIM)/$(1)/window.log; echo "store window selftest: the $(1) mutant passes"; exit 1; \
	fi
	@grep -q 'STORE:' $(STORESIM)/$(1)/window.log && grep -q '^STORE FAIL' $(STORESIM)/$(1)/window.log \
	  || { tail -5 $(STORESIM)/$(1)/window.log; echo "store window selftest: the $(1) mutant fails, but not on a STORE: line"; exit 1; }
	@echo "store window selftest: the $(1) mutant fails $$(grep -c 'STORE:' $(STORESIM)/$(1)/window.log) checks, first: $$(grep -m1 'STORE:' $(STORESIM)/$(1)/window.log | sed 's/^.*STORE:/STORE:/' | cut -c1-170)"
endef

.PHONY: check-store-window store-window-selftest

check-store-window: $(WIDE_SRC)/applied
	@mkdir -p $(STORESIM)
	@$(SIM_FOUR_STATE) store_window_tb $(call store_window_files,$(WIDE_SRC)/rtl/top/pac_profile_store.sv) \
	  > $(STORESIM)/window.log 2>&1 && grep -q '^STORE PASS' $(STORESIM)/window.log \
	  && ! grep -q 'STORE:' $(STORESIM)/window.log \
	  || { grep -m5 'STORE:' $(STORESIM)/window.log; tail -3 $(STORESIM)/window.log; \
	       echo "store window: FAIL on the new store"; exit 1; }
	@grep '^STORE' $(STORESIM)/window.log

store-window-selftest: $(WIDE_SRC)/applied
	$(call store_window_mutant,arbiter)
	$(call store_window_mutant,half)

# ------------------------------------------------------------------------
# Dump beat spacing in the bench
# ------------------------------------------------------------------------

# Every run of the bench, with the spacing checker bound into each store,
# must pass and show beats at all four stores.
STORESIM_STORES := 4

.PHONY: check-dump-spacing dump-spacing-selftest

check-dump-spacing: $(WIDE_SRC)/applied
	@mkdir -p $(STORESIM)
	$(call bench_files,$(WIDE_SRC)/design.json,$(STORESIM)/bench.f)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(WIDE_SRC)/design.json > $(STORESIM)/runs.txt
	@failed=0; run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); log=$(STORESIM)/spacing_$$run.log; \
	  if $(SIM_FOUR_STATE) pac_top_tb -f $(STORESIM)/bench.f eco/wide/store_bind.sv $$plusargs +period_ns=0.8903 \
	       < /dev/null > $$log 2>&1 \
	     && grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && ! grep -q 'SPACING:' $$log \
	     && [ "$$(grep -c '^SPACING .*: [1-9][0-9]* beats, 0 faults$$' $$log)" -eq $(STORESIM_STORES) ]; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "dump spacing: run $$run ($$plusargs) $$result, beats $$(grep '^SPACING ' $$log | awk '{print $$3}' | paste -sd' ' -)"; \
	  [ $$result = pass ] || grep -m3 -E 'SPACING|BENCH FAIL|^ERROR|FATAL' $$log; \
	done < $(STORESIM)/runs.txt; \
	[ $$run -gt 0 ] || { echo "dump spacing: FAIL, design.json lists no run"; exit 1; }; \
	[ $$failed -eq 0 ] || { echo "dump spacing: FAIL in $$failed of $$run runs"; exit 1; }; \
	echo "dump spacing: $$run runs pass, no store took beats on two consecutive edges"

# A dump reader that issues a read every cycle must fail the checker at
# every store on the limits run, which the bench itself passes with it.
STORESIM_DENSE := $(STORESIM)/dense

dump-spacing-selftest: $(WIDE_SRC)/applied
	@rm -rf $(STORESIM_DENSE) && mkdir -p $(STORESIM_DENSE)
	sed 's/^\( *spacing <= \)issue;$$/\11'"'"'b0;/' $(WIDE_SRC)/rtl/slice/pac_dump_reader.sv \
	  > $(STORESIM_DENSE)/pac_dump_reader.sv
	@! cmp -s $(WIDE_SRC)/rtl/slice/pac_dump_reader.sv $(STORESIM_DENSE)/pac_dump_reader.sv \
	  || { echo "dump spacing selftest: the sed changed nothing"; exit 1; }
	$(call bench_files,$(WIDE_SRC)/design.json,$(STORESIM_DENSE)/bench_new.f)
	sed 's#^.*/rtl/slice/pac_dump_reader.sv$$#$(STORESIM_DENSE)/pac_dump_reader.sv#' $(STORESIM_DENSE)/bench_new.f \
	  > $(STORESIM_DENSE)/bench.f
	@grep -qx '$(STORESIM_DENSE)/pac_dump_reader.sv' $(STORESIM_DENSE)/bench.f \
	  || { echo "dump spacing selftest: the file list does not take the mutant"; exit 1; }
	@if $(SIM_FOUR_STATE) pac_top_tb -f $(STORESIM_DENSE)/bench.f eco/wide/store_bind.sv +test=limits +seed=1 \
	    +period_ns=0.8903 > $(STORESIM_DENSE)/limits.log 2>&1; then \
	  grep '^SPACING' $(STORESIM_DENSE)/limits.log; echo "dump spacing selftest: the dense dump reader passes"; exit 1; \
	fi
	@[ "$$(grep -c '^SPACING .*: [1-9][0-9]* beats, [1-9][0-9]* faults$$' $(STORESIM_DENSE)/limits.log)" -eq $(STORESIM_STORES) ] \
	  && grep -q 'SPACING: .* two consecutive edges' $(STORESIM_DENSE)/limits.log \
	  || { tail -5 $(STORESIM_DENSE)/limits.log; echo "dump spacing selftest: the dense dump reader does not fail at every store"; exit 1; }
	@grep '^SPACING' $(STORESIM_DENSE)/limits.log | sed 's/^/dump spacing selftest: /'
	@echo "dump spacing selftest: first: $$(grep -m1 'SPACING:' $(STORESIM_DENSE)/limits.log | sed 's/^.*SPACING:/SPACING:/'); the bench alone: $$(grep -m1 -E 'BENCH (PASS|FAIL)' $(STORESIM_DENSE)/limits.log)"
