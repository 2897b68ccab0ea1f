# ------------------------------------------------------------------------
# store.mk
# Formal proof of the release 1.6 profile store
# ------------------------------------------------------------------------

STORE_SRC      := $(BUILD)/pac_top_wide/src
STORE_PROOF    := $(BUILD)/pac_top_wide/store
STORE_SELFTEST := $(BUILD)/pac_top_wide/store_selftest
STORE_INPUTS    = eco/wide/store_check.sv eco/wide/store_check.sby \
                  $(STORE_SRC)/rtl/common/profile_ram.sv $(STORE_SRC)/rtl/common/clock_gate.sv \
                  $(STORE_SRC)/tb/models/ICGx1_ASAP7_75t_L.v $(STORE_SRC)/tb/models/fakeram7_128x64.v
SBY            ?= sby

.PHONY: check-store-property store-property-selftest

# ------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------

# $(call store_proof,FOLDER) proves FOLDER/pac_profile_store.sv and leaves
# sby.log, sby.rc and each property's last status in status.csv there
define store_proof
cp $(STORE_INPUTS) $(1)/
cd $(1) && { timeout 1200 $(SBY) -f -d run store_check.sby > sby.log 2>&1; echo $$? > sby.rc; }
cd $(1) && { $(SBY) run --statusfmt csv > status.csv 2>&1 || true; }
endef

# Every assertion must be proved by induction; a bounded pass, an unknown
# result, a timeout or an error fails. The lemmas are the *_held ones.
check-store-property: $(STORE_SRC)/applied
	rm -rf $(STORE_PROOF) && mkdir -p $(STORE_PROOF)
	cp $(STORE_SRC)/rtl/top/pac_profile_store.sv $(STORE_PROOF)/
	$(call store_proof,$(STORE_PROOF))
	@cd $(STORE_PROOF) && rows=$$(grep -c ',ASSERT,' status.csv); proved=$$(grep -c ',ASSERT,PASS,' status.csv); \
	  lemmas=$$(grep ',ASSERT,PASS,' status.csv | grep -c '_held,'); \
	  seconds=$$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\)).*/\1/p' sby.log); \
	  if [ "$$(cat sby.rc)" = 0 ] && [ "$$(cut -d' ' -f1 run/status)" = PASS ] \
	     && grep -q 'successful proof by k-induction' sby.log && [ "$$rows" -gt 0 ] && [ "$$proved" = "$$rows" ]; then \
	    echo "store: PASS, $$((proved - lemmas)) properties and $$lemmas lemmas proved by k-induction in $$seconds s"; \
	  else \
	    grep 'summary\|DONE\|ERROR' sby.log | tail -8; \
	    echo "store: FAIL, $$proved of $$rows assertions passed, status $$(cat run/status 2>/dev/null || echo missing)," \
	      "$$(grep -q 'successful proof by k-induction' sby.log && echo proved || echo 'no proof') by induction"; \
	    exit 1; \
	  fi

# ------------------------------------------------------------------------
# Selftest
# ------------------------------------------------------------------------

# A store whose read takes the other half of the word must fail with a
# trace from reset on a data property, and not on an error or a lemma.
store-property-selftest: $(STORE_SRC)/applied
	rm -rf $(STORE_SELFTEST) && mkdir -p $(STORE_SELFTEST)
	sed 's/read_data <= macro_half ? macro_data\[45:23\] : macro_data\[22:0\];/read_data <= macro_half ? macro_data[22:0] : macro_data[45:23];/' \
	  $(STORE_SRC)/rtl/top/pac_profile_store.sv > $(STORE_SELFTEST)/pac_profile_store.sv
	@! cmp -s $(STORE_SRC)/rtl/top/pac_profile_store.sv $(STORE_SELFTEST)/pac_profile_store.sv \
	  || { echo "store selftest: FAIL, the half select was not found"; exit 1; }
	$(call store_proof,$(STORE_SELFTEST))
	@cd $(STORE_SELFTEST) && failed=$$(grep ',ASSERT,FAIL,' status.csv | cut -d, -f5 | sed 's/^store_check\.//' | paste -sd' ' -); \
	  data=$$(grep -E '^[^,]*,[^,]*,[^,]*,[^,]*,store_check\.(cfar|window)_data,.*,ASSERT,FAIL,run/engine_0/trace\.vcd,' status.csv | head -1); \
	  if [ "$$(cat sby.rc)" = 2 ] && [ "$$(cut -d' ' -f1 run/status)" = FAIL ] && [ -n "$$data" ] \
	     && grep -q 'BMC failed!' sby.log && ! grep -q 'ERROR' sby.log; then \
	    echo "store selftest: PASS, the proof fails on $$failed at step $$(echo "$$data" | cut -d, -f10) with the halves swapped"; \
	  else \
	    grep 'summary\|DONE\|ERROR' sby.log | tail -8; \
	    echo "store selftest: FAIL, the changed store gave status $$(cat run/status 2>/dev/null || echo missing), failed: $${failed:-none}"; \
	    exit 1; \
	  fi
