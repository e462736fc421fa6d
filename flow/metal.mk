METAL_OUT ?= build/rangpur_pfb_metal
METAL_START ?= $(ECO_OUT)/8_final.odb
METAL_PATCH ?= $(METAL_OUT)/metal_patch.json
METAL_THREADS := 4
METAL_OPENROAD := openroad -no_init -threads $(METAL_THREADS) -exit

.PHONY: metal-layout metal-views metal-signoff metal-handoff

# METAL-ONLY LAYOUT
# The ECO revision's final database is made first, by its own rules, and
# the layout stage then patches and routes it.
metal-layout:
	@$(MAKE) --no-print-directory final FLOW_OUT=$(ECO_OUT) FINAL_FROM=7_eco
	@$(MAKE) --no-print-directory metal-views

metal-views: $(METAL_OUT)/8_final.odb $(METAL_OUT)/8_final.gds

# Three sessions: the patch, the route of the changed nets in a scratch
# session read from DEF, and the splice with its checks. Arguments: steps,
# start, patch, output folder and further settings.
define metal_steps
mkdir -p $(4)/logs $(4)/reports; \
for step in $(1); do \
  METAL_STEP=$$step METAL_START=$(2) METAL_PATCH=$(3) METAL_THREADS=$(METAL_THREADS) FLOW_OUT=$(4) $(5) \
    $(METAL_OPENROAD) flow/metal.tcl > $(4)/logs/metal_$$step.log 2>&1 \
    || { tail -5 $(4)/logs/metal_$$step.log; echo "metal $$step failed, see $(4)/logs/metal_$$step.log"; exit 1; }; \
done
endef

$(METAL_OUT)/hash/metal: $(METAL_PATCH) $(METAL_START) FORCE
	$(call content_hash,$(STAGE_TCL) flow/metal.tcl flow/shapes.tcl constraints/rangpur_pfb.func.sdc $(METAL_PATCH) $(METAL_START),$(METAL_THREADS))

$(METAL_OUT)/8_final.odb $(METAL_OUT)/8_final.def $(METAL_OUT)/8_final.v &: $(METAL_OUT)/hash/metal
	@start=$$(date +%s); ( $(call metal_steps,patch route finish,$(METAL_START),$(METAL_PATCH),$(METAL_OUT),) ) || exit 1; \
	echo "metal $$(( $$(date +%s) - start )) s" | tee -a $(METAL_OUT)/reports/times.txt
	@grep -E '^(PASS|FAIL|masks|nets|spare)' $(METAL_OUT)/reports/metal.txt

$(METAL_OUT)/hash/8_gds: $(METAL_OUT)/8_final.def FORCE
	$(call content_hash,flow/gds.py scripts/check_topmetal2.py $(METAL_OUT)/8_final.def,)

$(METAL_OUT)/8_final.gds: $(METAL_OUT)/hash/8_gds
	klayout -zz -r flow/gds.py -rd def_file=$(METAL_OUT)/8_final.def -rd gds_file=$@ \
	  -rd top=$(DESIGN) > $(METAL_OUT)/logs/8_gds.log 2>&1 || { tail -5 $(METAL_OUT)/logs/8_gds.log; exit 1; }
	python3 scripts/check_topmetal2.py $@ --top $(DESIGN)

# SELF-TESTS
# Each check of the stage must fail on a bad input made from its start: a
# patch whose two nets run 1.8 mm, routed with Metal4 allowed (layers), within
# the plan (electrical) and with the router stopped after its first pass
# (router); the final wiring with one via taken out (connected); and a start
# with one cell moved and one other net's wire removed (cells, held_wires).
METAL_LAYOUT_TESTS := $(METAL_OUT)/layout_tests
METAL_LAYOUT_BAD := $(METAL_LAYOUT_TESTS)/inputs
METAL_SELF_TESTS := metal-bad-layers metal-bad-electrical metal-bad-router metal-bad-connected metal-bad-cells

.PHONY: metal-self-tests $(METAL_SELF_TESTS)

metal-self-tests:
	@failed=0; for test in $(METAL_SELF_TESTS); do \
	  $(MAKE) --no-print-directory $$test || failed=$$((failed + 1)); \
	done; echo "metal-self-tests: $$failed of $(words $(METAL_SELF_TESTS)) failed"; [ $$failed -eq 0 ]

