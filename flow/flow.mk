DESIGN := rangpur_pfb
FLOW_OUT ?= build/$(DESIGN)
THREADS := 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The kit, and the OpenROAD flow's platform for its RC values
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# ABC hangs with a long TMPDIR where TERM is unset.
export FLOW_OUT RTL_FILES
export TMPDIR := /tmp

OPENROAD := openroad -no_init -threads $(THREADS) -exit
STAGE_TCL := flow/kit.tcl flow/settings.tcl

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place FORCE

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
place: $(FLOW_OUT)/4_place.odb

# CONTENT HASHES
# A stage's hash file is rewritten only when the content of its inputs
# changes, so make reruns a stage for a changed input and never for a date.
# Only the contents count, not the paths, so a build folder can be moved.
define content_hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1) | cut -d ' ' -f 1 && echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

# Elapsed seconds of each stage
define timed
	@mkdir -p $(FLOW_OUT)/reports $(FLOW_OUT)/logs
	@start=$$(date +%s); $(1) || { echo "$(2) failed, see $(FLOW_OUT)/logs/$(2).log"; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_OUT)/reports/times.txt
endef

# The ECO level finishes its own stage, not the second repair round.
FINAL_FROM ?= 7_2_repair

# STAGES
# The ECO level synthesizes its patched copy in its own rules (eco/eco.mk).
ifeq ($(FINAL_FROM),7_2_repair)
$(FLOW_OUT)/hash/1_synth: FORCE
	$(call content_hash,flow/kit.tcl flow/synth.tcl flow/abc.script $(RTL_FILES),$(RTL_FILES) $(THREADS))

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/hash/1_synth
	$(call timed,yosys -c flow/synth.tcl > $(FLOW_OUT)/logs/1_synth.log 2>&1,1_synth)
endif

$(FLOW_OUT)/hash/2_floorplan: $(FLOW_OUT)/1_synth.v FORCE
	$(call content_hash,$(STAGE_TCL) flow/floorplan.tcl scripts/loop_slack.tcl \
	  constraints/rangpur_pfb.func.sdc $(FLOW_OUT)/1_synth.v,$(THREADS))

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/hash/2_floorplan
	$(call timed,$(OPENROAD) flow/floorplan.tcl > $(FLOW_OUT)/logs/2_floorplan.log 2>&1,2_floorplan)

$(FLOW_OUT)/hash/3_pdn: $(FLOW_OUT)/2_floorplan.odb FORCE
	$(call content_hash,$(STAGE_TCL) flow/pdn.tcl $(FLOW_OUT)/2_floorplan.odb,$(THREADS))

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/hash/3_pdn
	$(call timed,$(OPENROAD) flow/pdn.tcl > $(FLOW_OUT)/logs/3_pdn.log 2>&1,3_pdn)

$(FLOW_OUT)/hash/4_place: $(FLOW_OUT)/3_pdn.odb FORCE
	$(call content_hash,$(STAGE_TCL) flow/place.tcl flow/spares.tcl flow/picture.py scripts/loop_slack.tcl \
	  constraints/rangpur_pfb.func.sdc $(FLOW_OUT)/3_pdn.odb,$(THREADS))

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/hash/4_place
	$(call timed,$(OPENROAD) flow/place.tcl > $(FLOW_OUT)/logs/4_place.log 2>&1,4_place)
	@sed -n '/GRT-0096/,/^Total/p' $(FLOW_OUT)/logs/4_place.log >> $(FLOW_OUT)/reports/4_place.txt
	klayout -zz -r flow/picture.py -rd boxes=$(FLOW_OUT)/reports/4_place_boxes.txt -rd image=$(FLOW_OUT)/reports/4_place.png

# SCAN AND CLOCK TREE
.PHONY: scan cts clock-report clock-report-bad scan-shift scan-shift-bad
scan: $(FLOW_OUT)/5_1_scan.odb
cts: $(FLOW_OUT)/5_cts.odb

$(FLOW_OUT)/hash/5_1_scan: $(FLOW_OUT)/4_place.odb FORCE
	$(call content_hash,$(STAGE_TCL) flow/scan.tcl constraints/rangpur_pfb.func.sdc $(FLOW_OUT)/4_place.odb,$(THREADS))

$(FLOW_OUT)/5_1_scan.odb: $(FLOW_OUT)/hash/5_1_scan
	$(call timed,$(OPENROAD) flow/scan.tcl > $(FLOW_OUT)/logs/5_1_scan.log 2>&1,5_1_scan)

# The ECO level writes its chains in its own stage (eco/eco.mk).
ifeq ($(FINAL_FROM),7_2_repair)
$(FLOW_OUT)/5_1_scan_chains.txt: $(FLOW_OUT)/5_1_scan.odb
	@test -f $@
endif

