# ------------------------------------------------------------------------
# spare.mk
# Release 1.3 base: the compact top with spare cells
# ------------------------------------------------------------------------

SPARE := $(BUILD)/pac_top_spare

.PHONY: synth-spare place-spare route-spare gds-spare signoff-run-spare check-spares spare-selftest

synth-spare: $(SPARE)/synth.v
route-spare: $(SPARE)/eco.odb
gds-spare: $(SPARE)/final.gds
signoff-run-spare: signoff-run-pac_top_spare

place-spare: $(SPARE)/detail_place.odb
	$(MAKE) --no-print-directory check-floorplan-pac_top_spare
	$(MAKE) --no-print-directory check-spares

# ------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------

# Release 1.2's top and settings, with the spare plan and its global
# routing over them. Spares are created after global placement, so
# that the spare flops join the scan chains.
pac_top_spare_MODULE        := pac_top
pac_top_spare_SETTINGS      := flow/pac_top.tcl flow/pac_top_compact.tcl flow/pac_top_spare.tcl
pac_top_spare_RTL           := $(pac_top_floor_RTL)
pac_top_spare_SDC           := $(pac_top_SDC)
pac_top_spare_LAYOUT_SDC    := flow/pac_top_flow.sdc
pac_top_spare_BLACKBOX      := $(pac_top_BLACKBOX)
pac_top_spare_MACROS        := $(pac_top_MACROS)
pac_top_spare_LEFS          := $(pac_top_LEFS)
pac_top_spare_LIBS          := $(pac_top_LIBS)
pac_top_spare_FAST_LIBS     := $(pac_top_FAST_LIBS)
pac_top_spare_BLOCK_LATENCY := $(pac_top_BLOCK_LATENCY)
pac_top_spare_GDS           := $(pac_top_GDS)
pac_top_spare_GDS_EMPTY     := $(pac_top_GDS_EMPTY)
pac_top_spare_RESOLUTION    := $(pac_top_RESOLUTION)
pac_top_spare_ROUTED_RESOLUTION := $(pac_top_ROUTED_RESOLUTION)

spares_GROUPS               := spares scan_swap
spares_FILES                 =
spares_BEFORE               := global_place
pac_top_spare_scan_stitch_BEFORE := spares

$(eval $(call synthesis_rules,pac_top_spare))
$(SPARE)/synth.stamp: $(FLOOR_SRC)/applied
$(SPARE)/synth.v: export SYNTH_TOP = pac_top

$(foreach stage,$(STAGES) spares,$(eval $(call stage_rules,pac_top_spare,$(stage))))

$(SPARE)/floorplan.stamp: | $(SLICE_VIEWS)

$(SPARE)/final.gds: $(BUILD)/pac_slice/final.gds

# ------------------------------------------------------------------------
# Spare check
# ------------------------------------------------------------------------

SPARE_CHECK = $(PYTHON) flow/check_spares.py --settings $(pac_top_spare_SETTINGS) --lefs $(pac_top_spare_LEFS)

check-spares: $(SPARE)/detail_place.odb
	$(SPARE_CHECK) --def $(SPARE)/detail_place.def

# ------------------------------------------------------------------------
# Spare check on bad inputs
# ------------------------------------------------------------------------

# The spare check passes on the layout, and is then seen to fail on each
# of these: grid cluster x03y0 taken out with its nets (the DEF's counts
# lowered to match), a spare gate output on a functional net, a spare
# input taken off its tie net, a spare moved 20 um from its cluster, a
# plan line that cannot be read, a plan with an unbalanced brace, a
# missing DEF and a used spare that the layout does not hold.
SPARE_SELFTEST := $(SPARE)/selftest


