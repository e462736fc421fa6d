ECO_OUT ?= build/rangpur_pfb_eco
ECO_SRC ?= $(ECO_OUT)/src
ECO_BENCH_BUILD ?= $(abspath $(ECO_OUT))/bench

.PHONY: eco-src eco-synth eco-sim eco-unit

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_OUT)/1_synth.v

# PATCHED COPY
# The ECO changes stay in eco/ as patches on the frozen sources. They are
# applied in a fixed order to a copy, and design.json in the copy names the
# copied files by their path from the project's root. The sign-off command
# runs the bench from the project's root, so the copy's bench reads its cases
# by their full path.
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_PATCHES += $(filter-out $(ECO_PATCHES),$(sort $(wildcard eco/*.patch)))
ECO_BASE := design.json $(sort $(wildcard rtl/*.sv model/*.py tb/* tests/cases/*))

$(ECO_OUT)/hash/src: FORCE
	$(call content_hash,eco/eco.mk eco/copy_design.py $(ECO_BASE) $(ECO_PATCHES),$(abspath $(ECO_SRC)))

$(ECO_SRC)/design.json: $(ECO_OUT)/hash/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(filter-out design.json,$(ECO_BASE)) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -i 's#"tests/cases/", name#"$(abspath $(ECO_SRC))/tests/cases/", name#' $(ECO_SRC)/tb/rangpur_pfb_tb.sv
	grep -q '"$(abspath $(ECO_SRC))/tests/cases/", name' $(ECO_SRC)/tb/rangpur_pfb_tb.sv
	cd $(ECO_SRC) && python3 model/gen_cases.py flags > /dev/null
	python3 eco/copy_design.py design.json $(ECO_SRC) $@.new
	mv $@.new $@

# SYNTHESIS
# The base flow's script runs on the patched sources and writes into ECO_OUT.
ECO_RTL_BASE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(ECO_RTL_BASE))

$(ECO_OUT)/hash/1_synth $(ECO_OUT)/1_synth.v: FLOW_OUT := $(ECO_OUT)
$(ECO_OUT)/hash/1_synth $(ECO_OUT)/1_synth.v: RTL_FILES := $(ECO_RTL_FILES)

$(ECO_OUT)/hash/1_synth: $(ECO_SRC)/design.json FORCE
	$(call content_hash,flow/kit.tcl flow/synth.tcl flow/abc.script $(ECO_RTL_FILES),$(ECO_RTL_BASE) $(THREADS))

$(ECO_OUT)/1_synth.v: $(ECO_OUT)/hash/1_synth
	$(call timed,yosys -c flow/synth.tcl > $(ECO_OUT)/logs/1_synth.log 2>&1,1_synth)

# TESTBENCH
# The copy's bench runs inside the copy, so it reads the copy's test cases.
eco-sim: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk sim BENCH_BUILD=$(ECO_BENCH_BUILD)

include eco/compare.mk

eco-unit: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory -C tests/unit/eco ECO_SRC=$(abspath $(ECO_SRC))

# PHYSICAL ECO
# The patch comes from the base revision's final netlist and the ECO
# synthesis. The ECO stage applies it to the base's final database, and the
# base flow's finishing stages then run on the ECO folder. The finishing
# stage reads 7_2_repair.odb, so the ECO's database is copied to that name.
ECO_BASE_OUT ?= build/$(DESIGN)
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_CELL_LIMIT := 150

.PHONY: eco-patch eco-layout eco-count eco-count-bad eco-electrical-bad eco-signoff eco-handoff

eco-patch: $(ECO_OUT)/eco_patch.json
eco-layout: $(ECO_OUT)/7_eco.odb

$(ECO_OUT)/hash/eco_patch: $(ECO_OUT)/1_synth.v $(ECO_BASE_OUT)/8_final.v FORCE
	$(call content_hash,eco/patch_netlist.py $(ECO_OUT)/1_synth.v $(ECO_BASE_OUT)/8_final.v,)

$(ECO_OUT)/eco_patch.json: $(ECO_OUT)/hash/eco_patch
	python3 eco/patch_netlist.py --base $(ECO_BASE_OUT)/8_final.v --eco $(ECO_OUT)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --hold scan_en=0 --out $@.new > $(ECO_OUT)/logs/eco_patch.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/logs/eco_patch.log; exit 1; }
	mv $@.new $@

$(ECO_OUT)/hash/7_eco: $(ECO_OUT)/eco_patch.json $(ECO_BASE_OUT)/8_final.odb FORCE
	$(call content_hash,$(STAGE_TCL) flow/eco.tcl scripts/loop_slack.tcl scripts/electrical_check.tcl constraints/rangpur_pfb.func.sdc \
	  $(ECO_OUT)/eco_patch.json $(ECO_BASE_OUT)/8_final.odb $(ECO_BASE_OUT)/5_1_scan_chains.txt \
	  $(ECO_BASE_OUT)/7_2_repair_slow.spef $(ECO_BASE_OUT)/7_2_repair_fast.spef,$(THREADS))

$(ECO_OUT)/7_eco.odb $(ECO_OUT)/7_eco_slow.spef $(ECO_OUT)/7_eco_fast.spef $(ECO_OUT)/5_1_scan_chains.txt &: $(ECO_OUT)/hash/7_eco
	@mkdir -p $(ECO_OUT)/reports $(ECO_OUT)/logs
	ECO_BASE=$(ECO_BASE_OUT) ECO_PATCH=$(ECO_OUT)/eco_patch.json FLOW_OUT=$(ECO_OUT) \
	  $(OPENROAD) flow/eco.tcl > $(ECO_OUT)/logs/7_eco.log 2>&1 || { tail -20 $(ECO_OUT)/logs/7_eco.log; exit 1; }
	cp $(ECO_OUT)/7_eco.odb $(ECO_OUT)/7_2_repair.odb

# CELL COUNT
# Added, removed, moved and resized cells between the two final databases,
# fill aside, against the limit of 150.
ECO_CHECKS := $(ECO_OUT)/checks

$(ECO_CHECKS)/cells_base.txt: $(ECO_BASE_OUT)/8_final.odb
	@mkdir -p $(ECO_CHECKS)
	CELLS_DB=$< CELLS_OUT=$@ $(OPENROAD) scripts/eco_cells.tcl > $(ECO_CHECKS)/cells_base.log 2>&1

$(ECO_CHECKS)/cells_eco.txt: $(ECO_OUT)/8_final.odb
	@mkdir -p $(ECO_CHECKS)
	CELLS_DB=$< CELLS_OUT=$@ $(OPENROAD) scripts/eco_cells.tcl > $(ECO_CHECKS)/cells_eco.log 2>&1

eco-count: $(ECO_CHECKS)/cells_base.txt $(ECO_CHECKS)/cells_eco.txt
	python3 scripts/eco_count.py $^ --limit $(ECO_CELL_LIMIT)

# The ECO's cells with 151 base cells moved by a row must fail the count.
eco-count-bad: $(ECO_CHECKS)/cells_base.txt $(ECO_CHECKS)/cells_eco.txt
	awk 'NR > 1 && moved < 151 && $$2 !~ /fill/ { $$4 += 3780; moved++ } { print }' $(ECO_CHECKS)/cells_eco.txt > $(ECO_CHECKS)/cells_bad.txt
	@if python3 scripts/eco_count.py $(ECO_CHECKS)/cells_base.txt $(ECO_CHECKS)/cells_bad.txt --limit $(ECO_CELL_LIMIT) \
	    > $(ECO_CHECKS)/count_bad.log 2>&1; then echo "eco_count passed 151 moved cells"; exit 1; fi
	@echo "eco_count fails with 151 cells moved: $$(tail -n 1 $(ECO_CHECKS)/count_bad.log)"

# ELECTRICAL LIMITS
# The stage's own check must fail on its database when the extraction gives
# one base net four times its capacitance: the net that eco-3a took over the
# slew limit, named by its driver.
ECO_ELECTRICAL_BAD_PIN := u_corr._1537_/Y

eco-electrical-bad: $(ECO_OUT)/7_eco.odb $(ECO_OUT)/7_eco_slow.spef $(ECO_OUT)/7_eco_fast.spef
	@mkdir -p $(ECO_CHECKS)/tests
	@for corner in slow fast; do \
	  python3 tests/cases/electrical_bad_spef.py $(ECO_OUT)/7_eco_$$corner.spef $(ECO_CHECKS)/tests/electrical_bad_$$corner.spef \
	    --pin $(ECO_ELECTRICAL_BAD_PIN) --factor 4 || exit 1; \
	done
	@if ELECTRICAL_DB=$< ELECTRICAL_SPEF=$(ECO_CHECKS)/tests/electrical_bad ELECTRICAL_SDC=constraints/rangpur_pfb.func.sdc \
	    ELECTRICAL_REPORT=$(ECO_CHECKS)/tests/electrical_bad.txt $(CHECK_OPENROAD) scripts/electrical_check.tcl \
	    > $(ECO_CHECKS)/tests/electrical_bad.log 2>&1; then \
	  echo "electrical_check passed a net with four times its capacitance"; exit 1; fi
	@grep '^FAIL electrical' $(ECO_CHECKS)/tests/electrical_bad.log | grep -qF ' $(ECO_ELECTRICAL_BAD_PIN)' \
	  || { echo "electrical_check failed, but not on $(ECO_ELECTRICAL_BAD_PIN)"; tail -5 $(ECO_CHECKS)/tests/electrical_bad.log; exit 1; }
	@echo "electrical_check fails the ECO with four times the capacitance on $(ECO_ELECTRICAL_BAD_PIN):"
	@grep -F ' $(ECO_ELECTRICAL_BAD_PIN) ' $(ECO_CHECKS)/tests/electrical_bad.txt

# SIGN-OFF
# The ECO level runs the same steps as the base on its own folder, and the
# cell count as well. ECO_LEVEL tells the own checks that the ECO has spent
# the reserve: its flops sit on the leaves that the base kept at six sinks,
# which then hold up to the kit's eight, and the free area is used.
eco-signoff:
	ECO_LEVEL=1 $(MAKE) --no-print-directory signoff-level FLOW_OUT=$(ECO_OUT) FINAL_FROM=7_eco RTL_DESIGN=$(ECO_SRC)/design.json \
	  SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_LOG=build/signoff-run-eco.log \
	  SIGNOFF_STEPS="$(SIGNOFF_STEPS) eco-count"

# HAND-OFF
eco-handoff:
	$(MAKE) --no-print-directory handoff-level FLOW_OUT=$(ECO_OUT) FINAL_FROM=7_eco