$(FLOW_OUT)/hash/5_cts: $(FLOW_OUT)/5_1_scan.odb FORCE
	$(call content_hash,$(STAGE_TCL) flow/cts.tcl scripts/loop_slack.tcl constraints/rangpur_pfb.func.sdc $(FLOW_OUT)/5_1_scan.odb,$(THREADS))

$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/hash/5_cts
	$(call timed,$(OPENROAD) flow/cts.tcl > $(FLOW_OUT)/logs/5_cts.log 2>&1,5_cts)

# Every corner runs before the verdict.
clock-report: $(FLOW_OUT)/5_cts.odb
	@failed=0; for corner in slow typ fast; do \
	  CLOCK_DB=$< CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl > $(FLOW_OUT)/reports/5_cts_clock_$$corner.txt 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|INFO|clock_report)' $(FLOW_OUT)/reports/5_cts_clock_$$corner.txt; done; exit $$failed

# A placed database has no tree, so the clock report must fail on it.
clock-report-bad: $(FLOW_OUT)/4_place.odb
	@mkdir -p $(FLOW_OUT)/tests
	@if CLOCK_DB=$< CLOCK_CORNER=typ $(OPENROAD) scripts/clock_report.tcl > $(FLOW_OUT)/tests/clock_report_bad.log 2>&1; then \
	  echo "clock_report passed a database without a clock tree"; exit 1; fi
	@echo "clock_report fails a database without a clock tree"

scan-shift: $(FLOW_OUT)/5_cts.odb $(FLOW_OUT)/5_1_scan_chains.txt
	THREADS=4 scripts/scan_shift.sh $< $(FLOW_OUT)/5_1_scan_chains.txt $(FLOW_OUT)/tests/scan_shift

# One flop skipped in chain 0 must fail the shift test.
scan-shift-bad: $(FLOW_OUT)/5_cts.odb $(FLOW_OUT)/5_1_scan_chains.txt
	@if THREADS=4 scripts/scan_shift.sh $< $(FLOW_OUT)/5_1_scan_chains.txt $(FLOW_OUT)/tests/scan_shift_bad skip > $(FLOW_OUT)/tests/scan_shift_bad.log 2>&1; then \
	  echo "scan_shift passed a chain with a flop skipped"; exit 1; fi
	@echo "scan_shift fails a chain with a flop skipped"

# ROUTING AND FINISHING
# The global-route stage draws its congestion map with the GUI, which needs
# QT_QPA_PLATFORM=offscreen.
.PHONY: grt route repair final gds check-topmetal2 check-topmetal2-bad

grt: $(FLOW_OUT)/6_grt.odb
route: $(FLOW_OUT)/7_route.odb
repair: $(FLOW_OUT)/7_2_repair.odb
final: $(FLOW_OUT)/8_final.odb
gds: $(FLOW_OUT)/8_final.gds

$(FLOW_OUT)/hash/6_grt: $(FLOW_OUT)/5_cts.odb FORCE
	$(call content_hash,$(STAGE_TCL) flow/grt.tcl scripts/loop_slack.tcl \
	  constraints/rangpur_pfb.func.sdc $(FLOW_OUT)/5_cts.odb,$(THREADS))

$(FLOW_OUT)/6_grt.odb: $(FLOW_OUT)/hash/6_grt
	$(call timed,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/grt.tcl > $(FLOW_OUT)/logs/6_grt.log 2>&1,6_grt)
	@sed -n '/GRT-0096/,/^Total/p' $(FLOW_OUT)/logs/6_grt.log >> $(FLOW_OUT)/reports/6_grt.txt

$(FLOW_OUT)/hash/7_route: $(FLOW_OUT)/6_grt.odb FORCE
	$(call content_hash,$(STAGE_TCL) flow/route.tcl scripts/loop_slack.tcl \
	  constraints/rangpur_pfb.func.sdc $(FLOW_OUT)/6_grt.odb,$(THREADS))

# The router's violation count after each of its iterations goes into the report.
$(FLOW_OUT)/7_route.odb: $(FLOW_OUT)/hash/7_route
	$(call timed,$(OPENROAD) flow/route.tcl > $(FLOW_OUT)/logs/7_route.log 2>&1,7_route)
	@grep -E 'Start .* (iter|optimization)|Number of violations|Elapsed time' $(FLOW_OUT)/logs/7_route.log \
	  >> $(FLOW_OUT)/reports/7_route.txt

# Post-route repair on extracted parasitics
$(FLOW_OUT)/hash/7_1_repair: $(FLOW_OUT)/7_route.odb FORCE
	$(call content_hash,$(STAGE_TCL) flow/repair.tcl scripts/loop_slack.tcl \
	  constraints/rangpur_pfb.func.sdc $(FLOW_OUT)/7_route.odb,$(THREADS))

