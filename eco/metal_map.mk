METAL_OUT ?= build/rangpur_pfb_metal
METAL_START ?= $(ECO_OUT)/8_final.odb
METAL_WORK := $(METAL_OUT)/map

.PHONY: metal-map metal-map-bad

metal-map: $(METAL_OUT)/metal_patch.json

# SPARE CELLS
# The mapping reads the spares and the cells' places from the ECO
# revision's final database, whose netlist must match them.
$(METAL_OUT)/hash/metal_spares: $(METAL_START) FORCE
	$(call content_hash,eco/metal_spares.tcl flow/shapes.tcl $(METAL_START),$(METAL_START))

$(METAL_OUT)/metal_spares.txt: $(METAL_OUT)/hash/metal_spares
	@mkdir -p $(METAL_OUT)/logs
	METAL_START=$(METAL_START) METAL_SPARES=$@ $(OPENROAD) eco/metal_spares.tcl > $(METAL_OUT)/logs/metal_spares.log 2>&1 \
	  || { tail -20 $(METAL_OUT)/logs/metal_spares.log; exit 1; }

# MAPPING
# The changed logic between the ECO revision's final netlist and the metal
# synthesis, mapped onto the free spares and their ties
$(METAL_OUT)/hash/metal_patch: $(METAL_OUT)/1_synth.v $(ECO_OUT)/8_final.v $(METAL_OUT)/metal_spares.txt FORCE
	$(call content_hash,eco/metal_map.py eco/metal_map.tcl eco/patch_netlist.py $(ECO_LIBERTY) \
	  $(METAL_OUT)/1_synth.v $(ECO_OUT)/8_final.v $(METAL_OUT)/metal_spares.txt,)

$(METAL_OUT)/metal_patch.json: $(METAL_OUT)/hash/metal_patch
	@mkdir -p $(METAL_OUT)/logs
	python3 eco/metal_map.py --base $(ECO_OUT)/8_final.v --metal $(METAL_OUT)/1_synth.v \
	  --spares $(METAL_OUT)/metal_spares.txt --liberty $(ECO_LIBERTY) --work $(METAL_WORK) --out $@.new \
	  > $(METAL_OUT)/logs/metal_patch.log 2>&1 || { tail -20 $(METAL_OUT)/logs/metal_patch.log; exit 1; }
	mv $@.new $@
	@grep '^spares used' $(METAL_OUT)/logs/metal_patch.log

# BAD INPUTS
# The mapping must stop on a start without spare flops, on one with a single
# spare of each gate kind, on one without spare inverters (where ABC leaves
# the inversions out and the proof of the mapping fails), on a new register
# that is a latch, on a listing without the spares' pin access and on one
# where no via reaches any spare's pin.
METAL_BAD := $(METAL_OUT)/tests

metal-map-bad: $(METAL_OUT)/metal_spares.txt $(METAL_OUT)/1_synth.v $(ECO_OUT)/8_final.v
	@mkdir -p $(METAL_BAD)
	awk '$$1 == "spare" && $$3 ~ /sdf/ { drop[$$2] = 1; next } $$1 == "access" && drop[$$2] { next } { print }' \
	  $(METAL_OUT)/metal_spares.txt > $(METAL_BAD)/no_flops.txt
	awk '$$1 == "spare" && $$3 !~ /sdf|tie/ && seen[$$3]++ { drop[$$2] = 1; next } $$1 == "access" && drop[$$2] { next } { print }' \
	  $(METAL_OUT)/metal_spares.txt > $(METAL_BAD)/one_each.txt
	awk '$$1 == "spare" && $$3 ~ /_inv_/ { drop[$$2] = 1; next } $$1 == "access" && drop[$$2] { next } { print }' \
	  $(METAL_OUT)/metal_spares.txt > $(METAL_BAD)/no_inverters.txt
	awk '$$1 != "access"' $(METAL_OUT)/metal_spares.txt > $(METAL_BAD)/no_access.txt
	awk '$$1 == "access" { $$4 = 0 } { print }' $(METAL_OUT)/metal_spares.txt > $(METAL_BAD)/all_blocked.txt
	awk '/sg13g2_dfrbpq_1 .u_csr.u_reg_side.flag_ignore_reg / { sub(/dfrbpq_1/, "dlhrq_1"); latch = 1 } \
	  latch && /[.]CLK[(]/ { sub(/[.]CLK[(]/, ".GATE("); latch = 0 } { print }' $(METAL_OUT)/1_synth.v > $(METAL_BAD)/latch.v
	grep -q 'sg13g2_dlhrq_1 .u_csr.u_reg_side.flag_ignore_reg' $(METAL_BAD)/latch.v
	@for case in "$(METAL_BAD)/no_flops.txt $(METAL_OUT)/1_synth.v no free spare flop" \
	    "$(METAL_BAD)/one_each.txt $(METAL_OUT)/1_synth.v runs out" \
	    "$(METAL_BAD)/no_inverters.txt $(METAL_OUT)/1_synth.v differs from the changed logic" \
	    "$(METAL_OUT)/metal_spares.txt $(METAL_BAD)/latch.v would add a cell" \
	    "$(METAL_BAD)/no_access.txt $(METAL_OUT)/1_synth.v lists no pin access" \
	    "$(METAL_BAD)/all_blocked.txt $(METAL_OUT)/1_synth.v no free spare flop"; do \
	  set -- $$case; spares=$$1; metal=$$2; shift 2; \
	  if python3 eco/metal_map.py --base $(ECO_OUT)/8_final.v --metal $$metal --spares $$spares \
	      --liberty $(ECO_LIBERTY) --work $(METAL_BAD)/work --out $(METAL_BAD)/patch.json > $(METAL_BAD)/log.txt 2>&1; then \
	    echo "metal_map passed a bad input ($$spares, $$metal)"; exit 1; fi; \
	  grep -q "$$*" $(METAL_BAD)/log.txt || { tail -5 $(METAL_BAD)/log.txt; echo "metal_map failed without '$$*'"; exit 1; }; \
	  echo "metal_map fails: $$(grep '^error' $(METAL_BAD)/log.txt)"; \
	done
