$(if $(FLOW_OUT),,$(error signoff.mk takes FLOW_OUT from flow/flow.mk, so it is included after it))

SIGNOFF_LOG   := build/signoff-run.log
SIGNOFF_FLAGS ?=               # --record renews runs/signoff.csv
CHECKS_OUT    ?= $(FLOW_OUT)/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD := openroad -no_init -threads $(CHECK_THREADS) -exit
LOOP_TABLE    ?= $(FLOW_OUT)/reports/loop_slack.tsv

SIGNOFF_STEPS ?= signoff-run scan-shift-final four-state-rtl four-state-final clock-report-final \
                 check-floorplan-final check-topmetal2 loop-slack-final gate-check
SELF_TESTS    := clock-report-bad scan-shift-bad check-topmetal2-bad check-floorplan-bad four-state-bad eco-count-bad \
                 loop-slack-bad gate-check-bad check-ties-bad eco-electrical-bad metal-map-bad metal-self-tests

.PHONY: signoff signoff-level signoff-self-tests signoff-run scan-shift-final four-state-rtl four-state-synth \
        four-state-final four-state-bad clock-report-final check-floorplan-final loop-slack-final loop-slack-bad \
        loop-table

# STEP RUNNER
# Every step runs even when an earlier one failed. A line for each goes to
# the summary file $(2), and the shell variable failed counts the failures.
# The sign-off command exits 0 on SIGNOFF OPEN, which is no pass, so its
# step is then marked open. Its last line starts with the verdict and goes
# on with the counts.
define run_steps
	failed=0; \
	for step in $(1); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed=$$((failed + 1)); fi; \
	  verdict=""; \
	  if [ $$step = signoff-run ]; then \
	    verdict=$$(tail -n 1 $(SIGNOFF_LOG) 2>/dev/null); \
	    case "$$verdict" in "SIGNOFF PASS "*|"SIGNOFF PASS") ;; *) [ $$result = passed ] && result=open ;; esac; \
	  fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	  printf '%-24s %-7s %6d s  %s\n' $$step $$result $$(( $$(date +%s) - start )) "$$verdict" >> $(2); \
	done
endef

# SIGN-OFF
# All three revisions are built and judged: the base, the ECO on the base's
# final database, and the metal-only revision on the ECO's. A level's checks
# start as soon as its layout is built, beside the next level's layout
# stage, each level with its own log under build/; every tool's thread count
# is fixed, so the figures are those of a run one level at a time. The three
# summaries follow in order at the end.
SIGNOFF_LEVEL_LOGS := build/make-signoff-base.log build/make-signoff-eco.log build/make-signoff-metal.log

signoff:
	@mkdir -p build; rm -f $(SIGNOFF_LEVEL_LOGS)
	@if ! $(MAKE) --no-print-directory gds; then echo "make signoff FAIL: the base flow stopped before the GDS"; exit 1; fi
	@status=0; \
	$(MAKE) --no-print-directory signoff-level > build/make-signoff-base.log 2>&1 & base=$$!; \
	if $(MAKE) --no-print-directory final FLOW_OUT=$(ECO_OUT) FINAL_FROM=7_eco > build/make-signoff-eco.log 2>&1; then \
	  $(MAKE) --no-print-directory eco-signoff >> build/make-signoff-eco.log 2>&1 & eco=$$!; \
	  $(MAKE) --no-print-directory metal-signoff > build/make-signoff-metal.log 2>&1 || status=1; \
	  wait $$eco || status=1; \
	else \
	  echo "make signoff FAIL: the ECO layout stopped" >> build/make-signoff-eco.log; status=1; \
	fi; \
	wait $$base || status=1; \
	for log in $(SIGNOFF_LEVEL_LOGS); do \
	  echo "=== $$log"; \
	  if grep -q '^=== summary' $$log 2>/dev/null; then sed -n '/^=== summary/,$$p' $$log; else tail -n 20 $$log 2>/dev/null; fi; \
	done; \
	[ $$status -eq 0 ] && echo "make signoff: every level passed" || echo "make signoff FAIL: see the level logs above"; \
	exit $$status