$(FLOW_OUT)/7_1_repair.odb: $(FLOW_OUT)/hash/7_1_repair
	$(call timed,REPAIR_FROM=7_route REPAIR_TO=7_1_repair REPAIR_ROUND=1 $(OPENROAD) flow/repair.tcl > $(FLOW_OUT)/logs/7_1_repair.log 2>&1,7_1_repair)
	@grep -E 'Number of violations|Elapsed time' $(FLOW_OUT)/logs/7_1_repair.log >> $(FLOW_OUT)/reports/7_1_repair.txt

# A second round judges the nets that the first one routed again. When it
# finds nothing to mend it routes nothing, and its log has no router lines.
$(FLOW_OUT)/hash/7_2_repair: $(FLOW_OUT)/7_1_repair.odb FORCE
	$(call content_hash,$(STAGE_TCL) flow/repair.tcl scripts/loop_slack.tcl \
	  constraints/rangpur_pfb.func.sdc $(FLOW_OUT)/7_1_repair.odb,$(THREADS))

$(FLOW_OUT)/7_2_repair.odb: $(FLOW_OUT)/hash/7_2_repair
	$(call timed,REPAIR_FROM=7_1_repair REPAIR_TO=7_2_repair REPAIR_ROUND=2 $(OPENROAD) flow/repair.tcl > $(FLOW_OUT)/logs/7_2_repair.log 2>&1,7_2_repair)
	@grep -E 'Number of violations|Elapsed time' $(FLOW_OUT)/logs/7_2_repair.log >> $(FLOW_OUT)/reports/7_2_repair.txt || true

# The metal-only level makes its final database and GDS by its own rules
# (flow/metal.mk).
ifneq ($(FINAL_FROM),metal)
$(FLOW_OUT)/hash/8_final: $(FLOW_OUT)/$(FINAL_FROM).odb FORCE
	$(call content_hash,$(STAGE_TCL) flow/finish.tcl $(FLOW_OUT)/$(FINAL_FROM).odb,$(THREADS))

$(FLOW_OUT)/8_final.odb $(FLOW_OUT)/8_final.def $(FLOW_OUT)/8_final.v &: $(FLOW_OUT)/hash/8_final
	$(call timed,$(OPENROAD) flow/finish.tcl > $(FLOW_OUT)/logs/8_final.log 2>&1,8_final)

$(FLOW_OUT)/hash/8_gds: $(FLOW_OUT)/8_final.def FORCE
	$(call content_hash,flow/gds.py scripts/check_topmetal2.py $(FLOW_OUT)/8_final.def,)

$(FLOW_OUT)/8_final.gds: $(FLOW_OUT)/hash/8_gds
	$(call timed,klayout -zz -r flow/gds.py -rd def_file=$(FLOW_OUT)/8_final.def -rd gds_file=$@ \
	  -rd top=$(DESIGN) > $(FLOW_OUT)/logs/8_gds.log 2>&1,8_gds)
	python3 scripts/check_topmetal2.py $@ --top $(DESIGN)
endif

# CHECKS
# A netlist in which tie cells drive an inverter and a buffer must fail the
# tie check of the synthesis stage.
.PHONY: check-ties-bad
check-ties-bad:
	@mkdir -p $(FLOW_OUT)/tests
	@if FLOW_OUT=$(FLOW_OUT)/tests CHECK_NETLIST=tests/cases/synth_tie_loads.v yosys -c flow/synth.tcl \
	    > $(FLOW_OUT)/tests/synth_ties_bad.log 2>&1; then \
	  echo "the tie check passed a netlist with tie cells on an inverter and a buffer"; exit 1; fi
	@grep -q "driven by a tie cell: 2" $(FLOW_OUT)/tests/reports/synth_ties.txt || { echo "the tie check missed a cell"; exit 1; }
	@echo "the tie check fails the netlist with tie cells on an inverter and a buffer"

check-topmetal2: $(FLOW_OUT)/8_final.gds
	python3 scripts/check_topmetal2.py $< --top $(DESIGN)

# A copy of the final GDS with one TopMetal2 rectangle must fail the check.
check-topmetal2-bad: $(FLOW_OUT)/8_final.gds
	@mkdir -p $(FLOW_OUT)/tests
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell(sys.argv[3]).shapes(layout.layer(134, 0)).insert(db.DBox(100, 100, 110, 110)); \
	  layout.write(sys.argv[2])' $< $(FLOW_OUT)/tests/topmetal2_bad.gds $(DESIGN)
	@if python3 scripts/check_topmetal2.py $(FLOW_OUT)/tests/topmetal2_bad.gds --top $(DESIGN); then \
	  echo "check_topmetal2 passed a GDS with a TopMetal2 shape"; exit 1; fi
	@echo "check_topmetal2 fails the GDS with a TopMetal2 shape"