# $(call spare_fails,CASE,OPTIONS,TARGET): the check must fail, and on
# the target named
define spare_fails
	@if $(SPARE_CHECK) $(2) > $(SPARE_SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed a bad input"; exit 1; \
	elif ! grep -q 'MISS.*$(3)' $(SPARE_SELFTEST)/$(1).log; then \
	  echo "selftest: $(1) failed, but not on '$(3)'"; exit 1; \
	else \
	  echo "selftest: $(1) fails: $$(grep -m1 'MISS.*$(3)' $(SPARE_SELFTEST)/$(1).log | cut -c1-140)"; \
	fi
endef

spare-selftest: $(SPARE)/detail_place.odb
	rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	$(SPARE_CHECK) --def $(SPARE)/detail_place.def > $(SPARE_SELFTEST)/good.log
	awk -v gone=spare_x03y0_ ' \
	  NR == FNR { if ($$1 == "COMPONENTS" || $$1 == "NETS") part = $$1; \
	              else if ($$1 == "-" && index($$2, gone) == 1) dropped[part]++; next } \
	  ($$1 == "COMPONENTS" || $$1 == "NETS") && $$3 == ";" { $$2 -= dropped[$$1] } \
	  $$1 == "-" && index($$2, gone) == 1 { skip = 1 } \
	  skip { if ($$NF == ";") skip = 0; next } \
	  { gsub("\\( " gone "[^ ]* [^ ]* \\) ?", ""); print }' \
	  $(SPARE)/detail_place.def $(SPARE)/detail_place.def > $(SPARE_SELFTEST)/missing.def
	awk '$$1 == "NETS" { nets = 1 } \
	  nets && !done && $$1 == "-" && $$2 !~ /^spare_/ && / QN \)/ { $$2 = $$2 " ( spare_x03y0_nand2_0 Y )"; done = 1 } \
	  { print }' $(SPARE)/detail_place.def > $(SPARE_SELFTEST)/loaded.def
	sed 's/ ( spare_x03y0_nand2_0 A )//' $(SPARE)/detail_place.def > $(SPARE_SELFTEST)/untied.def
	awk '$$2 == "spare_x03y0_inv_0" { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 20000; break } } { print }' \
	  $(SPARE)/detail_place.def > $(SPARE_SELFTEST)/moved.def
	sed 's/{nand2 2}/{nand2 two}/' flow/pac_top_spare.tcl > $(SPARE_SELFTEST)/unreadable.tcl
	sed 's/^\(set spares(grid_y) *{[^}]*\)}/\1/' flow/pac_top_spare.tcl > $(SPARE_SELFTEST)/unbalanced.tcl
	echo spare_x99y9_nand2_0 > $(SPARE_SELFTEST)/used.txt
	$(call spare_fails,cluster_missing,--def $(SPARE_SELFTEST)/missing.def,cluster x03y0: 0 of 20)
	$(call spare_fails,output_loaded,--def $(SPARE_SELFTEST)/loaded.def,outputs open)
	$(call spare_fails,input_untied,--def $(SPARE_SELFTEST)/untied.def,inputs and flop D pins)
	$(call spare_fails,spare_moved,--def $(SPARE_SELFTEST)/moved.def,cluster x03y0 at)
	$(call spare_fails,plan_unreadable,--def $(SPARE)/detail_place.def \
	  --settings flow/pac_top.tcl flow/pac_top_compact.tcl $(SPARE_SELFTEST)/unreadable.tcl,plan readable)
	$(call spare_fails,plan_unbalanced,--def $(SPARE)/detail_place.def \
	  --settings flow/pac_top.tcl flow/pac_top_compact.tcl $(SPARE_SELFTEST)/unbalanced.tcl,setting parsed)
	$(call spare_fails,def_missing,--def $(SPARE_SELFTEST)/none.def,files present)
	$(call spare_fails,used_unknown,--def $(SPARE)/detail_place.def --used $(SPARE_SELFTEST)/used.txt,used spares)

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

signoff-run-pac_top_spare: $(SPARE)/final.gds $(SLICE_VIEWS) $(FLOOR_SRC)/applied

pictures: $(IMAGES)/pac_top_spare_placed.png $(IMAGES)/pac_top_spare_routed.png $(IMAGES)/pac_top_spare_spares.png

# The strip with the spares highlighted
$(IMAGES)/pac_top_spare_spares.png: $(SPARE)/eco.odb eco/floor/picture.tcl
	@mkdir -p $(IMAGES)
	awk '$$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' $(SPARE)/eco.def > $(SPARE)/spares.names
	FLOW_LEFS="$(pac_top_LEFS)" FLOW_DEF=$(SPARE)/eco.def FLOOR_ADDED=$(SPARE)/spares.names \
	  FLOW_RESOLUTION=0.12 FLOOR_AREA="0 0 309.42 46" FLOW_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/floor/picture.tcl \
	  > $(SPARE)/picture.log 2>&1 || { tail -5 $(SPARE)/picture.log; exit 1; }