$(METAL_LAYOUT_BAD)/far_patch.json $(METAL_LAYOUT_BAD)/moved_start.odb &: $(METAL_START) $(METAL_OUT)/8_final.odb
	@mkdir -p $(METAL_LAYOUT_BAD)
	METAL_START=$(METAL_START) METAL_NETS=$(METAL_OUT)/metal_nets.txt BAD_OUT=$(METAL_LAYOUT_BAD) \
	  $(METAL_OPENROAD) tests/cases/metal_bad_inputs.tcl > $(METAL_LAYOUT_BAD)/inputs.log 2>&1 || { tail -5 $(METAL_LAYOUT_BAD)/inputs.log; exit 1; }

# Arguments: test name, steps, start, settings, and the checks that must fail
define metal_layout_bad
	@rm -rf $(METAL_LAYOUT_TESTS)/$(1); mkdir -p $(METAL_LAYOUT_TESTS)/$(1)/reports
	@if [ "$(2)" = finish ]; then \
	  cp $(METAL_OUT)/metal_patched.def $(METAL_OUT)/metal_routed.def $(METAL_OUT)/metal_nets.txt $(METAL_OUT)/metal_branches.txt \
	    $(METAL_OUT)/metal_dont_touch.txt $(METAL_LAYOUT_TESTS)/$(1); \
	  cp $(METAL_OUT)/reports/metal.txt $(METAL_LAYOUT_TESTS)/$(1)/reports; \
	fi
	@$(6)
	@if ( $(call metal_steps,$(2),$(3),$(if $(findstring far,$(4)),$(METAL_LAYOUT_BAD)/far_patch.json,$(METAL_PATCH)),$(METAL_LAYOUT_TESTS)/$(1),$(filter-out far,$(4))) ) \
	    > $(METAL_LAYOUT_TESTS)/$(1)/run.log 2>&1; then \
	  echo "$(1): the metal-only layout passed a bad input"; exit 1; fi
	@for check in $(5); do \
	  grep -q "^FAIL $$check" $(METAL_LAYOUT_TESTS)/$(1)/reports/metal.txt \
	    || { echo "$(1): the $$check check did not fail"; tail -3 $(METAL_LAYOUT_TESTS)/$(1)/run.log; exit 1; }; \
	done
	@echo "$(1): $$(grep '^FAIL' $(METAL_LAYOUT_TESTS)/$(1)/reports/metal.txt | cut -c1-160 | paste -sd ';')"
endef

metal-bad-layers: $(METAL_LAYOUT_BAD)/far_patch.json
	$(call metal_layout_bad,layers,patch route finish,$(METAL_START),far METAL_TOP_LAYER=Metal4,layers antennas)

metal-bad-electrical: $(METAL_LAYOUT_BAD)/far_patch.json
	$(call metal_layout_bad,electrical,patch route finish,$(METAL_START),far,electrical)

metal-bad-router: $(METAL_LAYOUT_BAD)/far_patch.json
	$(call metal_layout_bad,router,patch route finish,$(METAL_START),far METAL_ROUTE_ITERATIONS=1,router)

metal-bad-connected: $(METAL_OUT)/8_final.odb
	$(call metal_layout_bad,connected,finish,$(METAL_START),,connected,awk '/^NETS/ { nets = 1 } nets && !done && /NEW Metal1 .* Via1_/ { done = 1; next } { print }' $(METAL_OUT)/metal_routed.def > $(METAL_LAYOUT_TESTS)/connected/metal_routed.def)

metal-bad-cells: $(METAL_LAYOUT_BAD)/moved_start.odb
	$(call metal_layout_bad,cells,finish,$(METAL_LAYOUT_BAD)/moved_start.odb,,cells held_wires)

# SCAN CHAINS
# The spare flops are in the chains from the base on, so the chains keep
# the ECO revision's lengths.
$(METAL_OUT)/5_1_scan_chains.txt: $(ECO_OUT)/5_1_scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# SIGN-OFF
# The metal-only level runs the ECO level's steps on its own folder. Its
# layout stage has already held every cell, fill cell and wire outside the
# changed nets, and the sign-off's frozen check compares the base layers.
metal-signoff:
	@$(MAKE) --no-print-directory final FLOW_OUT=$(ECO_OUT) FINAL_FROM=7_eco
	ECO_LEVEL=1 $(MAKE) --no-print-directory signoff-level FLOW_OUT=$(METAL_OUT) FINAL_FROM=metal \
	  RTL_DESIGN=$(METAL_SRC)/design.json SIGNOFF_CONFIG=$(METAL_SIGNOFF_CONFIG) SIGNOFF_LOG=build/signoff-run-metal.log

# HAND-OFF
metal-handoff:
	@$(MAKE) --no-print-directory final FLOW_OUT=$(ECO_OUT) FINAL_FROM=7_eco
	$(MAKE) --no-print-directory handoff-level FLOW_OUT=$(METAL_OUT) FINAL_FROM=metal
