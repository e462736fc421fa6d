include tb/bench.mk
include flow/flow.mk
include signoff.mk
include flow/handoff.mk
include eco/eco.mk
include eco/metal.mk
include eco/metal_map.mk
include flow/metal.mk
include tests/gating/gating.mk

.DEFAULT_GOAL := place

SIGNOFF_CONFIG := signoff/rangpur_pfb.toml
SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage

.PHONY: ci early check-floorplan check-floorplan-bad

# CHECKS
early: $(FLOW_OUT)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/4_place.odb

check-floorplan: $(FLOW_OUT)/4_place.odb
	CHECK_DB=$(FLOW_OUT)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# A placed database with a rotated macro, a pin on the wrong edge, a cell
# in a halo, the register file's spare cells removed and a correlator spare
# group moved into the FFT must fail the floorplan check.
check-floorplan-bad: $(FLOW_OUT)/4_place.odb
	@mkdir -p $(FLOW_OUT)/tests
	CHECK_DB=$(FLOW_OUT)/4_place.odb BAD_DB=$(FLOW_OUT)/tests/floorplan_bad.odb \
	  $(OPENROAD) tests/cases/floorplan_bad.tcl > $(FLOW_OUT)/tests/floorplan_bad.log
	@if CHECK_DB=$(FLOW_OUT)/tests/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_OUT)/tests/check_bad.log; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for item in macro_orientation pin_sides keep_outs spares; do \
	  grep -q "^FAIL $$item" $(FLOW_OUT)/tests/check_bad.log || { echo "check_floorplan missed $$item"; exit 1; }; \
	done
	@grep -q "^FAIL spares .*csr region holds 0" $(FLOW_OUT)/tests/check_bad.log || { echo "check_floorplan missed the removed spare cells"; exit 1; }
	@grep -q "^FAIL spares .*spare_corr_0 .*outside the corr region" $(FLOW_OUT)/tests/check_bad.log || { echo "check_floorplan missed the moved spare group"; exit 1; }
	@echo "check_floorplan fails the bad floorplan on macro_orientation, pin_sides, keep_outs and spares"

# Proofs about the surviving mutants (runs/mutants.rst). One check, ECO
# mutant 13 over every cycle, fails and stands as a listed miss.
FORMAL_BUILD ?= build/formal

.PHONY: formal-mutants
formal-mutants:
	BUILD_DIR=$(abspath $(FORMAL_BUILD)) sh tests/formal/prove_mutants.sh

# The picture of the final database in runs/, cells coloured by unit
.PHONY: layout-picture
layout-picture: $(FLOW_OUT)/8_final.odb
	BOXES_DB=$< BOXES_OUT=$(FLOW_OUT)/reports/8_final_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl > $(FLOW_OUT)/logs/8_final_boxes.log
	klayout -zz -r flow/picture.py -rd boxes=$(FLOW_OUT)/reports/8_final_boxes.txt -rd image=runs/$(DESIGN)_final.png

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := ci-signoff gate-check gate-check-bad check-ties-bad place early check-floorplan check-floorplan-bad eco-ci-signoff eco-early \
            metal-ci-signoff

ECO_SIGNOFF_CONFIG := signoff/rangpur_pfb_eco.toml
ECO_SIGNOFF_ONLY ?= lock,design,bench,mutants

.PHONY: ci-signoff eco-ci-signoff eco-early
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_ONLY)

# The ECO level is judged on its patched copy and its synthesized netlist.
eco-ci-signoff: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(ECO_SIGNOFF_ONLY)

eco-early: eco-synth
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(ECO_OUT)/1_synth.v

# The metal-only level is judged on its own patched copy.
METAL_SIGNOFF_CONFIG := signoff/rangpur_pfb_metal.toml
METAL_SIGNOFF_ONLY ?= lock,design,bench,mutants

.PHONY: metal-ci-signoff
metal-ci-signoff: metal-src
	signoff run $(METAL_SIGNOFF_CONFIG) --only $(METAL_SIGNOFF_ONLY)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
