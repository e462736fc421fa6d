# CLOCK GATE CHECK
# The bench is built with the release 1.1 shadows of every gated register
# group bound in, and every bench run goes on when one fails.

GATE_CHECK_FILE      := tests/gating/gate_check.sv
GATE_CHECK_BUILD     ?= $(BENCH_BUILD)/gate_check
GATE_CHECK_BAD_BUILD ?= $(BENCH_BUILD)/gate_check_bad
GATE_CHECK_GATES     := u_solve_gate u_factor_gate u_row_y_gate u_row_x_gate \
                        u_row_write_x_gate u_row_write_y_gate u_coef_request_gate \
                        u_capture_x_gate u_capture_y_gate u_coef_read_gate \
                        u_coef_x_gate u_coef_y_gate u_stage0_gate u_pins_gate \
                        u_held_gate u_count_gate u_config_gate u_access_gate

.PHONY: gate-check gate-check-bad

define gate_check_build
	mkdir -p $(1)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -DFUNCTIONAL $(2) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -I$(dir $(firstword $(BENCH_FILES))) --top-module $(BENCH_TOP) \
	  -Mdir $(1)/obj -o V$(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(GATE_CHECK_FILE) > $(1)/build.log 2>&1 \
	  || (tail -40 $(1)/build.log; false)
endef

$(GATE_CHECK_BUILD)/obj/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_INCLUDE) $(BENCH_RTL) $(GATE_CHECK_FILE)
	$(call gate_check_build,$(GATE_CHECK_BUILD),)

$(GATE_CHECK_BAD_BUILD)/obj/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_INCLUDE) $(BENCH_RTL) $(GATE_CHECK_FILE)
	$(call gate_check_build,$(GATE_CHECK_BAD_BUILD),-DGATE_CHECK_BAD)

# A run passes as a bench run does, with no GATE MISMATCH and with the counts
# that its final blocks print. The check lines are left out of the last line.
define gate_check_runs
	@passed=0; failed=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(1)/obj/V$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD) > $(1)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v "^- " $(1)/$$run.log | grep -v "^GATE " | tail -n 1); \
	  printf '%-12s %6d ms  %s\n' $$run $$milliseconds "$$last"; \
	  if grep -q "BENCH FAIL\|GATE MISMATCH" $(1)/$$run.log || [ "$$last" != "BENCH PASS" ] \
	      || ! grep -q "^GATE COUNT" $(1)/$$run.log; then \
	    grep -m 5 "BENCH FAIL\|GATE MISMATCH" $(1)/$$run.log; failed=$$((failed + 1)); \
	  else passed=$$((passed + 1)); fi; \
	done; \
	echo "$$passed runs passed, $$failed failed"; \
	echo "$$failed" > $(1)/failed_runs
endef

gate-check: $(GATE_CHECK_BUILD)/obj/V$(BENCH_TOP) $(BENCH_CASES)
	$(call gate_check_runs,$(GATE_CHECK_BUILD))
	@cat $(foreach run,$(BENCH_RUNS),$(GATE_CHECK_BUILD)/$(run).log) | awk -v gates="$(GATE_CHECK_GATES)" ' \
	  /^GATE COUNT/ { gate = $$4; checked[gate] += $$6; closed[gate] += $$8; differ[gate] += $$10 } \
	  /^GATE SCAN/  { path = $$3; sub(/\.u_gate_scan_check$$/, "", path); n = split(path, part, "."); \
	                  scan[part[n]] += $$5; differ[part[n]] += $$7 } \
	  END { missing = 0; \
	        printf "%-20s %10s %10s %10s %10s\n", "gate", "checked", "closed", "scan_en", "mismatch"; \
	        count = split(gates, list, " "); \
	        for (i = 1; i <= count; i++) { g = list[i]; \
	          printf "%-20s %10d %10d %10d %10d\n", g, checked[g], closed[g], scan[g], differ[g]; \
	          if (closed[g] == 0 || scan[g] == 0) missing++ } \
	        if (missing) print missing " gates were never checked while closed or with scan_en at 1"; \
	        exit missing != 0 }'
	@[ "$$(cat $(GATE_CHECK_BUILD)/failed_runs)" = "0" ]

# One gate's enable is forced low, so the check must fail on it.
gate-check-bad: $(GATE_CHECK_BAD_BUILD)/obj/V$(BENCH_TOP) $(BENCH_CASES)
	-$(call gate_check_runs,$(GATE_CHECK_BAD_BUILD))
	@caught=$$(grep -l "GATE MISMATCH.*u_capture_x_gate" $(foreach run,$(BENCH_RUNS),$(GATE_CHECK_BAD_BUILD)/$(run).log) | wc -l); \
	echo "the forced u_capture_x_gate failed the check in $$caught of $(words $(BENCH_RUNS)) runs"; \
	[ $$caught -gt 0 ]
