# HAND-OFF VIEWS
HANDOFF_DIR      := $(FLOW_OUT)/handoff
HANDOFF_THREADS  ?= 4
HANDOFF_OPENROAD := openroad -no_init -threads $(HANDOFF_THREADS) -exit

HANDOFF_LAYOUT := $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
                  $(HANDOFF_DIR)/$(DESIGN)_slow.spef $(HANDOFF_DIR)/$(DESIGN)_typ.spef $(HANDOFF_DIR)/$(DESIGN)_fast.spef
HANDOFF_VIEWS  := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_LAYOUT) \
                  $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_DIR)/$(DESIGN)_typ.lib $(HANDOFF_DIR)/$(DESIGN)_fast.lib \
                  $(HANDOFF_DIR)/$(DESIGN).func.sdc $(HANDOFF_DIR)/$(DESIGN).shift.sdc

.PHONY: handoff handoff-level handoff-check handoff-bad

# All three revisions: the base, the ECO and the metal-only revision.
handoff:
	@$(MAKE) --no-print-directory handoff-level
	@$(MAKE) --no-print-directory eco-handoff
	@$(MAKE) --no-print-directory metal-handoff

handoff-level: $(HANDOFF_VIEWS)
	@$(call check_views,$(HANDOFF_DIR))

handoff-check:
	@$(call check_views,$(HANDOFF_DIR))

$(FLOW_OUT)/hash/handoff: $(FLOW_OUT)/8_final.odb FORCE
	$(call content_hash,$(STAGE_TCL) flow/handoff.tcl constraints/$(DESIGN).func.sdc \
	  constraints/$(DESIGN).shift.sdc $(FLOW_OUT)/8_final.odb,$(HANDOFF_THREADS))

$(HANDOFF_DIR)/$(DESIGN).gds: $(FLOW_OUT)/8_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(FLOW_OUT)/hash/handoff
	$(call timed,HANDOFF_STEP=views $(HANDOFF_OPENROAD) flow/handoff.tcl > $(FLOW_OUT)/logs/handoff_views.log 2>&1,handoff_views)

$(HANDOFF_DIR)/$(DESIGN).%.sdc: $(FLOW_OUT)/hash/handoff $(HANDOFF_DIR)/$(DESIGN)_slow.spef $(HANDOFF_DIR)/$(DESIGN)_fast.spef
	$(call timed,HANDOFF_STEP=constraints HANDOFF_MODE=$* $(HANDOFF_OPENROAD) flow/handoff.tcl > $(FLOW_OUT)/logs/handoff_$*.log 2>&1,handoff_$*)

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DIR)/$(DESIGN).func.sdc
	$(call timed,HANDOFF_STEP=model HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff.tcl > $(FLOW_OUT)/logs/handoff_$*_model.log 2>&1,handoff_$*_model)

# CHECK
# Every view must exist, hold data and name the block's top cell. The LEF
# must carry VDD and VSS as pins on TopMetal1, the netlist no fill and the
# constraints both clocks propagated.
define check_views
	failed=0; \
	fail() { echo "FAIL $$1"; failed=1; }; \
	for view in $(notdir $(HANDOFF_VIEWS)); do \
	  [ -s $(1)/$$view ] || fail "$$view is missing or empty"; \
	done; \
	named() { [ ! -s $(1)/$$1 ] || grep -Eq "$$2" $(1)/$$1 || fail "$$1 does not name $(DESIGN)"; }; \
	named $(DESIGN).lef '^MACRO $(DESIGN)$$'; \
	named $(DESIGN).v '^module $(DESIGN) '; \
	named $(DESIGN)_slow.spef '^\*DESIGN "$(DESIGN)"'; \
	named $(DESIGN)_fast.spef '^\*DESIGN "$(DESIGN)"'; \
	named $(DESIGN)_slow.lib '^ *cell \("$(DESIGN)"\)'; \
	named $(DESIGN)_typ.lib '^ *cell \("$(DESIGN)"\)'; \
	named $(DESIGN)_typ.spef '^\*DESIGN "$(DESIGN)"'; \
	named $(DESIGN)_fast.lib '^ *cell \("$(DESIGN)"\)'; \
	named $(DESIGN).func.sdc '^current_design $(DESIGN)$$'; \
	named $(DESIGN).shift.sdc '^current_design $(DESIGN)$$'; \
	[ ! -s $(1)/$(DESIGN).gds ] || python3 -c 'import sys, klayout.db as db; layout = db.Layout(); \
	  layout.read(sys.argv[1]); sys.exit([cell.name for cell in layout.top_cells()] != [sys.argv[2]])' \
	  $(1)/$(DESIGN).gds $(DESIGN) || fail "$(DESIGN).gds does not have $(DESIGN) as its only top cell"; \
	for supply in VDD:POWER VSS:GROUND; do \
	  awk -v net=$${supply%%:*} -v use=$${supply##*:} '$$0 == "  PIN " net { inside = 1 } \
	    inside && $$0 ~ "USE " use " ;" { found_use = 1 } inside && /LAYER TopMetal1 ;/ { found_layer = 1 } \
	    $$0 == "  END " net { inside = 0 } END { exit !(found_use && found_layer) }' $(1)/$(DESIGN).lef 2>/dev/null \
	    || fail "$(DESIGN).lef has no $${supply%%:*} pin on TopMetal1"; \
	done; \
	! grep -q sg13g2_fill $(1)/$(DESIGN).v 2>/dev/null || fail "$(DESIGN).v contains fill cells"; \
	for mode in func shift; do for clock in clk reg_clk; do \
	  grep -qF "set_propagated_clock [get_clocks {$$clock}]" $(1)/$(DESIGN).$$mode.sdc 2>/dev/null \
	    || fail "$(DESIGN).$$mode.sdc does not propagate $$clock"; \
	done; done; \
	[ $$failed -eq 0 ] && echo "hand-off views in $(1): $(words $(HANDOFF_VIEWS)) present and named $(DESIGN)"
endef

# A copy of the views without the fast model and with the LEF's macro
# renamed must fail the check on both.
handoff-bad: $(HANDOFF_VIEWS)
	@rm -rf $(FLOW_OUT)/tests/handoff_bad
	@mkdir -p $(FLOW_OUT)/tests/handoff_bad
	@for view in $(abspath $(HANDOFF_VIEWS)); do ln -s $$view $(FLOW_OUT)/tests/handoff_bad/; done
	@rm $(FLOW_OUT)/tests/handoff_bad/$(DESIGN)_fast.lib $(FLOW_OUT)/tests/handoff_bad/$(DESIGN).lef
	@sed 's/^MACRO $(DESIGN)$$/MACRO $(DESIGN)_old/' $(HANDOFF_DIR)/$(DESIGN).lef > $(FLOW_OUT)/tests/handoff_bad/$(DESIGN).lef
	@if ( $(call check_views,$(FLOW_OUT)/tests/handoff_bad) ) > $(FLOW_OUT)/tests/handoff_bad.log 2>&1; then \
	  echo "the hand-off check passed views with a missing model and a renamed LEF"; exit 1; fi
	@grep -q "^FAIL $(DESIGN)_fast.lib is missing" $(FLOW_OUT)/tests/handoff_bad.log \
	  || { echo "the hand-off check missed the missing model"; exit 1; }
	@grep -q "^FAIL $(DESIGN).lef does not name" $(FLOW_OUT)/tests/handoff_bad.log \
	  || { echo "the hand-off check missed the renamed LEF"; exit 1; }
	@echo "the hand-off check fails views with a missing model and a renamed LEF"