# A flow that stops before the GDS leaves nothing to judge, and the older
# files of the build would be judged in its place.
signoff-level:
	@mkdir -p $(CHECKS_OUT) $(dir $(SIGNOFF_LOG))
	@start=$$(date +%s); \
	if ! $(MAKE) --no-print-directory gds; then \
	  echo "make signoff FAIL: the flow stopped before the GDS"; exit 1; \
	fi; \
	printf '%-24s %-7s %6d s\n' gds passed $$(( $$(date +%s) - start )) > $(CHECKS_OUT)/signoff_summary.txt; \
	$(call run_steps,$(SIGNOFF_STEPS),$(CHECKS_OUT)/signoff_summary.txt); \
	echo "=== summary"; cat $(CHECKS_OUT)/signoff_summary.txt; \
	verdict=$$(tail -n 1 $(SIGNOFF_LOG) 2>/dev/null); \
	if [ $$failed -gt 0 ]; then \
	  echo "make signoff FAIL: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; exit 1; \
	elif ! case "$$verdict" in "SIGNOFF PASS "*|"SIGNOFF PASS") true ;; *) false ;; esac; then \
	  echo "make signoff OPEN: every own check passed, and the sign-off command gives $$verdict"; \
	else \
	  echo "make signoff PASS: SIGNOFF PASS, and every own check passed"; \
	fi

signoff-run:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@status=0; signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_OUT) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1 || status=$$?; \
	tail -n 1 $(SIGNOFF_LOG); echo "output in $(SIGNOFF_LOG)"; exit $$status

# Each check's bad input must make it fail.
signoff-self-tests:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/self_test_summary.txt; \
	$(call run_steps,$(SELF_TESTS),$(CHECKS_OUT)/self_test_summary.txt); \
	echo "=== summary"; cat $(CHECKS_OUT)/self_test_summary.txt; \
	echo "signoff-self-tests: $$failed of $(words $(SELF_TESTS)) failed"; [ $$failed -eq 0 ]

# FINAL DATABASE
# Parasitics come from the flow's own extraction, for the slow and fast
# corners. Fill is physical only, and the floorplan check would count it as
# cell area, so it reads a copy without fill.
$(CHECKS_OUT)/8_final_slow.spef $(CHECKS_OUT)/8_final_fast.spef &: $(FLOW_OUT)/8_final.odb
	@mkdir -p $(CHECKS_OUT)
	printf '%s\n' 'source flow/kit.tcl' read_kit_timing 'set_thread_count $(CHECK_THREADS)' 'read_db $<' \
	  'extract_corners $(CHECKS_OUT)/8_final' | $(CHECK_OPENROAD) /dev/stdin > $(CHECKS_OUT)/extract.log 2>&1 \
	  || { tail -5 $(CHECKS_OUT)/extract.log; exit 1; }

$(CHECKS_OUT)/8_final_without_fill.odb: $(FLOW_OUT)/8_final.odb
	@mkdir -p $(CHECKS_OUT)
	printf '%s\n' 'read_db $<' remove_fillers 'write_db $@' | $(CHECK_OPENROAD) /dev/stdin \
	  > $(CHECKS_OUT)/remove_fill.log 2>&1 || { tail -5 $(CHECKS_OUT)/remove_fill.log; exit 1; }

# SCAN SHIFT
scan-shift-final: $(FLOW_OUT)/8_final.odb $(FLOW_OUT)/5_1_scan_chains.txt
	THREADS=$(CHECK_THREADS) scripts/scan_shift.sh $< $(FLOW_OUT)/5_1_scan_chains.txt $(CHECKS_OUT)/scan_shift

# FOUR-STATE SIMULATION
# A revision's RTL is its patched copy, named by RTL_DESIGN.
RTL_DESIGN ?= design.json

four-state-rtl:
	FOUR_STATE_DESIGN=$(RTL_DESIGN) scripts/four_state.sh rtl $(CHECKS_OUT)/four_state_rtl

four-state-synth: $(FLOW_OUT)/1_synth.v
	scripts/four_state.sh $< $(CHECKS_OUT)/four_state_synth

four-state-final: $(FLOW_OUT)/8_final.v
	scripts/four_state.sh $< $(CHECKS_OUT)/four_state_final

# diode_on forced unknown for one cycle must fail the check.
four-state-bad:
	@mkdir -p $(CHECKS_OUT)/tests
	@if scripts/four_state.sh rtl $(CHECKS_OUT)/tests/four_state_bad +plant_x > $(CHECKS_OUT)/tests/four_state_bad.log 2>&1; then \
	  echo "four_state passed an unknown diode_on"; exit 1; fi
	@grep -q '^FAIL at .*: diode_on is unknown' $(CHECKS_OUT)/tests/four_state_bad.log \
	  || { echo "four_state failed, but not on the unknown diode_on"; tail -5 $(CHECKS_OUT)/tests/four_state_bad.log; exit 1; }
	@echo "four_state fails when diode_on is unknown for one cycle"

# CLOCK TREE
# The typical corner reads the slow corner's parasitics, the larger of the
# two that the extraction writes.
clock-report-final: $(FLOW_OUT)/8_final.odb $(CHECKS_OUT)/8_final_slow.spef $(CHECKS_OUT)/8_final_fast.spef
	@failed=0; for corner in slow typ fast; do \
	  parasitics=slow; [ $$corner = fast ] && parasitics=fast; \
	  CLOCK_DB=$< CLOCK_CORNER=$$corner CLOCK_SPEF=$(CHECKS_OUT)/8_final_$$parasitics.spef \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECKS_OUT)/clock_$$corner.txt 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|INFO|clock_report|Error)' $(CHECKS_OUT)/clock_$$corner.txt; \
	done; exit $$failed

# FLOORPLAN
check-floorplan-final: $(CHECKS_OUT)/8_final_without_fill.odb
	@status=0; CHECK_DB=$< $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_OUT)/check_floorplan.txt 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|SKIP|check_floorplan|Error)' $(CHECKS_OUT)/check_floorplan.txt; exit $$status

# TOPMETAL2
# check-topmetal2 fails on any shape on TopMetal2 or TopVia2 in the final
# GDS, the SRAM layouts included. It also covers the kit's TM2.bR rule (5 um
# between TopMetal2 lines where one is wider than 5 um and they run side by
# side for over 50 um, in straps and rings too), because a block without
# TopMetal2 has no pair of lines for the rule to apply to.

# CORDIC LOOP
loop-slack-final: $(FLOW_OUT)/8_final.odb $(CHECKS_OUT)/8_final_slow.spef
	@status=0; LOOP_DB=$< LOOP_SPEF=$(CHECKS_OUT)/8_final_slow.spef LOOP_TABLE=$(LOOP_TABLE) \
	  $(CHECK_OPENROAD) scripts/loop_slack.tcl > $(CHECKS_OUT)/loop_slack.txt 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|CORDIC|Error)' $(CHECKS_OUT)/loop_slack.txt; exit $$status

# Wire capacitance a hundred times the extracted must fail the loop check.
loop-slack-bad: $(FLOW_OUT)/8_final.odb $(CHECKS_OUT)/8_final_slow.spef
	@mkdir -p $(CHECKS_OUT)/tests
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 100 PF/' $(CHECKS_OUT)/8_final_slow.spef > $(CHECKS_OUT)/tests/loop_slack_bad.spef
	@grep -q '^\*C_UNIT 100 PF$$' $(CHECKS_OUT)/tests/loop_slack_bad.spef || { echo "no capacitance unit to scale"; exit 1; }
	@if LOOP_DB=$< LOOP_SPEF=$(CHECKS_OUT)/tests/loop_slack_bad.spef LOOP_TABLE=$(CHECKS_OUT)/tests/loop_slack_bad.tsv \
	    $(CHECK_OPENROAD) scripts/loop_slack.tcl > $(CHECKS_OUT)/tests/loop_slack_bad.log 2>&1; then \
	  echo "loop_slack passed a loop with a hundred times the wire capacitance"; exit 1; fi
	@grep -q '^FAIL cordic_loop' $(CHECKS_OUT)/tests/loop_slack_bad.log \
	  || { echo "loop_slack failed without a slack"; tail -5 $(CHECKS_OUT)/tests/loop_slack_bad.log; exit 1; }
	@echo "loop_slack fails a loop with a hundred times the wire capacitance: $$(grep '^FAIL cordic_loop' $(CHECKS_OUT)/tests/loop_slack_bad.log)"

# Every build keeps its loop rows in its own reports, so that no build
# changes the committed table. make loop-table adds the rows of the three
# levels' builds that runs/loop_slack.tsv lacks.
loop-table:
	@found=0; for table in $(FLOW_OUT)/reports/loop_slack.tsv $(ECO_OUT)/reports/loop_slack.tsv $(METAL_OUT)/reports/loop_slack.tsv; do \
	  [ -f $$table ] || { echo "no loop table in $$(dirname $$table)"; continue; }; \
	  found=$$((found + 1)); \
	  touch runs/loop_slack.tsv; \
	  before=$$(wc -l < runs/loop_slack.tsv); \
	  awk 'NR == FNR { seen[$$0] = 1; next } !($$0 in seen)' runs/loop_slack.tsv $$table >> runs/loop_slack.tsv; \
	  echo "$$table: $$(( $$(wc -l < runs/loop_slack.tsv) - before )) rows added to runs/loop_slack.tsv"; \
	done; [ $$found -gt 0 ]
